# The toy's port delays count from its launch register's clock pin, as the levels' budgets count from a register
# near the mean clock arrival; a driver and a load on the clock port put that pin's arrival well after the edge.
# The model's wrapper has no such register, and its delays count from the clock's edge.
create_clock -name clk -period 1250 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_load 30 [get_ports clk]
set reference [get_pins -quiet launch/CLK]
if {[llength $reference]} {
  set_input_delay -max 50 -clock clk -reference_pin $reference [get_ports data]
  set_input_delay -min 20 -clock clk -reference_pin $reference [get_ports data]
  set_output_delay -max 40 -clock clk -reference_pin $reference [get_ports result]
  set_output_delay -min 10 -clock clk -reference_pin $reference [get_ports result]
} else {
  set_input_delay -max 50 -clock clk [get_ports data]
  set_input_delay -min 20 -clock clk [get_ports data]
  set_output_delay -max 40 -clock clk [get_ports result]
  set_output_delay -min 10 -clock clk [get_ports result]
}
