set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# banks by query
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(^|[./])u_bank([0-9]+)$} [$inst getName] -> _ number]} {
    lappend banks [list $number $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  utl::error FLW 801 "expected eight banks u_bank0 to u_bank7, found [llength $banks]"
}
set master [[lindex $banks 0 1] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# square outline
# The spine is the smallest multiple of 2.16 um above 50 um, so that the side stays on the
# 0.27 um rows and the 0.432 um placement grid of the banks.
set grid 0.432
set spine [expr {2.16 * ceil(50.0 / 2.16)}]
set side [expr {2 * $bank_height + $spine}]

# widest channel up to 10 um that leaves both end columns on the grid
set channel [expr {$grid * floor(10.0 / $grid)}]
while {1} {
  set column [expr {($side - 4 * $bank_width - 3 * $channel) / 2.0}]
  set steps [expr {$column / $grid}]
  if {abs($steps - round($steps)) < 1e-6} {
    break
  }
  set channel [expr {$channel - $grid}]
}
if {$column < 5.0 || $channel < 0} {
  utl::error FLW 802 [format "banks of %.2f um leave %.2f um end columns" $bank_width $column]
}
puts [format "top outline: side %.2f um, spine %.2f um, channels %.3f um, end columns %.3f um" \
  $side $spine $channel $column]

initialize_floorplan \
  -die_area [list 0 0 $side $side] \
  -core_area [list 0 0 $side $side] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# banks 0 to 3 north (R0) and 4 to 7 south (MX), west to east, spine edges facing the spine
set north_y [expr {$bank_height + $spine}]
foreach entry $banks {
  lassign $entry number inst
  set x [expr {$column + ($number % 4) * ($bank_width + $channel)}]
  if {$number < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# halos, clear of the spine edge pins
set halo 1.08
foreach entry $banks {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set x1 [expr {max(0.0, double([$box xMin]) / $dbu - $halo)}]
  set y1 [expr {max(0.0, double([$box yMin]) / $dbu - $halo)}]
  set x2 [expr {min($side, double([$box xMax]) / $dbu + $halo)}]
  set y2 [expr {min($side, double([$box yMax]) / $dbu + $halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
  puts [format "%-10s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# no rows north of the spine
# The north ports reach the spine on M7 over the north banks, where no layer runs east to west.
# A cell in a north channel or column would pull its port wire sideways along the bank edge, so
# the rows there are removed and every cell, port buffers included, stays in the spine or south.
set north_edge [expr {round($north_y * $dbu)}]
set top_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $north_edge} {
    if {[$box yMax] == round($side * $dbu)} {
      set top_row [list [$row getName] [$box yMin] [$row getOrient] [$row getSite]]
    }
    odb::dbRow_destroy $row
  }
}

# clock row
# The first buffer of the clock trunk stands right under the clk pin at the top of the middle
# channel, in a row of its own. The row spans the channel, so that both supply straps there cross
# its rails. After the grid, the buffer and fixed fill cells take all its sites (top_clock_row.tcl),
# so that no other cell can move in.
if {$top_row eq ""} {
  utl::error FLW 803 "no top row for the clock row"
}
lassign $top_row name y orient site
set site_width [$site getWidth]
set west_edge [[[lindex $banks 1 1] getBBox] xMax]
set east_edge [[[lindex $banks 2 1] getBBox] xMin]
set start [expr {$site_width * int(ceil(double($west_edge) / $site_width))}]
set sites [expr {($east_edge - $start) / $site_width}]
odb::dbRow_create $block clock_$name $site $start $y $orient HORIZONTAL $sites $site_width
puts [format "clock row: %d sites from %.3f um at y %.3f um" $sites [expr {double($start) / $dbu}] [expr {double($y) / $dbu}]]

# north edge of the north banks
# The bank abstract shows its real shapes within a micron of its edge, so M2 to M6 look free along
# the die's north edge. They are closed there, so that the port wires run straight down on M7.
set strip 1.0
foreach entry [lrange $banks 0 3] {
  set box [[lindex $entry 1] getBBox]
  foreach name {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      [$box xMin] [expr {[$box yMax] - round($strip * $dbu)}] [$box xMax] [$box yMax]
  }
}
