Bank, first flow to GDS
=======================

The bank with a four-entry output queue was taken from synthesis through floorplan, scan insertion, placement, clock tree, routing and GDS with the project's scripts, four threads.

The first placement missed setup by 37 ps (TNS -6,109 ps). The worst paths started at ``test_mode``, which the flow's constraints leave free with a 700 ps input delay, and ran through the memory wrappers' observation multiplexer into the tag compare. In functional use ``test_mode`` is held at 0 and changes only between test sessions, and the sign-off modes hold it by case analysis, so the flow's constraints now give it no input delay and bound it by one period with ``set_max_delay -ignore_clock_latency``, as a static control. The next placement met setup by 71 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - first placement
     - after the fix
   * - setup WNS after placement, slow corner
     - -37.0 ps
     - +71.2 ps
   * - setup slack after global route
     - 
     - +35.7 ps
   * - detailed-route violations
     - 
     - 1,536 in the first pass, 0 at the end
   * - scan chains
     - 
     - 2,037 and 2,038 flops
   * - hold buffers added at the clock tree and global route
     - 
     - 812 and 509

The project's flat-timing script on this bank's final netlist and the flow's parasitics read +52.9 ps of setup slack at the slow corner in ``func``, ``capture`` and ``mbist``, and +10.8 ps of hold slack at the fast corner. Its target script read 240 ps of clock insertion, 14 ps of skew and 0.2% SLVT. None of these are sign-off figures: the sign-off command had not yet run on the bank.
