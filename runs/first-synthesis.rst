First synthesis
===============

Both levels were synthesized at full size at 1.25 ns against the slow corner, with registers and clock gates kept, flops that have a scan twin, and the three threshold flavours allowed.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - netlist
     - cells
     - flops
     - against
   * - ``dsu_bank``, output queue of 4
     - 14,259
     - 4,075
     - 21,000 planned (68%)
   * - ``dsu_bank``, output queue of 6
     - 14,927
     - 4,641
     - 21,000 planned (71%)
   * - ``dsu_top``, the spine alone
     - 21,093
     - 4,079
     - 17,000 planned (124%)

The output queue depth is the plan's sizing parameter, accepted from 2 to 6. At the planned 4 the bank came to 14,259 cells, so it was set to 6, the depth that comes nearest the planned 21,000, which gave 14,927. The plan's estimate counted more logic per bank than the design needs; the bank keeps its place as the largest partition. The spine came out 24% above its estimate, mainly from the 16 x 16 equality matrix with its 535-bit compare stage and the 282-bit, three-entry east buffer. Both stay under the specification's ceilings (42,000 and 34,000).

SLVT took 3.0% of the bank's cells and 2.2% of the spine's.

The bank outline was then frozen at the cell area of the six-entry netlist, 2,216 um2, which with 2,228.5 um2 of memories gives 64.80 x 129.60 um at 52.9%.
