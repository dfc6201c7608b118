Bank ground rail at the pin edge
================================

With the netlist readable again, the checks that had failed on it were run on the rebuilt bank:

.. code-block:: text

   make bank-final views
   signoff run -j 4 signoff/dsu_bank.toml --only equiv,rtl,structure,crossings,power,ir,parasitics,electrical,slack

All passed but the static drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 424 s
           fail drop/VSS: 3.3051 % (at most 1), 23.1 mV at clkbuf_leaf_10_u_out_queue__1993_ (61.344, 0)

Cause
-----

The drop lay along the ground rail at y = 0 alone. Every other rail stayed under 0.25 mV, while this one rose from 0.5 mV at its west end to 23.1 mV at its east end. The routed layout had one via stack from that rail up to the M5 straps, at x = 0.54 um, where the pins begin 1.08 um from the corner. Elsewhere an M3 pin stood under each strap. The pin script moves an M5 pin that would cut a strap onto M3 at the same place, and the stack from M2 to M5 needs an M3 landing of 0.09 um across the strap, so the grid left every other stack out. The row above has its own rail, and was not affected.

Fix
---

The pin script now divides the edge into stretches between the M5 straps, 0.1 um clear of each strap's centre (the landing, one spacing, half a pin and half a track of rounding), and spreads the pins evenly over those stretches. The pins are 0.079 um apart instead of 0.097, still two M5 tracks between pins of one layer, and 146 instead of 178 move from M5 to M3. Pin order and layers are unchanged. The layout was rebuilt and the checks that the new pins touch were run again:

.. code-block:: text

   signoff run -j 4 signoff/dsu_bank.toml --only ir,power,slack,electrical,clocks,routing
   PASS  ir           2 of 2 items passed, 471 s

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - before
     - after
   * - via stacks on the edge ground rail
     - 1
     - 30
   * - static drop, VSS
     - 3.31% (23.1 mV)
     - 0.61% (4.2 mV)
   * - static drop, worst net
     - 3.31%
     - 0.81% (VDD, 5.7 mV)
   * - power, func workload (mW)
     - 30.35
     - 30.34
   * - setup slack, SS (ps)
     - +41.6
     - +57.0
   * - hold slack, FF (ps)
     - +9.6
     - +9.6
   * - router violations
     - 0
     - 0

The worst drop now lies at the supply pins of the two tag macros, the narrowest memories (6.08 um), which meet the fewest M5 straps. It rests on the macros' budgets from the limits (0.625 mW each), since their Liberty is typical only, so it is an estimate. The outline and the pin order are unchanged, but the pin places moved, so the bank's LEF changed and the block must be placed against the new one.
