Release 2.0 from a clean clone
==============================

Commit fe8a989, tagged ``v2.0``, was cloned into an empty folder, with no ``build/``, and built, signed off and checked there with the release bars:

.. code-block:: text

   git clone <repository> release && cd release
   make GRADE=1ghz release SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

Nothing was reused from earlier builds. The run built the 1 GHz bank and block from this checkout's RTL, applied the grade's metal-only change to the finished block, signed off ``dsu_bank_1ghz`` and ``dsu_top_1ghz`` with the release bars, built the 800 MHz block of the same RTL as the reference of scan capture, ran the project's checks on the grade, wrote the hand-off and checked its abstracts and timing models, drew the pictures, and rebuilt release 1.3 from release 1.1's commit to its digests. ``signoff/pending`` was empty. Both levels gave SIGNOFF PASS, every project check passed, and release 1.3's layouts matched their digests. No other flow or sign-off run shared the machine with it.

The final DEFs of both levels were equal, byte for byte, to those of the working build from which the runs table was renewed.

A first release run, from a clean clone of commit 198eeb5, passed both sign-offs and every check but the two timing-model checks, which could not run:

::

   FAIL liberty_ports top: cannot run: .../build/grade_1ghz/handoff/dsu_top/dsu_top_slow.lib is missing

The grade's folder of links, through which the project's checks read the grade, held no link to the grade's hand-off. Run on that clone with the link made by hand, both checks passed with the figures below. Commit fe8a989 adds the link to the folder, and the run was repeated from a new clean clone.

Before the clone, the runs table was renewed from the working build of the same commit's flow: the 1 GHz bank by a whole sign-off with ``--record``, passed again later with ``record`` 17 of 17 on its rebuilt GDS, and the block by ``--record --only bench,size,placement,routing,power,slack,exceptions,sdc,constrained,record`` and ``--record --only power`` once the bank's run was signed again. ``--only size,placement,slack,power,exceptions,sdc,constrained,record`` then compared the block's figures with the renewed table, and ``record`` passed 13 of 13.

.. list-table:: Steps and times (15 cores, nothing beside the run)
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - started
     - minutes
   * - bank: synthesis at 1 GHz to GDS
     - 21:54
     - 1.0
   * - bank views, the block's synthesis to GDS, the grade's metal-only change, its final report and GDS
     - 21:55
     - 2.4
   * - sign-off of ``dsu_bank_1ghz``, twelve threads
     - 21:57
     - 5.9
   * - sign-off of ``dsu_top_1ghz``, twelve threads; ``drc`` took 18.5 minutes of it
     - 22:03
     - 18.6
   * - the 800 MHz block of the same RTL, the reference of scan capture
     - 22:22
     - 2.9
   * - the project's checks on the grade
     - 22:25
     - 1.5
   * - hand-off, its checks, pictures
     - 22:26
     - 4.4
   * - release 1.1 rebuilt from its commit (174 s), releases 1.2 and 1.3 applied and held to their digests
     - 22:31
     - 4.0
   * - whole run
     - 21:54
     - 40.6

.. code-block:: text

   SIGNOFF PASS dsu_bank_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=14983 ... cell_area_um2=3056.5 wire_length_um=1.3759e+05 power_mw=38.696 period_ns=1 setup_slack_ns=0.023525 hold_slack_ns=0.007455
   SIGNOFF PASS dsu_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=20768 ... cell_area_um2=4170.1 wire_length_um=5.7426e+05 power_mw=325.57 period_ns=1 setup_slack_ns=0.011714 hold_slack_ns=0.007477
   PASS flat_timing top: worst setup 0.9 ps, worst hold 3.8 ps over 10 runs
   PASS targets bank+top: 15 of 15 met
   PASS scan_capture top: 14 patterns, 40891 flops as the reference, 8 saturation flags, 0 counter steps where the reference differs
   PASS 2 layouts equal runs/release-1.3-layout.txt

Static drop: bank 1.0047% on VDD and 0.75414% on VSS against 1.1%, block grid 1.5234% and 1.5151% against 1.9%, and from the bumps to a bank cell 2.01% and 1.70% against 3%. The targets check read the bank's clock at 264.1 ps of insertion and 32.7 ps of skew, the block's at 413.4 ps and 55.4 ps, the register interface's at 380.8 ps, and SLVT at 3.8% of the bank's cells, 7.2% of the top's and 4.4% of the whole block's. The lockup check found 17 crossings with 17 latches in the bank and 20 with 20 in the block, scan shift 2 chains of 2,320 to 2,321 flops in the bank and 16 of 2,572 to 2,574 in the block, and the four-state check no control output unknown after reset on the RTL and on the final netlists. Against the flat layouts the timing models are at most 0.0 ps more optimistic at the block (setup of ``hw_valid`` at SS) and 0.1 ps at the bank (setup of ``bist_start`` at SS), against 10 ps. The hand-off has 45 files, with the run release-2.0 for both levels and commit fe8a989 in its manifest. The block's layout picture is ``runs/top_layout_1ghz.png``, and the chain and BIST descriptions of the grade are ``doc/test_descriptions_1ghz.rst``, both from this run.

The second targets run, once the hand-off models existed, read the ``tck`` tree at 111.4 to 115.5 ps at SS and 70.8 to 73.3 ps at FF, beside 104.7 and 112.9 ps and 66.9 and 71.4 ps stated by the block's models.
