# Set by the caller: top, libraries, netlist, sdc, written and ports.

fconfigure stdout -buffering line
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $top

# the file must stand alone, so a source in it fails instead of reading another file
rename source ::handoff_source
proc source {args} {
  error "source is disabled: the file must stand alone"
}

puts "read_sdc begin"
if {[catch {read_sdc $sdc} message]} {
  puts "read_sdc error: $message"
}
puts "read_sdc end"

# what the timer holds, in ps, and the ports to judge it by
set_cmd_units -time ps -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $written
set handle [open $ports w]
foreach port [all_inputs] {
  puts $handle "input [get_full_name $port]"
}
foreach port [all_outputs] {
  puts $handle "output [get_full_name $port]"
}
close $handle
puts "handoff_sdc done"
