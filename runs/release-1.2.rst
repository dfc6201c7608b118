Release 1.2 from a clean clone
==============================

Commit 9c70e56, tagged ``v1.2``, was cloned into an empty folder with ``build/`` linked to another empty folder, and rebuilt and signed off there with the release bars:

.. code-block:: text

   git clone <repository> release && cd release && ln -s <empty folder> build
   make release SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

Nothing was reused from earlier builds. The run rebuilt release 1.1 from its commit in ``build/base-1.1``, checked its layouts against the release-1.1 digests, applied the committed patch of the counters on spare cells, built the bank of this checkout, signed off the bank and the block variant ``dsu_top-release-1.2`` with the release bars, and ran the project's checks, the hand-off and its checks on the variant. ``signoff/pending`` was empty. Both levels gave SIGNOFF PASS, and every project check passed.

Before the clone, the runs table was renewed from the working build of the same patch (run top-eco-1.2): a whole sign-off of the variant with ``--record`` on the second patch, then ``--only bench,size,placement,routing,power,slack --record`` on the final one. The release run's ``record`` compared against that table and passed, 18 of 18.

.. list-table:: Steps and times (15 cores, the landing test beside it for its first 25 minutes)
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - started
     - minutes
   * - release 1.1 rebuilt from commit 1a52a25, both levels through GDS, and its digests checked; the patch written again and compared with the committed one
     - 10:31
     - 8
   * - bank: synthesis to GDS, views, and the block's synthesis of the new RTL
     - 10:39
     - 4
   * - the metal-only change on the 1.1 block, final report and GDS of the variant
     - 10:43
     - 1
   * - sign-off of ``dsu_bank``, twelve threads
     - 10:44
     - 15
   * - sign-off of ``dsu_top-release-1.2``, twelve threads; ``drc`` took 49 minutes of it
     - 10:59
     - 49
   * - the project's checks, hand-off, checks of the hand-off, pictures
     - 11:48
     - 14
   * - whole run
     - 10:31
     - 91

Verdicts
--------

.. code-block:: text

   PASS dsu_bank def cc442e7f5f407411
   PASS dsu_bank gds 9e011e4b88664d71
   PASS dsu_top def a43a1a6d2a780b5e
   PASS dsu_top gds ba370fad287b59f9
   PASS 4 layouts equal runs/release-1.1-layout.txt
   PASS flow/eco/top_release-1.2.patch is what flow/scripts/counter_patch.py writes from release 1.1
   eco: 57 spares used, 131 nets touched, cells unchanged
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=14878 cell_area_um2=3024.9 wire_length_um=1.3673e+05 power_mw=30.434 setup_slack_ns=0.048947 hold_slack_ns=0.009398
   SIGNOFF PASS dsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 263 s
   PASS  electrical   31 of 31 items passed, 514 s
   PASS  slack        90 of 90 items passed, 521 s
   PASS  equiv        6 of 6 items passed, 523 s
   PASS  rtl          6 of 6 items passed, 597 s
   PASS  drc          3 of 3 items passed, 2927 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=21677 cell_area_um2=4152.5 wire_length_um=5.6382e+05 power_mw=252.72 setup_slack_ns=0.088578 hold_slack_ns=0.011922
   frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=140 (report.json)
   SIGNOFF PASS dsu_top-release-1.2: 31 passed; not applicable: antenna, rebuilt, faults
   PASS scan_shift bank: 2 chains of 2320 to 2321 flops
   PASS scan_shift top: 16 chains of 2571 to 2574 flops
   PASS scan_capture top: 14 patterns, 40886 flops as the reference, 8 saturation flags, 10 counter steps where the reference wraps
   PASS reset_x rtl: no control output unknown after reset
   PASS reset_x netlist: no control output unknown after reset
   PASS flat_timing top: worst setup 63.4 ps, worst hold 9.4 ps over 10 runs
   PASS targets bank+top: 15 of 15 met
   PASS abstract dsu_bank: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS abstract dsu_top: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS liberty_ports top: 20 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat block
   PASS liberty_ports bank: 25 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat bank
   bank: 46 checks passed, 0 failed   (floorplan)
   top: 75 checks passed, 0 failed    (floorplan)

Both reports carry ``"release": true`` and no check left out. ``frozen`` kept the base layers, placement, pins, pin order, outline and ports of the 1.1 block and counted no cell added, removed, resized or moved; it counts 140 nets with new wiring, the 131 that the patch touched and nine whose wires the detailed router moved around them. ``gatesim`` passed on the patched netlist, with the TAP-driven March C- run among its 22 items. The bank's layout equals release 1.1's byte for byte, and its figures equal that release's. The variant's DEF equals that of the working build, and its GDS equals the working build's but for the dates of its headers.

Against the flat block, the timing models are at most 0.0 ps more optimistic (the block) and 0.1 ps (the bank), against 10 ps, as in release 1.1. The targets check read the ``tck`` tree at 107.5 to 112.8 ps at SS and 68.2 to 70.2 ps at FF, beside 99.6 and 108.7 ps and 63.3 and 67.2 ps stated by the models. The hand-off holds 45 files and a manifest naming commit 9c70e56 and this run. ``doc/test_descriptions.rst`` was written again from the variant's layouts and equals the committed file. Of the pictures, the block's layout changed with the patch and is committed again.

.. list-table:: Figures of the block against release 1.1's release run
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release-1.1
     - release-1.2
   * - setup and hold slack, every mode (sign-off)
     - +89.1, +15.1 ps
     - +88.6, +11.9 ps
   * - flat timing of the block, setup and hold
     - +63.4, +9.4 ps
     - +63.4, +9.4 ps
   * - synthesized cells (sign-off ``size``)
     - 21,521
     - 21,677
   * - placed cells and cell area, the top's own
     - 30,732, 4,152.5 um2
     - 30,732, 4,152.5 um2
   * - wire length
     - 561,630 um
     - 563,820 um
   * - power on the uniform workload (estimate)
     - 252.7 mW
     - 252.7 mW
   * - static drop at the bumps, VDD and VSS (estimate)
     - 1.73%, 1.45%
     - 1.73%, 1.45%
   * - scan chains of the block
     - 2,571 to 2,573 flops
     - 2,571 to 2,574 flops

The block's hold slack moved from +15.1 to +11.9 ps at FF, in every mode, on the chain link that the fill counter's flag joined: from ``spare_g35_sdf_0`` to the scan pin of ``u_control.u_axi_regs.write_data[14]``, a register-interface flop clocked through the ``axi_clk`` gate, where the flag's flop is on a ``clk`` leaf of the spine. The slacks of every endpoint that the patch touched are in run top-eco-1.2.

The landing test passed on the release commit in a fresh clone with an empty ``HOME``, beside this run, in 25 minutes (1,476 s).
