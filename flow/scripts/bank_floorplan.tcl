# cell and macro area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# BANK_CELL_AREA fixes the outline once the first synthesis has been measured, so that later
# netlists (scan, resizing) do not move the macros and the top level with every run.
if {[info exists ::env(BANK_CELL_AREA)] && $::env(BANK_CELL_AREA) ne ""} {
  set cell_area $::env(BANK_CELL_AREA)
}

# outline at 53% and 1:2
set utilisation 0.53
set step 2.16
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set width [expr {$step * ceil(sqrt($core_area / 2.0) / $step)}]
set height [expr {2.0 * $width}]
puts [format "bank outline: cells %.1f um2, macros %.1f um2, %.2f x %.2f um, utilisation %.1f%%" \
  $cell_area $macro_area $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / $width / $height}]]

initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] \
  -site $::env(PLACE_SITE)

# a new outline drops the tracks
source $::env(MAKE_TRACKS)
