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
   * - `top-north-pins <top-north-pins.rst>`_ (first route of the top)
     - 12-20
     - top
     - global route, failed
     - -45.1
     - -257
     - +8.2
     - 10,982
     - 
     - 4,858
   * - `top-north-pins <top-north-pins.rst>`_ (no rows north of the spine)
     - 12-20
     - top
     - global route, failed
     - +64.5
     - 0
     - +13.6
     - 1,150
     - 
     - 3,927
   * - `top-strap-grid <top-strap-grid.rst>`_ (56.16 um spine)
     - 12-20
     - top
     - global route, failed
     - +77.4
     - 0
     - +11.7
     - 267
     - 
     - 3,931
   * - `top-spine-height <top-spine-height.rst>`_ (51.84 um spine)
     - 12-20
     - top
     - global route, failed
     - 
     - 
     - 
     - 1,137
     - 
     - 
   * - `top-spine-height <top-spine-height.rst>`_ (58.32 um spine)
     - 12-20
     - top
     - global route
     - 
     - 
     - 
     - 26
     - 
     - 
   * - `top-route <top-route.rst>`_
     - 12-20
     - top
     - GDS
     - +47.2
     - 0
     - +7.1
     - 23
     - 0
     - 4,858
   * - `top-merge <top-merge.rst>`_ (56.16 um spine)
     - 12-20
     - top
     - global route
     - +86.8
     - 0
     - +10.0
     - 28
     - 
     - 4,567
   * - `top-merge <top-merge.rst>`_ (51.84 um spine, edge sharpening on)
     - 12-20
     - top
     - GDS
     - +109.9
     - 0
     - +10.9
     - 13
     - 0
     - 4,537
   * - `top-merge <top-merge.rst>`_ (51.84 um spine, edge sharpening off)
     - 12-20
     - top
     - GDS
     - +103.6
     - 0
     - +7.7
     - 13
     - 0
     - 4,053
   * - `bank-signoff-1 <bank-signoff-1.rst>`_
     - 12-20
     - bank
     - full sign-off
     - +55.5
     - 0
     - +9.9
     - 51
     - 0
     - 2,928.9
   * - `bank-signoff-2 <bank-signoff-2.rst>`_
     - 12-20
     - bank
     - sign-off, nine checks
     - +41.6
     - 0
     - +9.6
     - 54
     - not run
     - not run
   * - `bank-signoff-3 <bank-signoff-3.rst>`_
     - 12-20
     - bank
     - full sign-off
     - +57.0
     - 0
     - +9.6
     - 59
     - 0
     - 2,929.0
   * - `bank-signoff-4 <bank-signoff-4.rst>`_
     - 12-20
     - bank
     - SIGNOFF PASS
     - +55.4
     - 0
     - +9.9
     - 59
     - 0
     - 2,928.7
   * - `top-signoff-1 <top-signoff-1.rst>`_
     - 12-20
     - top
     - full sign-off
     - -280.2
     - -1,234
     - -3.6
     - 9
     - 31,768
     - 3,853.8
   * - `top-signoff-2 <top-signoff-2.rst>`_
     - 12-20
     - top
     - sign-off, 25 checks
     - +64.7
     - 0
     - +8.9
     - 14
     - not read
     - 4,066.1
   * - `top-clock-tree <top-clock-tree.rst>`_
     - 12-20
     - top
     - GDS, routing, slack
     - +57.4 (flat)
     - 0
     - +10.4 (flat)
     - 13
     - 0
     - 3,981.9
   * - `bank-signoff-5 <bank-signoff-5.rst>`_
     - 12-20
     - bank
     - SIGNOFF PASS
     - +55.4
     - 0
     - +9.9
     - 59
     - 0
     - 2,928.7
   * - `top-signoff-3 <top-signoff-3.rst>`_
     - 12-20
     - top
     - SIGNOFF PASS
     - +75.2
     - 0
     - +15.9
     - 13
     - 0
     - 3,981.9
   * - `handoff-views <handoff-views.rst>`_
     - 12-20
     - both
     - hand-off views and their checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release-1.0 <release-1.0.rst>`_ (bank)
     - 12-20
     - bank
     - SIGNOFF PASS, release bars, clean clone
     - +55.4
     - 0
     - +9.9
     - 48
     - 0
     - 2,928.7
   * - `release-1.0 <release-1.0.rst>`_ (block)
     - 12-20
     - top
     - SIGNOFF PASS, release bars, clean clone
     - +75.2
     - 0
     - +15.9
     - 13
     - 0
     - 3,981.9
   * - `power-modes <power-modes.rst>`_
     - 12-20
     - both
     - power in mbist, tap, shift and capture
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release-1.1 <release-1.1.rst>`_ (candidate 5f5d967, block)
     - 12-21
     - top
     - 29 checks passed, record failed; flat hold -0.7 ps
     - +46.3
     - 0
     - +15.8
     - 27
     - 0
     - 4,254.2
   * - `release-1.1 <release-1.1.rst>`_ (first run f827d7f, bank)
     - 12-21
     - bank
     - SIGNOFF PASS, release bars, clean clone
     - +48.9
     - 0
     - +9.4
     - 58
     - 0
     - 3,024.9
   * - `release-1.1 <release-1.1.rst>`_ (first run f827d7f, block)
     - 12-21
     - top
     - 29 of 30 checks passed, record failed: setup moved 26.5 ps
     - +89.1
     - 0
     - +15.1
     - 17
     - 0
     - 4,152.5
   * - `top-eco-rehearsal <top-eco-rehearsal.rst>`_
     - 12-21
     - top
     - metal-only variant: frozen, equiv, rtl, lvs, routing, slack and drc pass
     - +89.1
     - 0
     - +15.1
     - 
     - 
     - 
   * - `liberty-models-1.1 <liberty-models-1.1.rst>`_
     - 12-21
     - both
     - model checks traced and corrected; lumped wire margin; both pass
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release-1.1 <release-1.1.rst>`_ (bank)
     - 12-21
     - bank
     - SIGNOFF PASS, release bars, clean clone of v1.1
     - +48.9
     - 0
     - +9.4
     - 58
     - 0
     - 3,024.9
   * - `release-1.1 <release-1.1.rst>`_ (block)
     - 12-21
     - top
     - SIGNOFF PASS, release bars, clean clone of v1.1; both model checks pass
     - +89.1
     - 0
     - +15.1
     - 17
     - 0
     - 4,152.5
   * - `top-eco-1.2 <top-eco-1.2.rst>`_
     - 12-21
     - top
     - metal-only change of release 1.2 on the 1.1 block: first patch -114.4 ps at SS; second failed slew; final patch passes
     - +88.6
     - 0
     - +11.9
     - 
     - 0
     - 4,152.5
   * - `release-1.2 <release-1.2.rst>`_ (bank)
     - 12-21
     - bank
     - SIGNOFF PASS, release bars, clean clone of v1.2; layout equal to 1.1's
     - +48.9
     - 0
     - +9.4
     - 58
     - 0
     - 3,024.9
   * - `release-1.2 <release-1.2.rst>`_ (block)
     - 12-21
     - top
     - SIGNOFF PASS, release bars, variant dsu_top-release-1.2, frozen: no cell added or moved
     - +88.6
     - 0
     - +11.9
     - 17
     - 0
     - 4,152.5
   * - `top-eco-1.3 <top-eco-1.3.rst>`_
     - 12-21
     - top
     - metal-only change of release 1.3 on the 1.2 block: lockup check fails on 1.2 at the fill counter's flag; flag rejoined on its own branch; 29 checks pass, drc left for the release run
     - +88.5
     - 0
     - +15.0
     - 
     - 0
     - 4,152.5
   * - `release-1.3 <release-1.3.rst>`_ (bank)
     - 12-21
     - bank
     - SIGNOFF PASS, release bars, clean clone of v1.3; layout equal to 1.1's
     - +48.9
     - 0
     - +9.4
     - 58
     - 0
     - 3,024.9
   * - `release-1.3 <release-1.3.rst>`_ (block)
     - 12-21
     - top
     - SIGNOFF PASS, release bars, variant dsu_top-release-1.3, frozen: no cell added or moved; lockup check passes at both levels
     - +88.5
     - 0
     - +15.0
     - 17
     - 0
     - 4,152.5
   * - `grade-1ghz-placement <grade-1ghz-placement.rst>`_ (first placement of the 1 GHz grade)
     - 12-21
     - both
     - global route; bank signed off but for its record
     - -56.4
     - -12,342
     - 
     - 
     - 
     - 
   * - `grade-1ghz-closure <grade-1ghz-closure.rst>`_ (setup closure of the 1 GHz block, four layouts)
     - 12-21
     - top
     - sign-off timing, then a metal-only change of the finished block
     - +11.7
     - 0
     - +7.5
     - 28
     - 0
     - 4,170.1
   * - `grade-1ghz-grid <grade-1ghz-grid.rst>`_ (block grid for the 1 GHz current)
     - 12-21
     - top
     - drop, four grids on one netlist
     - 
     - 
     - 
     - 28
     - 
     - 
   * - `release-2.0 <release-2.0.rst>`_ (1 GHz bank)
     - 12-21
     - bank
     - SIGNOFF PASS, release bars, clean clone of v2.0
     - +23.5
     - 0
     - +7.5
     - 78
     - 0
     - 3,056.5
   * - `release-2.0 <release-2.0.rst>`_ (1 GHz block)
     - 12-21
     - top
     - SIGNOFF PASS, release bars, clean clone of v2.0; every project check passes; release 1.3 rebuilt to its digests
     - +11.7
     - 0
     - +7.5
     - 28
     - 0
     - 4,170.1
   * - `mended-rtl <mended-rtl.rst>`_ (800 MHz block, first layout of the mended RTL at b855f23)
     - 12-22
     - top
     - every check passed but ``record`` before the runs table was renewed; static drop 1.37% on the grid of the 1 GHz grade; flat timing +44.6 and +4.1 ps
     - +111.7
     - 0
     - +6.5
     - 17
     - 0
     - 4,166.4
   * - `release-2.1 <release-2.1.rst>`_ (800 MHz bank)
     - 12-22
     - bank
     - SIGNOFF PASS, release bars, clean clone of 14dc1f3; every project check passes
     - +54.2
     - 0
     - +9.2
     - 58
     - 0
     - 3,043.3
   * - `release-2.1 <release-2.1.rst>`_ (800 MHz block)
     - 12-22
     - top
     - SIGNOFF PASS, release bars, clean clone of 14dc1f3; every project check passes
     - +124.9
     - 0
     - +13.9
     - 25
     - 0
     - 4,147.3
   * - `release-2.1 <release-2.1.rst>`_ (1 GHz bank)
     - 12-22
     - bank
     - SIGNOFF PASS, release bars, clean clone of 14dc1f3; every project check passes
     - +31.2
     - 0
     - +9.4
     - 51
     - 0
     - 3,015.8
   * - `release-2.1 <release-2.1.rst>`_ (1 GHz block)
     - 12-22
     - top
     - SIGNOFF PASS, release bars, clean clone of 14dc1f3; every project check passes
     - +2.9
     - 0
     - +11.3
     - 23
     - 0
     - 4,208.4
