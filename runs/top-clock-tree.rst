Top, clock trunk and bank abstract
==================================

The block's own clock targets were missed with the flow's stock tree: the register interface was clocked 511 ps after the ``clk`` pin against 420, and moving its gate up the tree broke the block skew. The stock tree was replaced by a trunk that the flow builds by script (floorplan manual, Clock distribution), and the bank's abstract now gives each pin its own stub. Each trial below was taken from the same placed netlist through the clock tree step, four threads, and read at SS with the placement estimate; the last one was taken to GDS.

.. code-block:: text

   make views top-final
   make check-targets check-flat-timing check-flat-timing-bank
   signoff run -j 4 signoff/dsu_top.toml --only routing,slack,clocks --out build/signoff/top-tree1

Stock tree
----------

The stock tree has only three levels from the port to a bank pin: a BUFx3 at the top of the spine, a BUFx24 at the centre and one leaf buffer for each pair of banks. The time goes into wire. The port's driver model drives 140 um down the channel to the first buffer, and the BUFx24 drives six branches of up to 106 um each, unbuffered. The bank pins were reached after 278 to 284 ps, and the tree then delayed the spine's registers to the banks' registers, to 556 to 563 ps.

Trials
------

.. list-table:: Arrivals after the clock tree step, SS, from the ``clk`` port (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - tree
     - bank clock pins
     - the top's registers
     - register interface
   * - stock tree
     - 278.2 to 284.2
     - 555.6 to 562.6
     - not read
   * - trunk, RVT, root at the spine driven by the port
     - 298.7 to 300.8
     - 458 to 930
     - not read
   * - trunk, RVT, pin buffer in its own row
     - 206.7 to 208.1
     - 329.2 to 510.0
     - 510
   * - trunk, SLVT, three delay cells a column, gate on the column buffer
     - 142.6 to 143.9
     - 265.4 to 360.8
     - 265
   * - trunk, SLVT, four delay cells a column, three ahead of the gate
     - 142.6 to 142.8
     - 373.6 to 395.1
     - within the top's range

In the second row the port's driver model took 76 ps into 25 fF of wire and gave the root an input slew of 200 ps, which cost the root another 92 ps. The spine taps had been held with the trunk, so the tree builder built nothing below them. A buffer right under the pin, in a row of its own, took 93 ps off. The trunk is common to every register, so its threshold voltage moves all arrivals alike, and SLVT cells took another 64 ps off. The delay lines then bring the spine's registers level with the banks' registers, which follow their pins by 241 to 259 ps. The gate was first hung straight on its column buffer, and the register interface came 90 ps before the rest, so it got a line of three cells of its own.

Final layout
------------

The targets check on the final layout (extracted parasitics, SS) gives:

.. code-block:: text

   insertion, block clk pin to flop (ps)    top    403.6     595   pass  41150 flops, banks included; bank clk pins 143.8 to 148.3, the top's 4022 flops 369.0 to 388.3
   skew across the block (ps)               top    34.6      100   pass
   insertion, clk pin to axi_clk flop (ps)  top    371.3     420   pass  174 flops from 369.0
   PASS targets bank+top: 13 of 13 met

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (SS, ps)
     - stock tree, top-signoff-2
     - trunk
   * - clk pin to a bank clock pin
     - about 278
     - 143.8 to 148.3
   * - clk pin to the register interface
     - 511.4
     - 371.3
   * - clk pin to any register
     - 517.3
     - 403.6
   * - skew across the block
     - 38.5
     - 34.6
   * - flat timing, worst hold at FF
     - -7.1
     - +10.4

Flat timing passes in every mode at SS and FF, setup +57.4 ps and hold +10.4 ps, the hold inside a bank. The mean clock arrival over every register of the block lies 10.1 ps after that of the top's own registers at SS and 4.5 ps at FF, where the port budgets of the flow and of the sign-off command count from the latter (constraints manual, Top port budgets). The bank alone passes with +54.0 ps and +10.4 ps.

Bank pins
---------

The abstract writer kept each pin's 0.227 um stub as an obstruction behind the 0.216 um pin. ``flow/scripts/abstract_pins.py`` moves every obstruction rectangle that overlaps a signal pin on its layer into that pin, 644 rectangles into 644 pins. The routing check of the sign-off command then found no marker on the top (``routing/violations.txt`` is empty), where it had found 702 at the bank pins, and the router's own check ended with no violation. The one item that failed was the pending row for those markers, which has been removed. Slack passed 90 of 90 items.

Not run here: the clocks check, which was still running when the full sign-off run of the same layout started; it is part of that run.
