set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]

# test_mode opens the register-interface clock gate, so its registers run on clk
set register_clock clk
set register_period $core_period

create_clock -name tck -period 40000 [get_ports tck]

# scan shift holds both test controls high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set here [file dirname [info script]]
source $here/../variation.sdc
source $here/ports.sdc
source $here/async.sdc
