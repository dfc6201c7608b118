Release 1.1 from a clean clone
==============================

Commit 1a52a25, tagged ``v1.1``, was cloned into an empty folder with ``build/`` linked to another empty folder, and rebuilt and signed off there with the release bars:

.. code-block:: text

   git clone <repository> release && cd release && ln -s <empty folder> build
   make release SIGNOFF_ARGS=--release SIGNOFF_JOBS=10

Nothing was reused from earlier builds. ``signoff/pending`` was empty, so ``--release`` allowed no open item at either level. Both levels gave SIGNOFF PASS, and every project check of ``make release`` passed, the two model comparisons among them, which now stop the release on a failure.

Before the clone, the working build of the same code was taken through the flow with the margined bank views; the block's final DEF came out equal to that of the first release run below, byte for byte. The block's full sign-off of that build started 35 minutes before the clone and ended during this run, after 102 minutes at six threads, the last 70 of them at low priority: SIGNOFF PASS, 30 checks, ``record`` 18 of 18 against the runs table, which the first release run's build had renewed. The figures were equal, so the table was left as it was. The bank's layout was unchanged since its working sign-off, which had written the table's bank figures (``record`` not applicable in a run that writes them); the release run's ``record`` compared against them and passed.

.. list-table:: Steps and times (15 cores, the working build's sign-off at low priority beside it, and the landing test for its first 20 minutes)
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - started
     - minutes
   * - bank: synthesis to GDS
     - 05:56
     - 3
   * - bank views with their margins, top: synthesis to GDS
     - 05:59
     - 5
   * - sign-off of ``dsu_bank``, ten threads
     - 06:04
     - 15
   * - sign-off of ``dsu_top``, ten threads; ``drc`` took 53 minutes of it
     - 06:19
     - 53
   * - the project's checks, hand-off, checks of the hand-off, pictures
     - 07:12
     - 11
   * - whole run
     - 05:56
     - 87

Verdicts
--------

.. code-block:: text

   PASS  slack        72 of 72 items passed, 276 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=14878 cell_area_um2=3024.9 wire_length_um=1.3673e+05 power_mw=30.434 setup_slack_ns=0.048947 hold_slack_ns=0.009398
   SIGNOFF PASS dsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        90 of 90 items passed, 477 s
   PASS  drc          3 of 3 items passed, 3200 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=21521 cell_area_um2=4152.5 wire_length_um=5.6163e+05 power_mw=252.72 setup_slack_ns=0.08908 hold_slack_ns=0.015107
   SIGNOFF PASS dsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS scan_shift bank: 2 chains of 2320 to 2321 flops
   PASS scan_shift top: 16 chains of 2571 to 2573 flops
   PASS reset_x rtl: no control output unknown after reset
   PASS reset_x netlist: no control output unknown after reset
   PASS flat_timing top: worst setup 63.4 ps, worst hold 9.4 ps over 10 runs
   PASS targets bank+top: 15 of 15 met
   PASS abstract dsu_bank: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS abstract dsu_top: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS liberty_ports top: 20 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat block
   PASS liberty_ports bank: 25 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat bank
   bank: 46 checks passed, 0 failed   (floorplan)
   top: 75 checks passed, 0 failed    (floorplan)

Both reports carry ``"release": true`` and no check left out. The final DEFs of both levels equal those of the first release run of 1.1 and of the working build, byte for byte, so the figures of that run's table below stand for this one; the block's ``drc`` drew the same 205 windows and passed again.

The timing models
-----------------

``make handoff`` wrote 45 files and ``MANIFEST.json`` under ``build/handoff``, naming commit 1a52a25, the run release-1.1 for both levels and no modified tracked file. The models carry the lumped wire margin (run liberty-models-1.1), and its tables ship beside them:

.. list-table:: Inputs whose hold constraints the margin raised, and the largest margin
   :header-rows: 1
   :widths: 28 24 24 24

   * - model
     - SS
     - TT
     - FF
   * - ``dsu_top``, 884 timed inputs
     - 589, 14.6 ps
     - 607, 13.8 ps
     - 616, 12.1 ps
   * - ``dsu_bank``, 325 timed inputs
     - 29, 8.1 ps
     - 33, 8.0 ps
     - 38, 7.7 ps

Against the flat layouts, the block's model is at most 0.0 ps and the bank's 0.1 ps more optimistic on any sampled port, side and path group (``req_tag[0]``, hold at SS), against the 10 ps limit. The largest differences lie on the pessimistic side: the block's ``rec_data`` outputs read 21.5 ps less setup slack in the model at SS, and the bank's ``rec_announce`` 40.2 ps less hold slack. The port budgets of both runs counted from these registers:

.. code-block:: text

   corner clock      early      late      mean       model pin     stated tree  register
   slow   clk        342.8     403.5     373.1     6.5/9.4       342.4/397.2    u_bank7/u_decoder/stage1_lower[94]$_DFFE_PP_/CLK
   slow   tck        150.8     171.4     161.1    58.2/64.7       98.8/108.1    u_control.u_tap.data_shift[33]$_DFFE_PP_/CLK
   fast   clk        216.4     251.7     234.1     3.6/5.0       213.7/248.3    u_bank7/u_bist_seq/running$_SDFFE_PP0P_/CLK
   fast   tck         82.4      93.3      87.9    24.5/27.3       63.0/67.0     u_control.u_tap.instruction_shift[2]$_DFFE_PP_/CLK
   slow   clk        210.1     250.9     230.5     5.9/8.7       204.9/248.9    u_decoder/out_valid$_SDFFE_PP0P_/CLK            (bank)
   fast   clk        117.3     139.6     128.5     3.3/4.6       112.3/138.9    u_desc/observation[148]$_DFF_P_/CLK             (bank)

The targets check read the ``tck`` tree at 107.4 to 112.7 ps at SS and 68.1 to 70.1 ps at FF from the pin, against 99.4 and 108.7 ps and 63.2 and 67.1 ps stated by the models: the models state up to 8.0 ps less insertion than the layout gives at SS and up to 4.9 ps less at FF. ``doc/test_descriptions.rst`` was written again from the final layouts and did not change, and the pictures equal those committed but for the bank's layout picture, which differs in its bytes from the one drawn from the same DEF before.

The landing test passed in a fresh clone with an empty ``HOME`` on commit f9e358c, whose code the release commit holds (the release commit changed the checks manual alone), in 23 minutes beside the working build's sign-off and the start of this run.

Release 1.0 rebuilt
-------------------

A clean clone of the tag ``v1.0`` (commit ec75b0e) was rebuilt through GDS at both levels with ``build/`` linked to an empty folder, with the machine's tools of this release (``make top``, 7 minutes on 15 cores, beside a sign-off). No sign-off was run. Every result of the flow equals that of the release-1.0 run byte for byte, and the GDS files differ only in the date records of their library and structure headers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - bank
     - block
   * - final database (``6_final.odb``), DEF and netlist
     - equal
     - equal
   * - the flow's extraction (``6_final.spef``)
     - equal
     - equal
   * - GDS records, date records left out
     - 3,024,793 equal, none differ
     - 9,205,503 equal, none differ
   * - instances and their area, fill and tap cells included (the flow's final report)
     - 39,345, 7,840.4 um2
     - 109,860, 86,710.7 um2
   * - sequential cells, timing repair buffers
     - 4,658, 2,070
     - 4,100, 7,582

The release-1.0 record's figures therefore stand for the rebuild: bank setup +55.4 ps and hold +9.9 ps, block setup +75.2 ps and hold +15.9 ps with the sign-off command's extraction, and flat timing of the block +68.8 and +9.9 ps. The flat timing check of v1.0 on the rebuild, which has only the flow's extraction, gave setup +57.4 ps at SS and hold +10.4 ps at FF over its ten runs; the release-1.0 figure, +68.8 ps, was read on the sign-off extraction.

First release run of 1.1, commit f827d7f
----------------------------------------

Commit f827d7f was cloned into an empty folder with ``build/`` linked to another empty folder, and rebuilt and signed off there with the release bars:

.. code-block:: text

   git clone <repository> release && cd release && ln -s <empty folder> build
   make release SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

Nothing was reused from earlier builds. ``signoff/pending`` was empty, so ``--release`` allowed no open item at either level. The bank was signed off. The block passed 29 of its 30 checks, ``drc`` included, and failed ``record`` alone, so release 1.1 is not made and not tagged.

.. list-table:: Steps and times (15 cores, the landing test and the rehearsal's checks running beside it for the first 40 minutes)
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - started
     - minutes
   * - bank: synthesis to GDS
     - 02:46
     - 2
   * - bank views and cut abstract, top: synthesis to GDS
     - 02:48
     - 5
   * - sign-off of ``dsu_bank``, twelve threads
     - 02:53
     - 14
   * - sign-off of ``dsu_top``, twelve threads; ``drc`` took 52 minutes of it
     - 03:07
     - 52
   * - whole run, to the block's verdict
     - 02:46
     - 73

Verdicts
~~~~~~~~

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3105 s
           note: the deck ran on 205 of the die's 1024 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.08908, recorded as 0.062634 (within 0.025)
   SIGNOFF FAIL dsu_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The block's setup slack improved by 26.5 ps against the runs table, 1.5 ps more than ``record`` allows. The table's figure came from the block's working-build run before the delay lines were cut to three cells, and was not renewed after that change moved it: the delay lines put the spine's registers earlier, which gives the capture paths into them more time. The runs table has since been renewed from this run's build with ``--record`` (see Afterwards), so a rerun of the release can compare against the figures of this layout.

The block's layout is that of the working build from which the metal-only change was rehearsed: the two final DEFs are equal byte for byte.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's checks ran on this build after the block's verdict (``make -k checks`` and the hand-off steps of ``make release``, by hand):

.. code-block:: text

   PASS scan_shift bank: 2 chains of 2320 to 2321 flops
   PASS scan_shift top: 16 chains of 2571 to 2573 flops
   PASS reset_x rtl: no control output unknown after reset
   PASS reset_x netlist: no control output unknown after reset
   PASS flat_timing top: worst setup 63.4 ps, worst hold 9.4 ps over 10 runs
   PASS targets bank+top: 15 of 15 met

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release-1.0
     - release-1.1
   * - bank setup and hold slack, every mode
     - +55.4, +9.9 ps
     - +48.9, +9.4 ps
   * - bank placed cells, cell area
     - 17,680, 2,928.7 um2
     - 18,454, 3,024.9 um2
   * - bank clock insertion and skew, SS (targets)
     - 256.8, 16.8 ps
     - 257.2, 25.4 ps
   * - bank power on the uniform workload (estimate)
     - 30.35 mW
     - 30.43 mW
   * - block setup and hold slack, every mode
     - +75.2, +15.9 ps
     - +89.1, +15.1 ps
   * - flat timing of the block, setup and hold
     - +68.8, +9.9 ps
     - +63.4, +9.4 ps
   * - block placed cells, cell area (the top's own)
     - 29,393, 3,981.9 um2
     - 30,732, 4,152.5 um2
   * - clock insertion to any flop, skew across the block, SS (targets)
     - 402.4, 35.1 ps
     - 404.4, 34.8 ps
   * - insertion to the register-interface flops, SS (targets)
     - 369.9 ps
     - 371.3 ps
   * - block power on the uniform workload (estimate)
     - 251.6 mW
     - 252.7 mW
   * - static drop at the top, VDD and VSS (estimate)
     - 1.70%, 1.70%
     - 1.73%, 1.45%
   * - static drop from the bumps to a bank cell (targets, estimate)
     - 1.75%, 1.50%
     - 1.76%, 1.51%
   * - first global route of the block: edges over capacity, of them on M4 and M6
     - 13, one on M4
     - 17, none
   * - ``tck`` insertion at SS and FF (targets)
     - 107.6 to 114.3, 67.8 to 72.3 ps
     - 107.4 to 112.7, 68.1 to 70.1 ps
   * - spare cells, bank and top
     - none
     - 560 and 840 cells, 67.8 and 101.7 um2

The bank's setup slack moved by more than the run-to-run noise, from +55.4 to +48.9 ps. Its worst path is still the input path from ``req_valid`` into the request FIFO, 74 um from the pin, which now ends at the count register instead of an entry register, as the placement moved around the spare groups. The block's setup slack rose from +75.2 to +89.1 ps with the shorter delay lines, and its placed cells by 1,339, of which 840 are spares. The bank's skew rose from 16.8 to 25.4 ps with its 56 spare flops, within the 80 ps target.

The release candidate
~~~~~~~~~~~~~~~~~~~~~

Before this run, commit 5f5d967 was rebuilt the same way from a clean clone (started 00:49, twelve threads for the sign-off beside other runs). It did not become the release, for two reasons:

* The block's ``record`` check failed on one figure, ``power_mw``: the runs table held 9.19 mW, written by the block's working-build run with spares, whose ``levels`` check had failed and which therefore counted no bank. Every other figure was within 2%, and the other 29 checks passed. The power and levels checks were run again on the candidate's build with ``--record`` (252.8 mW), and the runs table was corrected (commit c5a526b).
* The flat timing check of the block missed hold at FF by 0.7 ps (``func``, ``mbist``, ``tap``) and 0.3 ps (``capture``, ``shift``), on the path from the north input ``fill_data[230]`` to ``u_fill_path.bank_fill_data[230]``. The register's clock arrived 53 ps after the reference of the port budgets. The spare flops had added a level to the spine's trees, so that the mean arrival of the spine's own registers lay 30.5 ps after the block's at SS and 13.9 ps at FF (10.5 and 5.1 ps in release 1.0). The delay lines ahead of the spine's trees were cut from four cells a column to three (commit f827d7f), which brought the two means within 3.0 and 0.3 ps and flat hold to +9.4 ps on the flow's extraction.

.. code-block:: text

   SIGNOFF PASS dsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 252.8, recorded as 9.1943 (within 0.184)
   SIGNOFF FAIL dsu_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   FAIL flat_timing top: capture at fast: hold slack -0.3 ps
   PASS targets bank+top: 15 of 15 met

The candidate's run was stopped after the project's checks, while its hand-off was being checked.

Working-build runs before the candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank with spares was signed off in the working tree (SIGNOFF PASS, 28 checks and ``record`` written; setup +48.9 ps, hold +9.4 ps). Its first run had failed ``structure`` and ``constrained``, because the spare flops' clock pins were left unconnected: the spare script took only pins of use SIGNAL, and a flop's CLK is of use CLOCK. The block's first run with spares failed two checks:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4421 s
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (206.65, 181.55) in dsu_top; stock blocks have none
   FAIL  levels       0 of 1 items passed, 0 s
           fail dsu_bank: no run of its own has judged this GDS; see 'signoff help levels'

The drc marker lay between the top's V5 via on the M5 pin ``rec_data[103]`` of ``u_bank2`` and the bank's own V5 under that pin, 32 nm apart, which the abstract did not show. The abstracts now carry the cuts within a micron of their edge (commit 2f14bf9). A probe of every V4 and V5 cut of the whole block, outside the sign-off command, found four V5 pairs closer than 33 nm before that change and none after. The ``levels`` failure came from running the block's sign-off while the bank's was still running: the bank report that the block's run found had been written by an earlier bank run on another GDS. The release runs the two in order.

Afterwards
~~~~~~~~~~

The block's figures in the runs table were renewed from this run's build with ``signoff run signoff/dsu_top.toml --only slack,placement,routing,power,size,levels --record``, which passed (placement, size, slack, power, routing, levels) and wrote setup +89.1 ps, hold +15.1 ps, cell area 4,152.5 um2, wire length 561,633 um and power 252.7 mW. ``make handoff`` and the checks of the hand-off views then ran on this build:

.. code-block:: text

   PASS abstract dsu_bank: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS abstract dsu_top: every pin shape on labelled metal, all metal within 1 um of the edge covered
   FAIL liberty_ports top: hold hw_valid at slow: the model is 15.0 ps more optimistic than the flat block
   PASS targets bank+top: 15 of 15 met
   FAIL liberty_ports bank: hold req_valid at slow: the model is 11.6 ps more optimistic than the flat bank

The block's model is now up to 15.0 ps more optimistic than the flat block on the hold of ``hw_valid`` at SS, against 9.2 ps on release 1.0 and the 10 ps limit. This was a new miss of 1.1; it was traced afterwards to the check's budget reference, and both comparisons pass with the corrected check and the margined models (run liberty-models-1.1). The bank's comparison fails as on release 1.0, a listed miss. The ``tck`` tree measured 107.4 to 112.7 ps at SS against 99.4 and 108.7 ps stated by the model, and 68.1 to 70.1 ps at FF against 63.2 and 67.1 ps. The integration manual gave the release-1.0 figures of both comparisons until the release run above.
