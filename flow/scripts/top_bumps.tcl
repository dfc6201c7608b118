# Prints the supply bumps as feed points for the static drop analysis, in the form of the
# sign-off configuration: tclsh top_bumps.tcl SIDE_UM. Each bump feeds the M9 straps of its own
# net under its pad, at the pad centre and half way to each pad edge.
source [file join [file dirname [info script]] top_grid.tcl]

set side [lindex $argv 0]
set reach [expr {$::top_pad / 2.0}]
foreach net {VDD VSS} {
  set lines {}
  foreach bump [bump_sites $side] {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    set points {}
    foreach strap [upper_straps $side [expr {$x - $reach}] [expr {$x + $reach}]] {
      lassign $strap strap_x strap_net
      if {$strap_net ne $net} {
        continue
      }
      foreach dy [list [expr {-$reach / 2.0}] 0.0 [expr {$reach / 2.0}]] {
        set point_y [expr {$y + $dy}]
        if {$point_y < 0 || $point_y > $side} {
          continue
        }
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
    if {![llength $points]} {
      puts stderr [format "bump %s at (%.2f, %.2f) has no strap of its net on the die" $net $x $y]
      exit 1
    }
    lappend lines "  [join $points {, }],"
  }
  puts "sources.$net = \["
  puts [join $lines \n]
  puts "\]"
}
