# Spare cells for metal-only changes (floorplan manual, Spare cells). Groups of a fixed mix stand at the
# points of a grid over the standard-cell rows, placed after global placement and legalized with the rest.
# Gates and buffers are dont_touch, with their inputs on the group's own tie cells; the scan flops hang
# on clk so that a change can use them without a clock wire, and are left free for the tree builder,
# which stops on a dont_touch sink.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# kind, master, count and the tie cell that holds its inputs
set spare_mix {
  inv2 INVx2 2 lo
  inv4 INVx4 1 lo
  buf2 BUFx2 1 lo
  buf4 BUFx4 1 lo
  nand2 NAND2x1 2 hi
  nor2 NOR2x1 2 lo
  and2 AND2x2 1 hi
  or2 OR2x2 1 lo
  aoi21 AOI21x1 1 lo
  oai21 OAI21x1 1 hi
  aoi22 AOI22x1 1 lo
  oai22 OAI22x1 1 hi
  xor2 XOR2x1 1 lo
  sdf SDFHx1 2 lo
}
set ::spare_vt $::env(SPARE_VT)
set pitch_x $::env(SPARE_PITCH_X)

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    utl::error FLW 950 "spare cell ${name}_ASAP7_75t_$::spare_vt is not loaded"
  }
  return $master
}

# standard-cell area as the rows' boxes, in microns; the clock pin's row is full
set ::spare_rows {}
foreach row [$block getRows] {
  if {[string match clock_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  lappend ::spare_rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set rows $::spare_rows
if {[llength $rows] == 0} {
  utl::error FLW 951 "no rows for spare cells"
}

proc nearest_in_rows {x y} {
  set best {}
  set best_distance 1e30
  foreach row $::spare_rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return [list $best_distance {*}$best]
}

# Grid points over the die, in bands of their own row pitch. A point outside the rows moves to the nearest
# row point if that lies within half a pitch, and is dropped if it then comes within half a pitch of a group
# already planned.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set columns [expr {max(1, round($die_width / $pitch_x))}]
set step_x [expr {$die_width / $columns}]
set points {}
foreach {bottom top pitch_y} $::env(SPARE_BANDS) {
  set lines [expr {max(1, round(($top - $bottom) / $pitch_y))}]
  set step_y [expr {($top - $bottom) / $lines}]
  set reach [expr {min($step_x, $step_y) / 2.0}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {($column + 0.5) * $step_x}]
      set y [expr {$bottom + ($line + 0.5) * $step_y}]
      lassign [nearest_in_rows $x $y] distance px py
      if {$distance > $reach} {
        continue
      }
      set crowded 0
      foreach point $points {
        if {hypot([lindex $point 0] - $px, [lindex $point 1] - $py) < $reach} {
          set crowded 1
          break
        }
      }
      if {!$crowded} {
        lappend points [list $px $py]
      }
    }
  }
}

# The group stands in two rows of cells centred on its point, clear of the row ends; the legalizer then
# moves each cell to the nearest free site.
set group_width 0.0
foreach {kind name count tie} $spare_mix {
  set group_width [expr {$group_width + $count * [[spare_master $name] getWidth] / double($dbu)}]
}
set group_width [expr {$group_width / 2.0 + 2 * [[spare_master TIELOx1] getWidth] / double($dbu)}]
set clock [$block findNet clk]
if {$clock eq "NULL" || [$block findBTerm clk] eq "NULL"} {
  utl::error FLW 952 "no clk port net for the spare flops"
}

set group 0
foreach point $points {
  lassign $point px py
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      set px [expr {min(max($px, $x0 + $group_width / 2), $x1 - $group_width / 2)}]
      break
    }
  }
  set prefix [format "spare_g%02d" $group]
  set nets {}
  foreach level {lo hi} {
    set master [spare_master [expr {$level eq "lo" ? "TIELOx1" : "TIEHIx1"}]]
    set inst [odb::dbInst_create $block $master ${prefix}_tie$level]
    set net [odb::dbNet_create $block ${prefix}_$level]
    [$inst findITerm [expr {$level eq "lo" ? "L" : "H"}]] connect $net
    dict set nets $level $net
  }
  set x [expr {$px - $group_width / 2}]
  set y $py
  set placed 0.0
  set cells [list [$block findInst ${prefix}_tielo] [$block findInst ${prefix}_tiehi]]
  foreach {kind name count tie} $spare_mix {
    set master [spare_master $name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $clock
        } else {
          [$inst findITerm [$mterm getName]] connect [dict get $nets $tie]
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$placed + $width > $group_width} {
      set x [expr {$px - $group_width / 2}]
      set y [expr {$py - 0.27}]
      set placed 0.0
    }
    $inst setLocation [expr {round(($x + $placed) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    set placed [expr {$placed + $width}]
  }
  dict for {level net} $nets {
    $net setDoNotTouch 1
  }
  incr group
}

# farthest point of the rows from any group, on a raster of about 1 um
set farthest 0.0
set farthest_at {}
set last_y -1e30
foreach row [lsort -real -index 1 $rows] {
  lassign $row x0 y0 x1 y1
  if {$y0 - $last_y < 1.0 && $y0 != $last_y} {
    continue
  }
  set last_y $y0
  set steps [expr {int(ceil(($x1 - $x0) / 1.0))}]
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {($y0 + $y1) / 2}]
    set nearest 1e30
    foreach point $points {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list $x $y]
    }
  }
}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
  }
}
# the new cells take their supplies from the same rules as the rest
global_connect

utl::info FLW 953 [format "spares: %d groups, %.1f um2, farthest row point %.1f um from a group at (%.1f, %.1f)" \
  $group $area $farthest {*}$farthest_at]
