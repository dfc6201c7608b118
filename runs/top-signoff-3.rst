Top sign-off with the clock trunk
=================================

The top was rebuilt with the clock trunk, the bank abstract whose pins hold their stubs, and the testbench of this release, against the bank of bank-signoff-5, and signed off whole. The project's own checks were then run on the same layouts:

.. code-block:: text

   make views top-final
   signoff run -j 4 signoff/dsu_top.toml --record
   make -k checks check-flat-timing-bank
   signoff run -j 8 signoff/dsu_top.toml --only drc --seed 2 --out build/signoff/top-drc-seed2
   signoff run -j 7 signoff/dsu_top.toml --only drc --seed 3 --out build/signoff/top-drc-seed3

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        90 of 90 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       49 of 49 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 115 minutes at four threads, most of it in drc. The landing test passed on the commit that records this run, in a fresh clone with an empty ``HOME``, in 19 minutes. ``levels`` read the bank's report of bank-signoff-5, which says PASS. ``record`` wrote the top's figures, the first that follow the clock trunk.

Decks
-----

``drc`` ran the flow's KLayout deck, 258 rules, to its end on 205 of the die's 1,024 windows of 10 um, which the command draws, and found no marker outside the rules that stock blocks break too (243,203 markers in 16 such rules, not judged). The markers that the windows show in M2.A.1, M4.W.5 and GCUT.AUX.1 lie where a window cuts a shape, and the command does not count them. Two further draws of 205 windows each on the same layout (``--seed 2`` and ``--seed 3``, eight and seven threads) passed as well, with 248,533 and 250,507 markers in stock rules and none in any other rule. The three draws may overlap, so together they cover at most 615 of the 1,024 windows. ``lvs`` traced the GDS's metal and vias to every pin: no open among 32,831 nets, no short, every port labelled, every n-well tapped. The banks are traced to their pins and not inside, since the bank's own run covers them, and the top's wires reach every bank pin on M3 and on M5.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - top-signoff-2 (stock tree)
     - this run
   * - setup slack, SS, every mode
     - +64.7 ps
     - +75.2 ps
   * - hold slack, FF, every mode
     - +8.9 ps
     - +15.9 ps
   * - mean clock latency, skew, port-register skew, SS
     - 518, 17, 8 ps
     - 373, 57, 12 ps
   * - clock-pin slew, TT
     - 32 ps
     - 24 ps
   * - placed cells, cell area
     - 30,344, 4,066.1 um2
     - 29,393, 3,981.9 um2
   * - routing markers
     - 702 (bank pins)
     - 0
   * - static drop at the bumps, VDD and VSS (estimate)
     - 1.76%, 1.58%
     - 1.70%, 1.70%
   * - power on the uniform workload, TT (estimate)
     - 251.4 mW
     - 251.6 mW
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - line and branch coverage
     - 
     - 99.1%, 96.0%

The sign-off command's skew is its own figure over the top's registers, whose arrivals spread from 367.4 to 387.5 ps at SS. The project's targets check, which counts the banks' registers too, reads 35.1 ps across the block.

Worst paths
-----------

The worst setup path at SS runs through the miss arbiter's address adder, from ``u_miss_arbiter.granted_sampler`` to ``u_miss_arbiter.out_addr[1][47]``, in every mode but shift:

.. code-block:: text

   0.3956 ^ u_miss_arbiter.granted_sampler$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)   launch, column 2
   1.4461 ^ u_miss_arbiter.out_addr[1][47]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)       data arrival
   1.5916 ^ u_miss_arbiter.out_addr[1][47]$_DFFE_PP_/CLK                           capture, column 1
   -0.0400 uncertainty, +0.0117 reconvergence, -0.0420 setup:  required 1.5213
   0.0752   slack (MET)

The worst hold path at FF is a north input into the fill path, in capture mode, against the mean arrival of the top's registers:

.. code-block:: text

   0.2123 ^ u_gather.east[0][127]$_DFFE_PP_/CLK    reference register, mean arrival
   0.2744 v u_fill_path.bank_fill_data[251]$_DFFE_PP_/D    data from fill_data[251]
   0.2585   data required time
   0.0159   slack (MET)

These are the inputs that missed hold by 7.1 ps in the flat timing of top-signoff-2.

Project checks
--------------

.. code-block:: text

   PASS flat_timing top: worst setup 68.8 ps, worst hold 9.9 ps over 10 runs
   PASS flat_timing bank: worst setup 49.0 ps, worst hold 9.9 ps over 8 runs
   PASS targets bank+top: 15 of 15 met
   PASS scan_shift bank: 2 chains of 2320 to 2321 flops
   PASS scan_shift top: 16 chains of 2571 to 2573 flops
   PASS reset_x rtl: no control output unknown after reset
   PASS reset_x netlist: no control output unknown after reset

Flat timing and the targets ran on the sign-off command's extraction of both levels. March C- through the TAP passed on the final netlists of both levels in the sign-off command's ``gatesim`` (run ``tap_bist``). The static drop from the bumps to a bank cell is 1.75% on VDD (0.95% at the pins of ``u_bank7`` and 0.81% in the bank) and 1.50% on VSS (0.90% at ``u_bank6`` and 0.61%), against 3%.

Power, drop and the paths through the memories rest on the memories' single typical Liberty and budgets, and are estimates.
