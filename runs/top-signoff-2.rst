Top, stacks in the spine and the second sign-off
================================================

The top was rebuilt with the fixes of the first sign-off and half of the via stacks in the spine, against the bank's views of its sign-off on the frozen RTL. The checks that the layout decides were run again, the decks apart from the rest, and the figures were recorded:

.. code-block:: text

   make top-final
   signoff run -j 4 signoff/dsu_top.toml --only placement,size,structure,grid,equiv,rtl,crossings,macros,power,parasitics,electrical,slack,corners,ir,routing,exceptions,clocks,constrained,sdc,levels,goals,gatesim,bench,coverage,design --record --out /var/cache/dsu/topso/final-rest
   signoff run -j 3 signoff/dsu_top.toml --only drc,lvs --out /var/cache/dsu/topso/final-decks
   make -k checks

Via stacks in the spine
-----------------------

In the first route of the top, every M4 and M6 edge over the derated capacity lay in the column of an M7 strap, where the stacks from the strap down to the rails cross the buses. Each stack blocks three M4 and three M6 tracks, because its landing pads on those layers are 0.046 and 0.054 um tall. A hook after the grid now keeps, inside the spine, the stack under every other strap of each rail's net, and neighbouring rails of a net take alternate straps. Every strap column keeps half of its stacks, each rail is fed every 18.7 um, and a short rail piece beside a bank halo keeps at least one. The first global route was read at each step, and the drop at the bump points was read by the sign-off command on the same layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - stacks in the spine
     - all
     - one in two
     - one in three
     - all, pads at minimum width
   * - edges over the derated capacity, first route
     - 9
     - 4
     - 7
     - 12
   * - of them on M4 and M6
     - 3 and 4
     - 0 and 0
     - 0 and 0
     - 5 and 5
   * - drop at the bumps, VDD and VSS
     - 0.49%, 0.39%
     - 1.54%, 1.05%
     - not read
     - not read
   * - the flow's own drop, VDD and VSS
     - 0.56%, 0.53%
     - 3.43%, 2.11%
     - 3.92%, 4.24%
     - 1.25%, 0.98%

One stack in three cleared the edges as well but raised the flow's own drop further, and pads at the minimum width on M3 to M6 left more edges and doubled the drop. One in two was kept. On the final netlist the first route again has no M4 or M6 edge over the capacity, with 10 on M3. The remaining edges are one track over and have free tracks, and detailed routing ends with no violation.

The full run also found 31,768 markers of V6.S.1-2-3 (45 nm between V6 cuts) in these stacks, whose M6 to M7 vias had eight cuts at a 66 nm pitch. The stacks now take a cut pitch of 0.078 um, as the bank grid's M6 to M7 vias do.

Register-interface clock
------------------------

The project's target check reads the register-interface flops 511.4 ps from the ``clk`` pin, against 420. The tree builder hangs the clock gate of ``axi_clk`` on a leaf like any register and balances the gate's branch to the rest of the tree, which the banks' registers set at 517.3 ps. A hook after the tree was tried that moved the gate's clock pin two buffer levels up, ahead of the timing repair. It brought those flops to 408.6 ps, but in ``capture``, where they run on ``clk`` and their ports are timed against it, they then stood 102 ps before the mean of the port registers (the limit is 62.5), and the block skew, which counts them among the ``clk`` flops, rose to 114.5 ps against 100. The hook was taken out again. Both limits can hold only if the tree reaches the banks' pins and the spine's registers sooner, and that is left open.

Results
-------

Every check that was run passed, except routing, whose markers are the bank abstract's (see First top sign-off) and stay on the pending list. The run ended in ``SIGNOFF PARTIAL`` with routing open. The top has 30,344 placed cells, and the clock reaches its registers 518 ps after the pin at SS (axi_clk 519 ps), with 17 ps of skew among them, 32 ps of clock-pin slew and 8 ps of port skew. The first global route of the final netlist has no M4 or M6 edge over the derated capacity, and 14 on M3.

.. list-table:: Worst slack with extracted parasitics (ps), TNS 0 everywhere
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, mbist, tap
     - +64.7
     - +208.8
     - +284.4
     - +23.8
     - +16.0
     - +8.9
   * - capture
     - +65.3
     - +208.7
     - +284.2
     - +24.5
     - +16.2
     - +9.0
   * - shift
     - +189.1
     - +328.0
     - +381.0
     - +24.5
     - +16.2
     - +9.0

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - first sign-off
     - this run
   * - setup WNS, func SS (ps)
     - -280.2
     - +64.7
   * - hold WNS, FF (ps)
     - -3.6
     - +8.9
   * - M4 and M6 edges over capacity, first route
     - 3 and 4
     - 0 and 0
   * - drop at the bumps, VDD and VSS
     - 0.49%, 0.39%
     - 1.76%, 1.58%
   * - V6.S.1-2-3 markers
     - 31,768
     - not read, deck running
   * - router's checker, EolKeepOut on M5
     - 522
     - 702
   * - placed standard-cell area (um2)
     - 3,853.8
     - 4,066.1
   * - power at the workload (mW)
     - 8.6
     - 251.4

The drop rose with the half stacks and with the coarser cut pitch of the stacks, and the second run also counts the banks by their new views, so the power and the drop include what those views state of the banks. The project's own checks on this layout: the scan shift through all 16 chains (2,571 to 2,573 flops) and the four-state reset run passed. Flat timing misses hold by 7.1 ps on a few ``fill_data`` inputs, and the register-interface flops are 511.4 ps from the ``clk`` pin against 420. Both are on the pending list. The block skew is 38.5 ps and the block insertion 517.3 ps.

The decks were started again on this layout and had not finished when this record was written. On the layout with the new cut pitch (the one with the moved clock gate), the first 49 windows of the deck showed no V6.S marker, where the full run had 16,050 in the same windows.

Not run again: mutants, which rest on the RTL alone and passed in the full run.
