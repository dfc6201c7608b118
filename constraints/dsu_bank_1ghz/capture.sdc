set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]

# scan capture at speed holds test_mode high and scan_en low
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source $here/../variation.sdc
source $here/ports.sdc
