1 GHz grade, setup closure of the block
=======================================

After the north ports and the register read were changed (run grade-1ghz-placement), the 1 GHz block was taken to GDS three more times and timed by the sign-off command's ``slack``, ``clocks`` and ``electrical`` checks, each with its own ``--out``. Each layout used the bank of its commit. Four threads for the flow, eight for sign-off.

First layout: ``miss_ready`` on the head register's load
---------------------------------------------------------

At global routing every class but one had closed. ``miss_ready`` now drove the load of the 54-bit head register that holds the line request, and sign-off read:

::

    fail setup/func/SS: -0.051918 ns (at least 0), miss_ready to u_miss_arbiter.head_address[47]$_DFFE_PP_/D; 56 of 10730 endpoints miss, by 2.117 ns in all

The path spends 72 ps on the M7 run from the pin at (142.5, 310.8) to the spine, 29 ps in the input buffer, and 136 ps in five gates of load logic and their fan-out to 54 multiplexers, and the head's clock arrives 54 ps before the mean clock edge that the 680 ps budget counts from. The head also drives ``miss_addr`` with 36.8 ps to spare, so its clock cannot move later. No sizing shortens a 54-bit enable at the end of that wire, so ``miss_ready`` now goes straight to a flip-flop, as the other north inputs do, and the DSU withdraws ``miss_valid`` for the cycle after each transfer that the flip-flop shows. At most one line request is taken in two cycles, which no goal constrains (interface specification, Line requests and fills).

Second layout: ``fill_data`` and ``rec_announce``
--------------------------------------------------

With the registered ``miss_ready``, sign-off found one endpoint:

::

    fail setup/func/SS: -0.00702 ns (at least 0), fill_data[3] to u_fill_path.bank_fill_data[3]$_DFF_P_/D; 1 of 10734 endpoints miss, by 0.00702 ns in all

The path is the pin's wire, an RVT input buffer (66 ps at 155 ps of input slew) and a hold buffer. At global routing the north inputs' class read -18.9 ps after the flow's repair, and after the clock tree the flow had read the whole block at +2.7 ps where sign-off found -51.9 ps on the first layout. The grade's flow settings now make timing repair aim 30 ps past zero (``SETUP_SLACK_MARGIN``), which takes faster cells on such paths.

``make GRADE=1ghz bank-budgets`` on the same layout showed the spine taking 730.4 ps after the bank's ``rec_announce`` pin, against the 640 ps that the 800 MHz share of 64% leaves it. The announcement decides the ordering head's take in the same cycle, across the spine. The bank's own sign-off had 33.3 ps left on ``rec_announce`` at 76%, so ``rec_announce`` was given a budget of its own at 78% (constraints manual, Speed grade: 1 GHz), and the bank was built again.

Third layout
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first
     - second
     - third
   * - setup at SS, every mode (ps)
     - -51.9
     - -7.0
     - +12.8
   * - endpoints that miss
     - 56
     - 1
     - 0
   * - hold at FF, every mode (ps)
     - 
     - 
     - +4.0
   * - ``clocks`` and ``electrical``
     - 
     - pass
     - pass (49 and 31 items)

The third layout passed ``slack`` (90 of 90), ``clocks`` (49 of 49) and ``electrical`` (31 of 31) in 18.5 minutes. The north inputs' worst class at global routing read +18.4 ps, and the spine then took 788.9 ps after ``rec_announce``, with 99.8 ps to spare through the bank's arc, because repair stops once the whole path meets. The time that the spine takes on a path with slack is therefore an upper figure for its need, not the need itself.

On the same layouts the grade's lockup, scan shift and four-state reset checks passed: 17 crossings with 17 latches in the bank and 20 with 20 in the block, 16 chains of 2,572 to 2,574 flops, and no control output unknown after reset.

Fourth layout: the new grid, and the last violations by a metal-only change
---------------------------------------------------------------------------

The block grid designed again for the 1 GHz current (floorplan manual, Power grid of the 1 GHz grade) keeps every via stack in the 13.5 um of spine rows below the north banks. Built with it, the block missed one bound in sign-off:

::

    fail output_setup/func/SS: -0.015537 ns (at least 0), rst_n to fill_credit; 1 of 395 endpoints miss, by 0.01554 ns in all

``rst_n`` and ``fill_credit`` both have their pins on the north edge, so the path runs 131 um down to the spine and back, and has 320 ps: one core period less the 680 ps north budget. In between, placement had stacked five of the reset tree's repeaters beside the port buffer, where the repair before global routing had put them for the wire over the bank, which has no rows. They added 79 ps. Two other ways were tried first. A band of stacks half as deep passed setup (+12.8 ps) but dropped 2.19% on VDD against 1.9%. Letting the repair after the clock tree remove buffers, with the port buffers held, kept it from sizing them, and it ended at -334 ps.

The change that mended it is a metal-only change of the finished block, ``flow/eco/top_1ghz_final.patch``, which the grade's flow applies after the final stage and before the final report and GDS (``make GRADE=1ghz top``). The two reset gates of ``fill_credit`` take ``rst_n`` straight from the port buffer, past their repeaters. The flat timing check then found six ``fill_data`` inputs 0.4 to 3.5 ps short at SS in ``capture``, with 36 to 38 ps of hold at FF: flat, the budget counts from the mean clock edge of all the block's registers, 10 ps after the spine's own. Each of the six flops now takes its data past the second of its two hold buffers. No cell is added, moved or resized, and 15 nets are routed again.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - before the change
     - after
   * - ``rst_n`` to ``fill_credit``, sign-off at SS
     - -15.5 ps
     - passes
   * - ``rst_n`` to ``fill_credit`` and ``miss_valid``, flow extraction
     - -10.1 and +0.8 ps
     - +57.8 and +71.8 ps
   * - flat timing, worst setup at SS, flow extraction
     - -10.1 ps
     - +3.0 ps
   * - flat timing, worst hold at FF
     - +3.6 ps
     - +3.6 ps

