set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_memory {block master_name wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 701 "expected one $master_name under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

set descriptors [find_memory $block fakeram7_64x256 u_desc]
set sampler_low [find_memory $block fakeregfile_64x64 u_smp_lo]
set sampler_high [find_memory $block fakeregfile_64x64 u_smp_hi]
set resource_tags [find_memory $block fakeregfile_32x46 u_res_tag]
set sampler_tags [find_memory $block fakeregfile_32x46 u_smp_tag]

proc size_um {inst dbu} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [size_um $descriptors $dbu] descriptor_width descriptor_height
lassign [size_um $sampler_low $dbu] sampler_width sampler_height
lassign [size_um $resource_tags $dbu] tag_width tag_height

set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

# vertical bands
# Macro rows sit on multiples of 2.16 um, where the 0.27 um rows meet the 0.048 um M4 tracks,
# so every macro pin lies on a track.
set grid 2.16
set halo 1.08
set spare [expr {$top - $bottom - $descriptor_height - $sampler_height - $tag_height}]
set band [expr {$spare / 3.0}]
if {$band < 4 * $halo} {
  utl::error FLW 702 [format "west macro column leaves %.2f um bands, needs %.2f" $band [expr {4 * $halo}]]
}
set middle [expr {$right - $left - $descriptor_width - $sampler_width}]
if {$middle < 4 * $halo} {
  utl::error FLW 703 [format "logic between the macro columns is %.2f um wide" $middle]
}

set descriptor_y [expr {$bottom + $grid * round($band / $grid)}]
set tag_y [expr {$bottom + $grid * floor(($top - $bottom - $tag_height) / $grid)}]
set free [expr {$tag_y - $descriptor_y - $descriptor_height - $sampler_height}]
set sampler_y [expr {$descriptor_y + $descriptor_height + $grid * round($free / 2.0 / $grid)}]

# west column, pins facing east
place_macro -macro_name [$descriptors getName] -location [list $left $descriptor_y] -orientation MY -exact
place_macro -macro_name [$sampler_low getName] -location [list $left $sampler_y] -orientation MY -exact
place_macro -macro_name [$resource_tags getName] -location [list $left $tag_y] -orientation MY -exact

# east column, pins facing west, level with the west partners
set x [expr {$right - $sampler_width}]
place_macro -macro_name [$sampler_high getName] -location [list $x $sampler_y] -orientation R0 -exact
set x [expr {$right - $tag_width}]
place_macro -macro_name [$sampler_tags getName] -location [list $x $tag_y] -orientation R0 -exact

# halos
foreach inst [list $descriptors $sampler_low $sampler_high $resource_tags $sampler_tags] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x1 [expr {max($left, double([$box xMin]) / $dbu - $halo)}]
  set y1 [expr {max($bottom, double([$box yMin]) / $dbu - $halo)}]
  set x2 [expr {min($right, double([$box xMax]) / $dbu + $halo)}]
  set y2 [expr {min($top, double([$box yMax]) / $dbu + $halo)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
  set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo]
  puts [format "%-22s %-18s %-3s %7.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
