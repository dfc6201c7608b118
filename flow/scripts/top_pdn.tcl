source [file join [file dirname [info script]] top_grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {double([[$block getDieArea] xMax]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps repeat with the banks, centred on the middle channel
set north {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [regexp {(^|[./])u_bank[0-9]+$} [$inst getName]]} {
    lappend banks [$master getName]
    set bank_width [expr {double([$master getWidth]) / $dbu}]
    if {[$inst getOrient] eq "R0"} {
      lappend north [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
  }
}
set north [lsort -real $north]
set middle [expr {([lindex $north 1] + $bank_width + [lindex $north 2]) / 2.0}]
lassign [m7_strap_grid [expr {[lindex $north 1] - [lindex $north 0]}] $middle] m7_period m7_offset

# spine and columns: rails on M1 and M2 reach M7 through via stacks, and nothing below M7
# runs along the spine, whose M4 and M6 tracks carry the buses.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $::top_m7_width \
  -spacing [expr {$m7_period / 2.0 - $::top_m7_width}] -pitch $m7_period \
  -offset $m7_offset -starts_with POWER -snap_to_grid

# offsets count from the die edge to the first strap's centre
set upper_offset [upper_offset $side]
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width $::top_upper_width \
    -spacing [expr {$::top_upper_period / 2.0 - $::top_upper_width}] -pitch $::top_upper_period \
    -offset $upper_offset -starts_with POWER
}
add_pdn_connect -grid top -layers {M1 M2}
# at the default pitch the V6 cuts of the stacks stand 34 nm apart, where the deck asks 45
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks: their M6 pins meet the M7 straps
define_pdn_grid -macro -name banks -cells [lsort -unique $banks] -voltage_domains CORE
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
