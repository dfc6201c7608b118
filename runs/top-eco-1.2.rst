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
