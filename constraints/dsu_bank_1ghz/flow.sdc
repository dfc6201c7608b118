set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]

# The flow also reads a copy of this file from its results folder, and then finds the shared parts through SDC_FILE.
# After the clock tree SDC_FILE is gone, so the flow must read this file where it stands.
set here [file dirname [info script]]
if {![file exists $here/ports.sdc] && [info exists ::env(SDC_FILE)]} {
  set here [file dirname $::env(SDC_FILE)]
}
source $here/../variation.sdc
source $here/ports.sdc

# test_mode is static and changes only between test sessions with the clock stopped, and every mode holds it by case analysis.
# Here it is left free, so that the flow sees both sides of every test multiplexer, and bounded like an asynchronous input.
set_input_delay 0 -clock clk [get_ports test_mode]
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
