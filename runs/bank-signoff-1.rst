First bank sign-off
===================

The bank was rebuilt from the current RTL, with the six-entry output queue, in its frozen outline of 64.80 x 129.60 um, and the whole sign-off was run once on the routed layout.

.. code-block:: text

   make bank-final views
   signoff run -j 4 signoff/dsu_bank.toml

Synthesis gave 14,927 cells (4,641 flops), 9.4% LVT, 87.6% RVT and 3.0% SLVT. The run took 17 minutes and ended in ``SIGNOFF FAIL``, with lock, design, bench, coverage, size, placement, macros, grid, routing, lvs, drc, corners, slack, clocks, sdc, constrained and exceptions passed.

Failures
--------

Seven checks could not read the routed netlist:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 27 s
           error run: yosys exited with 1: .../layout/final.v:26766: ERROR: Cannot add cell `\scan_en_l0_0'
           because a signal with the same name was already created at .../layout/final.v:4599.7-4599.19!
   FAIL  parasitics   0 of 3 items passed, 467 s
           fail SS: 211 of 18739 loaded nets have no or partial parasitics (unrouted or open?): scan_en_l0_0, ...

The scan enable tree is built after global placement, and each of its 211 buffers drove a net of the buffer's own name. Cells and wires share one namespace in Verilog, so the written netlist could not be read, and the parasitics of those nets could not be matched to them. rtl, structure, crossings, gatesim (final netlist), power and ir failed for the same reason. The branch nets now carry the suffix ``_out``.

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 468 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The chain stitching connected each scan output straight to the last flop of its chain. Port buffering runs before the stitching, so ``scan_out[1]`` got a buffer only by chance from slew repair, and ``scan_out[0]`` had none. The stitching now places a buffer of its own at each scan output pin. The same change applies to the block's scan outputs.

``mutants`` caught 25 of 30 mutants (83.3%, at least 85% needed) and stays pending, because the survivors need new testbench runs. ``record`` had no row for the bank yet.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - this run
     - after the fixes
   * - setup slack, SS (ps)
     - +55.5
     - +57.0
   * - hold slack, FF (ps)
     - +9.9
     - +9.6
   * - nets without parasitics
     - 211
     - 0
   * - ports without a buffer
     - 1
     - 0
   * - checks that could not read the netlist
     - 7
     - 0

The second column comes from the last full run, on the layout rebuilt with these fixes and the pin fix that followed. Static drop could not be measured in this run.
