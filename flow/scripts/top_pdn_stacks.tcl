source [file join [file dirname [info script]] top_grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set stack_layers {V2 M3 V3 M4 V4 M5 V5 M6 V6}

proc shape_layers {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getName]
  }
  set layers {}
  foreach via_box [$box getViaBoxes] {
    lappend layers [[$via_box getTechLayer] getName]
  }
  return [lsort -unique $layers]
}

proc in_stack {box layers} {
  foreach layer [shape_layers $box] {
    if {$layer in $layers} {
      return 1
    }
  }
  return 0
}

# stacks along the pin edges
# An M7 strap within a micron of the west or east edge would cover the M4 and M6 pins there with
# its via stacks to the rails and their pads on M3 to M6, so those shapes are removed. The rails
# under them are fed by the next strap inward.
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
      if {[in_stack $box $stack_layers]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "grid: $removed via and pad shapes removed along the west and east pin edges"

# spine between the bank rows
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {(^|[./])u_bank[0-9]+$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# every other stack in the spine
# Each stack from an M7 strap to a rail blocks three M4 and three M6 tracks in the strap column,
# where the buses cross it. Inside the spine each rail keeps the stack under every other strap of
# its net, and the next rail of that net takes the others, so every strap column keeps half of its
# stacks and every rail is fed every 18.7 um. One stack in three cleared the same overflow with
# a higher drop. The rails beside the bank halos are short pieces in the channels and
# end columns, and each piece keeps at least one stack.
# A grade that draws more current can keep every stack in a band below the north banks, where the
# north port buffers and their repeaters crowd the rows, and the outermost stacks of each piece,
# so that no rail end hangs more than one strap pitch from its feed.
set every 2
set band [expr {round($::top_stack_band * $dbu)}]
set removed 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  set pieces [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {$layer eq "M2"} {
        set row [expr {int(round(double([$box yMin] + [$box yMax]) / 2 / $row_height))}]
        dict lappend pieces $row [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  if {![llength $straps]} {
    utl::error FLW 821 "[$net getName] has no M7 straps"
  }

  # stack places by rail piece
  set shapes [dict create]
  set places [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y <= $spine_bottom || $y >= $spine_top || ![in_stack $box $stack_layers]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set strap [expr {max(0, [lsearch -integer -bisect $straps $x])}]
      set next [expr {$strap + 1}]
      if {$next < [llength $straps] && [lindex $straps $next] - $x < abs($x - [lindex $straps $strap])} {
        set strap $next
      }
      set row [expr {int(round(double($y) / $row_height))}]
      set piece -1
      if {[dict exists $pieces $row]} {
        foreach span [dict get $pieces $row] {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            set piece [lindex $span 0]
          }
        }
      }
      dict lappend shapes [list $row $strap] $box
      dict set places [list $row $piece] $strap 1
    }
  }

  # every other strap along each piece, or the middle one of a short piece
  set keep [dict create]
  dict for {key found} $places {
    lassign $key row piece
    set rail [expr {$row / 2}]
    set chosen {}
    set listed [lsort -integer [dict keys $found]]
    set ends [list [lindex $listed 0] [lindex $listed end]]
    set full [expr {$band > 0 && $row * $row_height >= $spine_top - $band}]
    foreach strap $listed {
      if {$full || ($::top_stack_ends && $strap in $ends) || ($strap + $rail) % $every == 0} {
        lappend chosen $strap
      }
    }
    if {![llength $chosen]} {
      set chosen [list [lindex $listed [expr {[llength $listed] / 2}]]]
    }
    foreach strap $chosen {
      dict set keep [list $row $strap] 1
    }
  }
  dict for {key boxes} $shapes {
    if {[dict exists $keep $key]} {
      incr kept [llength $boxes]
      continue
    }
    foreach box $boxes {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "grid: $removed via and pad shapes removed in the spine, $kept kept"

# more cuts from M5 to M6
# The kit's via rule gives V5 a single cut on a rail pad, the largest resistance in a stack. A grade
# may ask for a row of cuts along the pad instead, at the 0.078 um pitch of the stack's other vias.
if {$::top_stack_v5_cuts > 1} {
  set cuts $::top_stack_v5_cuts
  set wider [dict create]
  set swapped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL" || ![$via hasParams]} {
          continue
        }
        set params [$via getViaParams]
        if {[[$params getCutLayer] getName] ne "V5" || [$params getNumCutCols] != 1} {
          continue
        }
        if {![dict exists $wider $via]} {
          $params setNumCutCols $cuts
          set wide [odb::dbVia_create $block "[$via getName]_$cuts"]
          $wide setViaParams $params
          dict set wider $via $wide
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [dict get $wider $via] $x $y $type
        incr swapped
      }
    }
  }
  puts "grid: $swapped vias from M5 to M6 with $cuts cuts"
}

source [file join [file dirname [info script]] top_clock_row.tcl]
source [file join [file dirname [info script]] top_unread_pins.tcl]
