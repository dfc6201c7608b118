Top, record merge by bank column
================================

The gather's 282-bit merge was rewritten to follow the floorplan, the top was synthesized again and taken through global routing at spines of 51.84 and 56.16 um, and the 51.84 um top was then taken to GDS twice, once as before and once without the repair's sharpening of edges after global routing. Every run used the bank's abstract and timing views from its first flow to GDS and four threads.

Cause
-----

Synthesis had built each record bit's merge as one AND-OR tree over the eight banks, grouped without regard to the floorplan, so the records of the four west banks crossed the middle of the spine before they were merged (see Top, spine height). The nets that cross each vertical line of the placed spine, traced back through buffers to their drivers, were counted again on the new placement:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - x (um)
     - nets across, before
     - bank record bits, before
     - nets across, after
     - bank record bits, after
   * - 60
     - 1,168
     - 204
     - 1,064
     - 6
   * - 100
     - 1,025
     - 564
     - 1,038
     - 0
   * - 155
     - 1,698
     - 1,128
     - 913
     - 0
   * - 200
     - 1,590
     - 943
     - 749
     - 0
   * - 240
     - 1,254
     - 564
     - 666
     - 0

"Before" is the placed top of the first flow to GDS (56.16 um spine), "after" the 51.84 um top with the new merge. Of the nets across the middle, 284 are now the merged bus.

Fix
---

Each column of banks, one north and one south (``u_bank1`` and ``u_bank5``, for example), is merged in its own ``dsu_merge_column``, which adds the two records taken in that column to the bus from the column to the west. The four columns are chained west to east, and the last one feeds the three-entry east buffer. The take and its timing are unchanged. Synthesis keeps the column module whole and flattens the rest of the top, so that each column's 282 gates (one AND-OR gate per bit) are placed between the record pins of its two banks. The synthesized top has 20,831 cells, against 21,627 for the same sources with the old merge.

The testbench passed all eleven runs with a hit latency of 11 cycles and 1,034 cycles for both streams, as before, and the spine unit bench passed. With the south take of the third column wired to the north bank, the spine unit bench failed with 1,540 errors. The final netlist of the 51.84 um run was proved equivalent to the RTL.

Spine height
------------

.. list-table:: First global route and timing before routing
   :header-rows: 1
   :widths: 28 18 18 18

   * - figure
     - before, 56.16 um
     - 51.84 um
     - 56.16 um
   * - M4 usage
     - 31.6%
     - 25.0%
     - 23.0%
   * - M6 usage
     - 29.2%
     - 22.5%
     - 20.5%
   * - edges over the derated capacity
     - 23
     - 13
     - 28
   * - of them on M4 and M6
     - 6 and 6
     - 1 and 6
     - 0 and 9
   * - setup WNS at placement (ps)
     - +73.9
     - +79.1
     - +109.9
   * - hold WNS at placement (ps)
     - +8.8
     - +10.2
     - +13.3

Every edge of the first route at 51.84 um is one track over the derated capacity with tracks free, and every one lies in the column of an M7 strap: the eight horizontal edges (one on M2, one on M4, six on M6) at x = 78.1, 82.8, 148.2 and 152.9 um, which are strap centres, and the five M3 edges at 45.4 and 96.8 um. The via stacks from each strap to the rails take one track of M4 and M6 at every rail of their net. At 56.16 um the nine M6 edges sit in strap columns too (x = 80.3, 122.4 and 183.1 um), so a taller spine does not remove them. The spine was therefore set back to 51.84 um, the plan's height. The design review's aim of no M4 or M6 overflow in the spine is not met to the letter: seven edges on M4 and M6 remain, and their cure is in the grid (fewer via stacks to the rails inside the spine), not in the outline.

Edge sharpening after global routing
------------------------------------

The repair after global routing sharpens edges on nets that enter or cross the banks against noise from neighbouring wires, which no limit of the specification asks for. The stock flow has no variable for it. It was turned off by the router's own setting in a hook before global routing, which belongs with the tool files and is not yet part of the flow. Both runs are otherwise the same, at 51.84 um:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - sharpening on
     - sharpening off
   * - buffers added by the design repair after global routing
     - 6,070
     - 6
   * - edges over the derated capacity after all repairs
     - 60
     - 13
   * - cells after global routing
     - 39,991
     - 34,094
   * - standard-cell area after global routing (um2)
     - 4,537
     - 4,053
   * - setup WNS at global route (ps)
     - +83.9
     - +44.8
   * - setup WNS at the final report (ps)
     - +109.9
     - +103.6
   * - hold WNS at the final report (ps)
     - +10.9
     - +7.7
   * - detailed-routing violations, first pass to none
     - 3,943, 7 passes
     - 4,028, 6 passes

Without the sharpening the block is 484 um2 (11%) smaller in cell area and its global route no worse than its first route, while setup and hold stay met. No setup violation was left for the timing repair at global route.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - first flow to GDS
     - this run, sharpening off
   * - spine (um)
     - 56.16
     - 51.84
   * - side (um)
     - 315.36
     - 311.04
   * - nets across the middle of the spine at placement
     - 1,698
     - 913
   * - edges over the derated capacity, first route
     - 23
     - 13
   * - setup WNS, final (ps)
     - +47.2
     - +103.6
   * - hold WNS, final (ps)
     - +7.1
     - +7.7
   * - standard-cell area, final (um2)
     - 4,858
     - 4,053
   * - detailed-routing violations at the end
     - 0
     - 0

The block area falls by 2.7%. The worst setup path at the final report runs from ``fill_valid`` into the spine's fill register (``u_fill_path.bank_fill_data``), and the worst hold endpoints are still the west input registers.

Not run: the sign-off command, the bump-fed drop analysis on the new outline, the flat timing across the hierarchy, the insertion and skew targets and the scan shift simulation. The 56.16 um top was not taken past global routing. The floorplan check passed on the placed 51.84 um top (sixteen chains of 2,288 to 2,290 flops).
