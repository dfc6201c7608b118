# Port budgets count from the built tree, so the constraints are read again
# before timing repair. The flow's own repair after the tree is skipped.
# SDC_FILE is no longer set in this stage, so the file is found from here,
# or named by FLOW_CONSTRAINTS where a speed grade has constraints of its own.
set ::clock_tree_built 1
if {[info exists ::env(FLOW_CONSTRAINTS)]} {
  set constraints $::env(FLOW_CONSTRAINTS)
} else {
  set constraints [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME) flow.sdc]]
}
read_sdc $constraints
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
