# supply straps above the banks and the bump array, for the pin, grid and bump scripts
set ::top_m7_width 0.544
set ::top_m7_straps_per_bank 8
set ::top_upper_width 1.44
set ::top_upper_period 5.0
set ::top_bump_pitch 50.0
set ::top_pad 16.0

# via stacks of the spine
set ::top_stack_band 0.0
set ::top_stack_ends 0
set ::top_stack_v5_cuts 1

# a grade's own values, from its flow settings
foreach {name variable} {
  TOP_UPPER_WIDTH top_upper_width
  TOP_UPPER_PERIOD top_upper_period
  TOP_STACK_BAND top_stack_band
  TOP_STACK_ENDS top_stack_ends
  TOP_STACK_V5_CUTS top_stack_v5_cuts
} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set ::$variable $::env($name)
  }
}

proc strap_centres {first period low high} {
  set half [expr {$period / 2.0}]
  set k [expr {int(ceil(($low - $first) / $half))}]
  set straps {}
  for {set x [expr {$first + $k * $half}]} {$x <= $high} {set x [expr {$x + $half}]} {
    lappend straps [list $x [expr {$k % 2 == 0 ? "VDD" : "VSS"}]]
    incr k
  }
  return $straps
}

proc bump_sites {side} {
  set pitch $::top_bump_pitch
  set count [expr {int(floor($side / $pitch)) + 1}]
  set margin [expr {($side - ($count - 1) * $pitch) / 2.0}]
  set bumps {}
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
      set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      lappend bumps [list $net [expr {$margin + $i * $pitch}] [expr {$margin + $j * $pitch}]]
    }
  }
  return $bumps
}

# M8 and M9 straps alternate every half period, a quarter period either side of each bump
# centre, so that every bump has the same straps of its own net under its pad.
proc upper_first {side} {
  set bump [lindex [bump_sites $side] 0]
  return [expr {[lindex $bump 1] - $::top_upper_period / 4.0}]
}

# offset of the first VDD strap from the die edge, as the grid takes it
proc upper_offset {side} {
  set first [upper_first $side]
  return [expr {$first - $::top_upper_period * floor($first / $::top_upper_period)}]
}

# M8 and M9 straps that the grid draws between low and high. The pattern starts with VDD at the
# offset and keeps only straps whose whole width lies on the die, so a bump in the outer row can
# have fewer straps of its net under its pad than the others.
proc upper_straps {side low high} {
  set half [expr {$::top_upper_period / 2.0}]
  set reach [expr {$::top_upper_width / 2.0}]
  set straps {}
  set k 0
  for {set x [upper_offset $side]} {$x + $reach <= $side} {set x [expr {$x + $half}]} {
    if {$x - $reach >= 0 && $x >= $low && $x <= $high} {
      lappend straps [list $x [expr {$k % 2 == 0 ? "VDD" : "VSS"}]]
    }
    incr k
  }
  return $straps
}

# The grid snaps M7 straps to the M7 tracks, so their period is a whole number of track pairs and
# the pattern drifts slightly from the bank pitch. The pin script needs the same places.
proc m7_strap_grid {bank_pitch middle} {
  set pair 0.128
  set period [expr {$pair * round($bank_pitch / $::top_m7_straps_per_bank / $pair)}]
  set first [expr {$middle - $period / 4.0}]
  set offset [expr {$first - $period * floor($first / $period)}]
  set offset [expr {0.016 + 0.064 * round(($offset - 0.016) / 0.064)}]
  return [list $period $offset]
}
