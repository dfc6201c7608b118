Clocks, resets and constraints
==============================

The DSU has one core clock, ``clk``, from which the register-interface clock ``axi_clk`` is made inside the block, and one asynchronous clock, ``tck``, for the test access port. Constraints are written for each level (``dsu_top`` and ``dsu_bank``) and each mode, in picoseconds and femtofarads, under ``constraints/``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 38 16 34

   * - clock
     - source
     - period (ps)
     - modes
   * - ``clk``
     - port ``clk``
     - 1250; 10000 in ``shift``
     - every mode
   * - ``axi_clk``
     - output ``GCLK`` of the clock gate ``u_axi_clk_gate`` in ``dsu_clock_reset``
     - 2500
     - ``func``, ``mbist``, ``tap``
   * - ``tck``
     - port ``tck``
     - 40000
     - every mode (the bank has none)

The register-interface clock is ``clk`` through an integrated clock gate whose enable is ``axi_phase`` and whose test enable is ``test_mode``. The gate passes the rising edge of ``clk`` that follows each cycle with ``axi_phase`` high, so ``axi_clk`` rises on every other core edge, in the phase of the master's clock, and is high for half a core cycle. It has no reset and runs through ``rst_n``. The generated clock is defined on the gate's output with edges 1, 2 and 5 of ``clk``.

A divide-by-two register would give the same edges in the layout, but in a zero-delay simulation its output changes one step after ``clk``. Registers on ``axi_clk`` would then read values that registers on ``clk`` had written at the same edge, which the cells never do. The clock gate switches in the same step as ``clk``, so the RTL, both netlists and the layout agree.

In ``shift`` and ``capture``, ``test_mode`` opens the gate, and the register interface runs on ``clk``. ``axi_clk`` is then not defined, and the register-interface ports are timed against ``clk``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - domain
     - source
   * - ``core_rst_n``
     - ``clk``
     - ``rst_n`` through the two-stage synchronizer ``u_core_reset_sync`` and the release register ``u_core_reset_release``
   * - ``axi_rst_n``
     - ``axi_clk``
     - the same release register, on a net of its own
   * - ``tap_rst_n``
     - ``tck``
     - ``trst_n`` through the single retiming flop ``u_tap_reset_retime``

``core_rst_n`` and ``axi_rst_n`` rise after the third rising edge of ``clk`` that samples ``rst_n`` high. The core is held in reset through that edge, which is the edge at which the interface specification (section Resets) has it leave reset, and runs from the next. Assertion takes the same three edges, while the port gates hold the ports closed. Every register takes these resets synchronously, because no scan flop of the kit has an asynchronous reset. In ``test_mode`` both follow ``rst_n`` directly, so the tester controls reset during scan.

The port gates take the raw ``rst_n``, so that ``hw_ready``, ``rec_valid``, ``miss_valid``, ``fill_credit`` and the register-interface ready and valid outputs fall at once, with no register between. The registers that take a transfer at those ports (the input skid's entries, count and write pointer, the gather's east queue, the line-request handshake, the fill path's ``arrived_open``, the register interface's address and data registers and the half-wave, record and stall events) therefore see the raw reset, and so does the register interface's release register, which the raw reset clears so that a reset of only three edges leaves it clear. Each can go metastable only at the fall of ``rst_n``, while the gates already hold its port closed, and the synchronized reset clears the state behind them from the third edge. At the rise the synchronized reset still holds the gates and the release register, so no port opens on the raw edge. The crossing configuration of the block names exactly these registers, in the modes that use the synchronizers (``func``, ``mbist`` and ``tap``), with that reason. In ``shift`` and ``capture`` the raw reset reaches every register through the ``test_mode`` bypass, which has an entry of its own.

The bypass is built as an OR on each side and an AND, with both sides kept through synthesis, so that ``test_mode`` low closes the raw reset's side. A mux would map to a cell with a consensus term that reads ``rst_n`` whatever ``test_mode`` is, which gives the raw reset a path into every synchronous reset in functional use.

``tap_rst_n`` follows ``trst_n`` at each rising edge of ``tck``, so the test access port is in Test-Logic-Reset at the second rising edge after ``trst_n`` falls, and it takes ``tms`` again at the second rising edge after ``trst_n`` rises. ``trst_n`` must be low across at least one rising edge of ``tck``. A second synchronizer stage would hold the port in reset through one more edge after release, where a controller expects it to move on. The one flop has a whole ``tck`` period to settle before the port samples it, and every register of the port sees the same edge.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 36 16 16 20

   * - mode
     - constraints
     - ``test_mode``
     - ``scan_en``
     - ``clk`` (ps)
   * - ``func``
     - ``dsu_top/func.sdc``, ``dsu_bank/func.sdc``
     - 0
     - 0
     - 1250
   * - ``shift``
     - ``dsu_top/shift.sdc``, ``dsu_bank/shift.sdc``
     - 1
     - 1
     - 10000
   * - ``capture``
     - ``dsu_top/capture.sdc``, ``dsu_bank/capture.sdc``
     - 1
     - 0
     - 1250
   * - ``mbist``
     - ``dsu_top/mbist.sdc``, ``dsu_bank/mbist.sdc``
     - 0
     - 0
     - 1250
   * - ``tap``
     - ``dsu_top/tap.sdc``
     - 0
     - 0
     - 1250

The BIST multiplexers and the test access port's data registers are selected by registers, not by ports, so ``mbist`` and ``tap`` hold the same case analysis as ``func`` and time the same paths. They are kept as modes of their own so that each mode of the specification is reported.

Every mode sources the shared parts: ``variation.sdc`` (uncertainty and derates, both levels), ``ports.sdc`` of its level (drivers, loads and budgets), and at the top ``async.sdc`` (asynchronous inputs and the ``tck`` crossings).

The flow reads ``dsu_top/flow.sdc`` and ``dsu_bank/flow.sdc``. They leave ``test_mode`` and ``scan_en`` free, so that placement and timing repair see the shift paths, and they leave out ``axi_clk``. The register interface is then timed on every edge of ``clk``, with its ports at 45% of the core period. That covers ``func``, where it runs on one edge in two, and ``capture``, where it runs on every edge. ``test_mode`` is static, so there it is bounded like an asynchronous input (one core period, no hold check) rather than given a budget. The flow reads a copy of these files from its results folder, and they then find their shared parts through ``SDC_FILE``. After the clock tree is built, the flow must source the flow constraints again, from ``constraints/``, so that the port budgets count from the built tree.

Variation
---------

Setup uncertainty is 40 ps and hold uncertainty 10 ps on every clock. Cells and nets are derated by 5% early and late. The three memories (``fakeram7_64x256``, ``fakeregfile_64x64`` and ``fakeregfile_32x46``) have a typical view only, so their cell delays are derated by 10% early and late at every corner, and figures that rest on them are estimates. The derate is applied to their library cells only where those libraries are loaded.

Top port budgets
----------------

Every port is driven by ``BUFx2_ASAP7_75t_R`` and loaded with 10 fF. Budgets are the delays outside the block, counted from the mean clock arrival at the registers (before the tree, from the ideal clock edge). Minimum delays are 0.

The mean counts every register of the block, the banks' included. The block's neighbours see only its pins, and the chip's clock tree is balanced to the block's registers as a whole, so that is the edge against which they launch and capture. The flow and the sign-off command time the top with the banks as timing views, whose registers they can't count, so their mean is that of the top's own registers. The clock distribution aims the spine's registers at the banks' registers (floorplan manual, Clock distribution), so that the two means agree. The flat timing check reads the block's netlists with every register and prints both means in each run. On the final layout of run top-signoff-3, the whole block's mean lies 10.5 ps after the top's own at SS and 5.1 ps at FF, inside the 20 ps of hold margin that the flow repairs to. With the flow's stock tree the two had drifted apart, and flat timing missed hold on ``fill_data`` inputs by 7.1 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 38 18 44

   * - ports
     - clock
     - input and output delay (ps)
   * - ``hw_*`` (west)
     - ``clk``
     - 500
   * - ``rec_*`` (east)
     - ``clk``
     - 625
   * - ``miss_*``, ``fill_*`` (north)
     - ``clk``
     - 680
   * - ``axi_phase``
     - ``clk``
     - 45% of the ``clk`` period (563)
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - ``axi_clk``; ``clk`` in ``shift`` and ``capture``
     - 45% of that clock's period (1125 in ``func``)
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 45% of 40000 (18000); ``tdo`` is launched on the falling edge
   * - ``scan_in*``, ``scan_out*``, ``scan_en``
     - ``clk``
     - 45% of the mode's ``clk`` period
   * - ``rst_n``, ``trst_n``
     - none
     - asynchronous, see Exceptions
   * - ``test_mode``
     - none
     - static, held by case analysis in every mode

Bank port budgets
-----------------

The bank's budgets follow the implementation. The top distributes ``clk`` so that spine and bank registers are balanced, and its tree takes 245 ps of the 595 ps insertion limit to reach a bank pin, which leaves 350 ps inside the bank. A bank input is registered just inside the bank, so most of the period goes to the spine, which drives up to 170 um from the spine centre to the far bank and fans the fill out to eight banks. A bank output comes from a register, so most of the period again goes to the spine. ``rec_take`` is the exception on the input side: the spine decides it from the ordering head in the same cycle, and inside the bank it loads the 282-bit output register and pops the queue. ``rec_data`` is the exception on the output side: it crosses the spine's AND-OR merge and runs up to 340 um to the east buffer.

.. list-table::
   :header-rows: 1
   :widths: 36 14 12 12 26

   * - ports
     - direction
     - share
     - ps at 1250
     - left inside the bank (ps)
   * - ``req_*``, ``miss_credit``, ``fill_*``, ``inv_clear``, ``bist_start``
     - in
     - 64%
     - 800
     - 410, port to register
   * - ``rec_take``
     - in
     - 56%
     - 700
     - 510, enable fan-out and queue pop
   * - ``rst_n``, ``scan_en``
     - in
     - 56%
     - 700
     - 510, the bank's own buffer tree
   * - ``rec_data``
     - out
     - 76%
     - 950
     - 260, clock to output and pin drive
   * - ``req_credit``, ``rec_announce``, ``miss_*``, ``fill_dropped``, ``inv_idle``, ``bist_*``
     - out
     - 64%
     - 800
     - 410, register to port
   * - ``scan_in*``, ``scan_out*``
     - in, out
     - 45%
     - 563
     - as at the top

The shares scale with the period, so ``shift`` keeps the same split at 10 ns. The bank's sign-off configuration holds the same shares as its port limits. Minimum delays are 0, and the top's timing of the bank's views checks hold across the edge. The budgets divide the work between the levels, and the top is signed off against the bank's timing views, so the spine must deliver each bank input within the budget above, less the skew between the spine's and the bank's registers.

Exceptions
----------

No path inside one clock is excepted. The only exceptions are for asynchronous inputs and for crossings between ``tck`` and ``clk``. Each is a maximum delay of one core period (1250 ps) that ignores clock latency, together with a false path for hold, since no edge of the capturing clock launches them. ``rst_n`` and ``trst_n`` also carry an input delay of 0 on ``clk`` and ``tck``, so that their endpoints count as constrained in any timing report. The maximum delay takes the place of the period on their paths. The path from ``rst_n`` through the port gates to the register-interface ready and valid outputs has no register, and those outputs must fall within one core cycle at the pins. The timer takes each output's own budget off a maximum delay, so that bound is one core period plus the output's budget (45% of the register-interface period), in every mode's constraints. The flow's constraints leave it out, because it changed synthesis there.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - from
     - to
     - structure
   * - ``rst_n``
     - reset synchronizer, the acceptance registers behind the port gates and the register interface's release register; every reset in ``shift`` and ``capture``
     - two-stage synchronizer and release register on ``clk``; unsynchronized at the port gates (see Resets); ``test_mode`` bypass
   * - ``trst_n``
     - ``u_tap_reset_retime``
     - one retiming flop on ``tck``
   * - ``tck`` (``bist_request_n``)
     - ``clk``
     - two-stage synchronizer in ``dsu_bist_ctrl``
   * - ``clk`` (``bist_done``)
     - ``tck``
     - two-stage synchronizer in ``dsu_tap``
   * - ``clk`` (``bist_result``)
     - ``tck``
     - held from the end of a run to the next request, and captured only while the synchronized done flag is high

``axi_clk`` is generated from ``clk``, so paths between them are timed as synchronous paths and need no exception.

Speed grade: 1 GHz
------------------

The 1 GHz grade (levels ``dsu_bank_1ghz`` and ``dsu_top_1ghz``) runs the core clock at 1.0 ns at the same corner, with the same function, modes, ports and outlines. Its constraints stand in ``constraints/dsu_bank_1ghz`` and ``constraints/dsu_top_1ghz``, arranged as those of the 800 MHz grade, and share ``variation.sdc``. Only the figures below differ.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - item
     - 800 MHz (ps)
     - 1 GHz (ps)
     - reason
   * - ``clk`` in ``func``, ``capture``, ``mbist``, ``tap``
     - 1250
     - 1000
     - the grade
   * - ``clk`` in ``shift``
     - 10000
     - 10000
     - scan shift stays at 100 MHz
   * - ``axi_clk``
     - 2500
     - 2000
     - ``clk`` divided by two
   * - ``hw_*`` (west)
     - 500
     - 400
     - 40% of the period, since the shader's issue stage abuts and speeds up with the grade
   * - ``rec_*`` (east)
     - 625
     - 500
     - 50% of the period, since the texture addresser abuts
   * - ``miss_*``, ``fill_*`` (north)
     - 680
     - 680
     - most of it is the wire across the compute unit to the L1, which does not speed up
   * - register interface, TAP, scan, ``axi_phase``
     - 45%
     - 45%
     - of the period of the clock that times them: 900 in ``func``, 450 in ``capture``
   * - asynchronous bounds (``rst_n``, ``trst_n``, ``tck`` and ``clk`` crossings, ``test_mode`` in the flow's constraints)
     - 1250
     - 1000
     - one core period
   * - ``scan_en`` in the flow's constraints
     - 5500
     - 5500
     - what ``shift`` leaves it

At 1 GHz the north budget leaves 1000 - 680 - 40 = 280 ps for the wire from the pin to the first flip-flop, its setup and the skew of that flip-flop's clock against the mean. The north ports therefore meet flip-flops with no logic ahead of them, and leave from flip-flops (interface specification, Line requests and fills). In ``capture`` the register interface has 1000 - 450 - 40 = 510 ps from its ports, so the read decode starts from a registered address.

The bank's budgets were derived again from the 1 GHz block. ``make GRADE=1ghz bank-budgets`` times the routed block at SS with the flow's extraction and the bank's views, and gives for each group of bank pins the time that the spine takes on its side: for an input, the latest arrival at any bank's pin after the mean clock edge of the block's registers, and for an output, the delay outside the bank that the spine's path from the pin to its register sets. Timing repair stops once a path through the bank's real arcs meets, so on a path with slack this time is an upper figure for the spine's need. With the 800 MHz shares the spine fitted every group but ``rec_announce``, which took 730 to 789 ps after the bank's pin on the layouts before the final one, against the 640 ps of its 64% share. The announcement decides the ordering head's take in the same cycle, across the spine. The bank had 33 ps left on it at 76%, so at 1 GHz it gets a share of its own, 78%, which leaves the bank 220 ps for its register's clock to output.

.. list-table:: Bank port budgets at 1 GHz, with the spine's time on the final block of run release-2.0
   :header-rows: 1
   :widths: 36 8 10 10 12 24

   * - ports
     - dir.
     - share
     - ps
     - spine's time
     - left inside the bank (ps)
   * - ``req_*``, ``miss_credit``, ``fill_*``, ``inv_clear``, ``bist_start``
     - in
     - 64%
     - 640
     - 566.7
     - 360, port to register
   * - ``rec_take``
     - in
     - 56%
     - 560
     - 457.0
     - 440, enable fan-out and queue pop
   * - ``rst_n``, ``scan_en``
     - in
     - 56%
     - 560
     - 159.6
     - 440, the bank's own buffer tree
   * - ``rec_data``
     - out
     - 76%
     - 760
     - 637.6
     - 240, clock to output and pin drive
   * - ``rec_announce``
     - out
     - 78%
     - 780
     - 767.6
     - 220, clock to output and pin drive
   * - ``req_credit``, ``miss_*``, ``fill_dropped``, ``inv_idle``, ``bist_*``
     - out
     - 64%
     - 640
     - 502.5
     - 360, register to port
   * - ``scan_in*``, ``scan_out*``
     - in, out
     - 45%
     - 450
     - 
     - as at the top

On that layout the slack at the bank's pins, with the bank's real arcs, is at least 155.8 ps on the inputs and 91.3 ps on the outputs (``rec_announce``), and the bank signed off at these budgets in the same run.

Build files
-----------

The sign-off configurations read these files, which the flow writes.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - file
     - contents
   * - ``build/dsu_bank/synth/dsu_bank.v``
     - synthesized bank
   * - ``build/dsu_bank/final.def``
     - routed bank
   * - ``build/dsu_bank/results/asap7/dsu_bank/base/6_final.gds``
     - bank layout
   * - ``build/dsu_bank/views/dsu_bank.lef``
     - bank abstract for the top
   * - ``build/dsu_bank/views/dsu_bank_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - bank timing views, each written in a session with one corner and from constraints without the port drivers
   * - ``build/dsu_top/synth/dsu_top.v``
     - synthesized top, with the banks as instances
   * - ``build/dsu_top/final.def``
     - routed top
   * - ``build/dsu_top/results/asap7/dsu_top/base/6_final.gds``
     - top layout

Power bumps
-----------

Bumps stand at 50 um pitch over the whole block, centred in the outline (5.52 um from each edge of the 311.04 um die, 7 by 7 bumps), with VDD where i + j is even and VSS where it is odd. The static drop analysis feeds each bump into the M9 straps of its own net under its 16 um pad, at the pad centre and half way to each pad edge. The sign-off configuration lists these points as ``flow/scripts/top_bumps.tcl`` prints them for the outline, and they must be printed again if the outline changes.
