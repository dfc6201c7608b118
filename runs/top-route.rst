Top, first flow to GDS
======================

The top with the 56.16 um spine, no rows north of the spine and the north pins clear of the M7 straps was taken from the synthesized netlist through floorplan, scan insertion, placement, clock tree, global and detailed routing, fill and the final report, four threads, against the bank's abstract and timing views from its first flow to GDS. The run took under four minutes.

Detailed routing converged in five passes, from 5,028 violations after the first to 1,338, 515, 207, 119 and none. The antenna check found no violation.

Timing was read at each stage in one session with the slow and fast corners loaded, placement and clock-tree estimates before routing, global-route estimates after it, and the extracted parasitics at the end:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - placement
     - clock tree
     - global route
     - final
   * - setup WNS, slow corner (ps)
     - +73.9
     - +12.7
     - +20.5
     - +47.2
   * - setup WNS with ``scan_en`` timed (ps)
     - -423.0
     - -35.5
     - +3.7
     - +34.8
   * - setup TNS (ps)
     - 0
     - 0
     - 0
     - 0
   * - hold WNS, fast corner (ps)
     - +8.8
     - +10.0
     - +10.2
     - +7.1
   * - standard-cell area (um2)
     - 3,930
     - 4,032
     - 4,858
     - 4,858

The first row leaves out the paths from ``scan_en``, which every sign-off mode holds by case analysis. The flow's constraints time it as an input at 45% of the 1.25 ns period. The worst path at the end runs from ``axi_araddr[8]`` through the register read multiplexer into ``u_control.u_axi_regs.read_data[15]``. The hold figure includes the 10 ps uncertainty, and the worst hold endpoints are the west input registers (``u_input_skid.entry[0][28]``).

The repair after global routing added 10,214 buffers in 9,733 nets, most of them on nets that enter or cross the banks and whose edges it sharpens (8,503 such nets), and the standard-cell area grew from 4,032 to 4,858 um2. No limit of the specification asks for those edges, and they are worth a look in the next round.

The flow's own drop analysis, fed at every top strap, read 0.54% on each rail at 25 mW. That is not the figure that the sign-off configuration reads with the bumps as sources, and it rests on the flow's power estimate, not on the peak of the specification.

Not run: the sign-off command, the flat timing across the hierarchy, the insertion and skew targets, the bump-fed drop analysis and the scan shift simulation. The floorplan check fails on the four north banks, which it finds outside the core because it takes the core from the rows, and the top now has no rows north of the spine.
