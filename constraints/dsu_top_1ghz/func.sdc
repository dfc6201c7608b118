set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]

# the register-interface clock is clk gated to one edge in two by axi_phase, so its high phase is half a core cycle
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins *u_axi_clk_gate*/GCLK]
set register_clock axi_clk
set register_period [expr {2 * $core_period}]

create_clock -name tck -period 40000 [get_ports tck]

# functional mode holds the test controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source $here/../variation.sdc
source $here/ports.sdc
source $here/async.sdc

# rst_n closes the register-interface ready and valid outputs through the port gates, with no register between, and they must
# fall within one core cycle at the pins. The timer takes each output's own budget off a maximum delay, so it is added back here.
set_max_delay [expr {$core_period + 0.45 * $register_period}] -ignore_clock_latency -from [get_ports rst_n] -to $register_out
