Metal-only change of release 1.3: the fill counter's flag on its own clock branch
==============================================================================

Release 1.2 wired each counter's saturation flag, a spare flip-flop on a ``clk`` leaf, into the nearest scan chain link, chosen by distance alone. The specification's scan target asks for a lockup latch at every bank or clock-branch crossing, and no project check measured that part of it. Release 1.3 adds the check (checks manual, Lockup latches) and mends the miss as a metal-only change of release 1.2's block: only scan inputs are rewired, and no cell is added, moved or resized. The bank and the function do not change. The runs below were made in the working tree on the way to the release commit; the release run (release-1.3) then rebuilt everything from a clean clone.

The check on releases 1.1 and 1.2
---------------------------------

``checks/lockup/lockup.py`` walks each chain of a final netlist and traces each flop's clock pin back through the tree's buffers and inverters to the clock port, a clock gate's output or another driver. On release 1.1's layouts, rebuilt by ``make base`` and equal to the release-1.1 digests, it passes at both levels:

.. code-block:: text

   PASS lockup bank: 17 crossings, 17 lockup latches, 0 crossings without one, 0 faults
   PASS lockup top: 20 crossings, 20 lockup latches, 0 crossings without one, 0 faults

The block's 20 crossings are the 16 entries into the banks' chains and four crossings between ``clk`` and the register interface's ``axi_clk`` branch, in chains 4, 5, 11 and 12; the bank's 17 are crossings between its clock gates' branches. Release 1.1's base layers therefore need no change. On release 1.2's block, rebuilt and equal to the release 1.2 digests (``runs/release-1.2-layout.txt``, taken from the release-1.2 run's layout and equal to the working tree's rebuild), it fails:

.. code-block:: text

   fault scan_in[4]: no lockup latch at u_control.u_axi_regs.shadow_resource_base[22]$_DFFE_PP_ (_06625_ from u_control.u_clock_reset.u_axi_clk_gate.u_icg/GCLK) -> spare_g35_sdf_0 (clk)
   fault scan_in[4]: no lockup latch at spare_g35_sdf_0 (clk) -> u_control.u_axi_regs.write_data[14]$_DFFE_PP_ (_06625_ from u_control.u_clock_reset.u_axi_clk_gate.u_icg/GCLK)
   FAIL lockup top: 22 crossings, 20 lockup latches, 2 crossings without one, 2 faults

Both faults are the fill counter's flag (counter 5, spare group 35): release 1.2 put it between two register-interface flops behind the ``axi_clk`` gate. The other seven flags sit between two ``clk`` flops. The bank of release 1.2 is release 1.1's and passes.

The patch
---------

``flow/scripts/relink_patch.py`` reads release 1.2's netlist and DEF, finds the eight flags by their D nets, and for each flag whose link crosses a branch picks the link C -> D nearest to the flag among those whose two flops are on the flag's branch and feed each other straight, QN to SI. It writes ``flow/eco/top_release-1.3.patch``:

.. code-block:: text

   connect u_control.u_axi_regs.write_data\[14\]$_DFFE_PP_ SI _02319_
   connect spare_g35_sdf_0 SI _02392_
   connect u_miss_arbiter.out_addr\[1\]\[30\]$_DFFE_PP_ SI eco_counter5_saturated_n

.. list-table:: Links of the flags (``links.csv`` of the generator)
   :header-rows: 1
   :widths: 8 30 22 30 10

   * - counter
     - link in release 1.2, neighbours' branches
     - detour in 1.2
     - link in release 1.3, neighbours' branches
     - detour in 1.3
   * - 5
     - ``u_control.u_axi_regs.shadow_resource_base[22]`` (``axi_clk`` gate output ``_06625_``) -> flag -> ``u_control.u_axi_regs.write_data[14]`` (``_06625_``)
     - 0.0 um
     - ``u_control.u_event_counters.high[79]`` (``clk``) -> flag -> ``u_miss_arbiter.out_addr[1][30]`` (``clk``)
     - 1.4 um
   * - 0 to 4, 6, 7
     - both neighbours on ``clk``, as the flag
     - 0.0 to 54.7 um
     - unchanged
     - 

The flag's scan input now takes ``high[79]``'s output, ``out_addr[1][30]``'s scan input the flag's output, and ``write_data[14]``'s scan input ``shadow_resource_base[22]``'s output again, as in release 1.1. The new link is in chain 4 as well, so every chain keeps its length (2,571 to 2,574 flops). The flag keeps the scan enable net that release 1.2 gave it.

``make eco`` built release 1.1 from its commit (``make base``), applied release 1.2's patch and held the result to the release 1.2 digests, then applied this patch to it:

.. code-block:: text

   PASS dsu_top def 48fe4d20990fe526
   PASS dsu_top gds 562d83dc3bd108d0
   PASS 2 layouts equal runs/release-1.2-layout.txt
   eco: detailed route       4 s
   eco: 1 spares used, 3 nets touched, cells unchanged
   eco: final report and GDS 37.77 s

"1 spares used" counts the flag, a spare that release 1.2 already used, whose pin the patch moves. The router's report lists no violation. Against release 1.2's DEF, four nets are routed anew: the three that the patch touches and one neighbour (``net25000``) that the router moved:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - net
     - layers in release 1.2
     - layers in release 1.3
   * - ``_02319_`` (``shadow_resource_base[22]`` QN)
     - M1 to M4
     - M1 to M5
   * - ``_02392_`` (``high[79]`` QN)
     - M1 to M7
     - M1 to M6
   * - ``eco_counter5_saturated_n`` (the flag's QN)
     - M1 to M3
     - M1 to M4
   * - ``net25000`` (neighbour)
     - M1 to M6
     - M1 to M6

Slack of the links touched
--------------------------

The scan inputs whose driver changes are the flag's own, ``write_data[14]``'s and ``out_addr[1][30]``'s. They were timed with the block flat with its eight banks in shift mode at SS and FF (``checks/flat_timing/flat_timing.py --mode shift --endpoints``) on the sign-off command's extraction of each layout. The table is written by ``flow/scripts/relink_slack_table.py`` from the generator's links table and both runs' endpoint reports; shift runs at 100 MHz, so setup slack is large everywhere. It was first written with release 1.2's extraction from the release-1.2 run's build and release 1.3's from an earlier working build. ``make relink-slack`` now makes the whole table from committed files: it extracts release 1.2's block, rebuilt to its digests, with the sign-off command's parasitics check, and reads release 1.3's extraction from ``make signoff``. Run on the working build of the release commit (5 minutes), it wrote the table below again, equal in every figure.

Written by flow/scripts/relink_slack_table.py from the flat timing of the block with its banks in shift mode;
each slack cell gives release 1.2 / release 1.3 in ps.

.. list-table::
   :header-rows: 1

   * - counter
     - scan input
     - link in 1.2
     - link in 1.3
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - 5
     - ``spare_g35_sdf_0/SI``
     - u_control.u_axi_regs.shadow_resource_base[22]$_DFFE_PP_ -> flag
     - u_control.u_event_counters.high[79]$_DFFE_PP_ -> flag
     - +9775.7 / +9698.8
     - +52.3 / +130.5
     - +9873.8 / +9839.2
     - +14.7 / +59.1
   * - 5
     - ``u_control.u_axi_regs.write_data[14]$_DFFE_PP_/SI``
     - flag -> u_control.u_axi_regs.write_data[14]$_DFFE_PP_
     - u_control.u_axi_regs.shadow_resource_base[22]$_DFFE_PP_ -> u_control.u_axi_regs.write_data[14]$_DFFE_PP_
     - +9784.9 / +9788.5
     - +48.0 / +90.6
     - +9876.3 / +9881.0
     - +11.9 / +34.5
   * - 5
     - ``u_miss_arbiter.out_addr[1][30]$_DFFE_PP_/SI``
     - u_control.u_event_counters.high[79]$_DFFE_PP_ -> u_miss_arbiter.out_addr[1][30]$_DFFE_PP_
     - flag -> u_miss_arbiter.out_addr[1][30]$_DFFE_PP_
     - +9690.1 / +9802.5
     - +151.6 / +63.1
     - +9837.6 / +9886.3
     - +69.4 / +19.0

The worst hold on the links touched rises from +11.9 ps at FF, on the flag's link into the ``axi_clk`` branch, to +19.0 ps, on the flag's new link into ``out_addr[1][30]``, whose two flops are both on the ``clk`` tree. The shift mode's worst hold over the block stays +9.4 ps at FF, on a path the patch does not touch.

Sign-off of the variant
-----------------------

The working tree's sign-off of the variant (configuration written by ``make eco``, twelve threads, ``--record``) ran every check but ``drc``, which was left for the release run, where it ran in full:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 146 s
   PASS  crossings    15 of 15 items passed, 176 s
   PASS  electrical   31 of 31 items passed, 305 s
   PASS  slack        90 of 90 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  rtl          6 of 6 items passed, 364 s
   PASS  gatesim      22 of 22 items passed, 380 s
   PASS  lvs          7 of 7 items passed, 434 s
   PASS  routing      6 of 6 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 808 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=4152.5 wire_length_um=5.6383e+05 power_mw=252.72 period_ns=1.25 setup_slack_ns=0.088531 hold_slack_ns=0.014972
   SIGNOFF PARTIAL dsu_top-release-1.3 (not signed off): 29 passed; not applicable: antenna, rebuilt, faults, record; not run: drc

``frozen`` counts no cell added, removed, resized or moved and 141 nets with new wiring against release 1.1's block, against 140 in release 1.2. A comparison of the NETS sections of the three DEFs gives the same counts: the three nets that the patch touches were already rewired in release 1.2 (``_02392_``, the output of ``high[79]``, feeds counter 4's flag logic there, ``connect spare_g36_nor2_0 A _02392_``), and the one more is ``net25000``, the neighbour that the router moved. The block's worst hold at FF is +15.0 ps in every mode, on ``event_record`` into the scan input of ``u_fill_path.bank_fill_data[3]``, a chain link that neither patch touches (the release-1.1 run gave the block +15.1 ps of hold); release 1.2's +11.9 ps on the flag's link is gone. Setup is +88.5 ps at SS, in capture mode, on ``axi_araddr[2]`` into ``u_control.u_axi_regs.read_data[6]``. ``equiv`` compares with the same synthesized netlist as release 1.2, since the function does not change, and ``rtl`` with the present RTL.

A second run on the renewed table, ``--only bench,size,placement,routing,power,slack,record`` with its own output folder, compared those figures with the rows just written: ``PASS record 13 of 13 items passed``. That table is the one the release commit carries. The release run (release-1.3) signed the variant off from a clean clone with every check, ``drc`` included.
