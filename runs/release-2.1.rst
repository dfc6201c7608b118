Release 2.1
===========

Release 2.1 is commit 14dc1f3 at both grades. Its RTL mends the early fill that could give one ID to two line requests (design review, F5), its flow puts the register-interface clock gate behind two delay cells, and both levels of both grades were laid out again. The runs below were made on 15 cores, with the flow at four threads and sign-off at twelve.

The early fill
--------------

The block bench ``tests/unit/lines`` drives the whole block with an L1 that holds ``miss_ready`` low, sends fills with each of a bank's four IDs 0 to 12 edges after a miss, and then takes and answers the requests. On the RTL of commit b855f23 every case with early fills from 5 to 12 edges and every case with a fill at the take edge failed, for example:

.. code-block:: text

   ERROR at cycle 1039: resource slot, bank 5, early fills from edge 5, spacing 10: record of half-wave B (accepted at cycle 1015) is wrong, its descriptor fields decode the line at 00007ae5cde0 (descriptor 5a50d of half-wave A)
   ERROR at cycle 1104: resource slot, bank 2, early fills from edge 5, spacing 20: line request {2,0} for 00007b07f080 offered while the L1 holds a request with that ID (taken at cycle 1102 for 00007ae5cd80, no fill since)
   ERROR at cycle 247: sampler slot, bank 2, early fills from edge 6, spacing 10, invalidate: invalidate ended (the input opened) while the L1 holds a request: {2,0} for 00003d95b8c0 since cycle 215

The fill path now passes a fill to its bank only while the L1 holds a request with its ID. The bench passes 24 of 24, and its six runs on a copy without that gating fail with their own errors. The spine unit bench passes 12 of 12 with its new phases and faulty copy.

Register-interface insertion
----------------------------

The first layout of the 800 MHz block with the mended RTL read 427.8 ps from the ``clk`` pin to the register-interface registers on the flow's extraction (185 registers from 425.2 ps), against 420 ps. They were the spine's latest registers, behind three delay cells, the clock gate and a tree of three levels, because the banks' own trees had grown to about 265 ps and moved the whole window later. With two delay cells:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - register-interface registers at SS
     - three cells
     - two cells, 800 MHz
     - two cells, 1 GHz
   * - insertion (ps)
     - 419.1 to 421.8 (run mended-rtl)
     - 389.5 to 392.1
     - 385.6 to 388.1
   * - hold of the block at FF (ps)
     - +6.5
     - +13.9
     - +11.3

The 1 GHz block's one-pin patch of commit b855f23 named cells of that layout. Applied to the new layout it rewired an unrelated pin, so it was taken out of the final stage before any run below. Flat timing of the 1 GHz block then passed without it, at +2.2 ps of setup.

Working build
-------------

Each block was signed off first with ``--record``, which renewed its rows of the runs table, and then with ``make release SIGNOFF_ARGS=--release`` at each grade. The first ``--record`` run of the 1 GHz block failed ``power``, ``ir`` and ``levels``, because the 1 GHz bank had not yet been signed off in that build (``there is no file build/signoff/dsu_bank_1ghz/report.json``). After the bank's sign-off, ``--record --only power,ir,levels,record`` renewed the power row. Both ``make release`` runs then passed every sign-off and project check.

Release run
-----------

A clean clone of 14dc1f3 with an empty ``build/`` ran ``make release SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` and then ``make GRADE=1ghz release SIGNOFF_ARGS=--release SIGNOFF_JOBS=12``. The clone stood outside the project's parent folder, so it had no copy of the locked limits beside it and the sign-off command found ``lock`` not applicable there. ``lock`` passed in every run of the working checkout and in the landing test. The 800 MHz grade:

.. code-block:: text

   SIGNOFF PASS dsu_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS lockup bank: 17 crossings, 17 lockup latches, 0 crossings without one, 0 faults
   PASS lockup top: 20 crossings, 20 lockup latches, 0 crossings without one, 0 faults
   PASS scan_shift bank: 2 chains of 2322 to 2323 flops
   PASS scan_shift top: 16 chains of 2576 to 2578 flops
   PASS reset_x rtl: no control output unknown after reset
   PASS reset_x netlist: no control output unknown after reset
   PASS flat_timing top: worst setup 54.4 ps, worst hold 9.3 ps over 10 runs
   PASS targets bank+top: 15 of 15 met
   PASS scan_capture top: 14 patterns, 40957 flops as the reference, 8 saturation flags, 0 counter steps where the reference differs
   PASS abstract dsu_bank: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS abstract dsu_top: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS liberty_ports top: 20 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat block
   PASS liberty_ports bank: 25 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat bank
   PASS handoff_sdc bank: 12 files read alone, every port bounded, clocks, delays and reference pins as sign-off held them
   PASS handoff_sdc top: 15 files read alone, every port bounded, clocks, delays and reference pins as sign-off held them

The sign-off figures equal those of the working build, the hand-off netlists are byte-equal to it, and the manifest names commit 14dc1f3 with no tracked file modified. The 1 GHz grade, whose figures also equal the working build's, with byte-equal hand-off netlists:

.. code-block:: text

   SIGNOFF PASS dsu_bank_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dsu_top_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS lockup bank: 17 crossings, 17 lockup latches, 0 crossings without one, 0 faults
   PASS lockup top: 20 crossings, 20 lockup latches, 0 crossings without one, 0 faults
   PASS scan_shift bank: 2 chains of 2322 to 2323 flops
   PASS scan_shift top: 16 chains of 2576 to 2578 flops
   PASS reset_x rtl: no control output unknown after reset
   PASS reset_x netlist: no control output unknown after reset
   PASS flat_timing top: worst setup 2.2 ps, worst hold 9.5 ps over 10 runs
   PASS targets bank+top: 15 of 15 met
   PASS scan_capture top: 14 patterns, 40957 flops as the reference, 8 saturation flags, 0 counter steps where the reference differs
   PASS abstract dsu_bank: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS abstract dsu_top: every pin shape on labelled metal, all metal within 1 um of the edge covered
   PASS liberty_ports top: 20 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat block
   PASS liberty_ports bank: 25 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat bank
   PASS handoff_sdc bank: 12 files read alone, every port bounded, clocks, delays and reference pins as sign-off held them
   PASS handoff_sdc top: 15 files read alone, every port bounded, clocks, delays and reference pins as sign-off held them

Not run or not met
------------------

* The plan's target of no overflow on M4 and M6 in the spine at the block's first global route is missed at both grades (one edge on M6 at 800 MHz, three on M4 and six on M6 at 1 GHz). It was read from the flow's log, no check measures it, and no layout was tried against it.
* ``make power-modes``, ``make scan-power`` and ``make check-liberty-ports-all`` are not part of a release. Only the last was run, on the 800 MHz working build, where it fails as the integration manual describes.
* The landing test passed in a fresh clone with an empty ``HOME`` on commit b743fbd in 437 s, beside the release run.
