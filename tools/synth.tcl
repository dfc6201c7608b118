set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# slow corner, three thresholds
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

# macros and hardened blocks go last, since the first library sets the units
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 and the other flops without a scan twin are barred, so that every
# register can be swapped to SDFH in the layout
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# sources
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# registers stay as written, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# The record merge columns stay whole while the rest of the top is flattened, so that each
# column's gates are placed between its two banks.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
  set_keep_hierarchy -all
} else {
  set_keep_hierarchy dsu_merge_*
}

# the constraints read the files beside them and the sign-off procedures
set ::env(DESIGN_HOME) [file normalize [file dirname [file dirname $::env(SYNTH_SDC)]]]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_thread_count $::env(SYNTH_THREADS)

synthesize -effort high -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt

write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
set sources [open $out/sources.f w]
puts $sources [join [lmap file $::env(SYNTH_FILES) {file normalize $file}] "\n"]
close $sources

# cell count and threshold shares
set netlist [open $out/$top.v]
set counts [dict create R 0 L 0 SL 0 other 0]
set registers 0
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> cell]} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
      dict incr counts $vt
      if {[string match DFF* $cell]} {
        incr registers
      }
    } else {
      dict incr counts other
    }
  }
}
close $netlist
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set summary [open $out/summary.txt w]
puts $summary "$top: $total cells ($registers flops) and [dict get $counts other] other instances"
foreach vt {L R SL} {
  puts $summary [format "  %-3s %6d  %5.1f%%" ${vt}VT [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max(1, $total)}]]
}
close $summary
