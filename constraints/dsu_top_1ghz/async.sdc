# rst_n is asynchronous. It reaches the reset synchronizer and the port gates, and every reset through the bypass in the test modes.
# One core cycle bounds it, and it has no hold check because no edge of clk launches it.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n is asynchronous and reaches only the tck reset synchronizer
set_input_delay 0 -clock tck [get_ports trst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# tck and clk are asynchronous. Each crossing ends on a synchronizer or on data held until a synchronized flag qualifies it.
# One core cycle bounds the skew between the bits of a crossing from tck to clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# no hold check from tck to clk, whose edges are unrelated
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# the same bound on the crossings from clk to tck
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# no hold check from clk to tck either
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
