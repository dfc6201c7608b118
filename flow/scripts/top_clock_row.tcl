# The clock row under the clk pin holds the pin buffer and its end cells. Its other sites are filled
# with fixed decap cells, so that placement and repair can put no other cell there. The buffer is
# connected when the trunk is built (top_clock_tree.tcl).
set block [ord::get_db_block]
set rows [lmap row [$block getRows] {expr {[string match clock_* [$row getName]] ? $row : [continue]}}]
if {[llength $rows] != 1} {
  utl::error FLW 810 "found [llength $rows] clock rows, not one"
}
set row [lindex $rows 0]
set box [$row getBBox]
set site_width [[$row getSite] getWidth]
set pin_master [[ord::get_db] findMaster $::env(TOP_CLOCK_PIN_CELL)]
if {$pin_master eq "NULL"} {
  utl::error FLW 814 "clock pin buffer $::env(TOP_CLOCK_PIN_CELL) not found"
}
set middle [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_buffer [odb::dbInst_create $block $pin_master clk_trunk_pin]
$pin_buffer setOrient [$row getOrient]
$pin_buffer setLocation [expr {$site_width * round(($middle - [$pin_master getWidth] / 2.0) / $site_width)}] [$box yMin]
$pin_buffer setPlacementStatus FIRM
$pin_buffer setDoNotTouch 1
set fill_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 811 "fill cell ${name}_ASAP7_75t_R not found"
  }
  lappend fill_masters $master
}

set filled 0
foreach row [$block getRows] {
  if {![string match clock_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]

  # taken sites
  set taken {}
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin] \
        && [$inst_box xMin] < [$box xMax] && [$inst_box xMax] > [$box xMin]} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  set taken [lsort -integer -index 0 $taken]

  # gaps, filled from the widest cell down
  set x [$box xMin]
  foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
    lassign $span low high
    while {$x < $low} {
      set placed 0
      foreach master $fill_masters {
        if {$x + [$master getWidth] <= $low} {
          set inst [odb::dbInst_create $block $master clock_row_fill_$filled]
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus FIRM
          set x [expr {$x + [$master getWidth]}]
          incr filled
          set placed 1
          break
        }
      }
      if {!$placed} {
        utl::error FLW 812 "a gap of [expr {$low - $x}] dbu in [$row getName] fits no fill cell"
      }
    }
    set x [expr {max($x, $high)}]
  }
}
if {$filled == 0} {
  utl::error FLW 813 "no clock row was filled"
}
puts "clock row: $filled fill cells"
