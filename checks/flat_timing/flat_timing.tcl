# Set by the caller: top, mode, corner, sdc, lefs, libraries, netlists, spef,
# blocks (a list of instance and parasitics pairs) and report; endpoints, a pattern of
# registers whose data pins' slacks go to endpoint_report, may be empty.

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $top

# parasitics of the level, then of each hardened instance at its own path
read_spef $spef
foreach {instance parasitics} $blocks {
  read_spef -path $instance $parasitics
}

# The port budgets count from the built tree, as they do after the flow's clock tree step.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival at the block's registers. The mean over every
# register, the banks' included, is printed beside the mean over the level's own registers, which
# is all that a run with the banks as timing views can count.
foreach group {all own} {
  set count($group) 0
  set sum($group) 0.0
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "NA"} {
    continue
  }
  set groups {all}
  if {![string match u_bank* [get_full_name $pin]]} {
    lappend groups own
  }
  foreach group $groups {
    incr count($group)
    set sum($group) [expr {$sum($group) + $arrival}]
  }
}
if {$count(all) > 0 && $count(own) > 0} {
  puts [format "mean arrival all %.4f %d own %.4f %d" [expr {$sum(all) / $count(all)}] $count(all) \
    [expr {$sum(own) / $count(own)}] $count(own)]
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

# worst paths of each kind, for the record
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
# slack at the data and scan pins of some registers, such as those that a metal-only change touched
if {$endpoints ne ""} {
  set handle [open $endpoint_report w]
  foreach cell [get_cells $endpoints] {
    foreach name {D SI} {
      set pin [get_pins -quiet "[get_full_name $cell]/$name"]
      if {$pin ne ""} {
        puts $handle [format "%s %s %s" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
      }
    }
  }
  close $handle
}
puts "FLAT_DONE"
