Release 1.2
===========

Release 1.2 is the DSU of release 1.1 with event counters that saturate instead of wrapping, made as a metal-only change of the block on its spare cells. The base layers of both levels are those of release 1.1, and the bank is release 1.1's bank. The release is the commit tagged ``v1.2``. It was rebuilt from a clean clone of that commit (9c70e56) with an empty ``build/`` and signed off there with the release bars. That run is the release run, whose record is release-1.2 in the runs table.

Change notice
-------------

Specification
^^^^^^^^^^^^^

The interface specification (Register interface) now says:

    Counters are 32 bits and saturate. A counter at 0xFFFF_FFFF stays there on further events, and a read returns 0xFFFF_FFFF until the counter is cleared, so a long run never reads as a small count. ``COMMAND[1]`` clears all eight in one cycle, a saturated counter like any other. An event in that cycle is lost. Releases up to 1.1 wrap to zero instead.

Its table of cases has three new rows: an event at a counter that reads 0xFFFF_FFFF leaves it there; ``COMMAND[1]`` at the maximum clears the counter, and an event in the clear cycle is lost; a read in the cycle that a counter reaches the maximum returns 0xFFFF_FFFE or 0xFFFF_FFFF, never a wrapped value. The register map, the ports and every other unit are unchanged. The design review adds C1 for the change.

RTL
^^^

Only ``rtl/spine/dsu_event_counters.sv`` changes. Each counter gets a register ``saturated``, kept equal to (count == 0xFFFF_FFFF) one cycle ahead in the way that ``low_full`` is kept for the low half, and an event counts only while it is clear. A decoded flag came too late in the cycle to stop an event (run top-eco-1.2).

.. code-block:: diff

   @@ -11,6 +11,8 @@ module dsu_event_counters (
      logic [7:0][15:0] low;
      logic [7:0][15:0] high;
      logic [7:0]       low_full;
   +  logic [7:0]       low_full_next;
   +  logic [7:0]       saturated;
   @@ -26,19 +28,33 @@ module dsu_event_counters (
   +  always_comb begin
   +    for (int index = 0; index < 8; index++) begin
   +      low_full_next[index] = (events[index] && !saturated[index]) ? low[index] == 16'hFFFE : low_full[index];
   +    end
   +  end
   +
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          low <= '0;
          high <= '0;
          low_full <= '0;
   +      saturated <= '0;
        end else if (clear) begin
          low <= '0;
          high <= '0;
          low_full <= '0;
   +      saturated <= '0;
        end else begin
          for (int index = 0; index < 8; index++) begin
   -        if (events[index]) begin
   +        saturated[index] <= low_full_next[index] && (&high[index]);
   +        if (events[index] && !saturated[index]) begin
              low[index] <= low[index] + 16'd1;
              low_full[index] <= low[index] == 16'hFFFE;

The comment lines of the change are left out here. ``git diff v1.1 v1.2 -- rtl`` shows the whole of it.

Layout
^^^^^^

The patch, ``flow/eco/top_release-1.2.patch``, is written by ``flow/scripts/counter_patch.py`` from the release 1.1 netlist and DEF (floorplan manual, Metal-only changes). Each counter takes one spare group: a spare flip-flop for its flag, put into the nearest scan chain link, two NOR2, an INV and an AND2 for the flag's next state, and an INV and a NAND2 for the gated event, with an INVx4 more for the fill counter, whose event has a load in true polarity. 57 of the block's 840 spare cells are used, none of the bank's.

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

Every other group keeps its 20 cells, and the block keeps 783 spares. The change touches metal 1 to metal 7 and the cuts between them (V1 to V6), on 131 nets; no cell is added, moved, resized or removed, and the device layers are those of release 1.1. Eight of the 16 scan chains grow by one flop each, to 2,571 to 2,574 flops, and the chain descriptions are written again (test descriptions).

Verification of the change
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - test
     - result
   * - counter unit bench (``tests/unit/counters``): hold at the maximum under a stream of events, clear from the maximum, an event in the clear cycle, no wrap from 0xFFFF_FFFE, the split of the halves at 0x0000_FFFF and 0x0001_FFFF, from presets forced by the bench
     - passes; fails on the release 1.1 counters (``counter 0 wrapped from 0xffffffff to 0x00000000``) and on 17 mutants of the new logic, each with its own error. The bench's first version, with no flag to preset, was run once on the release 1.1 file itself: 250 errors. The present bench presets the flag register, which that file lacks, so its run script makes the 1.1 logic by taking the saturation term out of both places in the new file, which behaves as release 1.1 at the ports
   * - one-step proof of each counter's next state (``formal/run_counter_step.sh``, in ``make model``)
     - proved; fails on the 1.1 logic made in the same way, with a counterexample from 0xFFFF_FFFF to 0 (``counter 6: 0xffffffff to 0x00000000 with events 01111100``)
   * - reference model, top-level bench, coverage and mutants
     - the model and the bench's own counts saturate; the sign-off command's bench, coverage and mutant checks pass on the new RTL
   * - scan capture against release 1.1's block (``make check-scan-capture``)
     - 14 patterns: every other flop captures as in 1.1, the counters and flags as the specification gives
   * - equivalence of the patched netlist with the new RTL's synthesis
     - ``equiv`` and ``rtl`` pass in sign-off; the project's own equivalence run passes too

Rebuilding
----------

From a clean clone, with ``build/`` a link to an empty folder on a local disk::

    make release SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

This rebuilds release 1.1 from its commit in ``build/base-1.1`` and holds its layouts to the digests of the release-1.1 run, applies the patch, builds the bank of this checkout and compares it with the base's, signs off the bank and the variant with the release bars, runs the project's checks on the variant, builds the hand-off in ``build/release-1.2/handoff`` and checks its abstracts and timing models.

Release 1.1 builds from its commit (1a52a25, ``make tags`` sets ``v1.1`` where a clone lacks it) with its own ``make release``. Its layouts are rebuilt equal to the release-1.1 run's, as every release 1.2 run shows.

Figures
-------

.. list-table:: Figures of the release runs of 1.1 and 1.2
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release-1.1
     - release-1.2
   * - bank setup and hold slack, every mode
     - +48.9, +9.4 ps
     - +48.9, +9.4 ps, the same layout
   * - block setup and hold slack, every mode
     - +89.1, +15.1 ps
     - +88.6, +11.9 ps
   * - flat timing of the block, setup and hold
     - +63.4, +9.4 ps
     - +63.4, +9.4 ps
   * - setup slack of the counters' registers at SS, flat, worst counter
     - 251.6 ps
     - 185.6 ps
   * - block placed cells, cell area (the top's own)
     - 30,732, 4,152.5 um2
     - 30,732, 4,152.5 um2
   * - spare cells of the block, free
     - 840
     - 783
   * - scan chains of the block
     - 2,571 to 2,573 flops
     - 2,571 to 2,574 flops
   * - clock insertion to any flop, skew across the block, SS
     - 404.4, 34.8 ps
     - 404.4, 34.8 ps
   * - block power on the uniform workload (estimate)
     - 252.7 mW
     - 252.7 mW
   * - static drop from the bumps to a bank cell (estimate)
     - 1.76%, 1.51%
     - 1.76%, 1.51%
   * - timing models against the flat layouts, largest optimism, block and bank
     - 0.0 and 0.1 ps
     - 0.0 and 0.1 ps

The block's hold slack is that of the chain link that the fill counter's flag joined (run release-1.2).

Verdicts
--------

The release run began at 10:31 on 2026-12-21 and took 91 minutes on 15 cores. Its record, release-1.2 in the runs table, gives each step's time and the figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - verdict
   * - release 1.1 rebuilt from its commit, both levels' DEF and GDS against the release-1.1 digests
     - PASS, 4 of 4 layouts equal; the bank of this checkout equal to the base's
   * - committed patch against its generator
     - PASS
   * - sign-off of ``dsu_bank`` with the release bars
     - SIGNOFF PASS, 29 checks passed, none left out; setup +48.9 ps, hold +9.4 ps
   * - sign-off of ``dsu_top-release-1.2`` with the release bars
     - SIGNOFF PASS, 31 checks passed, none left out; ``frozen`` with no cell added, removed, resized or moved, 140 nets rerouted; ``equiv`` against the new RTL's synthesis, ``rtl`` against the new RTL; ``levels`` reading the bank's run; ``record`` 18 of 18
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
   * - abstract against GDS, both levels
     - PASS
   * - timing models against the flat block and the flat bank, SS and FF
     - PASS, at most 0.0 and 0.1 ps more optimistic, against 10 ps
   * - landing test, fresh clone of the release commit, empty ``HOME``
     - PASS, 25 minutes, beside the release run; PASS again in 23 minutes on 92df7a9, which records the release

No bar of the release is unmet, and no item is pending.

Known limits
------------

The known limits of release 1.1 stand (release notes of 1.1, Known limits). Further:

* The counters' saturation is checked in simulation from presets that the bench forces, and by the one-step proof. No run counts 2\ :sup:`32` events.
* The scan capture check compares one capture clock from 14 states. It is a sample of the block's states, and it reads the chains of both netlists, so a fault that moves a flop between chains is found only by the shift check.
* The flags' spare flip-flops are clocked from the leaves that the spares were given in release 1.1, and the chain links that they joined were chosen by distance alone.
* The fill counter's flag joined a chain link whose next flop is in the register interface, behind the ``axi_clk`` gate, while the flag's flop sits on a ``clk`` leaf. The link has no lockup latch. It is timed in every mode and holds +11.9 ps at FF, the block's worst hold.
* ``make top`` in this checkout implements the release 1.2 RTL from scratch. No release has taken such a layout, and it is not signed off; the released block is release 1.1's with the patch.
