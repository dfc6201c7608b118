Bank sign-off after the scan and pin fixes
==========================================

The bank layout with both fixes of the earlier records was signed off whole, and its figures were recorded:

.. code-block:: text

   make bank-final views
   signoff run -j 4 signoff/dsu_bank.toml --record

The run took 21 minutes and ended in ``SIGNOFF OPEN``. Every check passed except ``mutants``, which is on the pending list. ``record`` wrote its first row and compared nothing. frozen, rebuilt, levels, goals and faults had nothing to judge, and the kit has no antenna rules.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1284 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN dsu_bank (not signed off): 26 passed; open: mutants

The five survivors of the general draw are an allocation condition and the slot check in the tag pipeline, the ``pipe_idle`` term of ``inv_idle``, and one data bit and one address bit of the BIST multiplexers in the memory wrappers. The control draw passed with 17 of 20. Each needs a testbench run that observes it, and nothing in the layout or the constraints bears on them. With the testbench runs added since for victim choice, pinned ways and slot waits, the same RTL catches 27 of 30 (90%) and all 20 of the control draw (``signoff run --only mutants``), so the pending row was removed.

Timing
------

Slack is the worst over every path, with extracted parasitics and 5% derates (10% on the memories).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +57.0
     - +136.3
     - +165.9
     - +38.3
     - +22.5
     - +9.6
   * - capture
     - +57.0
     - +136.3
     - +165.9
     - +38.3
     - +22.5
     - +9.6
   * - mbist
     - +57.0
     - +136.3
     - +165.9
     - +38.3
     - +22.5
     - +9.6
   * - shift
     - +2174.3
     - +2236.3
     - +2266.2
     - +38.3
     - +22.5
     - +9.6

All figures are in ps. TNS is 0 in every mode and corner. The clock reaches the registers 226 ps after the pin at SS, with 18 ps of skew and a clock-pin slew of 32 ps, and the registers on port paths lie within 6 ps of their mean arrival. Hold at FF keeps the 10 ps margin that the flow repairs to, which covers the few picoseconds that hold inside a bank loses in flat timing at the block.

Layout and power
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - outline
     - 64.80 x 129.60 um (8,398 um2)
   * - cells after synthesis
     - 14,935 (4,641 flops)
   * - cells placed, without fill and taps
     - 17,838
   * - cell area
     - 2,929.0 um2
   * - utilisation, macros and taps included
     - 61.8%
   * - LVT and SLVT share of placed cells
     - 0.8% and 0.2%
   * - wire length
     - 134,667 um
   * - router and deck violations
     - 0 and 0 (26,608 markers of rules that stock blocks break)
   * - power, func workload at TT
     - 30.34 mW, of which 26.77 mW in the memories
   * - static drop
     - 0.81% (5.7 mV, VDD, at the tag memories), VSS 0.61%

Power and drop rest on the memories' typical Liberty and their budgets, so both are estimates, and so are the paths through the memories. The deck ran on 36 of the die's 91 windows.

Not checked
-----------

The scan shift simulation through both chains and the four-state reset simulation are the project's own scripts and were not run here. The bank's LEF and Liberty views were written from this layout, and the block has not yet been placed or timed against them.
