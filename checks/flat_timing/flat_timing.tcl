# Set by the caller: top, mode, corner, sdc, lefs, libraries, netlists, spef,
# blocks (a list of instance and parasitics pairs) and report.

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

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

# worst paths of each kind, for the record
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
puts "FLAT_DONE"
