Release 1.0 from a clean clone
==============================

Commit ec75b0e, tagged ``v1.0``, was cloned into an empty folder with ``build/`` linked to another empty folder, and rebuilt and signed off there with the release bars:

.. code-block:: text

   git clone <repository> release && cd release && ln -s <empty folder> build
   make release SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

Nothing was reused from earlier builds. ``signoff/pending`` was empty, so ``--release`` allowed no open item at either level.

.. list-table:: Steps and times (15 cores, the landing test of the same commit running beside the first 40 minutes)
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - started
     - minutes
   * - bank: synthesis to GDS
     - 17:05
     - 4.5
   * - bank views, top: synthesis to GDS
     - 17:10
     - 9.7
   * - sign-off of ``dsu_bank``, eight threads
     - 17:20
     - 34.6
   * - sign-off of ``dsu_top``, eight threads, most of it in drc
     - 17:54
     - 77.2
   * - the project's checks (scan shift, four-state reset, flat timing, targets)
     - 19:11
     - 2.6
   * - hand-off views and models, test descriptions, manifest
     - 19:14
     - 1.5
   * - abstract and Liberty port checks
     - 19:15
     - 4.4
   * - whole run
     - 17:05
     - 134.2

Verdicts
--------

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 4625 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   PASS scan_shift bank: 2 chains of 2320 to 2321 flops
   PASS scan_shift top: 16 chains of 2571 to 2573 flops
   PASS reset_x rtl: no control output unknown after reset
   PASS reset_x netlist: no control output unknown after reset
   PASS flat_timing top: worst setup 68.8 ps, worst hold 9.9 ps over 10 runs
   PASS targets bank+top: 15 of 15 met
   PASS abstract dsu_bank: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS abstract dsu_top: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS liberty_ports top: 20 ports, the model at most 10.0 ps more optimistic than the flat block

Both reports carry ``"release": true`` and no check left out. ``record`` compared each level's main figures with the runs table's figures (``runs/signoff.csv``, written by bank-signoff-5 and top-signoff-3), and every one lies within 2%. In fact they are equal: the rebuild gave the same netlists, placement and routing at both levels, and the only change in the block's GDS since top-signoff-3, metal under the four unread input pins, leaves its export and its extraction as they were. The landing test (``.ci/run``) passed on the same commit in a fresh clone with an empty ``HOME`` in 41 minutes, beside this run.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - ``dsu_bank``
     - ``dsu_top``
   * - setup slack, SS, every mode
     - +55.4 ps
     - +75.2 ps
   * - hold slack, FF, every mode
     - +9.9 ps
     - +15.9 ps
   * - flat timing of the block, every mode
     - 
     - setup +68.8 ps, hold +9.9 ps
   * - cells after synthesis, placed cells, cell area
     - 14,878, 17,680, 2,928.7 um2
     - 21,398, 29,393, 3,981.9 um2
   * - die
     - 64.80 x 129.60 um
     - 311.04 x 311.04 um
   * - power on the uniform workload (estimate)
     - 30.35 mW
     - 251.63 mW
   * - static drop (estimate)
     - 0.81%
     - 1.70% at the top, 1.75% from the bumps to a bank cell
   * - clock latency, skew, SS
     - 238.9, 16.4 ps
     - 372.7, 56.9 ps
   * - routing and deck markers outside the stock rules
     - 0
     - 0
   * - mutants caught
     - 29 of 30
     - 28 of 30
   * - line and branch coverage
     - 100%, 99.2%
     - 99.1%, 96.0%

The mutant survivors are those of earlier runs: the bank's ``inv_idle`` (survivor 8) and, at the top, a counter carry (14) and a tag memory's read enable held high (12). None of them is visible at the block's ports, and each is caught by a unit bench of this commit (testbench manual, Not checked).

Hand-off
--------

``make handoff`` wrote 39 files and ``MANIFEST.json`` under ``build/handoff``, naming commit ec75b0e, the run release-1.0 for both levels and no modified tracked file. The Liberty models were written from the sign-off extraction of this run. ``doc/test_descriptions.rst`` was written again from the final layouts and did not change.

.. code-block:: text

   corner clock   stated tree       derate  early shift   late shift    flat mean
   slow   clk           369.7  0.950/1.050        357.6        397.6        378.7
   fast   clk           226.7  0.950/1.050        218.9        243.0        231.0
   largest difference: hold of fill_valid at fast, model minus flat -12.8 ps
   PASS liberty_ports top: 20 ports, the model at most 10.0 ps more optimistic than the flat block

The largest optimism of the model is 9.2 ps, in the hold of ``hw_resource[319]`` at SS. Seven north inputs are compared with the 20 ps hold margin that the integration manual asks for.

Not covered
-----------

``drc`` ran the deck on 205 of the block's 1,024 windows of 10 um and on 36 of the bank's 91, which the command draws. After the release run, two further draws on the block's release GDS passed, side by side at seven threads each in 59 minutes:

.. code-block:: text

   signoff run -j 7 signoff/dsu_top.toml --only drc --seed 4 --out build/signoff/top-drc-seed4
   PASS  drc          3 of 3 items passed, 3508 s
           note: the deck ran on 205 of the die's 1024 windows; --seed draws others
           note: 249676 markers lie in 16 rules that stock blocks break too, and are not judged
   signoff run -j 7 signoff/dsu_top.toml --only drc --seed 5 --out build/signoff/top-drc-seed5
   PASS  drc          3 of 3 items passed, 3563 s
           note: 247593 markers lie in 15 rules that stock blocks break too, and are not judged

The three draws may overlap, so together they cover at most 615 of the 1,024 windows. Power and drop rest on the memories' typical Liberty and their budgets. The bank's models were not compared with a flat bank, and the typical models with nothing.
