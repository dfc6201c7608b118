# Vectorless power of one level in a scan mode, at TT, on the sign-off netlist and extraction. Scan flop
# outputs and scan inputs toggle at the given activity, every other input is held, and the memories count
# by their Liberty alone.
set libraries $::env(POWER_LIBS)
set netlist $::env(POWER_NETLIST)
set top $::env(POWER_TOP)
set parasitics $::env(POWER_SPEF)
set period_ns $::env(POWER_PERIOD_NS)
set scan_enable $::env(POWER_SCAN_EN)
set flop_activity $::env(POWER_FLOP_ACTIVITY)

foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $top
read_spef $parasitics

# ports as the specification gives them
set_cmd_units -time ns -capacitance pF
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# clocks and test controls
create_clock -name clk -period $period_ns [get_ports clk]
if {[llength [get_ports -quiet tck]]} {
  create_clock -name tck -period 40 [get_ports tck]
}
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis $scan_enable [get_ports scan_en]

# activities
set_power_activity -input -activity 0 -duty 0
set_power_activity -input_ports [get_ports -quiet scan_in*] -activity $flop_activity -duty 0.5 -clock clk
set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -activity $flop_activity -duty 0.5 -clock clk
puts "scan flops: [llength $flops]"

report_power -digits 6
