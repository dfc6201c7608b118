# Time that the spine takes on each side of the bank's ports, at SS on a routed block, from which the
# bank's port budgets are derived. For a bank input it is the latest arrival at any bank's pin after the
# mean clock edge of the block's registers; for a bank output it is the time from the bank's pin to the
# required time of the register or port that takes it. BUDGET_ODB is the database, BUDGET_SPEF its
# parasitics at SS, BUDGET_SDC the func constraints and BUDGET_OUT the table.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BUDGET_ODB)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(BUDGET_SPEF)
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk slow]
set period [get_property [get_clocks clk] period]

proc path_text {option pins} {
  report_checks -path_delay max -corner slow $option $pins -format full -digits 1 > $::env(BUDGET_OUT).one
  set handle [open $::env(BUDGET_OUT).one]
  set text [read $handle]
  close $handle
  return $text
}

proc figure {text name} {
  if {![regexp "(\\S+)\\s+$name" $text -> value]} {
    error "no $name in a path report"
  }
  return $value
}

set out [open $::env(BUDGET_OUT) w]
puts $out [format "mean clock edge of the block's registers at SS: %.1f ps" $mean]
puts $out [format "%-14s %-5s %10s %10s  %s" pins side "spine ps" "slack ps" path]
set inputs {req_valid req_resource* req_sampler* req_lanes* req_tag* req_last miss_credit fill_valid fill_index* fill_data*
  inv_clear bist_start rec_take rst_n scan_en}
foreach group $inputs {
  set pins [get_pins -quiet u_bank*/$group]
  set found [find_timing_paths -path_delay max -corner slow -to $pins -group_path_count 1]
  if {$found eq ""} {
    puts $out [format "%-14s %-5s %10s %10s  %s" $group in - - "no constrained path"]
    continue
  }
  set path [lindex $found 0]
  set arrival [figure [path_text -to $pins] "data arrival time"]
  puts $out [format "%-14s %-5s %10.1f %10.1f  %s -> %s" $group in [expr {$arrival - $mean}] \
    [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set outputs {rec_data* req_credit rec_announce miss_valid miss_sampler miss_handle* miss_index* fill_dropped inv_idle
  bist_busy bist_fail*}
foreach group $outputs {
  set pins [get_pins -quiet u_bank*/$group]
  set found [find_timing_paths -path_delay max -corner slow -from $pins -group_path_count 1]
  if {$found eq ""} {
    puts $out [format "%-14s %-5s %10s %10s  %s" $group out - - "no constrained path"]
    continue
  }
  set path [lindex $found 0]
  set pin [get_full_name [get_property $path startpoint]]
  set text [path_text -from $pins]
  set required [figure $text "data required time"]
  set arrival [figure $text "data arrival time"]
  regsub -all {[][{}()*+?.\\^$|]} $pin {\\&} quoted
  if {![regexp "(\\S+)\\s+\\S+\\s+$quoted \\(dsu_bank\\)" $text -> at_pin]} {
    error "no arrival at $pin in its path report"
  }
  # the outside delay that the spine's path from the pin to its register sets
  set spine [expr {$mean + $period - $required + $arrival - $at_pin}]
  puts $out [format "%-14s %-5s %10.1f %10.1f  %s -> %s" $group out $spine \
    [expr {[get_property $path slack] * 1.0}] $pin [get_full_name [get_property $path endpoint]]]
}
close $out
file delete $::env(BUDGET_OUT).one
