create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 50 -clock clk [get_ports data]
set_output_delay 0 -clock clk [get_ports result]
set_timing_derate -early 0.9
set_timing_derate -late 1.1
