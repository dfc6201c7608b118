Both grades on the mended RTL, first layouts
============================================

The RTL of release 2.0 had two faults, both mended here. The register interface opened before its registers were reset after an ``rst_n`` of three or four edges (control unit bench ``short_reset``, 61 errors on the old RTL), and a fill in the cycle after its slot's allocation hung a bank (bank unit bench ``early_fill``). The ``test_mode`` reset bypass was rebuilt from kept gates, so that the raw-reset crossing waiver could name only the registers behind the port gates (design review, F1 to F4). Both levels of both grades were implemented again from this RTL in the working build, on 15 cores, with the thread counts pinned as below. No clean clone was built.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - banks, both grades, synthesis to GDS
     - 172 s and 170 s at four threads each; 2 chains of 2,322 to 2,323 flops and 17 lockup latches in each
   * - 800 MHz block, first layout
     - sign-off passed every check but ``ir``: 4.18% on VDD and 3.65% on VSS against 2.0%, at rows y 179.0 below the north banks (x 97.4 and 101.1)
   * - 800 MHz block on the grid of the 1 GHz grade
     - ``ir`` 1.37% and 1.29%; every check passed but ``record`` (below)
   * - 1 GHz block
     - slack, electrical and crossings pass without the metal-only change of release 2.0, which no longer applies; the project's flat timing then read -1.4 ps (below)
   * - 1 GHz block with ``flow/eco/top_1ghz_final.patch``
     - one pin moved, two nets routed again, no cell changed (``eco: 0 spares used, 2 nets touched, cells unchanged``)

The crossing check of the 800 MHz block found the raw reset at 1,871 registers in ``func``, ``mbist`` and ``tap``, because the bypass mux had been mapped to an OA222 whose consensus term reads ``rst_n`` whatever ``test_mode`` is. With the bypass built from two kept ORs and an AND it finds 1,147, all behind the port gates (input skid 1,075, register interface 61, gather east queue 7, line-request handshake, fill path and three event registers), and the narrowed entry passes at both grades (15 of 15).

The flat timing of the 1 GHz block on its sign-off extraction missed on one path in ``func``, ``mbist`` and ``tap`` at SS:

.. code-block:: text

   Startpoint: u_control.u_clock_reset.u_core_reset_release.q$_DFF_P_
   Endpoint: fill_credit (output port clocked by clk)
     425.6 ^ u_core_reset_release/CLK, then load_slew24200, 24201, 24203, _24738_ (AND2), _24739_ (INV), _24753_ (AND3), output942
     647.3   data arrival time
     645.9   data required time (reference u_bank7/u_out_queue/g_entry[1].stored[244], 1354.1 ps)
      -1.4   slack (VIOLATED)

Flat, the budget counts from a register near the mean of all the block's registers, which lies before the spine's own. The patch takes ``_24738_`` past two of the three repeaters of the release register's net.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - level
     - run
     - result
   * - ``dsu_bank``
     - ``make release``, ``--release``, seven threads
     - SIGNOFF PASS, 29 checks; setup +54.2 ps, hold +9.2 ps, 14,982 cells, 3,043.3 um2, 31.0 mW, drop 0.81% and 0.61% of 1.0%
   * - ``dsu_top``
     - whole run, eight threads
     - 29 checks passed, ``record`` failed on four figures that the new layout moved (power 260.64 against 252.72 mW, 20,673 against 21,521 cells, 573,150 against 561,630 um, 14,917 against 21,761 excepted endpoints); setup +111.7 ps, hold +6.5 ps
   * - ``dsu_top``
     - ``--record --only bench,size,routing,power,slack,exceptions,sdc,constrained,record``
     - the runs table's rows renewed and committed
   * - ``dsu_bank_1ghz``
     - whole run, four threads
     - SIGNOFF PASS, 29 checks (not with ``--release``); setup +31.2 ps, hold +9.4 ps, 14,996 cells, 38.5 mW
   * - ``dsu_top_1ghz``
     - whole run with ``--record``, seven threads, on the changed layout
     - see below

A run of ``make GRADE=1ghz release`` with ``--release --record`` stopped at once: the sign-off command refuses to write the record in a release run.

Flat timing of the 800 MHz block: setup +44.6 ps, hold +4.1 ps over ten runs.

Later runs in the working build
-------------------------------

``make release SIGNOFF_ARGS=--release SIGNOFF_JOBS=7`` (800 MHz, 94 minutes, beside the 1 GHz block's sign-off and the landing test) stopped after the project's checks, so the hand-off, its checks and the pictures did not run:

.. code-block:: text

   SIGNOFF PASS dsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS lockup bank: 17 crossings, 17 lockup latches, 0 crossings without one, 0 faults
   PASS lockup top: 20 crossings, 20 lockup latches, 0 crossings without one, 0 faults
   PASS scan_shift top: 16 chains of 2574 to 2576 flops
   PASS reset_x netlist: no control output unknown after reset
   PASS flat_timing top: worst setup 54.4 ps, worst hold 2.8 ps over 10 runs
   PASS scan_capture top: 14 patterns, 40923 flops as the reference, 8 saturation flags, 0 counter steps where the reference differs
   insertion, clk pin to axi_clk flop (ps)  top    421.8           420                 FAIL     185 flops from 419.1
   FAIL targets bank+top: 14 of 15 met

The register interface's clock insertion misses its 420 ps target by 1.8 ps on the 800 MHz block, which is open. The whole sign-off of the 1 GHz block with its metal-only change, run with ``--record`` at seven threads, gave ``SIGNOFF PASS dsu_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`` (setup +11.2 ps, hold +4.5 ps, 324.0 mW, 21,333 cells) and renewed the grade's rows of the runs table. Its release-bar run, the 1 GHz bank's release-bar run, the project's checks of the grade, both hand-offs and a clean-clone run were not made.
