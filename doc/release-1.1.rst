Release 1.1
===========

Release 1.1 is the DSU of release 1.0 made ready for metal-only changes, with timing models whose clocked port paths are no more optimistic than their layouts. The RTL is that of release 1.0. The release is the commit tagged ``v1.1``. It was rebuilt from a clean clone of that commit (1a52a25) with an empty ``build/`` and signed off there with the release bars. That run is the release run, whose record is release-1.1 in the runs table.

Contents
--------

The parts are those of release 1.0 (release notes of 1.0, Contents), with these additions:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - part
     - addition
   * - spare cells
     - groups of 20 cells in the base layers of both levels, 28 in the bank and 42 in the block, tied and free for a later metal-only change (floorplan manual, Spare cells)
   * - metal-only changes
     - ``make eco`` applies a patch of net changes to a routed level with incremental routing and writes a variant, and ``make eco-signoff`` runs the variant's checks, ``frozen`` among them (floorplan manual, Metal-only changes); rehearsed on the final block in run top-eco-rehearsal
   * - timing models
     - every input's hold constraints carry the stated margin of its lumped wire, with a table of the margins beside each model; the integration manual gives the budget reference of each clock as the block's sign-off counted it
   * - checks
     - the Liberty ports check at both levels counts the model's port budgets from the flat run's own reference, and ``make release`` stops on either level's comparison

Changes since release 1.0
-------------------------

* Spare cells in both levels, placed after global placement on a grid over the rows, with their ties, and kept out of the cell figures.
* Delay lines of three buffers instead of four ahead of the spine's clock trees. The spare flops had deepened the spine's trees, and flat hold of the block missed by 0.7 ps at FF with four.
* Abstracts that carry the via cuts within a micron of their edge, which the first block with spares needed to keep a V5 spacing at a bank pin.
* Timing models with a hold margin for their lumped input wires, written by the flow for the bank's views and for the hand-off models alike. The integration manual's 20 ps of hold margin on the north inputs and its derated budget reference are withdrawn.
* The Liberty ports check moves the model's budgets by the flat run's reference register instead of the derated mean of the model's insertion arcs, compares each path group apart, and refuses a clock source latency (run liberty-models-1.1).
* The metal-only change stage and its variant sign-off configuration.

.. list-table:: Figures of the two release runs
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release-1.0
     - release-1.1
   * - bank setup and hold slack, every mode
     - +55.4, +9.9 ps
     - +48.9, +9.4 ps
   * - bank placed cells, cell area
     - 17,680, 2,928.7 um2
     - 18,454, 3,024.9 um2
   * - block setup and hold slack, every mode
     - +75.2, +15.9 ps
     - +89.1, +15.1 ps
   * - flat timing of the block, setup and hold
     - +68.8, +9.9 ps
     - +63.4, +9.4 ps
   * - block placed cells, cell area (the top's own)
     - 29,393, 3,981.9 um2
     - 30,732, 4,152.5 um2
   * - clock insertion to any flop, skew across the block, SS
     - 402.4, 35.1 ps
     - 404.4, 34.8 ps
   * - block power on the uniform workload (estimate)
     - 251.6 mW
     - 252.7 mW
   * - static drop from the bumps to a bank cell (estimate)
     - 1.75%, 1.50%
     - 1.76%, 1.51%
   * - timing model of the block against the flat block, largest optimism
     - 9.2 ps, with 20 ps taken off the north inputs by hand and the derated mean insertion as the budget reference
     - 0.0 ps, against the flat run's own reference, margins in the model
   * - timing model of the bank against the flat bank, largest optimism
     - 16.4 ps at SS (listed miss), as then checked
     - 0.1 ps
   * - spare cells, bank and block
     - none
     - 560 and 840 cells, 67.8 and 101.7 um2

Rebuilding
----------

From a clean clone, with ``build/`` a link to an empty folder on a local disk::

    make release SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

This rebuilds both levels from the RTL to GDS, signs each off with the release bars, runs the project's checks, builds the hand-off and checks its abstracts and timing models at both levels. The README lists the tools that it needs.

Release 1.0 still builds from its tag with the same tools: a clean clone of ``v1.0`` rebuilt both levels through GDS in 7 minutes, with final databases, DEFs, netlists and extraction equal byte for byte to those of the release-1.0 run, and GDS files that differ only in their date records (release-1.1, Release 1.0 rebuilt).

Verdicts
--------

The release run began at 05:56 on 2026-12-21 and took 87 minutes on 15 cores. Its record, release-1.1 in the runs table, gives each step's time and the figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - verdict
   * - sign-off of ``dsu_bank`` with the release bars
     - SIGNOFF PASS, 29 checks passed, none left out; setup +48.9 ps, hold +9.4 ps
   * - sign-off of ``dsu_top`` with the release bars
     - SIGNOFF PASS, 30 checks passed, none left out; setup +89.1 ps, hold +15.1 ps; the figures equal those of the runs table
   * - flat timing of the block with its eight banks, every mode
     - PASS, setup +63.4 ps at SS, hold +9.4 ps at FF
   * - targets that the command does not measure
     - PASS, 15 of 15
   * - floorplan, spare cells included
     - PASS, 46 checks in the bank, 75 in the block
   * - scan shift through every chain, final netlists
     - PASS, 2 chains in the bank, 16 in the block
   * - no control output unknown after reset, RTL and final netlists
     - PASS
   * - abstract against GDS, both levels
     - PASS
   * - timing model against the flat block, 20 ports at SS and FF
     - PASS, at most 0.0 ps more optimistic, against 10 ps
   * - timing model against the flat bank, 25 ports at SS and FF
     - PASS, at most 0.1 ps more optimistic, against 10 ps
   * - metal-only change rehearsal on the final block (run top-eco-rehearsal)
     - ``frozen``, ``equiv``, ``rtl``, ``lvs``, ``routing``, ``slack`` and ``drc`` passed on the variant
   * - landing test, fresh clone, empty ``HOME``
     - PASS, 23 minutes, on commit f9e358c, which holds the release's code; PASS again in 17 minutes on 6b5b7ea, which records the release

No bar of the release is unmet, and no item is pending.

Known limits
------------

The known limits of release 1.0 stand (release notes of 1.0, Known limits), except the last: the bank's models are now compared with a flat bank, and both comparisons pass. Further:

* The models read up to 40.2 ps less output slack than the flat layouts at SS. That is the clock reconvergence credit that the flat run gives an output whose budget counts from a register inside the level, which a neighbour's register does not share (checks manual, Known misses and weaknesses); the models' figure is the one that stands at the chip.
* The models do not serve bounds set with ``set_max_delay -ignore_clock_latency``: on ``test_mode``, ``scan_en`` and ``trst_n`` they read up to 281.9 ps more setup slack than the flat block, because a setup arc holds the clock insertion inside the level. The comparison over every port bit that found this (``make check-liberty-ports-all``) ran after the release and fails, a listed miss; the integration manual gives the rule for these pins. Under the flow's one-cycle bound the flat block itself reads -110.5 ps on the static ``test_mode`` at SS, which sign-off, holding ``test_mode`` by case analysis in every mode, does not time.
* The lumped wire margins hold for the specification's port driver. A neighbour that drives an input with a weaker cell sees a larger difference.
* The metal-only change stage was rehearsed on one patch of two inverters on the final block, and on no bank.
