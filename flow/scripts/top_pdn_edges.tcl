# An M7 strap within a micron of the west or east edge would cover the M4 and M6 pins there with
# its via stacks to the rails and their pads on M3 to M6, so those shapes are removed. The rails
# under them are fed by the next strap inward.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round(1.0 * $dbu)}]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > [$die xMin] + $margin && [$box xMin] < [$die xMax] - $margin} {
        continue
      }
      if {[$box isVia]} {
        set layer [[[lindex [$box getViaBoxes] end] getTechLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in {V2 M3 V3 M4 V4 M5 V5 M6 V6}} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "grid: $removed via and pad shapes removed along the west and east pin edges"
