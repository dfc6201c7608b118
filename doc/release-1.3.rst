Release 1.3
===========

Release 1.3 is the DSU of release 1.2 with every scan chain crossing a clock branch only through a lockup latch, as the specification's scan target asks, made as a metal-only change of release 1.2's block. The function, the bank and the base layers of both levels are those of releases 1.1 and 1.2. The release is the commit tagged ``v1.3``. It was rebuilt from a clean clone of that commit (fae498f) with an empty ``build/`` and signed off there with the release bars. That run is the release run, whose record is release-1.3 in the runs table.

Change notice
-------------

The miss in release 1.2
^^^^^^^^^^^^^^^^^^^^^^^

The scan target reads: sixteen chains in placement order, the longest within 2% of the shortest, with lockup latches at every bank or clock-branch crossing. Release 1.2 wired each counter's saturation flag, a spare flip-flop on a ``clk`` leaf, into the nearest chain link, chosen by distance alone. The fill counter's flag joined chain 4 between two register-interface flops behind the ``axi_clk`` gate, so that chain crossed from ``axi_clk`` to ``clk`` and back without a latch. Shift held there only by the skew between the branches, +11.9 ps of hold at FF, the block's worst (release notes of 1.2, Known limits). No project check measured the lockup part of the target, and the README's target table had no row for it, so release 1.2 was released with the miss listed as a limit rather than failed.

Check
^^^^^

A new project check, ``checks/lockup/lockup.py`` (``make check-lockup``, part of ``make checks``, run by ``make signoff`` and ``make release``), walks every chain of each level's final netlist and fails on a crossing without a latch, a latch open while its clock is high, or a latch on another branch than the flop ahead of it (checks manual, Lockup latches). It passes on release 1.1's layouts at both levels (17 crossings in the bank, 20 in the block, each with its latch), so release 1.1's base layers need no change, and it fails on release 1.2's block with the two crossings at the fill counter's flag (run top-eco-1.3). The README's target table has a row for it at each level, and review row L1 records the fault.

Layout
^^^^^^

The patch, ``flow/eco/top_release-1.3.patch``, is written by ``flow/scripts/relink_patch.py`` from the release 1.2 netlist and DEF (floorplan manual, Metal-only changes). Every flag whose link crosses a branch leaves that link, whose two flops are joined again as in release 1.1, and joins the link nearest to it whose two flops are on its own branch. Only the fill counter's flag crosses, and only scan inputs are rewired:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - release 1.2
     - release 1.3
   * - the flag's link (chain 4)
     - ``u_control.u_axi_regs.shadow_resource_base[22]`` -> flag -> ``u_control.u_axi_regs.write_data[14]``, both on the ``axi_clk`` gate's output
     - ``u_control.u_event_counters.high[79]`` -> flag -> ``u_miss_arbiter.out_addr[1][30]``, both on ``clk``, as the flag
   * - detour of the flag's link
     - 0.0 um
     - 1.4 um
   * - ``write_data[14]`` scan input
     - the flag
     - ``shadow_resource_base[22]``, as in release 1.1

No cell is added, moved, resized or removed, and every chain keeps its length, 2,571 to 2,574 flops. Three nets are touched and one neighbour is routed again by the router, on metal 1 to metal 7 and the cuts between them (run top-eco-1.3 lists each net's layers). The device layers and the bank are release 1.1's. The chain descriptions and the test descriptions are written again from the variant.

Slack before and after
^^^^^^^^^^^^^^^^^^^^^^

The scan inputs whose driver changes, timed with the block flat with its eight banks in shift mode on the sign-off command's extraction of each layout (run top-eco-1.3 gives the whole table, written by ``flow/scripts/relink_slack_table.py``), in ps, release 1.2 / release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - scan input
     - hold at FF
     - hold at SS
     - setup at SS
   * - the flag, ``spare_g35_sdf_0``
     - +14.7 / +59.1
     - +52.3 / +130.5
     - +9,775.7 / +9,698.8
   * - ``u_control.u_axi_regs.write_data[14]``
     - +11.9 / +34.5
     - +48.0 / +90.6
     - +9,784.9 / +9,788.5
   * - ``u_miss_arbiter.out_addr[1][30]``
     - +69.4 / +19.0
     - +151.6 / +63.1
     - +9,690.1 / +9,802.5

Shift runs at 100 MHz, so setup is large on every link. The worst hold on the links touched rises from +11.9 ps, on the flag's link into the ``axi_clk`` branch, to +19.0 ps, on the flag's new link into ``out_addr[1][30]``, both of whose flops are on the ``clk`` tree. The block's worst hold in sign-off is back on a link that neither patch touches (Figures).

Rebuilding
----------

From a clean clone, with ``build/`` a link to an empty folder on a local disk::

    make release SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

This rebuilds release 1.1 from its commit in ``build/base-1.1`` and holds its layouts to the digests of the release-1.1 run, builds the bank of this checkout and compares it with the base's, applies release 1.2's patch and holds the block to the digests of release 1.2 (``runs/release-1.2-layout.txt``), applies release 1.3's patch, checks both patches against their generators, signs off the bank and the variant ``dsu_top-release-1.3`` with the release bars, runs the project's checks on the variant, and builds the hand-off in ``build/release-1.3/handoff`` and checks its abstracts and timing models.

Release 1.1 builds from its commit (1a52a25) with its own ``make release``, and release 1.2 from its commit (9c70e56) with its own; ``make tags`` sets ``v1.1``, ``v1.2`` and ``v1.3`` where a clone lacks them. Release 1.2's block is also rebuilt by this checkout's ``make eco ECO_VARIANT=release-1.2``, held to the same digests, as every release 1.3 run shows. Release 1.3's block layouts are recorded in ``runs/release-1.3-layout.txt`` (from the release run, equal to the working build's), so that a later change can hold its start to them as 1.3 holds 1.2.

Figures
-------

Release 1.3's figures come from its release run (release-1.3), beside those of release 1.2's release run (release-1.2). The bank is release 1.1's in both, and its figures are unchanged: setup +48.9 ps, hold +9.4 ps, 14,878 cells after synthesis, 3,024.9 um2 of cells.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure of the block
     - release 1.2
     - release 1.3
   * - setup and hold slack, every mode (sign-off)
     - +88.6, +11.9 ps
     - +88.5, +15.0 ps
   * - flat timing with the eight banks, setup at SS and hold at FF
     - +63.4, +9.4 ps
     - +63.4, +9.4 ps
   * - synthesized cells (sign-off ``size``)
     - 21,677
     - 21,677
   * - placed cells and cell area, the top's own
     - 30,732, 4,152.5 um2
     - 30,732, 4,152.5 um2
   * - wire length (runs table)
     - 563,824 um
     - 563,827 um
   * - power on the uniform workload (estimate)
     - 252.7 mW
     - 252.7 mW
   * - static drop at the bumps, VDD and VSS (estimate)
     - 1.73%, 1.45%
     - 1.73%, 1.45%
   * - scan chains
     - 16 of 2,571 to 2,574 flops
     - 16 of 2,571 to 2,574 flops
   * - crossings of a clock branch or into a bank, lockup latches, crossings without one (lockup check)
     - 22, 20, 2
     - 20, 20, 0
   * - cells added, removed, resized or moved against release 1.1; nets with new wiring (``frozen``)
     - 0; 140
     - 0; 141
   * - timing models against the flat block and bank, most optimistic
     - 0.0 and 0.1 ps
     - 0.0 and 0.1 ps

The block's worst hold is +15.0 ps at FF in every mode, on ``event_record`` into the scan input of ``u_fill_path.bank_fill_data[3]``, a chain link that neither patch touches; release 1.2's +11.9 ps was on the fill counter's flag's link across the ``axi_clk`` branch. Release 1.2's lockup figures are those of its block rebuilt to its digests (run top-eco-1.3); the check did not exist at its release.

Verdicts
--------

The release run began at 14:57 on 2026-12-21 and took 53 minutes on 15 cores with no other run beside it. Its record, release-1.3 in the runs table, gives each step's time and the figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - verdict
   * - release 1.1 rebuilt from its commit, both levels' DEF and GDS against the release-1.1 digests
     - PASS, 4 of 4 layouts equal; the bank of this checkout equal to the base's
   * - release 1.2's block rebuilt by its patch, DEF and GDS against the release 1.2 digests
     - PASS, 2 of 2 layouts equal
   * - both committed patches against their generators
     - PASS
   * - sign-off of ``dsu_bank`` with the release bars
     - SIGNOFF PASS, 29 checks passed, none left out; setup +48.9 ps, hold +9.4 ps
   * - sign-off of ``dsu_top-release-1.3`` with the release bars
     - SIGNOFF PASS, 31 checks passed, none left out, ``drc`` included; ``frozen`` against release 1.1's block with no cell added, removed, resized or moved, 141 nets with new wiring; ``equiv`` against the synthesis of the present RTL, as in 1.2; ``rtl`` against the present RTL; ``levels`` reading the bank's run; ``record`` 18 of 18
   * - lockup latches at every crossing, final netlists
     - PASS, bank 17 crossings and 17 latches, block 20 and 20, none without one; FAIL on release 1.2's block, two crossings without one (run top-eco-1.3)
   * - flat timing of the block with its eight banks, every mode
     - PASS, setup +63.4 ps at SS, hold +9.4 ps at FF
   * - targets that the command does not measure
     - PASS, 15 of 15
   * - floorplan, spare cells included (the placed layouts of the base)
     - PASS, 46 checks in the bank, 75 in the block
   * - scan shift through every chain, final netlists
     - PASS, 2 chains in the bank, 16 in the block
   * - scan capture against release 1.1's block
     - PASS, 14 patterns, 8 saturation flags
   * - no control output unknown after reset, RTL and final netlists
     - PASS
   * - TAP-driven March C- on the patched netlist (sign-off ``gatesim``)
     - PASS, among its 22 items
   * - abstract against GDS, both levels
     - PASS
   * - timing models against the flat block and the flat bank, SS and FF
     - PASS, at most 0.0 and 0.1 ps more optimistic, against 10 ps
   * - landing test, fresh clone, empty ``HOME``, nothing beside it
     - PASS, 7.8 minutes (467 s) on 9f312c8, against 20 minutes, and 8.0 minutes (481 s) on 1045501, which records the release

No bar of the release is unmet, and no item is pending.

Known limits
------------

The known limits of releases 1.1 and 1.2 stand (release notes of 1.1 and 1.2, Known limits), but the one that release 1.3 mends: no chain now crosses a clock branch without a lockup latch. Further:

* The lockup check traces branches through buffers and inverters only; a clock that passes a multiplexer or another cell starts a branch of its own there. On this block every such driver is a clock gate, and the check agrees with the nets that scan stitching grouped by.
* The check judges the structure of the chains, not their timing; shift timing is judged by sign-off in the ``shift`` mode and by the flat timing check.
* The flag's new link was chosen by distance among the links on its branch, as release 1.2's were; the lockup check, not the choice, ensures the rule.
* ``make top`` in this checkout implements the RTL from scratch. No release has taken such a layout, and it is not signed off; the released block is release 1.1's with the patches of 1.2 and 1.3.
