source [file join [file dirname [info script]] bank_grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {double([$die xMin]) / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]

# west to east along the spine edge: the fill under the descriptor macro, the control ports with
# the clock near the middle, then the records beside the free east half
set order {
  fill_data fill_index fill_valid fill_dropped
  miss_* req_*
  clk rst_n test_mode scan_* inv_* bist_*
  rec_take rec_announce rec_data
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base $name
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  set rank -1
  for {set i 0} {$i < [llength $order]} {incr i} {
    if {[string match [lindex $order $i] $base]} {
      set rank $i
      break
    }
  }
  if {$rank < 0} {
    utl::error FLW 711 "bank port $name has no place in the pin order"
  }
  lappend ports [list $rank $base $bit $name]
}
set ports [lsort -index 2 -integer $ports]
set ports [lsort -index 1 $ports]
set ports [lsort -index 0 -integer $ports]

# pins alternate between M3 and M5, each on its own track grid
set layers {M3 M5}
set pitch {0.036 0.048}
set offset {0.009 0.012}
set widths {0.018 0.024}
set length 0.216
set corner 1.08
set count [llength $ports]

# The bottom ground rail reaches the M5 straps only through via stacks at the edge, whose M3
# landing reaches 0.045 um either side of the strap. An M3 pin there blocks the stack, and the
# whole rail then hangs from one corner, so the edge is cut into stretches between the straps.
set via_clear 0.1
set stretches {}
set free 0.0
set start [expr {$left + $corner}]
set end [expr {$right - $corner}]
for {set strap [expr {$left + $::bank_m5_offset}]} {$start < $end} {set strap [expr {$strap + $::bank_m5_step}]} {
  set stop [expr {min($end, $strap - $via_clear)}]
  if {$stop > $start} {
    lappend stretches [list $start $stop]
    set free [expr {$free + $stop - $start}]
  }
  set start [expr {max($start, $strap + $via_clear)}]
}

set slot [expr {$free / $count}]
# pins of one layer keep at least one free M5 track between them
if {2 * $slot < 2 * [lindex $pitch 1]} {
  utl::error FLW 712 [format "%d pins leave %.3f um between pins of one layer on a %.2f um edge" \
    $count [expr {2 * $slot}] [expr {$right - $left}]]
}

proc edge_place {stretches distance} {
  foreach stretch $stretches {
    lassign $stretch start stop
    if {$distance <= $stop - $start} {
      return [expr {$start + $distance}]
    }
    set distance [expr {$distance - ($stop - $start)}]
  }
  return [lindex $stretches end 1]
}

# An M5 pin under a supply strap would cut the strap short of the edge and leave the bottom
# rows without a via to it, so such a pin moves to M3 at the same place.
set keep_out [expr {$::bank_m5_width / 2.0 + 0.24}]
set index 0
set moved 0
foreach port $ports {
  set x [edge_place $stretches [expr {($index + 0.5) * $slot}]]
  set layer [expr {$index % 2}]
  set strap [expr {$::bank_m5_offset + $::bank_m5_step * round(($x - $left - $::bank_m5_offset) / $::bank_m5_step)}]
  if {$layer == 1 && abs($x - $left - $strap) < $keep_out} {
    set layer 0
    incr moved
  }
  set track_pitch [lindex $pitch $layer]
  set track_offset [lindex $offset $layer]
  set x [expr {$left + $track_offset + $track_pitch * round(($x - $left - $track_offset) / $track_pitch)}]
  place_pin -pin_name [lindex $port 3] -layer [lindex $layers $layer] \
    -location [list $x $bottom] -pin_size [list [lindex $widths $layer] $length] \
    -force_to_die_boundary
  incr index
}
puts [format "bank pins: %d on the south edge, %.3f um apart, %d moved from M5 to M3" $count $slot $moved]
