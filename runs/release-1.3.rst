Release 1.3 from a clean clone
==============================

Commit fae498f, tagged ``v1.3``, was cloned into an empty folder with ``build/`` linked to another empty folder, and rebuilt and signed off there with the release bars:

.. code-block:: text

   git clone <repository> release && cd release && ln -s <empty folder> build
   make release SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

Nothing was reused from earlier builds. The run rebuilt release 1.1 from its commit in ``build/base-1.1`` and checked its layouts against the release-1.1 digests, built the bank of this checkout and compared it with the base's, applied release 1.2's patch and held the block to the release 1.2 digests, checked both committed patches against their generators, applied release 1.3's patch, signed off the bank and the block variant ``dsu_top-release-1.3`` with the release bars, and ran the project's checks, the hand-off and its checks on the variant. ``signoff/pending`` was empty. Both levels gave SIGNOFF PASS, and every project check passed. No other flow or sign-off run shared the machine with it.

Before the clone, the runs table was renewed from the working build of the same patch (run top-eco-1.3): a sign-off of the variant with ``--record`` and every check but ``drc``, then ``--only bench,size,placement,routing,power,slack,record`` with its own output folder, whose ``record`` compared 13 of 13 figures with the renewed table and passed. The release run's ``record`` compared against that table and passed, 18 of 18.

.. list-table:: Steps and times (15 cores, nothing beside the run)
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - started
     - minutes
   * - release 1.1 rebuilt from commit 1a52a25, both levels through GDS, and its digests checked
     - 14:57
     - 4.5
   * - bank: synthesis to GDS, compared with the base's; release 1.2's patch and its digests; both patches written again and compared with the committed ones
     - 15:01
     - 2.3
   * - views, the block's synthesis of the present RTL, release 1.3's patch, final report and GDS of the variant
     - 15:04
     - 1.1
   * - sign-off of ``dsu_bank``, twelve threads
     - 15:05
     - 9.8
   * - sign-off of ``dsu_top-release-1.3``, twelve threads; ``drc`` took 26 minutes of it
     - 15:15
     - 26.0
   * - the project's checks, hand-off, checks of the hand-off, pictures
     - 15:41
     - 9.4
   * - whole run
     - 14:57
     - 53

The start of each step is read from the times of the files that the step before it wrote; the whole run took 3,177 s by ``time``.

Verdicts
--------

.. code-block:: text

   PASS dsu_bank def cc442e7f5f407411
   PASS dsu_bank gds 9e011e4b88664d71
   PASS dsu_top def a43a1a6d2a780b5e
   PASS dsu_top gds ba370fad287b59f9
   PASS 4 layouts equal runs/release-1.1-layout.txt
   eco: 57 spares used, 131 nets touched, cells unchanged
   PASS dsu_top def 48fe4d20990fe526
   PASS dsu_top gds 562d83dc3bd108d0
   PASS 2 layouts equal runs/release-1.2-layout.txt
   PASS flow/eco/top_release-1.2.patch is what flow/scripts/counter_patch.py writes from release 1.1
   PASS flow/eco/top_release-1.3.patch is what flow/scripts/relink_patch.py writes from release 1.2
   eco: 1 spares used, 3 nets touched, cells unchanged
   dsu_top: 16 chains of 2571 to 2574 flops, 20 lockup latches
   PASS  drc          3 of 3 items passed, 399 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=14878 cell_area_um2=3024.9 wire_length_um=1.3673e+05 power_mw=30.434 setup_slack_ns=0.048947 hold_slack_ns=0.009398
   SIGNOFF PASS dsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 126 s
   PASS  electrical   31 of 31 items passed, 283 s
   PASS  slack        90 of 90 items passed, 292 s
   PASS  crossings    15 of 15 items passed, 294 s
   PASS  gatesim      22 of 22 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 369 s
   PASS  lvs          7 of 7 items passed, 539 s
   PASS  rtl          6 of 6 items passed, 767 s
   PASS  routing      6 of 6 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 1553 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=21677 cell_area_um2=4152.5 wire_length_um=5.6383e+05 power_mw=252.72 setup_slack_ns=0.088531 hold_slack_ns=0.014972
   frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=141 (report.json)
   SIGNOFF PASS dsu_top-release-1.3: 31 passed; not applicable: antenna, rebuilt, faults
   PASS lockup bank: 17 crossings, 17 lockup latches, 0 crossings without one, 0 faults
   PASS lockup top: 20 crossings, 20 lockup latches, 0 crossings without one, 0 faults
   PASS scan_shift bank: 2 chains of 2320 to 2321 flops
   PASS scan_shift top: 16 chains of 2571 to 2574 flops
   PASS reset_x rtl: no control output unknown after reset
   PASS reset_x netlist: no control output unknown after reset
   PASS flat_timing top: worst setup 63.4 ps, worst hold 9.4 ps over 10 runs
   PASS scan_capture top: 14 patterns, 40886 flops as the reference, 8 saturation flags, 10 counter steps where the reference wraps
   PASS abstract dsu_bank: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS abstract dsu_top: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS liberty_ports top: 20 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat block
   PASS liberty_ports bank: 25 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat bank
   PASS targets bank+top: 15 of 15 met
   bank: 46 checks passed, 0 failed   (floorplan)
   top: 75 checks passed, 0 failed    (floorplan)

Both reports carry ``"release": true`` and no check left out. ``drc`` ran the deck on 205 of the block's 1,024 windows, the default draw. ``frozen`` kept the base layers, placement, pins, pin order, outline and ports of the 1.1 block and counted no cell added, removed, resized or moved, and 141 nets with new wiring against release 1.1 (140 in release 1.2; run top-eco-1.3 names the one more). ``equiv`` compared the variant with this checkout's synthesis of the present RTL, which is release 1.2's, and ``rtl`` with the present RTL. ``gatesim`` passed on the patched netlist, with the TAP-driven March C- run among its 22 items. The lockup check passed at both levels on the variant; each of the block's 16 chains crosses once into a bank, and chains 4, 5, 11 and 12 also cross between ``clk`` and the ``axi_clk`` branch, each crossing through a latch. The bank's layout equals release 1.1's byte for byte (``cmp`` of the DEFs in the run), and its sign-off passed again with the figures of release 1.1. The variant's DEF and GDS equal those of the working build (``runs/release-1.3-layout.txt``, written from this run and checked against the working build).

Flat timing of the block with its 1.1 banks, on the sign-off command's extraction: setup +63.4 ps at SS in every mode but shift (+118.8 ps), hold +9.4 ps at FF in every mode, as in releases 1.1 and 1.2. Against the flat block, the timing models are at most 0.0 ps more optimistic (the block, hold of ``hw_valid`` at SS) and 0.1 ps (the bank, hold of ``req_tag[0]`` at SS), against 10 ps, as in release 1.2. The targets check read the ``tck`` tree at 107.5 to 112.8 ps at SS and 68.2 to 70.2 ps at FF, beside 99.6 and 108.7 ps and 63.3 and 67.2 ps stated by the hand-off models.

The hand-off holds 45 files and a manifest naming commit fae498f and this run for both levels. The manifest marks tracked files modified: ``make handoff`` wrote ``doc/test_descriptions.rst`` again from the variant, and it differs from the committed file in one figure, the number of flops ahead of chain 4's first lockup latch (168, was 167), since the fill counter's flag now sits ahead of that latch. The rewritten file is committed with this record. Of the pictures, the block's layout picture differs from the committed one and is committed again; the other pictures of the block are unchanged, and the bank's picture, whose layout is unchanged, is not committed again.

.. list-table:: Figures of the block against release 1.2's release run
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release-1.2
     - release-1.3
   * - setup and hold slack, every mode (sign-off)
     - +88.6, +11.9 ps
     - +88.5, +15.0 ps
   * - flat timing of the block, setup and hold
     - +63.4, +9.4 ps
     - +63.4, +9.4 ps
   * - synthesized cells (sign-off ``size``)
     - 21,677
     - 21,677
   * - placed cells and cell area, the top's own
     - 30,732, 4,152.5 um2
     - 30,732, 4,152.5 um2
   * - wire length
     - 563,824 um
     - 563,827 um
   * - power on the uniform workload (estimate)
     - 252.7 mW
     - 252.7 mW
   * - static drop at the bumps, VDD and VSS (estimate)
     - 1.73%, 1.45%
     - 1.73%, 1.45%
   * - scan chains of the block
     - 2,571 to 2,574 flops
     - 2,571 to 2,574 flops
   * - crossings without a lockup latch (lockup check, block)
     - 2 (the fill counter's flag)
     - 0
   * - nets with new wiring against release 1.1 (``frozen``)
     - 140
     - 141

The block's worst hold moved from +11.9 ps, on the fill counter's flag's link into ``u_control.u_axi_regs.write_data[14]`` behind the ``axi_clk`` gate, to +15.0 ps at FF in every mode, on ``event_record`` into the scan input of ``u_fill_path.bank_fill_data[3]``, a link that neither patch touches. Setup is +88.5 ps at SS in capture mode, on ``axi_araddr[2]`` into ``u_control.u_axi_regs.read_data[6]``. The release 1.2 figures are from that release's run record; its lockup figure is from the lockup check on release 1.2's block rebuilt to its digests (run top-eco-1.3).

The landing test passed in a fresh clone with an empty ``HOME`` with nothing beside it: on commit 9f312c8 in 7.8 minutes (467 s), before the runs table was renewed, and on commit 1045501, which records this run, in 8.0 minutes (481 s).
