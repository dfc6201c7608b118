.. list-table:: Bank runs
   :header-rows: 1
   :widths: 16 11 7 16 9 7 9 9 7 9

   * - run
     - date
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - bank-signoff-1
     - 2026-12-20
     - bank
     - full sign-off
     - +55.5
     - 0
     - +9.9
     - 51
     - 0
     - 2,928.9
   * - bank-signoff-2
     - 2026-12-20
     - bank
     - sign-off, nine checks
     - +41.6
     - 0
     - +9.6
     - 54
     - not run
     - not run
   * - bank-signoff-3
     - 2026-12-20
     - bank
     - full sign-off
     - +57.0
     - 0
     - +9.6
     - 59
     - 0
     - 2,929.0
