source [file join [file dirname [info script]] top_grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {double([$die xMax]) / $dbu}]

proc um {value dbu} {
  return [expr {double($value) / $dbu}]
}

# spine and middle channel from the placed banks
set north {}
set spine_bottom 0.0
set spine_top $side
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {(^|[./])u_bank[0-9]+$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend north [list [um [$box xMin] $dbu] [um [$box xMax] $dbu]]
    set spine_top [expr {min($spine_top, [um [$box yMin] $dbu])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [um [$box yMax] $dbu])}]
  }
}
set north [lsort -real -index 0 $north]
if {[llength $north] != 4} {
  utl::error FLW 811 "pins need the four north banks placed first"
}
set middle [expr {([lindex $north 1 1] + [lindex $north 2 0]) / 2.0}]

# ports by edge
set edges {
  west  {hw_*}
  east  {rec_*}
  north {miss_* fill_* axi_* tck tms tdi tdo trst_n scan_* test_mode clk rst_n}
}
foreach {edge patterns} $edges {
  set ports($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set base $name
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  set placed 0
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {!$placed && [string match $pattern $base]} {
        lappend ports($edge) [list $base $bit $name]
        set placed 1
      }
    }
  }
  if {!$placed} {
    utl::error FLW 812 "port $name has no edge"
  }
}

proc by_name {ports} {
  return [lsort -index 0 [lsort -integer -index 1 $ports]]
}

proc place_row {names layers pitches offsets widths start slot die_x} {
  set index 0
  foreach name $names {
    set layer [expr {$index % [llength $layers]}]
    set pitch [lindex $pitches $layer]
    set offset [lindex $offsets $layer]
    set y [expr {$start + ($index + 0.5) * $slot}]
    set y [expr {$offset + $pitch * round(($y - $offset) / $pitch)}]
    place_pin -pin_name $name -layer [lindex $layers $layer] -location [list $die_x $y] \
      -pin_size [list 0.216 [lindex $widths $layer]] -force_to_die_boundary
    incr index
  }
}

# west: half-wave in over the spine, lane by lane (mask bit, resource, sampler)
set west {}
foreach port $ports(west) {
  lassign $port base bit name
  switch -- $base {
    hw_resource {lappend west [list [expr {$bit / 20}] 1 $bit $name]}
    hw_sampler  {lappend west [list [expr {$bit / 12}] 2 $bit $name]}
    hw_mask     {lappend west [list $bit 0 $bit $name]}
    default     {lappend west [list -1 0 $bit $name]}
  }
}
set west [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $west]]]
set names {}
foreach port $west {
  lappend names [lindex $port 3]
}
set margin 1.08
set span [expr {$spine_top - $spine_bottom - 2 * $margin}]
set slot [expr {$span / [llength $names]}]
if {$slot < 0.064} {
  utl::error FLW 813 [format "%d west pins leave %.3f um slots" [llength $names] $slot]
}
place_row $names {M4 M6} {0.048 0.064} {0.012 0.016} {0.024 0.032} \
  [expr {$spine_bottom + $margin}] $slot 0
puts [format "west: %d pins, %.3f um apart over the spine" [llength $names] $slot]

# east: records out over the spine
set names {}
foreach port [by_name $ports(east)] {
  lappend names [lindex $port 2]
}
set slot [expr {$span / [llength $names]}]
place_row $names {M4 M6} {0.048 0.064} {0.012 0.016} {0.024 0.032} \
  [expr {$spine_bottom + $margin}] $slot $side
puts [format "east: %d pins, %.3f um apart over the spine" [llength $names] $slot]

# north: on M7 over the middle of the north row, clk above the middle channel, the fill east of it
# and the rest west of it. Pins keep a global-routing cell (0.6 um) clear of the edges of the M7
# supply straps, so that no pin shares a routing column with a strap.
set m7_pitch 0.064
set m7_offset 0.016
set pin_step [expr {3 * $m7_pitch}]
set keep_out [expr {$::top_m7_width / 2.0 + 0.6}]
lassign [m7_strap_grid [expr {[lindex $north 1 0] - [lindex $north 0 0]}] $middle] period offset
set straps [strap_centres $offset $period 0 $side]

proc free_track {x straps keep_out} {
  foreach strap $straps {
    if {abs($x - [lindex $strap 0]) < $keep_out} {
      return 0
    }
  }
  return 1
}

set east_names {}
set west_names {}
foreach port [by_name $ports(north)] {
  lassign $port base bit name
  if {$base eq "clk"} {
    continue
  }
  if {[string match fill_* $base]} {
    lappend east_names $name
  } else {
    lappend west_names $name
  }
}
set top [expr {double([$die yMax]) / $dbu}]
set x [expr {$m7_offset + $m7_pitch * round(($middle - $m7_offset) / $m7_pitch)}]
place_pin -pin_name clk -layer M7 -location [list $x $top] -pin_size {0.032 0.216} -force_to_die_boundary
set limits [list [lindex $north 0 0] [lindex $north 3 1]]
foreach {names direction} [list $east_names 1 [lreverse $west_names] -1] {
  set position $x
  foreach name $names {
    set position [expr {$position + $direction * $pin_step}]
    while {![free_track $position $straps $keep_out]} {
      set position [expr {$position + $direction * $m7_pitch}]
    }
    if {$position < [lindex $limits 0] || $position > [lindex $limits 1]} {
      utl::error FLW 814 "north pins run past the north row at $name"
    }
    place_pin -pin_name $name -layer M7 -location [list $position $top] -pin_size {0.032 0.216} \
      -force_to_die_boundary
  }
  puts [format "north: %d pins to %.2f um" [llength $names] $position]
}
