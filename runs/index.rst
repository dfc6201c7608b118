Runs
====

One row for each run that decided something. WNS, TNS and hold are at the slow corner for setup and the fast corner for hold, in ps; area is the placed standard-cell area in um2, without fill. Records of the runs follow the table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 8 8 8 8 8 12

   * - run
     - date
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `first-synthesis <first-synthesis.rst>`_
     - 12-20
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - `bank-first-flow <bank-first-flow.rst>`_
     - 12-20
     - bank
     - GDS
     - +35.7
     - 0
     - +10.8
     - 0
     - 0
     - 2,723
