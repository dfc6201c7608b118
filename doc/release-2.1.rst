Release 2.1
===========

Release 2.1 is the DSU of releases 1.3 and 2.0 with three faults of their RTL mended, built again at both speed grades, 800 MHz (levels ``dsu_bank`` and ``dsu_top``) and 1 GHz (``dsu_bank_1ghz`` and ``dsu_top_1ghz``), from one checkout. Both levels of both grades were implemented again from this RTL. The ports, outlines, memories, scan and BIST are those of release 2.0. The release is the commit tagged ``v2.1`` (14dc1f3). Both grades were rebuilt from a clean clone of that commit with an empty ``build/`` and signed off there with the release bars. That run is the release run, whose record is release-2.1 in the runs table.

Changes against 2.0
-------------------

RTL
^^^

Each change mends a fault found by a unit bench that failed on the RTL of release 2.0 or of commit b855f23, and each is described with its bench in the design review. The hit path is unchanged: the locked testbench gives 11 edges of latency and 1,034 cycles for both streams at both grades.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - review
     - fault
     - change and bench
   * - F1
     - After an ``rst_n`` of three or four edges the register interface opened with its state from before the reset, so a waiting response was shown again and a read offered through the reset was never answered.
     - The raw ``rst_n`` also clears the register interface's release register, so the ports open at the sixth or seventh edge after any reset of three edges or more. Control unit bench ``short_reset``.
   * - F2
     - A fill judged between a slot's allocation and the edge that writes its fields took the previous request's line and hung the bank.
     - A slot is reserved at allocation and busy from the edge that writes its fields, and fills read only busy slots. Bank unit bench ``early_fill``.
   * - F5
     - A fill with the ID of a line request that the L1 had not yet taken freed the bank's slot while the request still waited, so the L1 could hold two requests with one ID, the answer to one filled the other's way, and an invalidate or BIST drain ended while the L1 held a request.
     - The fill path keeps a record of the IDs that the L1 holds and passes a fill to its bank only for a held ID. Every other fill is dropped and counted at the spine, with its credit returned. Block unit bench ``lines`` and spine unit bench phases ``early_fills`` and ``drop_timing``.

The interface specification now says when a line request is outstanding and which request a fill answers (Misses and fills): the L1 holds a request from the edge that takes it until a fill with its ID arrives, no two outstanding requests share an ID, and a fill for a request that the L1 has not yet taken, or one that arrives at the edge that takes it, is dropped and counted in ``FILL_DROP_COUNT``. Release 2.0 left such a fill to be dropped or taken.

The ``test_mode`` reset bypass is built from kept gates, so that ``test_mode`` low closes the raw reset's side. Its earlier mapping gave ``rst_n`` a structural path into every synchronous reset in ``func``.

Constraints and hand-off
^^^^^^^^^^^^^^^^^^^^^^^^

* The crossing entry that waives the raw ``rst_n`` names the 1,147 acceptance registers behind the port gates and the release register, in ``func``, ``mbist`` and ``tap`` only (F3, constraints manual).
* The hand-off carries, for each level, mode and corner, the constraints that sign-off's timing session held, in ps, with every port budget resolved against sign-off's reference register, and a new check reads each file alone and compares it with sign-off (F4, checks manual).

Layout
^^^^^^

* The 800 MHz grade is a new layout of both levels, no longer release 1.1's block with metal-only changes. Its block uses the grid that the 1 GHz grade introduced, because the north ports' flip-flops, which load every cycle since release 2.0's RTL, crowd the spine's rows below the north banks. On the old grid the 800 MHz block dropped 4.18% against 2.0% (floorplan manual, Grid below the north banks).
* The register-interface clock gate hangs behind two delay cells instead of three at both grades. With three, the register interface's registers read 421.8 ps on the 800 MHz block against 420 ps. They now read 392.1 ps at 800 MHz and 388.1 ps at 1 GHz (floorplan manual, Clock distribution).
* No layout needs a metal-only change. Release 2.0's patch of the 1 GHz block and the one-pin patch that the same flow applied at commit b855f23 stay in ``flow/eco`` outside the build.

Figures of both grades
----------------------

Figures of release 2.0 come from its release run, and those of release 2.1 from run release-2.1, by the sign-off command or by the check named. Memory power and the drops that rest on it are estimates, because the memories have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 2.0, 1 GHz
     - 2.1, 800 MHz
     - 2.1, 1 GHz
   * - bank setup and hold, every mode, SS and FF (``slack``)
     - +23.5, +7.5 ps
     - +54.2, +9.2 ps
     - +31.2, +9.4 ps
   * - block setup and hold, every mode, SS and FF (``slack``)
     - +11.7, +7.5 ps
     - +124.9, +13.9 ps
     - +2.9, +11.3 ps
   * - flat timing of the block with its banks, setup and hold (``flat_timing``)
     - +0.9, +3.8 ps
     - +54.4, +9.3 ps
     - +2.2, +9.5 ps
   * - cells after synthesis, bank and spine (``size``)
     - 14,983, 20,768
     - 14,982, 21,634
     - 14,996, 21,064
   * - placed cell area, bank and top's own (``size``)
     - 3,056.5, 4,170.1 um2
     - 3,043.3, 4,147.3 um2
     - 3,015.8, 4,208.4 um2
   * - SLVT share of cells, bank, top and whole block (``targets``)
     - 3.8%, 7.2%, 4.4%
     - 0.3%, 0.2%, 0.3%
     - 3.1%, 5.2%, 3.5%
   * - clock insertion and skew in a bank (``targets``)
     - 264.1, 32.7 ps
     - 261.4, 18.7 ps
     - 260.7, 16.5 ps
   * - clock insertion and skew of the block, insertion to the register interface (``targets``)
     - 413.4, 55.4, 380.8 ps
     - 425.2, 51.5, 392.1 ps
     - 419.0, 49.7, 388.1 ps
   * - power on the uniform workload at TT, bank and block (``power``)
     - 38.7, 325.6 mW
     - 31.0, 260.5 mW
     - 38.5, 324.2 mW
   * - static drop in the bank, VDD and VSS (``ir``)
     - 1.00%, 0.75% of 1.1%
     - 0.81%, 0.61% of 1.0%
     - 1.00%, 0.75% of 1.1%
   * - static drop of the block grid, VDD and VSS (``ir``)
     - 1.52%, 1.52% of 1.9%
     - 1.39%, 1.22% of 2.0%
     - 1.73%, 1.56% of 1.9%
   * - static drop from the bumps to a bank cell, VDD and VSS (``targets``)
     - 2.01%, 1.70% of 3%
     - 1.61%, 1.36% of 3%
     - 2.00%, 1.69% of 3%
   * - wire of the block's own nets (``routing``)
     - 574,263 um
     - 571,121 um
     - 565,612 um
   * - scan chains, bank and block (``scan_shift``)
     - 2 of 2,320 to 2,321, 16 of 2,572 to 2,574
     - 2 of 2,322 to 2,323, 16 of 2,576 to 2,578
     - 2 of 2,322 to 2,323, 16 of 2,576 to 2,578
   * - lockup latches, bank and block (``lockup``)
     - 17 of 17, 20 of 20
     - 17 of 17, 20 of 20
     - 17 of 17, 20 of 20
   * - timing models against the flat layouts, most optimistic (``liberty_ports``)
     - 0.0 ps block, 0.1 ps bank
     - 0.1 ps block, 0.0 ps bank
     - 0.1 ps block, 0.1 ps bank

Verdicts
--------

The verdicts of the release run are in its record (run release-2.1). In the working build of the same commit both grades gave:

.. code-block:: text

   SIGNOFF PASS dsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dsu_bank_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsu_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and at each grade every project check passed: lockup, scan shift and capture, four-state reset on the RTL and the final netlists, flat timing, targets (15 of 15), abstracts, Liberty ports at both levels and the hand-off constraints at both levels. Every sign-off ran with ``--release``, and ``gatesim`` ran the testbench, the TAP-driven March C- among its runs, on the final netlists of both levels.

Open items and limits
---------------------

* The design plan asks that the block's first global route show no overflow on M4 and M6 in the spine. It shows one edge on M6 at 800 MHz and three on M4 and six on M6 at 1 GHz, all in the spine between y = 158 and 176 um. Detailed routing is clean and sign-off's routing and deck checks pass, but the target is missed, no check measures it, and no cause has been found yet.
* The 1 GHz block passes setup by 2.9 ps at SS in sign-off, on ``fill_data[237]`` into its fill register, whose 680 ps budget is mostly the wire across the compute unit, and flat timing by 2.2 ps.
* The limits that the testbench manual lists under Not checked stand, among them those of the new block unit bench ``lines`` and the single fill-drop event that the fill path and the banks share.
* The power figures of the modes other than ``func`` in the integration manual were measured on release 1.0's layouts and were not measured again.
* ``make check-liberty-ports-all`` still fails on bounds that ignore clock latency, as the integration manual describes (279.2 ps on ``test_mode`` at SS at 800 MHz).

Rebuilding
----------

Release 2.1 is rebuilt from a clean clone of ``v2.1`` by ``make release SIGNOFF_ARGS=--release`` for the 800 MHz grade and ``make GRADE=1ghz release SIGNOFF_ARGS=--release`` for the 1 GHz grade. Each builds both levels of its grade and the other grade's block, signs off both levels, runs the project's checks, and writes the hand-off in ``build/handoff`` or ``build/handoff_1ghz`` and the pictures in ``build/pictures`` or ``build/pictures_1ghz``. Releases 1.0 to 2.0 are rebuilt from their own tags as their notes say.
