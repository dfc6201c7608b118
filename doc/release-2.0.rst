Release 2.0
===========

Release 2.0 is a 1 GHz speed grade of the DSU. The core clock runs at 1.0 ns at the same corner (SS, 0.63 V, 100 C, hold also at FF), with the same function, ports, memories, scan and BIST as release 1.3, in the same bank and block outlines, so that it drops into the same compute-unit floorplan. Its levels are configured as ``dsu_bank_1ghz`` and ``dsu_top_1ghz``, and the modules are still ``dsu_bank`` and ``dsu_top``. Both levels were implemented again from this checkout's RTL. Release 1.3 stays as released and buildable. The release is the commit tagged ``v2.0`` (fe8a989). It was rebuilt from a clean clone of that commit with an empty ``build/`` and signed off there with the release bars. That run is the release run, whose record is release-2.0 in the runs table.

The grade
---------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - item
     - 800 MHz
     - 1 GHz
     - reason
   * - ``clk`` in ``func``, ``capture``, ``mbist``, ``tap``
     - 1.25 ns
     - 1.0 ns
     - the grade
   * - ``clk`` in ``shift``, ``tck``
     - 10 ns, 40 ns
     - 10 ns, 40 ns
     - unchanged
   * - ``axi_clk``
     - 2.5 ns
     - 2.0 ns
     - ``clk`` divided by two
   * - west, half-wave in
     - 500 ps
     - 400 ps
     - the shader's issue stage abuts and keeps 40% of the period
   * - east, records out
     - 625 ps
     - 500 ps
     - the texture addresser abuts and keeps 50% of the period
   * - north, misses and fills
     - 680 ps
     - 680 ps
     - mostly the wire across the compute unit, which does not speed up
   * - register interface, TAP, scan
     - 45%
     - 45%
     - of the period of the clock that times them
   * - static drop, bank and block grid
     - 1.0%, 2.0%
     - 1.1%, 1.9%
     - the bank's grid shares M5 and M6 with routing in a fixed outline, the block's M8 and M9 carry power only
   * - memory budgets at 1.25 times peak (64x256, 64x64, 32x46)
     - 3.0, 1.25, 0.625 mW
     - 3.75, 1.5625, 0.78125 mW
     - BIST at speed, so the access rate scales by 1,000 over 800 MHz

The constraints manual (Speed grade: 1 GHz) derives the period, the budgets and the asynchronous bounds once, and derives the bank's port budgets again from the 1 GHz block.

Changes against 1.3
-------------------

RTL
^^^

Three changes, each required by a placed or signed-off report of the grade, and each with the specification, the integration manual and the unit benches updated. No stage was added to the hit path: the locked testbench gives 11 edges of latency and 1,034 cycles for both streams, as in 1.3.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - change
     - report that required it
     - what is seen at the ports
   * - ``fill_valid``, ``fill_id`` and ``fill_data`` go straight to flip-flops that load every cycle, and the fill is judged a cycle later (``dsu_fill_path``)
     - first placement (run grade-1ghz-placement): ``fill_valid`` into the fill register's enables -216.3 ps placed, -56.4 ps at global routing after repair
     - ``fill_credit`` comes in the second cycle after a fill, not the first
   * - the read decode starts from the address registered at acceptance (``dsu_axi_regs``)
     - first placement: ``axi_araddr`` into ``read_data`` in ``capture`` -240.8 ps placed, -32.3 ps after the clock tree
     - a read answers one register-interface edge later, at most one read in three cycles
   * - ``miss_addr`` and ``miss_id`` come from a head register with one entry behind it, ``miss_ready`` goes straight to a flip-flop, and ``miss_valid`` is withdrawn for the cycle after each transfer (``dsu_miss_arbiter``)
     - first signed-off block (run grade-1ghz-closure): ``miss_ready`` into the head's load -51.9 ps on 56 endpoints
     - at most one line request is taken in two cycles

Implementation
^^^^^^^^^^^^^^

* Threshold voltage and sizing. Synthesis at 1.0 ns gives the spine 10.0% LVT and 3.3% SLVT cells and the bank 11.0% and 3.7%, where the same RTL at 800 MHz gives the spine 2.0% and 0.4% and the bank 9.5% and 2.7%, and the flow's repair takes faster cells as it needs them. Timing repair after the clock tree aims 30 ps past zero in the grade, because the flow's estimates read the north inputs up to 55 ps better than the sign-off extraction. The final SLVT share is 3.8% of the bank's cells, 7.2% of the top's and 4.4% of the whole block's, against 28%.
* Bank budgets. ``rec_announce`` gets an output budget of its own at 78% of the period, since it decides the ordering head's take in the same cycle across the spine (constraints manual, Bank port budgets at 1 GHz). The other shares are the 800 MHz ones.
* Block grid. The spine's rails below the north banks, not the bump grid, set the worst drop at 1 GHz: 2.35% and 2.34% on the 800 MHz grid against 1.9%. The grade keeps every via stack in the 13.5 um of rows below the north banks and the outer stacks of every rail, gives each stack six V5 cuts, and widens the M8 and M9 straps to 2.0 um at a 6.25 um period (floorplan manual, Power grid of the 1 GHz grade). The bank's grid is unchanged, since its drop, 1.00%, is within its 1.1%.
* Metal-only change of the finished block. ``flow/eco/top_1ghz_final.patch``, applied by the grade's flow, takes the reset gates of ``fill_credit`` past five repeaters that placement stacked below the north banks (-15.5 ps on the 320 ps bound) and six ``fill_data`` flops past their second hold buffer (flat timing -3.5 ps). No cell is changed and 15 nets are routed again (run grade-1ghz-closure).
* Scan capture takes the counters' own ``saturated`` registers as their flags, so that the 1 GHz block can be compared with the 800 MHz block of the same RTL (checks manual, Scan capture).

Figures of both grades
----------------------

Figures of release 1.3 come from its release run and those of release 2.0 from run release-2.0, by the sign-off command or by the check named. Memory power and the drops that rest on it are estimates, because the memories have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.3, 800 MHz
     - 2.0, 1 GHz
     - check
   * - bank setup and hold, every mode, SS and FF
     - +48.9, +9.4 ps
     - +23.5, +7.5 ps
     - ``slack``
   * - block setup and hold, every mode, SS and FF
     - +88.5, +15.0 ps
     - +11.7, +7.5 ps
     - ``slack``
   * - flat timing of the block with its banks, setup and hold
     - +63.4, +9.4 ps
     - +0.9, +3.8 ps
     - ``flat_timing``
   * - cells after synthesis, bank and spine
     - 14,878, 21,677
     - 14,983, 20,768
     - ``size``
   * - placed cell area, bank and top's own
     - 3,024.9, 4,152.5 um2
     - 3,056.5, 4,170.1 um2
     - ``size``
   * - SLVT share of cells, bank, top and whole block
     - 0.3%, 2.5%, 0.7%
     - 3.8%, 7.2%, 4.4%
     - ``targets``
   * - clock insertion and skew in a bank
     - 257.2, 25.4 ps
     - 264.1, 32.7 ps
     - ``targets``
   * - clock insertion and skew of the block, insertion to the register interface
     - 404.4, 34.8, 371.4 ps
     - 413.4, 55.4, 380.8 ps
     - ``targets``
   * - power on the uniform workload at TT, bank and block
     - 30.4, 252.7 mW
     - 38.7, 325.6 mW
     - ``power``
   * - static drop in the bank, VDD and VSS
     - 0.81%, 0.61% of 1.0%
     - 1.00%, 0.75% of 1.1%
     - ``ir``
   * - static drop of the block grid, VDD and VSS
     - 1.73%, 1.45% of 2.0%
     - 1.52%, 1.52% of 1.9%
     - ``ir``
   * - static drop from the bumps to a bank cell, VDD and VSS
     - 1.76%, 1.51% of 3%
     - 2.01%, 1.70% of 3%
     - ``targets``
   * - wire of the block's own nets
     - 563,827 um
     - 574,263 um
     - ``routing``
   * - scan chains, bank and block
     - 2 of 2,320 to 2,321, 16 of 2,571 to 2,574
     - 2 of 2,320 to 2,321, 16 of 2,572 to 2,574
     - ``scan_shift``
   * - lockup latches, bank and block
     - 17 of 17, 20 of 20
     - 17 of 17, 20 of 20
     - ``lockup``
   * - timing models against the flat layouts, most optimistic
     - 0.0 ps block, 0.1 ps bank
     - 0.0 ps block, 0.1 ps bank
     - ``liberty_ports``

Verdicts
--------

From the release run (run release-2.0):

.. code-block:: text

   SIGNOFF PASS dsu_bank_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsu_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS lockup bank: 17 crossings, 17 lockup latches, 0 crossings without one, 0 faults
   PASS lockup top: 20 crossings, 20 lockup latches, 0 crossings without one, 0 faults
   PASS scan_shift bank: 2 chains of 2320 to 2321 flops
   PASS scan_shift top: 16 chains of 2572 to 2574 flops
   PASS scan_capture top: 14 patterns, 40891 flops as the reference, 8 saturation flags, 0 counter steps where the reference differs
   PASS reset_x rtl: no control output unknown after reset
   PASS reset_x netlist: no control output unknown after reset
   PASS flat_timing top: worst setup 0.9 ps, worst hold 3.8 ps over 10 runs
   PASS targets bank+top: 15 of 15 met
   PASS liberty_ports top: 20 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat block
   PASS liberty_ports bank: 25 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat bank

Both sign-offs ran with ``--release``, so nothing could stand open, and ``record`` compared 17 of 17 figures of the bank and 18 of 18 of the block with the runs table. ``gatesim`` ran the testbench, the TAP-driven March C- among its runs, on the final netlists of both levels at 1 GHz. Scan capture compared the 1 GHz block with the 800 MHz block built from the same RTL in the same run.

Open items and limits
---------------------

* The flat timing of the block passes by 0.9 ps of setup at SS, on ``fill_data`` inputs whose budget counts from the mean clock edge of all the block's registers, 10 ps after the spine's own. The sign-off of the block, which counts from the spine's own registers, has more margin there.
* The time that the spine takes after a bank pin, from which the bank's budgets are derived, is an upper figure for its need on a path with slack, because repair stops once the whole path meets. On ``rec_announce`` it read 730 to 789 ps on the earlier layouts and 767.6 ps on the final one, against the 780 ps budget, with 91.3 ps to spare through the bank's real arc.
* The grade's metal-only patch names cells and nets of the block's final layout, so it holds only for the layout that this commit's flow builds. A change of the RTL or of the flow's settings must write it again.
* ``make signoff`` without ``GRADE`` signs off release 1.3's block against this checkout's RTL and synthesis, which have changed at the north ports and the register read, so its ``equiv`` and ``rtl`` checks would fail. Release 1.3 is signed off again from its own tag, and ``make eco`` still rebuilds its layouts to their digests from this checkout.
* The 800 MHz grade and its listed misses and weaknesses stand as release 1.3 gives them.

Rebuilding
----------

Release 2.0 is rebuilt from a clean clone of ``v2.0`` by ``make GRADE=1ghz release SIGNOFF_ARGS=--release``, which builds both levels, signs them off, runs the project's checks, writes the hand-off in ``build/handoff_1ghz`` and the pictures in ``build/pictures_1ghz``, and rebuilds release 1.3 to its digests. Release 1.3 alone is rebuilt by ``make eco`` (release notes of 1.3, Rebuilding), and releases 1.0 to 1.2 from their own tags as their notes say.
