Bank sign-off, rebuilt
======================

The bank was rebuilt from the committed files on a new machine and signed off whole, with the testbench that checks the word order of March C- and the reserved sampler bits:

.. code-block:: text

   make bank-final views
   signoff run -j 4 signoff/dsu_bank.toml

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS dsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 32 minutes at four threads, beside other runs. ``record`` compared the figures with those of bank-signoff-4 and found each within 2%. Setup and hold slack, cells, area, power and drop are the same to the last digit, so the rebuilt layout is that of bank-signoff-4. The one change in the views is the abstract, whose pins now hold their own stubs (see top-clock-tree); the bank's GDS is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - bank-signoff-4
     - this run
   * - setup slack, SS; hold slack, FF
     - +55.4, +9.9 ps
     - +55.4, +9.9 ps
   * - mean clock latency and skew, SS
     - 239 and 16 ps
     - 239 and 16 ps
   * - cells after synthesis, placed cells
     - 14,878, 17,680
     - 14,878, 17,680
   * - static drop, VDD and VSS (estimate)
     - 0.81%
     - 0.81% (5.65 mV), 0.61% (4.24 mV)
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - line and branch coverage
     - 
     - 100%, 99.2%

The mutant that survives makes ``inv_idle`` ignore the pipeline, which no port of the block shows. The bank's unit bench checks it at the bank's own ports (testbench manual, Not checked). The project's own checks on this layout passed: scan shift through both chains (2,320 and 2,321 flops), flat timing of the bank (setup +54.0 ps, hold +10.4 ps) and the bank's clock targets (insertion at most 259.1 ps from its pin, 17.7 ps of skew).
