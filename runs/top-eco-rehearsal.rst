Metal-only change, rehearsal on the block
=========================================

The metal-only change stage was run on a scratch variant, ``eco``, of the block's final layout of release 1.1, built in the working tree at commit f827d7f, whose layout the release run rebuilt (see release-1.1). The variant is not released. The patch is ``flow/eco/top_rehearsal.patch``: an inverter pair from spare group 36 inserted on the data net of the miss arbiter's register ``out_id[0][0]``, which keeps the function.

.. code-block:: text

   make eco ECO_LEVEL=top ECO_VARIANT=eco ECO_PATCH=flow/eco/top_rehearsal.patch
   make eco-signoff SIGNOFF_JOBS=3 ECO_CHECKS=frozen,equiv,rtl,lvs,routing,slack

.. list-table:: The change
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - net
     - ``_07919_``, from ``_25321_`` to pin D of ``u_miss_arbiter.out_id[0][0]``
   * - spares used
     - ``spare_g36_inv2_0`` and ``spare_g36_inv2_1`` (``INVx2_ASAP7_75t_R``), within 6 um of the net's driver and load
   * - new nets
     - ``eco_out_id_0_0_n`` between the two inverters, ``eco_out_id_0_0`` from the second to the register
   * - touched nets, rerouted
     - ``_07919_``, ``eco_out_id_0_0_n``, ``eco_out_id_0_0`` and the group's tie net ``spare_g36_lo``, which lost the two inverter inputs (25 pins left)
   * - cells added, moved, resized or removed
     - none (the stage compares every instance's master, place and orientation before and after)
   * - slack at the register's D pin, SS, the flow's extraction
     - setup 683.7 ps before, 635.9 ps after; hold 91.6 ps before, 124.9 ps after

.. list-table:: Steps and times (15 cores, beside the release run)
   :header-rows: 1
   :widths: 60 40

   * - step
     - time
   * - incremental global routing started from the routed database
     - 1 s
   * - patch, wiring of the four nets removed, global routing ended
     - under 1 s
   * - detailed routing, no violation
     - 3 s
   * - fill and the cell comparison
     - under 1 s
   * - the variant's final report (extraction, timing) and GDS merge
     - 34 s
   * - whole ``make eco``, with the variant's DEF, netlist and sign-off configuration
     - 44 s
   * - sign-off checks of the variant, three threads, beside the release run
     - 39 minutes

Verdicts
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 478 s
   PASS  lvs          7 of 7 items passed, 626 s
   PASS  rtl          6 of 6 items passed, 916 s
   PASS  slack        90 of 90 items passed, 1609 s
   PASS  routing      6 of 6 items passed, 2326 s
   figures: wire_length_um=5.6165e+05 period_ns=1.25 setup_slack_ns=0.08908 hold_slack_ns=0.015107
   frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4 (report.json)
   SIGNOFF PARTIAL dsu_top-eco (not signed off): 6 passed

``frozen`` found no change in the base layers, placement, pins, pin order, ports, outline or logic, and counted no cell added, removed, resized or moved. The variant's setup slack (+89.1 ps at SS) and hold slack (+15.1 ps at FF) are the block's worst over every mode.

The sign-off configuration of the variant is the block's own with the variant's DEF and GDS, and a ``[frozen]`` table whose start is the base layout's DEF and which keeps ``base_layers``, ``pins``, ``outline``, ``pin_order``, ``ports``, ``placement`` and ``logic``. ``equiv`` proved the variant's netlist equal to the synthesized one, so the inverter pair keeps the function, and ``rtl`` matched it with the RTL.

``drc`` was left out of that run, because the release run needed the cores, and ran afterwards on the same variant with an output folder of its own, eight threads, beside a sign-off of the working build:

.. code-block:: text

   signoff run -j 8 build/dsu_top/eco/signoff.toml --only drc --out build/signoff/dsu_top-eco-drc
   PASS  drc          3 of 3 items passed, 3093 s
           note: the deck ran on 205 of the die's 1024 windows; --seed draws others
           note: 248807 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL dsu_top-eco (not signed off): 1 passed

The whole run took 51.6 minutes. With it, every check that the rehearsal set out to run on the variant (``frozen``, ``equiv``, ``rtl``, ``lvs``, ``routing``, ``slack`` and ``drc``) has passed. As on the base layout, ``drc`` covers the 205 windows that the command draws, not the whole die.

Earlier attempt
---------------

The same patch was first applied to the block of the release candidate (commit 5f5d967, four delay cells a column, see release-1.1), with the same net and spares:

.. code-block:: text

   make eco-signoff SIGNOFF_JOBS=3   (frozen,equiv,rtl,lvs,routing,slack,drc)
   ERROR frozen       0 of 1 items passed, 111 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 830 s
   PASS  rtl          6 of 6 items passed, 1216 s
   PASS  slack        90 of 90 items passed, 1771 s
   PASS  routing      6 of 6 items passed, 2562 s

   signoff run -j 2 build/dsu_top/eco/signoff-def.toml --only frozen   (start: build/dsu_top/final.def)
   PASS  frozen       7 of 7 items passed, 141 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

``frozen`` first failed to run: its start was the base layout's routed database, which the sign-off command's reader can't open, because the router writes a newer schema. The stage now names the base layout's DEF as the start (commit 6d49d5c). ``drc`` ran beside the release candidate's run at three threads and then at seven, and was stopped at 130 of its 205 windows without a verdict, to give the cores to the release candidate's sign-off.
