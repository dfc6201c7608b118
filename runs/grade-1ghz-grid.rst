1 GHz grade, block grid
=======================

The 1 GHz block was built with the 800 MHz grid and then with trial grids, each from the same netlist in a folder of its own, and each measured by the sign-off command's ``grid``, ``power`` and ``ir`` checks with feed points printed for its own M8 and M9 straps. Four threads.

On the 800 MHz grid the block drew 325.3 mW on the uniform workload (38.7 mW a bank, against 30.4 mW at 800 MHz) and dropped:

::

    fail drop/VDD: 2.35 % (at most 1.9), 16.4 mV at _24672_ (211.086, 169.29)
    fail drop/VSS: 2.3367 % (at most 1.9), 16.4 mV at load_slew26028 (215.838, 169.02)

The worst points lie in the spine's rows just below the north banks, where the north ports' flip-flops and repeaters crowd the rails at up to 17 uW per micron, and each rail is fed only every 18.7 um, at every other via stack. A script of the same analysis with single layers made ideal showed where the drop is taken: with ideal M1 and M2 rails the worst drop fell to 1.21%, with ideal M8 and M9 it stayed at 1.62% and 1.84%. The stack's single V5 cut is 11.8 ohm of its 19.6. A rail's outer end could hang 17.7 um from its first stack.

.. list-table:: Trials on the same netlist (worst drop, VDD and VSS)
   :header-rows: 1
   :widths: 56 22 22

   * - grid
     - VDD
     - VSS
   * - 800 MHz grid
     - 2.35%
     - 2.34%
   * - M8 and M9 straps 2.0 um at 6.25 um, stacks as before
     - 2.34%
     - 2.00%
   * - and every stack within 13.5 um of the north banks, the outer stacks of each rail, six V5 cuts
     - 1.52%
     - 1.52%
   * - the same with a band of 6.75 um (run grade-1ghz-closure, third trial layout)
     - 2.19%
     - 1.88%

The grade takes the third row (floorplan manual, Power grid of the 1 GHz grade). With it the whole path from the bumps to a bank cell is 2.01% on VDD and 1.70% on VSS against 3%: 1.00% and 0.94% at the pins of the worst banks and 1.00% and 0.75% in the bank. The global route ends with 28 gcell edges one track over the derated capacity, against 22 with the 800 MHz grid, all with free tracks, and detailed routing ends with no violation. With the grade's settings left out, the grid and feed-point scripts give the 800 MHz grid exactly: ``tclsh flow/scripts/top_bumps.tcl 311.04`` prints the feed points of the 800 MHz configuration, and the 800 MHz floorplan and grid give the same DEF apart from dates. The deck was not run on the trial layouts; the sign-off of the final block runs it.
