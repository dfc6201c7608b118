# Worst setup path of each class of a level, at the slow corner, on a saved database. Run through
# the stock flow's environment (make run RUN_SCRIPT=...), which names the libraries and the RC.
# CLASS_ODB is the database, CLASS_SDC the mode's constraints, CLASS_OUT the report; CLASS_PARASITICS
# is placement or global_route, and CLASS_TREE is 1 once the clock tree is built.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLASS_ODB)
# once the tree is built, budgets count from it and clocks are propagated, as in sign-off
if {$::env(CLASS_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLASS_SDC)
if {$::env(CLASS_TREE)} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLASS_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# classes by their start and end points; the first that a path matches names it
set classes {
  bank {
    {"partition inputs" -from {req_* miss_credit fill_* inv_clear bist_start rec_take rst_n scan_en}}
    {"partition outputs" -to {rec_data* req_credit rec_announce miss_* fill_dropped inv_idle bist_busy bist_fail*}}
    {"tag compare" -through {u_tag_pipe/*}}
    {"decoder" -to {u_decoder/*}}
    {"output queue" -to {u_out_queue/*}}
    {"memory BIST" -through {u_bist_seq/*}}
    {"test_mode bound" -from {test_mode}}
  }
  top {
    {"north inputs" -from {miss_ready fill_*}}
    {"north outputs" -to {miss_valid miss_addr* miss_id* fill_credit}}
    {"west inputs" -from {hw_*}}
    {"west outputs" -to {hw_ready}}
    {"east" -to {rec_valid rec_data*}}
    {"east ready" -from {rec_ready}}
    {"register interface inputs" -from {axi_*}}
    {"register interface outputs" -to {axi_*}}
    {"miss arbiter address" -to {u_miss_arbiter.head_address* u_miss_arbiter.spare_address*}}
    {"gather merge" -through {u_gather.u_column*/*}}
    {"bank inputs" -to {u_bank*}}
    {"bank outputs" -from {u_bank*}}
    {"memory BIST" -through {u_control.u_bist_ctrl*}}
    {"test_mode bound" -from {test_mode}}
  }
}

set out [open $::env(CLASS_OUT) w]
set paths [open $::env(CLASS_OUT).paths w]
puts $out [format "%-28s %9s  %s" class "slack ps" "startpoint -> endpoint"]
set level [expr {[get_cells -quiet u_bank*] ne "" ? "top" : "bank"}]
foreach entry [dict get $classes $level] {
  set name [lindex $entry 0]
  set option [lindex $entry 1]
  set patterns [lindex $entry 2]
  set objects {}
  foreach pattern $patterns {
    lappend objects {*}[get_ports -quiet $pattern] {*}[get_cells -quiet $pattern]
  }
  if {[llength $objects] == 0} {
    puts $out [format "%-28s %9s  %s" $name - "no object matches"]
    continue
  }
  set found [find_timing_paths -path_delay max -corner slow $option $objects -group_path_count 1]
  if {[llength $found] == 0} {
    puts $out [format "%-28s %9s  %s" $name - "no constrained path"]
    continue
  }
  set path [lindex $found 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-28s %9.1f  %s -> %s" $name $slack $start $end]
  puts $paths "== $name"
  report_checks -path_delay max -corner slow $option $objects -fields {slew cap fanout} -digits 1 > $::env(CLASS_OUT).one
  set one [open $::env(CLASS_OUT).one]
  puts $paths [read $one]
  close $one
}
file delete $::env(CLASS_OUT).one
report_worst_slack -max
report_tns
close $out
close $paths
