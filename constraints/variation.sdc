set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so their arcs take 10% each way
# the libraries are loaded only where the memories are placed, and an empty list would derate every cell
set typical_only [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_32x46}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}
