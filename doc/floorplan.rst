Floorplan and power grid
========================

The block is a square of eight hardened banks in two rows of four, north and south of a spine that runs west to east. The bank is a 1:2 rectangle standing upright with all of its pins on the short edge that faces the spine. North banks are placed R0 and south banks MX, so that a bank looks the same from the spine in both rows. The bank routes on M1 to M6, the spine on M1 to M7, and M8 and M9 carry only power from a bump array over the whole block.

Every size below follows from the bank's cell area and from a few grid steps of the PDK. The scripts compute the outline, the macro places, the pins and the straps from the netlist and from the placed objects, so the figures in this document are those of the planned outline. Figures marked *estimate* rest on the planned cell count, on a stand-in netlist or on the single typical view of the memories, and must be taken again from the first synthesis of the real netlist.

Bank outline
------------

The bank core is sized for 53% utilisation with macros counted, at an aspect ratio of 1:2:

.. math::

   W = \sqrt{\frac{A_\mathrm{cells} + A_\mathrm{macros}}{2 \times 0.53}}, \qquad H = 2W

The width is rounded up to a multiple of 2.16 um, which is 40 placement sites, 8 rows, 60 M3 tracks and 45 M5 tracks. A bank placed on the top's 0.432 um grid then keeps its pins on the top's tracks, and the height of 2W stays a whole number of row pairs. Die and core coincide. The cell area is read from the synthesized netlist, or fixed by ``BANK_CELL_AREA`` once the first synthesis has been measured, so that later netlists with scan and repair buffers do not move the outline under the top.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - value
     - source
   * - standard cells (21,000 at 0.16 um2)
     - 3,360 um2
     - *estimate*
   * - macros (one 64x256, two 64x64, two 32x46)
     - 2,228.5 um2
     - LEF
   * - core at 53%
     - 10,544 um2
     - *estimate*
   * - outline
     - 73.44 x 146.88 um
     - *estimate*
   * - utilisation after rounding
     - 51.8%
     - *estimate*

Macros
------

The five memories stand in two columns along the long edges, flush with the core edge, with their pins (all on the macro's west edge, on M4) facing the logic between the columns. The west column is mirrored (MY) and holds the descriptor macro nearest the spine edge, then the low sampler-state half and the resource tags. The east column is R0 and holds the high sampler-state half and the sampler tags, each level with its partner. None is rotated. A single column of all five is 136.4 um tall before halos, which leaves too little room for rows between them.

The macros are found by master name and by the wrapper instance (``u_desc``, ``u_smp_lo``, ``u_smp_hi``, ``u_res_tag``, ``u_smp_tag``, each holding ``u_macro``). The height left over in the west column is split into three equal bands: below the descriptor macro, between it and the sampler-state macro, and between that and the tags. The tags sit against the top edge. Every macro row is on a multiple of 2.16 um, where the 0.27 um rows meet the 0.048 um M4 tracks, so every macro pin lies on an M4 track.

Each macro has a hard placement halo of 1.08 um (four rows, twenty sites) on every side. It keeps cells off the pin edge and leaves room for the pin access, while the hold buffers that the memory inputs need stand just beyond it. Rows are cut at the same distance. A row that ends at a macro is never shorter than 14 um, because the macros touch the core edge.

.. list-table:: Macro places in the planned outline (*estimate*)
   :header-rows: 1
   :widths: 28 22 12 19 19

   * - instance
     - master
     - orient
     - x (um)
     - y (um)
   * - ``u_desc/u_macro``
     - ``fakeram7_64x256``
     - MY
     - 0.000
     - 19.440
   * - ``u_smp_lo/u_macro``
     - ``fakeregfile_64x64``
     - MY
     - 0.000
     - 83.520
   * - ``u_res_tag/u_macro``
     - ``fakeregfile_32x46``
     - MY
     - 0.000
     - 129.600
   * - ``u_smp_hi/u_macro``
     - ``fakeregfile_64x64``
     - R0
     - 65.080
     - 83.520
   * - ``u_smp_tag/u_macro``
     - ``fakeregfile_32x46``
     - R0
     - 67.360
     - 129.600

The bands are then 19.44 um below the descriptor macro, 17.28 um and 18.08 um between the macros, and 0.48 um above the tags. The logic beside the descriptor macro is 40.2 um wide, between the sampler-state halves 56.7 um and between the tags 61.3 um. The macro script stops when a band is narrower than four halos (4.32 um) or the logic between the columns is narrower than that, which is the case for any outline below about 105 um of height.

Bank pins
---------

The 644 signal pins stand on the south edge, 1.08 um clear of each corner, 0.111 um apart, and alternate between M3 and M5 on each layer's own track grid. M5 pins are then at least 0.221 um apart and M3 pins at least 0.111 um, which leaves free tracks between them. The edge holds the pins only while that spacing is at least two M5 tracks, that is for any bank wider than 33.1 um. An M5 pin within 0.30 um of an M5 supply strap moves to M3 at the same place, because the strap would otherwise stop short of the edge and leave the bottom rows without a via to it. In the planned outline 178 pins move. Pins are 0.216 um deep.

The pin order follows the data flow from west to east. Pins whose port matches no group stop the script.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - group (west to east)
     - pins
     - x in the planned outline (um)
   * - ``fill_data``, ``fill_index``, ``fill_valid``, ``fill_dropped``
     - 260
     - 1.1 to 29.8, under the descriptor macro, whose write data enters on its east face
   * - ``miss_*``, ``req_*``
     - 83
     - 29.9 to 39.0
   * - ``clk``
     - 1
     - 39.1, near the middle of the edge
   * - ``rst_n``, ``test_mode``, ``scan_*``, ``inv_*``, ``bist_*``
     - 16
     - 39.2 to 40.9
   * - ``rec_take``, ``rec_announce``, ``rec_data``
     - 284
     - 41.0 to 72.3, beside the free lower part of the east column, where the decoder and output queue sit

The bank's abstract, from which the top is routed, keeps the exact metal within a micron of the bank's edge. Each pin takes back the stub of its own wire, which the abstract writer leaves as an obstruction, and the via cuts within that micron are added from the bank's GDS, since the writer leaves cuts out: a cut under a pin goes into that pin's port, and the other V4 and V5 cuts become obstructions. Without the cuts, the top's router dropped a V5 via onto a north bank's M5 pin 32 nm from the bank's own V5 under it, against the 33 nm that the deck asks for. V2 and V3 cuts away from the pins are left out, because their spacing rules depend on the track and an obstruction would overstate them.

Block outline
-------------

The spine must carry the record gather (282 bits), the fill broadcast (about 262), the dispatch bus (about 61) and the miss collection (about 100) west to east, with room for its own logic and the 537 west pins. M2, M4 and M6 are the only layers that run west to east in it, with 25.6, 20.8 and 15.6 tracks per micron of spine height. The plan counted about 750 nets across the middle of the spine, which 50 um carries on M4 and M6 alone at 70% of their tracks.

The record merge follows the floorplan. Each column of banks, one north and one south (``u_bank1`` and ``u_bank5``, for example), adds its pair of records to one 282-bit bus, which passes from column to column eastwards to the output buffer at the east end. Synthesis keeps the merge of each column as a module of its own, so its gates are placed between the record pins of its two banks. About 930 nets then cross the middle of the spine at placement, of which about 285 are the merged bus, against about 1,870 when synthesis grouped the merge of each bit over all eight banks and the records of the four west banks crossed the middle unmerged. The spine is the smallest multiple of 2.16 um at or above 50 um, 51.84 um, so that the side stays on the row grid and on the 0.432 um placement grid of the banks. With a via stack at every crossing of an M7 strap and a rail, the first global route left 13 gcell edges one track over the derated capacity, seven of them on M4 and M6, every one in the column of an M7 strap, and a taller spine did not cure them. With half of those stacks in the spine (see Power grid) the first global route leaves none on M4 and M6.

The side of the square is twice the bank height plus the spine. Because the bank height is twice its width, the side is also four bank widths plus the spine, so the three channels and the two end columns always share the spine height between them. The channel is the widest multiple of 0.432 um up to 10 um that leaves both end columns on the same grid.

.. list-table:: Block outline with the synthesized bank (64.8 x 129.6 um)
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - side
     - 311.04 um
   * - spine, y from 129.60 to 181.44 um
     - 51.84 um
   * - channels between banks
     - 9.504 um
   * - end columns (input stage west, output stage east)
     - 11.664 um
   * - bank x (west to east)
     - 11.664, 85.968, 160.272, 234.576 um
   * - north row (``u_bank0`` to ``u_bank3``), R0
     - y = 181.44 um
   * - south row (``u_bank4`` to ``u_bank7``), MX
     - y = 0
   * - middle channel centre
     - x = 155.52 um

The banks are found by master and by the instance names ``u_bank0`` to ``u_bank7``. Each has a 1.08 um halo, which keeps cells off its pin edge. The south channels and end columns hold rows beside the banks, with tap cells at their ends, so they can take cells such as clock and repeater buffers.

North of the spine there are no rows. The north ports cross the north banks on M7, and no layer that runs west to east is free over a bank. A port buffer in a north channel drew its port wire sideways along the bank edge, which in the first route of the top overflowed by up to 327% next to the north pins. The bank abstract shows its real shapes within a micron of its edge, so M2 to M6 look free there. They are closed by routing obstructions along the north edge of each north bank, so that every north port runs straight down on M7 to its buffer at the top of the spine.

Block pins
----------

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 50

   * - ports
     - edge
     - layers
     - place
   * - ``hw_*`` (537)
     - west
     - M4, M6
     - over the spine, 1.08 um clear of the banks, 0.101 um apart. The control pins come first from the south, then lane by lane the mask bit, the 20 resource bits and the 12 sampler bits, so that each lane's pair arrives together.
   * - ``rec_*`` (284)
     - east
     - M4, M6
     - over the spine, 0.190 um apart, in bit order from the south
   * - north ports (466)
     - north
     - M7
     - every third M7 track (0.192 um) over the middle of the north row, from 98.0 to 233.9 um. ``clk`` stands on the track nearest the middle channel centre, ``fill_*`` east of it, and ``miss_*``, ``axi_*``, the test access port, ``scan_*``, ``test_mode`` and ``rst_n`` west of it.

The north pins must run over the north banks on M7 to reach the spine, since the banks use every layer up to M6. Each north pin keeps 0.872 um from the centre of every M7 supply strap, that is a global-routing cell (0.6 um) beyond the strap's edge. With less, a pin shares a routing column with a strap, finds no M7 track there, and is routed sideways over the bank. The pin script computes the straps exactly as the grid places them (see Power grid). The clock pin lies between the two straps of the middle channel, so the clock can run straight down the channel to the spine.

Power grid
----------

Bumps lie at 50 um pitch over the whole block, VDD and VSS alternating in a checkerboard. In the 311.04 um square that is 7 by 7 bumps from 5.52 um, 25 for VDD and 24 for VSS. The drop analysis feeds each bump at the M9 straps of its own net under its 16 um pad, at the pad centre and 4 um either side. A pad in the outer row or column reaches 2.48 um past the die edge, and only the straps that the grid draws on the die are fed, so those bumps have two straps of their net instead of three. That gives 201 points for VDD and 198 for VSS. ``flow/scripts/top_bumps.tcl`` prints this list for the sign-off configurations of both grades from the side of the block and the strap settings (``TOP_UPPER_WIDTH=2.0 TOP_UPPER_PERIOD=6.25 tclsh flow/scripts/top_bumps.tcl 311.04``), from the same strap pattern as the grid script, and stops if a bump has no strap of its net on the die.

.. list-table:: Straps
   :header-rows: 1
   :widths: 12 14 18 56

   * - layer
     - width (um)
     - one net every
     - use
   * - M1, M2
     - 0.018
     - rows
     - cell rails, in the bank and in the spine, columns and channels
   * - M5 (bank)
     - 0.12
     - 2.16 um
     - VDD and VSS alternate every 1.08 um, over the macros too, where they take the macros' M4 supply pins
   * - M6 (bank)
     - 0.288
     - 4.32 um
     - VDD and VSS alternate every 2.16 um. These are the bank's supply pins.
   * - M7 (block)
     - 0.544
     - 9.344 um
     - VDD and VSS alternate every 4.672 um, 2.336 um either side of the middle channel centre. Eight pairs come close to the 74.304 um bank pitch, so every channel and end column holds both nets. Via stacks join them to the M2 rails (under every other strap inside the spine), and vias to the banks' M6 pins.
   * - M8, M9 (block)
     - 2.0
     - 6.25 um
     - VDD and VSS alternate every 3.125 um, and eight periods make the bump pitch (see Grid below the north banks)

The grid snaps M7 straps to the M7 tracks, so the M7 period is a whole number of track pairs (73 pairs of 0.128 um), and the pattern drifts by 0.45 um a bank pitch from the channel centres. The pin script uses the same period and offset, from a procedure that both scripts share.

The spine has no straps below M7, because its M4 and M6 tracks carry the buses. Its rails reach M7 through via stacks, each of which blocks three M4 and three M6 tracks across the strap. With a stack at every crossing, the strap columns were the only places where the first global route overflowed on M4 and M6. ``top_pdn_stacks.tcl`` therefore keeps, inside the spine, the stack under every other strap of each rail's net, alternating from one rail of a net to the next, so every strap column keeps half of its stacks and every rail is fed every 18.7 um, except below the north banks and at the rail ends (see Grid below the north banks). A short rail piece beside a bank halo keeps at least one stack. Keeping one stack in three also cleared the overflow but left a higher drop. A strap within a micron of the west or east edge would cover the M4 and M6 pins there with its via stacks and their landing pads, so the same script removes those stacks. The rails under them are fed by the next strap inward. In the present outline no strap is that close. The M7 straps take about 12% of the M7 tracks and the bank's M5 and M6 straps about 15% and 16% of theirs. The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, where the default arrays break the cut spacing rules. The platform gives M8 and M9 no resistance, so ``flow/scripts/top_layer_rc.tcl`` sets 8.4e-3 and 8.9e-3 kohm/um from the extraction rules before any drop analysis.

The static drop limit of 3% at 1.25 times peak is split into 1.0% in the bank and 2.0% in the block grid above it. The drop was analysed on the stand-in layouts with set instance powers, which are estimates: each memory at 1.25 times its budget (3.0, 1.25 and 0.625 mW), 8 mW of bank logic, 14.75 mW per bank and 10 mW for the spine, 128 mW in all at 0.7 V.

.. list-table:: Static drop on the stand-in layouts (*estimate*)
   :header-rows: 1
   :widths: 40 20 20 20

   * - grid
     - VDD
     - VSS
     - share
   * - bank, fed over its M6 pins
     - 0.14%
     - 0.96%
     - 1.0%
   * - block, fed at the bump points
     - 0.75%
     - 0.77%
     - 2.0%

The worst bank drop lies in the rows just below the descriptor macro's halo, where the stand-in crowds its fill registers. That figure depends on where the real netlist places its logic, and it must be taken again on the first real placement. If it then exceeds the share, the M6 straps can be doubled, at the cost of another 16% of the M6 tracks.

On the final layouts the sign-off command counts each bank at the top as a load of 30.35 mW, the power of the bank's own run on the uniform workload, of which 26.77 mW is in the memories as their typical Liberty gives it, well above the 6.75 mW that 1.25 times their budgets would give. A cell in a bank sees the top's drop at that bank's supply pins and the bank's own drop on top of it. The targets check adds the two for the worst bank:

.. list-table:: Static drop on the final layouts (estimate: memories by budget)
   :header-rows: 1
   :widths: 46 18 18 18

   * - part
     - VDD
     - VSS
     - run
   * - top, at the supply pins of the worst bank
     - 0.95% (``u_bank7``)
     - 0.90% (``u_bank6``)
     - top-signoff-3
   * - bank, fed over its M6 pins
     - 0.81%
     - 0.61%
     - bank-signoff-5
   * - whole path, bumps to a bank cell
     - 1.75%
     - 1.50%
     - check ``targets``, limit 3%
   * - top, worst anywhere (spine ends)
     - 1.70%
     - 1.70%
     - top-signoff-3, limit 2%

Grid below the north banks
^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid was first built with 1.44 um M8 and M9 straps at 5.0 um, every other stack in the spine and one V5 cut a stack. That grid fails at both grades once the north ports' flip-flops load every cycle. The 1 GHz block draws 325 mW on the uniform workload, 38.7 mW in each bank and 16 mW in the spine. On the first grid its static drop reads 2.35% on VDD and 2.34% on VSS, against the block's share of 1.9%. The worst points do not lie under the bump array but in the spine's rows just below the north banks. The flip-flops and repeaters of the north ports crowd those rows at up to 17 uW per micron of rail, and each rail there is fed only every 18.7 um, by every other stack. The M1 and M2 rails (28 ohm per micron together) and the stack's single V5 cut take most of the drop. With ideal rails the worst drop falls to 1.21% at the bank pins, while ideal M8 and M9 would still leave 1.62% and 1.84%. Wider straps on M8 and M9 alone gave 2.34% and 2.00% on the same netlist, so the grade also feeds the spine's rails more often. The rails' outer ends were weak too: an end could hang up to 17.7 um from its first stack, and the input stage at the west end read 2.23% on VSS.

The settings below, in ``flow/top/config.mk`` for both grades, change the grid, and ``top_grid.tcl`` takes them from the environment, so the pin, grid and bump scripts draw the same straps. The 800 MHz block of the same RTL read 4.18% on VDD and 3.65% on VSS on the first grid, at rows y 179.0, x 97.4 and 101.1, against its share of 2.0%.

.. list-table:: Grid settings
   :header-rows: 1
   :widths: 26 14 14 46

   * - setting
     - first grid
     - both grades
     - effect
   * - ``TOP_UPPER_WIDTH``
     - 1.44
     - 2.0
     - width of the M8 and M9 straps, um
   * - ``TOP_UPPER_PERIOD``
     - 5.0
     - 6.25
     - period of the M8 and M9 straps of each net, um
   * - ``TOP_STACK_BAND``
     - 0
     - 13.5
     - depth of the band below the north banks in which every rail keeps all its stacks, um
   * - ``TOP_STACK_ENDS``
     - 0
     - 1
     - each rail piece keeps its outermost stacks
   * - ``TOP_STACK_V5_CUTS``
     - 1
     - 6
     - V5 cuts in each stack

The M8 and M9 straps are 2.0 um wide, the widest that M8 allows, and 1.125 um apart, above the 1.0 um that the spacing table asks for wide wires. Eight periods of 6.25 um make the bump pitch, so every bump still has the same straps of its own net under its pad, three inside the array and two in the west and east columns. Each net takes 32% of each layer instead of 28.8%, and the arrays from M7 to M8 and from M8 to M9 grow from 19 by 7 and 12 by 13 cuts to 26 by 7 and 17 by 18. The feed points are 201 for VDD and 198 for VSS.

In the spine, every rail within 13.5 um of the north banks keeps the stack under each strap of its net, so those rows are fed every 9.3 um. The band holds both groups of port rows. The rest of the spine keeps every other stack for the buses, but each rail piece keeps its outermost stacks, so no rail end lies more than one strap pitch from its feed. The kit's via rule gives V5 a single cut on the rail pad, 11.8 ohm of the stack's 19.6 ohm. ``top_pdn_stacks.tcl`` replaces each such via with a row of six cuts at 0.078 um, inside the pads that the other stack vias already draw, which takes the stack to about 9.7 ohm. The spine keeps 26,831 via and pad shapes instead of 20,937, and 6,245 V5 vias get six cuts.

.. list-table:: Static drop of the 1 GHz block of release 2.0, first and present grid on the same netlist (run grade-1ghz-grid)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - part
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - block, worst anywhere (limit 1.9%)
     - 2.35%
     - 2.34%
     - 1.52%
     - 1.52%
   * - where
     - rows at y 169.3, x 211
     - rows at y 169.0, x 216
     - rows at y 179.0, x 93
     - rows at y 178.7, x 98
   * - block, at the pins of the worst bank
     - 1.21% (``u_bank7``)
     - 1.15% (``u_bank6``)
     - 1.00% (``u_bank3``)
     - 0.94% (``u_bank6``)
   * - bank, fed over its M6 pins
     - 1.00%
     - 0.75%
     - 1.00%
     - 0.75%
   * - whole path, bumps to a bank cell (limit 3%)
     - 2.21%
     - 1.90%
     - 2.01%
     - 1.70%

The bank's own figures come from its sign-off run, and the block's from the sign-off command's power and drop checks on the layouts of both grids, each with its own feed points. The worst points after the change still lie in the port rows below the north banks. With ideal M8 and M9 they would read 0.97% and 1.06%, and with ideal rails the worst drop would be the banks' pins at 0.98% and 0.93%. Both grids pass the grid check. With the present grid the global route ends with 28 gcell edges one track over the derated capacity, against 22 with the first grid, all of them with free tracks, and detailed routing ends with no violation.

Clock distribution
------------------

The clock is distributed by a trunk of fixed buffers that ``flow/scripts/top_clock_tree.tcl`` places before the tree builder runs. The trunk takes ``clk`` from its pin to one buffer on each bank column, and that buffer drives the clock pins of the column's north and south banks. The spine's registers hang from the same column buffers behind a delay line, because each bank adds its own tree of about 240 ps behind its pin, while the spine's registers need only three levels. The tree builder then builds only the trees below the trunk: the four spine trees, the tree behind the register-interface clock gate and the ``tck`` tree.

.. list-table:: Clock trunk
   :header-rows: 1
   :widths: 16 18 34 32

   * - level
     - cell
     - place
     - load
   * - pin buffer
     - BUFx16f, SLVT
     - under the pin at the top of the middle channel, in a row of its own
     - about 140 um of wire down the channel to the root
   * - root
     - BUFx24, SLVT
     - spine, near its north edge under the pin
     - two branch buffers, about 90 um away each
   * - branch (2)
     - BUFx16f, SLVT
     - spine centre line, midway between two bank columns
     - two column buffers, 37 um either side
   * - column (4)
     - BUFx16f, SLVT
     - spine centre line, under the bank clock pins of the column
     - two bank clock pins 26 um north and south, and the column's delay line
   * - delay line (3 cells a column)
     - BUFx4, RVT
     - from the column buffer towards the centre of the column's spine registers
     - the spine tap
   * - spine tap (4)
     - BUFx12f, RVT
     - centre of the spine registers nearest to the column
     - the tree that the tree builder builds
   * - gate line (2 cells)
     - BUFx4, RVT
     - from the buffer of column 1 to the register-interface clock gate
     - the clock gate and the tree behind it

The spine's registers go to the column whose bank clock pins are nearest in x. The trunk buffers are the same for every bank and register up to the column buffer, so their threshold voltage moves every arrival alike, and SLVT cells keep that common part short. The delay lines, the spine trees and the bank's own tree are RVT, so that they track one another from corner to corner. The trunk nets have a non-default rule of twice the width and twice the spacing and are routed on M6 and M7. On the final layout of run top-signoff-3 each of them, 54 to 172 um long, runs at least 97% of its length on those two layers, and the wire from the pin to the pin buffer is 0.8 um. The pin buffer needs a row in the middle channel, where there are no other rows (see Block outline). The floorplan script adds one row at the top of the channel, which spans the channel so that both supply straps there cross its rails, and the grid step fills it with the pin buffer and fixed decap cells, so that no other cell can be placed there.

The plan aims at about 145 ps at the bank clock pins at SS, which puts the banks' registers, 241 to 259 ps behind their pins, at about 385 to 405 ps, and at the spine's and the register interface's registers in the same window, under the 420 ps that the register interface allows. The number of cells in the delay lines is set in ``flow/top/config.mk`` from the arrivals that the trunk gave without them: four cells a column put the spine's registers within 15 ps of the banks' mean, and three cells ahead of the clock gate put the register interface there too, since the gate and its own tree follow. The bank's own tree later grew to about 265 ps, which moved the whole window about 20 ps later, and the register interface, the latest of the spine's registers behind its gate and a tree of three levels, read 427.8 ps against its 420 ps on the flow's extraction of the 800 MHz block. The gate line was therefore cut to two cells at both grades, which puts the register interface about 20 ps before the rest of the spine. The spare flops (see Spare cells) added a level to the spine's trees, which then put the spine's registers 30 ps after the block's mean at SS and 14 ps at FF, and flat timing of the block missed hold by 0.7 ps at FF. The lines were therefore cut to three cells a column, which brings the two means within 3.0 ps at SS and 0.3 ps at FF (flat timing check on the flow's extraction, working build of commit f827d7f).

The targets check measures on the final layout at SS, from the arrival at the ``clk`` port, with the parasitics that the sign-off command extracted:

.. list-table:: Clock arrivals at SS (run top-signoff-3)
   :header-rows: 1
   :widths: 50 25 25

   * - point
     - measured (ps)
     - limit (ps)
   * - bank clock pins, ``u_bank0`` to ``u_bank3`` (north)
     - 149.1, 148.1, 145.4, 144.5
     - 
   * - bank clock pins, ``u_bank4`` to ``u_bank7`` (south)
     - 149.2, 147.9, 145.4, 144.7
     - 
   * - the top's registers (4,022)
     - 367.4 to 387.5
     - 
   * - register-interface registers (174)
     - 367.4 to 369.9
     - 420
   * - any register, the banks' included (41,150)
     - 402.4 at most
     - 595
   * - skew across the block
     - 35.1
     - 100
   * - inside a bank, from its clock pin
     - 256.8 at most, 16.8 skew
     - 350, 80

Spare cells
-----------

Both levels carry groups of spare cells, so that a late fix can be made in metal alone. A fix of this kind usually adds an inverter or a gate to a control term, retimes a signal by a flop, or buffers a net, so every group holds the same mix:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - cell
     - count
     - use
   * - ``INVx2``, ``INVx4``
     - 2, 1
     - inverting a term, inverter pairs as delay or to split a load
   * - ``BUFx2``, ``BUFx4``
     - 1, 1
     - repeating or isolating a net, hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - qualifying or adding a term in either polarity
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - the same without an inverter, with more drive
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - a term with an override, as in a set or clear of a state bit
   * - ``AOI22x1``, ``OAI22x1``
     - 1, 1
     - a two-way select, since the kit has no multiplexer
   * - ``XOR2x1``
     - 1
     - a polarity fix or a compare bit
   * - ``SDFHx1``
     - 2
     - a register added to a state machine or a retiming stage, with a scan pin so that it can join a chain
   * - ``TIELOx1``, ``TIEHIx1``
     - 1, 1
     - the group's own constants

All are RVT, like the bulk of the logic, and none is a cell that the flow bars (the ``x1p*`` and ``xp*`` drives). A group has 20 cells and 2.42 um2. The inputs of the NAND, AND and OAI cells are tied high, all others low, so that every output rests at a known level. Outputs are left open. The two flip-flops are clocked by ``clk`` and left free, so that the tree builder hangs them on its leaves like any other register. A fix that uses one then needs no clock wire of its own and lands on a balanced leaf, and the tree builder, which stops on a sink that is dont_touch, is not disturbed. Their data, scan and enable inputs are tied low. The gates, buffers and tie cells are dont_touch, so that no repair step resizes or removes them. Spares are made after the scan chains are stitched and stay out of them. Since nothing reads them, the sign-off command's equivalence and RTL checks and the project's own equivalence run pass with them in the netlist, as with fill, and need no entry for them. With its 56 spare flops the bank's clock power rose from 1.13 to 1.16 mW, of 30.4 mW in all (bank sign-off, release-1.0 and release-1.1).

``flow/scripts/spares.tcl`` places the groups after global placement, on a grid over the die. The column pitch (``SPARE_PITCH_X``) is the same over the die, and the row pitch is set for bands of the outline (``SPARE_BANDS``). A grid point that falls outside the rows moves to the nearest row point if that is within half a pitch, and is dropped if it then lies within half a pitch of another group. Each group is laid out in two rows of cells around its point, and the legalizer then moves each cell to a free site nearby. The floorplan check (``make check-floorplan``) measures the placed groups: the mix and ties of every group, the share of the logic cell area (placed core cells other than spares, fill, decap, tap and tie cells), and the farthest point of the rows from the centre of a group, sampled at least every micron.

.. list-table:: Spare groups of the placed layouts (floorplan check, release-1.1)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - grid pitch, um
     - groups
     - spare area, um2 (share of logic)
     - farthest row point from a group, um
   * - ``dsu_bank``
     - 16.2 x 16.2
     - 28
     - 67.8 (2.46%)
     - 13.6
   * - ``dsu_top``
     - 28.28 x 25.92 (spine), 28.28 x 32.4 (south)
     - 42
     - 101.7 (2.78%)
     - 19.2

.. list-table:: Spare inventory by kind (cells and um2), from the group mix and the group counts above
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - cell
     - ``dsu_bank`` cells
     - ``dsu_bank`` area
     - ``dsu_top`` cells
     - ``dsu_top`` area
   * - ``INVx2``
     - 56
     - 3.27
     - 84
     - 4.90
   * - ``INVx4``
     - 28
     - 2.45
     - 42
     - 3.67
   * - ``BUFx2``
     - 28
     - 2.04
     - 42
     - 3.06
   * - ``BUFx4``
     - 28
     - 2.86
     - 42
     - 4.29
   * - ``NAND2x1``
     - 56
     - 4.90
     - 84
     - 7.35
   * - ``NOR2x1``
     - 56
     - 4.90
     - 84
     - 7.35
   * - ``AND2x2``
     - 28
     - 2.45
     - 42
     - 3.67
   * - ``OR2x2``
     - 28
     - 2.45
     - 42
     - 3.67
   * - ``AOI21x1``
     - 28
     - 3.27
     - 42
     - 4.90
   * - ``OAI21x1``
     - 28
     - 3.27
     - 42
     - 4.90
   * - ``AOI22x1``
     - 28
     - 4.08
     - 42
     - 6.12
   * - ``OAI22x1``
     - 28
     - 4.08
     - 42
     - 6.12
   * - ``XOR2x1``
     - 28
     - 4.90
     - 42
     - 7.35
   * - ``SDFHx1``
     - 56
     - 20.41
     - 84
     - 30.62
   * - ``TIELOx1``
     - 28
     - 1.22
     - 42
     - 1.84
   * - ``TIEHIx1``
     - 28
     - 1.22
     - 42
     - 1.84
   * - all
     - 560
     - 67.8
     - 840
     - 101.7

In the bank the grid gives four columns of groups in the logic between the macro columns and in the bands between the memories, and the groups nearest the macros stand just outside their halos. Every point of the bank's rows lies within 14 um of a group. In the spine the grid gives two rows of eleven groups, 25.92 um apart, so that the farthest point lies within 20 um. The south channels and end columns, whose rows hold clock and repeater buffers, are a band of their own with a row pitch of 32.4 um. Each gets four groups, one for each grid row, so that every point of them lies within about 17 um of a group. North of the spine there are no rows and no spares. The plan is generic. It serves fixes in the spine's ordering, register-interface and miss logic and in the banks' replay and queue control, wherever they lie, and is not built for any one change.

Spare cells are counted apart from the logic. The size figures of synthesis and the cell counts in the README are logic cells. Spares add 560 cells a bank and 840 at the top, 5,320 over the block with its eight banks, and the sign-off command's placed cell area includes them. The pictures ``runs/bank_spares.png`` and ``runs/top_spares.png`` mark each group in red over the outline and the macros.

Metal-only changes
------------------

A change after the base layers are fixed is made on the routed database by ``flow/scripts/eco.tcl``. The patch names new nets, the pins to move onto a net (``connect INST PIN NET``) and the pins to take off their nets (``cut INST PIN``). The script starts incremental global routing from the routed layout, applies the patch (releasing the used spares and their tie nets from dont_touch), removes the wiring of every net whose pins changed, the spares' tie nets included, and routes them again globally and then in detail. Fill is placed again where gaps opened, and since a metal-only change opens none, the stage stops if any cell was added, moved, resized or removed.

The flow applies such a patch as the last step of a level's final stage when ``flow/eco/LEVEL_final.patch`` exists (``flow/eco/LEVEL_GRADE_final.patch`` for a speed grade). The result is written over the final stage's fill database, and the final report and GDS merge run again, so that every later step reads the changed layout. A patch names cells of one layout, so it must be written again after any change of RTL or flow settings. The layouts of this checkout need none.

The patches of earlier releases stay in ``flow/eco`` with the scripts that wrote them, outside the build and CI, and run only at the commits that the README names: ``top_release-1.2.patch`` (``flow/scripts/counter_patch.py``) and ``top_release-1.3.patch`` (``flow/scripts/relink_patch.py``) on release 1.1's block rebuilt from its commit, with ``variant_config.py``, ``layout_digest.py`` and ``relink_slack_table.py`` and their tests in ``flow/eco/tests``, ``top_1ghz_release-2.0.patch``, which the 1 GHz flow of release 2.0 applied as ``top_1ghz_final.patch``, and ``top_1ghz_release-2.1.patch``, which the 1 GHz flow applied in the same way at commit b855f23. The release notes of 1.2, 1.3 and 2.0 and the run record mended-rtl describe each change.

Flow steps
----------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - script
     - flow variable
     - step
   * - ``bank_floorplan.tcl``, ``top_floorplan.tcl`` (top also places the banks)
     - ``FOOTPRINT_TCL``
     - floorplan, after the first outline
   * - ``bank_pins.tcl``, ``top_pins.tcl``
     - ``IO_CONSTRAINTS``
     - end of floorplan
   * - ``bank_macros.tcl``
     - ``MACRO_PLACEMENT_TCL``
     - macro placement
   * - ``bank_pdn.tcl``, ``top_pdn.tcl``
     - ``PDN_TCL``
     - power grid
   * - ``top_pdn_stacks.tcl``
     - ``POST_PDN_TCL``
     - after the power grid
   * - ``top_layer_rc.tcl``
     - ``PRE_FINAL_REPORT_TCL``
     - before the final drop analysis
   * - ``post_global_place.tcl`` (``scan_stitch.tcl``, then ``spares.tcl``)
     - ``POST_GLOBAL_PLACE_TCL``
     - after global placement
   * - ``eco.tcl``
     - ``flow/eco/LEVEL_final.patch``, when present
     - end of the final stage, for a metal-only change

The flow needs a first outline before the floorplan script replaces it, so ``CORE_UTILIZATION`` (53 in the bank), ``CORE_ASPECT_RATIO`` and a ``CORE_MARGIN`` of 0 stay set. In the bank, ``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y`` are 1.08, so that the rows are cut at the halo. At the top the halos are placement blockages set by the floorplan script, which also removes the rows north of the spine. Pins are fixed by their scripts, and the pin placer leaves them alone.

Status
------

The scripts were run in the stock flow on stand-in netlists of both levels (a bank shell with the five memories and about 9,500 cells, and a top with eight copies of that bank's abstract), through floorplan, power grid and global and detailed placement, with the bank outline set to the planned cell area. Both grids passed the connectivity check, and the pictures show the macros, pins and straps where this document puts them. Nothing has been routed, so the M4 and M6 overflow of the spine, the cut pitches above M6 and the pin access of the bank edge are not yet checked. The outline, the macro places and the drop figures must be taken again from the first synthesis of the real bank.

Since then both levels have been taken to GDS with the synthesized netlists and signed off (runs bank-signoff-5 and top-signoff-3). With half of the via stacks in the spine and the clock trunk, the first global route of the final top has one M4 edge one track over the derated capacity and none on M6, and detailed routing ends with no violation. Fed at the bump points, the sign-off drop analysis of the top reads 1.70% on VDD and 1.70% on VSS, within the block's 2.0% share, and the whole path from the bumps to a bank cell 1.75% and 1.50% (see Power grid). The top counts each bank by the power of the bank's own workload run, which takes the memories' power from their single typical Liberty, so the drop with every bank in BIST at once has not been analysed as such.
