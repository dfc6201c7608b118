Hand-off views and their checks
===============================

The hand-off was built from the signed-off layouts of runs bank-signoff-5 and top-signoff-3, and the new checks of the views were run on it. No flow stage was run again.

.. code-block:: text

   make test-descriptions handoff
   make check-abstract check-liberty-ports

``make handoff`` wrote 39 files and ``MANIFEST.json`` into ``build/handoff``: GDS, LEF, Liberty at slow, typical and fast, the sign-off command's netlist and its extraction under the three corner names (the kit has one RC set), the constraints of every mode, the chain descriptions and, for the block, the BIST and tester descriptions. Every Liberty view states its clock pin's insertion as clock-tree-path arcs. The top's views were written for this run, each corner in a session of its own.

The tester's descriptions came from the final layouts: 16 chains of 2,571 to 2,573 flops, 156 lockup latches, 40 memories and a March C- run of 641 cycles. ``doc/test_descriptions.rst`` was written again by the same command and did not change.

Abstract against GDS
--------------------

.. code-block:: text

   bank  PASS  646 pins, 2,358 pin shapes on labelled metal; all metal within 1 um of the edge covered on 6 layers
   top   FAIL  1,289 pins, 5,631 pin shapes; 4 pins not on M7 metal: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]

The four pins are the unread address bits, which the sign-off structure check lists as unread inputs. No wire reaches them, so the GDS holds only their pin shapes (layer 70, datatype 251) and no drawn M7. They stand on the pending list.

Timing model against flat timing
--------------------------------

The check times 20 sample ports of every interface, both ways, at SS and FF, through the block's timing model in a wrapper with the port budgets and through the flat block. In its first form the wrapper counted the budgets from the model's clock pin, and every difference was about the clock insertion: about 400 ps at SS and 245 ps at FF. The wrapper now counts them from the insertion that the model states, which agrees with the flat block's mean clock arrival within 1 ps for ``clk`` (377.9 against 378.7 ps at SS, 230.0 against 231.0 ps at FF).

.. list-table:: Model minus flat block, ps (positive: the model is more optimistic)
   :header-rows: 1
   :widths: 24 10 16 16 16 16

   * - ports
     - way
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``hw_*``
     - in
     - 21.5 to 25.7
     - 25.6 to 30.0
     - 14.8 to 15.9
     - 15.4 to 18.5
   * - ``rec_*``
     - out
     - 2.4 to 9.1
     - 13.9 to 21.4
     - 3.7 to 5.8
     - 4.9 to 12.6
   * - ``miss_*``, ``fill_*``
     - in
     - 24.6 to 42.1
     - 17.3 to 30.2
     - 15.2 to 24.2
     - 9.7 to 18.5
   * - ``axi_*``
     - in
     - 16.9 to 23.2
     - 31.0 to 31.6
     - 10.9 to 14.1
     - 19.4 to 19.8

The largest difference is 42.1 ps, setup of ``fill_data[0]`` at SS, against the check's limit of 10 ps, and 55 of 160 comparisons are over it. The flat block derates its reference register's clock path by 5%, so its budgets count from 406.3 ps for setup and 351.0 ps for hold at SS, where the wrapper counts from their midpoint. That accounts for most of the difference on the inputs. About 15 ps on the north inputs remains unexplained; it stays the same with the flow's parasitics in place of the sign-off extraction. The check stands on the pending list.

Landing test
------------

The landing test passed in fresh clones with an empty ``HOME`` on the commits that added the spine's unit bench, the hand-off and the checks, in 19 to 22 minutes each on 15 cores, the longer runs beside a deck run.
