Metal-only change of release 1.2: saturating counters
=====================================================

The eight event counters of the register interface saturate at 0xFFFF_FFFF in release 1.2 (interface specification, Register interface). The change was made on the block of release 1.1 with its base layers fixed: spare cells of the 1.1 layout, wired in by ``make eco``, and no cell added, moved or resized. The bank does not change. The runs below were made in the working tree, on the way to commit b91f2a7; the release run (release-1.2) then rebuilt the final patch from a clean clone.

Base
----

``make base`` extracted commit 1a52a25 into ``build/base-1.1/src`` and ran that checkout's ``make top`` in 380 s on 15 cores. Both levels' final DEF and GDS equal those of the release-1.1 run, the GDS without their write dates:

.. code-block:: text

   PASS dsu_bank def cc442e7f5f407411
   PASS dsu_bank gds 9e011e4b88664d71
   PASS dsu_top def a43a1a6d2a780b5e
   PASS dsu_top gds ba370fad287b59f9
   PASS 4 layouts equal runs/release-1.1-layout.txt

The bank built by this checkout equals the base's bank byte for byte, which ``make eco`` checks before it patches.

First patch: the event gated by a decoded saturation
----------------------------------------------------

The first RTL decoded the saturation, ``low_full && (&high)``, and gated each counter's event with it. The patch that followed (kept as ``runs/top-eco-1.2-attempt.patch``) reused the high half's incrementer, whose ripple of AND gates forms the inverted AND of high bits 13 to 0 (``_18746_`` in counter 0), and built the gated event from two NOR2 and an AOI21 with an inverter, or from a NAND2, an OR2, an OAI21 and an inverter, so that two counters shared a spare group: 32 cells in groups 23, 24, 25 and 35, 82 nets touched. The block's synthesized netlist of that RTL and the patched netlist were proved equal by the project's equivalence run. Flat timing with the flow's extraction then found setup missed at SS:

.. code-block:: text

   func     slow         -114.4         35.7        -2851.0
   Startpoint: u_control.u_event_counters.high[96]$_DFFE_PP_
   Endpoint: u_control.u_event_counters.high[110]$_DFFE_PP_
    124.9  519.3 v u_control.u_event_counters.high[96]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     ...     (the high half's ripple, 15 gates)
     65.2 1254.4 v _36018_/Y (INVx1_ASAP7_75t_R)
     38.0 1292.4 ^ spare_g25_nor2_1/Y (NOR2x1_ASAP7_75t_R)
     26.4 1318.8 v spare_g25_aoi21_0/Y (AOI21x1_ASAP7_75t_R)
     49.3 1368.0 ^ spare_g25_inv2_1/Y (INVx2_ASAP7_75t_R)
     96.8 1464.8 ^ _35959_/Y (OA21x2_ASAP7_75t_R)
     32.3 1497.1 v _35960_/Y (INVx1_ASAP7_75t_R)
     69.0 1566.1 v rebuffer28327/Y (BUFx2_ASAP7_75t_R)
     81.1 1647.2 v _36022_/Y (AO332x1_ASAP7_75t_R)
     34.3 1681.4 v _36023_/Y (AND2x2_ASAP7_75t_R)
          1567.1   data required time
          -114.4   slack (VIOLATED)

The AND of the high half arrives 313 ps before the required time, and the event's own path from the gate that takes it to the registers of counter 6 (OA21, INV, BUF, AO332, AND2) already takes 313 ps. Gated at the event, the decoded saturation cannot meet setup, however fast the spare gates are, and the counters' registers had 239.1 ps of setup slack at SS before the change. Gating each register's data instead would have taken 33 gates a counter.

Second patch: a saturation flag register
----------------------------------------

The RTL was changed to keep the flag in a register, one cycle ahead, as ``low_full`` already is: the next flag is ``low_full``'s next state with the present high half all ones, since a cycle that leaves the low half at 0xFFFF never changes the high half. The patch then needs the flag's next state only by the end of the cycle, and the event's path gains two gates. Each counter took one spare group: a spare flip-flop, NAND2, OR2 and NOR2 for the next state (from ``low_full``'s D net, the inverted AND of high bits 13 to 0, high bit 14's register output and high bit 15 from the inverter after its register), and an INV and a NAND2 for the gated event. Flat timing with the flow's extraction passed in every mode, and the counters' registers kept 163.4 ps of setup slack at SS. The flags were first left off the scan chains, and the scan capture check then found that a flag loaded by no chain holds whatever the last shift edge gave it, so scan could not set up a saturated counter. Each flag now joins the nearest chain link between two of the block's flip-flops (a detour of 0 to 55 um), and eight chains grew by one flop, to 2,571 to 2,574.

The whole sign-off of that variant, with ``--record``, at ten threads in 54 minutes, failed two checks:

.. code-block:: text

   FAIL  electrical   21 of 31 items passed, 500 s
           fail slew/func/SS: 30 pins over; worst spare_g36_nand2_0/A 0.5959 ns (at most 0.32), _36661_/B1 0.5956 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 3253 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail dsu_bank: build/signoff/dsu_bank/report.json says PASS, but changed since: rtl/spine/dsu_event_counters.sv
   SIGNOFF FAIL dsu_top-release-1.2 (not signed off): 28 passed; failed: electrical, levels

The 30 pins lie on six nets, each a high bit 15 taken after its register's INVxp33, which could not drive the wire of up to 64 um to a spare group. ``levels`` failed because the bank's sign-off report of the working tree was older than the new RTL. Every other check passed, ``frozen``, ``equiv``, ``rtl``, ``gatesim``, ``mutants`` and ``drc`` among them.

Final patch
-----------

The flag's next state is now taken from the high registers' own outputs: NOR2 of bits 15 and 14, NOR2 of the inverted AND of bits 13 to 0 with the inverted ``low_full`` next state, and an AND2 of both. The release run's figures for this patch are in release-1.2; the working tree's runs on it gave:

.. code-block:: text

   eco: 57 spares used, 131 nets touched, cells unchanged
   PASS  frozen       6 of 6 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  electrical   31 of 31 items passed, 431 s
   PASS  slack        90 of 90 items passed, 433 s
   PASS scan_shift top: 16 chains of 2571 to 2574 flops
   PASS scan_capture top: 14 patterns, 40886 flops as the reference, 8 saturation flags, 10 counter steps where the reference wraps
   PASS flat_timing top: worst setup 63.4 ps, worst hold 8.7 ps over 4 runs   (func and shift, the flow's extraction)

The release run (release-1.2) rebuilt this patch from a clean clone to the same DEF, and signed the variant off with the release bars: SIGNOFF PASS, 31 checks, ``frozen`` with no cell added, removed, resized or moved and 140 nets with new wiring.

Spares, nets and slack per counter
----------------------------------

.. list-table:: Spare cells used, with the distance from each cell to the centre of its counter's 33 registers and to the farthest of them
   :header-rows: 1
   :widths: 8 22 8 16 26 20

   * - counter
     - register
     - group
     - cells
     - distance, um
     - cells left in the group
   * - 0
     - ``HALFWAVE_COUNT``
     - 34
     - AND2, 2 INV, NAND2, 2 NOR2, SDFH
     - 39.7 to 41.9, farthest 47.0
     - 13
   * - 1
     - ``PARTITION_COUNT``
     - 23
     - AND2, 2 INV, NAND2, 2 NOR2, SDFH
     - 30.5 to 32.9, farthest 44.9
     - 13
   * - 2
     - ``RECORD_COUNT``
     - 25
     - AND2, 2 INV, NAND2, 2 NOR2, SDFH
     - 20.7 to 23.5, farthest 35.8
     - 13
   * - 3
     - ``RESOURCE_MISS_COUNT``
     - 24
     - AND2, 2 INV, NAND2, 2 NOR2, SDFH
     - 11.5 to 12.6, farthest 18.8
     - 13
   * - 4
     - ``SAMPLER_MISS_COUNT``
     - 36
     - AND2, 2 INV, NAND2, 2 NOR2, SDFH
     - 32.3 to 34.1, farthest 40.3
     - 13
   * - 5
     - ``FILL_COUNT``
     - 35
     - AND2, 3 INV, NAND2, 2 NOR2, SDFH
     - 15.8 to 16.7, farthest 20.8
     - 12
   * - 6
     - ``FILL_DROP_COUNT``
     - 17
     - AND2, 2 INV, NAND2, 2 NOR2, SDFH
     - 41.2 to 43.1, farthest 51.2
     - 13
   * - 7
     - ``STALL_COUNT``
     - 16
     - AND2, 2 INV, NAND2, 2 NOR2, SDFH
     - 56.4 to 58.9, farthest 65.5
     - 13

The list of each cell, with its distances, is ``runs/top-eco-1.2-spares.csv``, written by the patch's generator. Each counter's patch touches 13 nets: the six or seven new ones (the flag's next state and its two halves, the inverted ``low_full`` next state, the flag's output, the event and the gated event, and for the fill counter the gated event in true polarity), and seven of the 1.1 netlist (the outputs of high bits 15 and 14, the inverted AND of bits 13 to 0, ``low_full``'s D net, the event register's output, the chain link's net and its scan enable). The fill counter's event also loses loads on two nets after it (``net24890`` and ``_07537_``). With the tie nets of the eight groups, 131 nets were touched.

Slacks before (the 1.1 block of the working build, with its sign-off extraction) and after (the release run's variant and its sign-off extraction), from flat timing of the block with its banks (``checks/flat_timing/flat_timing.py --endpoints``, modes ``func`` and ``shift``), tabulated by ``flow/scripts/eco_slack_table.py``:

Slack in ps of the counter's 33 registers (data pins), its flag (after only) and the chain link that the flag
joined (the scan pin of the flip-flop after it, in shift mode), at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - counter
     - registers, setup at SS
     - registers, hold at FF
     - flag, setup at SS
     - flag, hold at FF
     - chain link, setup at SS
     - chain link, hold at FF
   * - 0
     - 287.2 to 277.3
     - 39.0 to 46.1
     - 213.3
     - 80.1
     - 9765.1 to 9823.7
     - 41.3 to 23.3
   * - 1
     - 292.5 to 264.6
     - 40.7 to 40.9
     - 255.4
     - 60.3
     - 9795.8 to 9821.7
     - 29.7 to 18.0
   * - 2
     - 276.1 to 272.0
     - 34.1 to 46.6
     - 284.8
     - 61.4
     - 9810.3 to 9813.8
     - 24.7 to 21.6
   * - 3
     - 273.7 to 254.6
     - 34.0 to 40.9
     - 266.2
     - 57.5
     - 9757.5 to 9829.6
     - 34.9 to 21.8
   * - 4
     - 278.4 to 218.4
     - 34.2 to 37.9
     - 247.6
     - 75.1
     - 9797.1 to 9793.4
     - 29.9 to 30.0
   * - 5
     - 319.8 to 318.3
     - 42.1 to 46.7
     - 292.8
     - 66.9
     - 9795.8 to 9784.9
     - 31.7 to 11.9
   * - 6
     - 251.6 to 185.6
     - 32.5 to 48.8
     - 249.4
     - 70.9
     - 9784.2 to 9752.7
     - 35.8 to 48.3
   * - 7
     - 304.2 to 302.8
     - 41.9 to 42.0
     - 239.8
     - 57.9
     - 9784.4 to 9752.6
     - 34.7 to 47.2

The registers keep at least 185.6 ps of setup slack at SS (counter 6, whose flag group lies 42 um away) and 37.9 ps of hold at FF. The chain links' setup is that of ``shift`` at 100 MHz. The lowest figure is the fill counter's link, +11.9 ps of hold at FF, which is the block's worst hold in every mode (release-1.2).
