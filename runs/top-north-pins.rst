Top, north ports in the channels
================================

The top was taken through floorplan, placement, clock tree and global routing with a 51.84 um spine, the north ports on M7 over the middle of the north row, and the synthesized bank's abstract (64.8 x 129.6 um). Global routing stopped with congestion:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - resource
     - demand
     - usage
     - overflow
   * - M2
     - 837,282
     - 249,403
     - 29.8%
     - 2,166
   * - M4
     - 786,870
     - 285,740
     - 36.3%
     - 3,025
   * - M6
     - 521,348
     - 179,522
     - 34.4%
     - 5,625

The tightest area, at (160.7, 307.8) um next to the north pins, asked for 327% of what detailed routing can fill.

Cause
-----

The port buffers of the north inputs and outputs were placed at the nearest rows to their pins, which were the tops of the north channels (``axi_araddr[3]`` at x = 108.8 um had its buffer at (83.5, 309.7), in the channel west of ``u_bank1``). The wire from a pin to its buffer must then run east or west over a bank, where only M7, which runs north to south, is open. The router used the last micron inside each bank's north edge, where the abstract shows real shapes and M2 to M6 look free, and then wires through the bank's blocked interior. Of the 10,982 tracks of overflow, 8,442 lay over ``u_bank1`` and ``u_bank2`` and 2,315 in the middle of the spine.

The bank abstract itself was sound: M2 to M6 are closed from 1.0 to 63.8 um and 1.0 to 128.6 um, and M7 is free over the whole bank.

Fix
---

The floorplan script removes every row north of the spine, so that no cell, port buffers included, can stand in a north channel or column. It also closes M2 to M6 along the north edge of each north bank with routing obstructions one micron deep, so that each north port runs straight down on M7. A placement blockage over the north channels was tried first. It failed the placement check, because the tap and edge cells already stood under it, so the rows are removed instead.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - before
     - after
   * - global-routing overflow, tracks (M2, M4, M6)
     - 10,982 (2,166, 3,025, 5,625)
     - 1,150 (168, 292, 656)
   * - worst area, share of what detailed routing can fill
     - 327%
     - 102%
   * - cells on north-port nets north of the spine
     - 405
     - 0
   * - setup WNS at placement, slow corner
     - -45.1 ps
     - +64.5 ps
   * - placed standard-cell area
     - 4,858 um2
     - 3,927 um2

The setup figures leave out ``scan_en``, which every sign-off mode holds by case analysis. The flow's constraints time it as a 1.25 ns input with 562.5 ps of input delay, and so read -478 ps and -358 ps at placement, all of it on paths from ``scan_en``.

The 1,150 tracks left lay in the middle of the spine, and in short sideways jogs of north ports over the banks. The first is followed in the spine height record, the second in the record of the M7 straps.
