# A clock with source latency, which the Liberty port check refuses.
create_clock -name clk -period 1250 [get_ports clk]
set_clock_latency -source 30 [get_clocks clk]
set_input_delay 50 -clock clk [get_ports data]
set_output_delay 0 -clock clk [get_ports result]
