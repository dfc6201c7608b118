First top sign-off
==================

The top was built from the checkout with the bank's views of its first flow to GDS, and the whole sign-off was run once on the routed layout. Only the drop sources had been changed before the run, to the bumps of the 311.04 um outline (see Top, stacks in the spine).

.. code-block:: text

   make top-final
   signoff run -j 4 signoff/dsu_top.toml --out /var/cache/dsu/topso/full1

Synthesis gave 20,831 cells (4,080 flops). The flow reached GDS in about two minutes with no detailed-routing violation. The sign-off run took 77 minutes, most of it in drc and mutants, and ended in ``SIGNOFF FAIL``. lock, size, placement, grid, lvs, crossings, macros, power, parasitics, corners, ir, coverage, bench, clocks, constrained, sdc and mutants passed.

Failures
--------

.. code-block:: text

   FAIL  slack        73 of 90 items passed
     fail output_setup/func/SS: -0.28018 ns (at least 0), rst_n to axi_awready; 5 of 395 endpoints miss
     fail output_setup/shift/SS: -3.6552 ns (at least 0), rst_n to axi_awready; 5 of 395 endpoints miss
     fail hold/func/FF: -0.003569 ns (at least 0), hw_mask[15] to u_input_skid.entry[1][527]$_DFFE_PP_/D; 2 of 10704 endpoints miss

The port gates close ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` straight from ``rst_n``. The one-cycle bound on ``rst_n`` is a maximum delay, from which the timer takes the output's own budget, and that budget is 1,125 ps in ``func`` and 4,500 ps in ``shift``. So the 0.35 to 0.41 ns of the gate path had 125 ps, or less than nothing. The mode constraints now bound ``rst_n`` to those outputs by one core cycle plus their budget, which leaves the path the whole core cycle at the pins. The flow constraints are unchanged, because the flow times the interface on every ``clk`` edge and the path keeps 687 ps there.

The two hold misses are west inputs whose capture register is clocked 37 ps after the register that the input budget counts from. The flow repaired hold with a margin of 10 ps, and the extracted parasitics took 14 ps of it. The margin is now 20 ps.

.. code-block:: text

   FAIL  electrical   30 of 31 items passed
     fail port_buffers: 2 ports meet logic with no buffer or pad between: fill_data[234], hw_valid

Timing-driven global placement took out the input buffer of ``hw_valid`` as it resized, and the repair after the tree took out the buffer of ``fill_data[234]``. The top now keeps both from removing buffers (``GPL_KEEP_OVERFLOW`` of 0 and ``SKIP_BUFFER_REMOVAL``).

.. code-block:: text

   FAIL  structure    5 of 7 items passed
     fail constant_output: axi_bresp[0], axi_rresp[0]
     fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   FAIL  equiv        5 of 6 items passed
     fail macros: 16 of 2608 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0], ...
   FAIL  rtl          5 of 6 items passed
     fail macros: 16 of 2608 macro inputs differ from the RTL: u_bank7/scan_in[0], ...
   FAIL  exceptions   2 of 3 items passed
     fail reasons: 1 of 18 exceptions have no reason: set_false_path at constraints/dsu_top/async.sdc:17

The register interface answers only OKAY and SLVERR and ignores the two low address bits, as the interface specification states, so those ports are listed under ``[[allow]]``. In the layout each bank's scan inputs come from a run of the spine's chain through a lockup latch, not from the ``scan_in`` ports, and the bank never reads them with ``scan_en`` low. They are held at 0 for the comparison under ``[[inserted]]``. The crossing exceptions in ``async.sdc`` now carry a comment each.

.. code-block:: text

   FAIL  routing      5 of 6 items passed
     fail rules/Lef58EolKeepOut/M5: 522 in routing/violations.txt: _04110_ and inst:u_bank7 at 273.312 129.378 um, ...

Every marker lies at the end of an M5 pin of a bank, 0.22 um inside the bank edge (y = 129.38 um in the south row and 181.66 um in the north row). The bank's abstract keeps its own M5 stub behind each such pin as an obstruction, 0.227 um deep where the pin is 0.216 um, so the checker reads the pin's end as facing another net. In the bank's layout both shapes are the same net. The router, which stopped with no violation, does not flag them either. The cure is in the abstract, which should give each pin the whole stub of its net, and it is left open.

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed
     fail synth/test=workload_uniform: fails from seed2, seed3: %Error: bank_tag_pipe.sv:268: Assertion failed in dsu_tb.dut.u_u_bank1.u_tag_pipe

From a random start, the spine's reset release register can start at 1, so the banks leave reset at the first ``clk`` edge with random state, before ``rst_n`` has reached them through the synchronizer, and the replay assertion of the tag pipeline fired at 1 ns. The run read the bank's RTL from before its freeze. With the frozen RTL all 22 runs passed in the second run, and nothing was changed at the top for it.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4632 s
     fail rule/V6.S.1-2-3: 31768 of 'Min. spacing between V6 : 45nm' at (45.84, 150.66) in dsu_top, ...
   FAIL  levels       0 of 1 items passed
     fail dsu_bank: no run of its own has judged this GDS

The V6 markers lie in the via stacks from the M7 straps down to the rails, whose M6 to M7 vias had eight cuts at a 66 nm pitch, 34 nm apart. The stacks now take the cut pitch of 0.078 um that the bank grid's M6 to M7 vias already had. The bank had not yet been signed off on the GDS that this run read. ``record`` had no row for the top yet.
