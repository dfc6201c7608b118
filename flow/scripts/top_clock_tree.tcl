# Clock distribution of the block, built ahead of the tree builder (floorplan manual, Clock distribution).
# The trunk runs from the clk pin to a root buffer at the spine's north edge, and an H-tree takes it to one
# buffer on each bank column, which drives the north and south bank clock pins. The spine's registers hang
# from the same column buffers behind a delay line, so that they are clocked with the banks' registers,
# and the tree builder then builds only the spine's and the test clock's trees.

# The flow sources this file inside a procedure, so the shared values are global.
set ::clock_block [ord::get_db_block]
set ::clock_dbu [$::clock_block getDbUnitsPerMicron]
set ::trunk_insts {}
set ::trunk_nets {}
set block $::clock_block

proc um {value} {
  return [expr {double($value) / $::clock_dbu}]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a buffer at a planned point, driving a new net
proc trunk_buffer {name master x y input {trunk 1}} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 901 "clock buffer $master not found"
  }
  set inst [odb::dbInst_create $::clock_block $cell $name]
  set output [odb::dbNet_create $::clock_block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::clock_dbu)}] [expr {round($y * $::clock_dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_insts $inst
  if {$trunk} {
    lappend ::trunk_nets $output
  }
  return $output
}

set root_cell $::env(TOP_CLOCK_ROOT_CELL)
set trunk_cell $::env(TOP_CLOCK_TRUNK_CELL)
set delay_cell $::env(TOP_CLOCK_DELAY_CELL)
set delay_count $::env(TOP_CLOCK_DELAY_CELLS)
set gate_delay_count $::env(TOP_CLOCK_GATE_DELAY_CELLS)
set tap_cell $::env(TOP_CLOCK_TAP_CELL)

# sinks of clk
set clock [$block findNet clk]
if {$clock eq "NULL" || [$block findBTerm clk] eq "NULL"} {
  utl::error FLW 902 "no clk port net"
}
set bank_pins {}
set sinks {}
set gates {}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {u_bank([0-7])$} [$inst getName] -> number] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm clk]} {
      utl::error FLW 903 "unexpected block pin [$inst getName]/[[$iterm getMTerm] getName] on clk"
    }
    dict set bank_pins $number $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
if {[dict size $bank_pins] != 8} {
  utl::error FLW 904 "clk reaches [dict size $bank_pins] bank clock pins, not 8"
}

# spine between the bank rows
set spine_bottom 0.0
set spine_top 1e9
dict for {number iterm} $bank_pins {
  set box [[$iterm getInst] getBBox]
  if {$number < 4} {
    set spine_top [expr {min($spine_top, [um [$box yMin]])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [um [$box yMax]])}]
  }
}
set middle [expr {($spine_bottom + $spine_top) / 2}]

# one column for each north and south pair of bank pins
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lassign [centre [dict get $bank_pins $column]] north_x
  lassign [centre [dict get $bank_pins [expr {$column + 4}]]] south_x
  if {abs($north_x - $south_x) > 0.5} {
    utl::error FLW 905 [format "bank clock pins of column %d lie %.2f um apart" $column [expr {abs($north_x - $south_x)}]]
  }
  lappend columns [expr {($north_x + $south_x) / 2}]
}

# the pin buffer, placed with the floorplan
set pin_buffer [$block findInst clk_trunk_pin]
if {$pin_buffer eq "NULL" || [[$pin_buffer findITerm A] getNet] ne "NULL"} {
  utl::error FLW 908 "no free clock pin buffer"
}
set pin_net [odb::dbNet_create $block clk_trunk_pin_net]
$pin_net setSigType CLOCK
$pin_buffer setDoNotTouch 0
[$pin_buffer findITerm A] connect $clock
[$pin_buffer findITerm Y] connect $pin_net
lappend ::trunk_insts $pin_buffer
lappend ::trunk_nets $pin_net
lassign [centre [lindex [[$block findBTerm clk] getBPins] 0]] pin_x

# root at the spine's north edge
set root_y [expr {$spine_top - 3.0}]
set root [trunk_buffer clk_trunk_root $root_cell $pin_x $root_y $pin_net]
foreach iterm [concat $sinks $gates [dict values $bank_pins]] {
  $iterm disconnect
}

# H-tree to the columns
set column_nets {}
foreach half {0 1} {
  set west [lindex $columns [expr {2 * $half}]]
  set east [lindex $columns [expr {2 * $half + 1}]]
  set branch [trunk_buffer clk_trunk_h$half $trunk_cell [expr {($west + $east) / 2}] $middle $root]
  foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    lappend column_nets [trunk_buffer clk_trunk_c$column $trunk_cell [lindex $columns $column] $middle $branch]
  }
}

# bank pins
for {set column 0} {$column < 4} {incr column} {
  foreach number [list $column [expr {$column + 4}]] {
    [dict get $bank_pins $number] connect [lindex $column_nets $column]
  }
}

# spine registers by nearest column, behind a delay line
set groups {}
foreach iterm $sinks {
  lassign [centre $iterm] x
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
      set nearest $column
    }
  }
  dict lappend groups $nearest $iterm
}
set tree_nets {}
for {set column 0} {$column < 4} {incr column} {
  if {![dict exists $groups $column]} {
    utl::error FLW 906 "no spine register near bank column $column"
  }
  set members [dict get $groups $column]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set tap_x [expr {$sum_x / [llength $members]}]
  set tap_y [expr {$sum_y / [llength $members]}]
  set net [lindex $column_nets $column]
  for {set step 1} {$step <= $delay_count} {incr step} {
    set fraction [expr {double($step) / ($delay_count + 1)}]
    set x [expr {[lindex $columns $column] + $fraction * ($tap_x - [lindex $columns $column])}]
    set y [expr {$middle + $fraction * ($tap_y - $middle)}]
    set net [trunk_buffer clk_delay_c${column}_$step $delay_cell $x $y $net]
  }
  set tap [trunk_buffer clk_spine_c$column $tap_cell $tap_x $tap_y $net 0]
  foreach iterm $members {
    $iterm connect $tap
  }
  lappend tree_nets [$tap getName]
  puts [format "clock column %d: x %.2f, %d spine sinks, tap at (%.2f %.2f)" $column [lindex $columns $column] \
    [llength $members] $tap_x $tap_y]
}

# the register-interface clock gate, behind a shorter delay line of its own, since its own
# delay and its tree follow it; the tree builder builds the tree behind it
foreach iterm $gates {
  set inst [$iterm getInst]
  lassign [centre $iterm] gate_x gate_y
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($gate_x - [lindex $columns $column]) < abs($gate_x - [lindex $columns $nearest])} {
      set nearest $column
    }
  }
  set net [lindex $column_nets $nearest]
  for {set step 1} {$step <= $gate_delay_count} {incr step} {
    set fraction [expr {double($step) / ($gate_delay_count + 1)}]
    set x [expr {[lindex $columns $nearest] + $fraction * ($gate_x - [lindex $columns $nearest])}]
    set y [expr {$middle + $fraction * ($gate_y - $middle)}]
    set net [trunk_buffer clk_delay_[$inst getId]_$step $delay_cell $x $y $net]
  }
  $iterm connect $net
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    utl::error FLW 909 "clock gate [$inst getName] drives nothing"
  }
  lappend tree_nets [$gated getName]
  puts [format "clock gate %s: column %d, %d delay cells" [$inst getName] $nearest $gate_delay_count]
}
if {[$block findNet tck] eq "NULL"} {
  utl::error FLW 907 "no tck port net"
}
lappend tree_nets tck
puts "clock trunk: [llength $::trunk_insts] buffers, trees on [llength $tree_nets] nets: $tree_nets"

# The trunk keeps its cells and wires through the repairs, and gets double width and spacing.
# The tree builder takes only the nets below the trunk.
create_ndr -name clk_trunk -width *2 -spacing *2
foreach net [concat $clock $::trunk_nets] {
  assign_ndr -ndr clk_trunk -net [$net getName]
}
set_dont_touch [lmap inst $::trunk_insts {$inst getName}]
set_dont_touch [lmap net $::trunk_nets {$net getName}]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets $tree_nets]
