source [file join [file dirname [info script]] bank_grid.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, pins on M6 for the block above
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width $::bank_m5_width \
  -spacing [expr {$::bank_m5_step - $::bank_m5_width}] -pitch [expr {2 * $::bank_m5_step}] -offset $::bank_m5_offset -extend_to_boundary
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.864
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# memories: supply pins run on M4 across the macro, so M5 straps cross them
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $memories} {
    lappend memories [$master getName]
  }
}
define_pdn_grid -macro -name memories -cells $memories -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width $::bank_m5_width \
  -spacing [expr {$::bank_m5_step - $::bank_m5_width}] -pitch [expr {2 * $::bank_m5_step}] -offset $::bank_m5_offset -extend_to_boundary
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
