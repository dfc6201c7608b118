Integration manual
==================

The DSU is placed once in each compute unit, 96 times per GPU, as the hard block ``dsu_top``. It is a square of 311.04 x 311.04 um in ASAP7 that holds a spine running west to east and eight copies of the hardened bank ``dsu_bank``, four north and four south of it. Half-waves arrive on the west edge from the shader's issue stage, which abuts the block. Records leave on the east edge for the texture addresser. Every other port stands on the north edge, which faces the L1 across the compute unit and carries the clock, resets, register interface and test ports. The south edge has no pins. The block runs at 800 MHz on ``clk`` and was signed off at SS (0.63 V, 100 C) for setup and at FF for hold, in the modes ``func``, ``capture``, ``shift``, ``mbist`` and ``tap``. The 1 GHz grade has the same ports, outline, memories and test access at a 1.0 ns clock, with the budgets of the constraints manual (Speed grade: 1 GHz). Where its figures differ, the tables give both grades.

Port behaviour, record formats and register bits are defined in the interface specification and are not repeated here. The clock figures, the budget references and the model margins below come from the working build of commit 14dc1f3 (run release-2.1), in which both levels of both grades ended in SIGNOFF PASS with the release bars. Figures that name an earlier run were measured on an earlier layout and are given where release 2.1 took none.

Outline and views
-----------------

The block is routed on M1 to M7. M8 and M9 carry only the power grid, which covers the whole block, so no layer is left free for chip wiring across it. The banks sit at x = 11.664, 85.968, 160.272 and 234.576 um, the south row at y = 0 and the north row at y = 181.44 um, with the spine between y = 129.60 and 181.44 um (floorplan manual, Block outline).

``make handoff`` collects the views of both levels under ``build/handoff``: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, parasitics, the constraints of every mode, the scan chain description and, for the block, the BIST description. The netlist and parasitics are the sign-off command's export and extraction of the final layout, and the Liberty models are written from them. The clock figures in this manual were measured with the same extraction.

The Liberty models were written one corner at a time with the block's constraints, on-chip variation included. The setup and hold arcs of every input therefore hold the 5% derate (0.95 early, 1.05 late) of the block's own data and clock paths, and the clock-to-output and combinational arcs hold none. The chip applies its derate to the instance as to any cell, with ``-cell_delay`` and ``-net_delay``, and must not apply it with ``-cell_check``, which would count the block's variation twice.

The clock insertion is stated as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and ``tck``, which the timing engine does not add to the arrival at the pin. Chip timing with the models needs nothing more: every input's setup and hold arcs hold the clock path from the pin to the capturing register itself, early and late. For ``hw_valid`` the hold arc of the block's model equals the flat path's late capture clock plus the register's hold time less the early data path, to the picosecond (checks manual, Hand-off views).

Where the block is timed against its port budgets rather than against its neighbours, each budget counts from the register that the block's own sign-off counted from, the one nearest the mean clock arrival: its early arrival for input minimum and output maximum delays, its late arrival for input maximum and output minimum delays. The table gives them from the clock's edge at the port, with the specification's driver model (``BUFx2_ASAP7_75t_R``) at the clock pin, as the Liberty ports check measured them on the final layouts (run release-2.1).

.. list-table:: Budget reference of the block (ps from the clock's edge at the port)
   :header-rows: 1
   :widths: 8 8 10 10 10 54

   * - clock
     - corner
     - grade
     - early
     - late
     - register
   * - ``clk``
     - SS
     - 800 MHz
     - 357.2
     - 419.7
     - ``u_bank2/u_out_queue/g_entry[0].stored[109]``
   * - ``clk``
     - SS
     - 1 GHz
     - 355.6
     - 415.6
     - ``u_bank3/u_out_queue/g_entry[4].stored[114]``
   * - ``clk``
     - FF
     - 800 MHz
     - 219.6
     - 254.3
     - ``u_bank1/u_decoder/out_record[69]``
   * - ``clk``
     - FF
     - 1 GHz
     - 216.7
     - 250.6
     - ``u_bank2/u_out_queue/g_entry[4].stored[54]``
   * - ``tck``
     - SS
     - 800 MHz
     - 207.5
     - 235.8
     - ``u_control.u_tap.data_shift[19]``
   * - ``tck``
     - SS
     - 1 GHz
     - 202.7
     - 230.6
     - ``u_control.u_tap.data_shift[14]``
   * - ``tck``
     - FF
     - 800 MHz
     - 103.9
     - 117.9
     - ``u_control.u_tap.instruction_shift[3]``
   * - ``tck``
     - FF
     - 1 GHz
     - 101.5
     - 115.3
     - ``u_control.u_tap.data_shift[8]``

Every north input (all inputs but ``hw_*`` and ``rec_*``) reaches its first cell through about 140 um of M7, and some of the bank's inputs run far inside the bank. A Liberty pin holds such a wire as one lumped capacitance, so the timer gives the driver outside a later output than the extracted wire does, and the model more hold slack than the layout. Each model carries that difference as stated margin: for every input the specification's port driver was timed into the pin's extracted network and into the model's pin, and the lumped arrival's excess was added to the pin's hold constraints, rising and falling data apart, at each corner. The largest margins are 16.9 ps at SS and 13.1 ps at FF on the block's north inputs (``tdi``), 12.0 ps at SS on its west input ``hw_resource[261]``, and 5.5 ps at SS on the bank's ``fill_index[1]`` at 800 MHz, and 15.2 ps, 13.0 ps (``fill_data[248]``), 11.8 ps (``hw_resource[244]``) and 6.4 ps (``inv_clear``) at 1 GHz (run release-2.1). The tables ship beside the models as ``dsu_LEVEL_CORNER_margin.txt``. An integrator adds nothing by hand. The margins hold for the specification's driver; a neighbour that drives an input with a weaker cell sees a larger difference and must allow for it.

The models do not serve bounds that ignore clock latency. A setup arc counts the clock insertion inside the block up to the capturing register into its value, so a ``set_max_delay -ignore_clock_latency`` on a pin reads up to that insertion too much slack through the model: 279.2 ps on ``test_mode``, 271.7 ps on ``scan_en`` and 157.4 ps on ``trst_n`` at SS (all port bits compared with the flat block, ``make check-liberty-ports-all`` on the 800 MHz layouts of run release-2.1). ``test_mode`` is static and ``scan_en`` switches only in ``shift`` at 10 ns, where the block's modes time it against its budget; ``rst_n`` and ``trst_n`` are asynchronous. A chip that bounds ``trst_n``, ``test_mode`` or ``scan_en`` this way must time the bound on the block's netlist and extraction, or take the ``max_clock_tree_path`` of the pin's clock off the bound. ``rst_n`` reads within the flat block's figure, on the pessimistic side.

The bank's models are compared with flat timing of the bank in the same way, at 25 ports, two to five of each interface (``req_*``, ``rec_*``, ``miss_*``, ``fill_*``, ``inv_*``, ``bist_*`` and ``scan_*``) in both directions. The block's own synthesis, layout and sign-off time the banks through the bank's views, which the flow writes the same way with the same margin from its own extraction; against the flat bank they are at most 2.1 ps more optimistic, on the hold of ``fill_valid`` at SS (``make check-liberty-ports-bank-views`` on the 800 MHz layouts of run release-2.1).

Ports
-----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 16 12 60

   * - edge
     - ports
     - layers
     - placement
   * - west
     - ``hw_*`` (537)
     - M4, M6
     - over the spine, 1.08 um clear of the banks, 0.101 um apart. The control pins come first from the south, then lane by lane the mask bit, the 20 resource bits and the 12 sampler bits.
   * - east
     - ``rec_*`` (284)
     - M4, M6
     - over the spine, 0.190 um apart, in bit order from the south
   * - north
     - all others (466)
     - M7
     - every third M7 track (0.192 um) from x = 98.0 to 233.9 um. ``clk`` is on the track nearest x = 155.52 um, ``fill_*`` lie east of it, and ``miss_*``, ``axi_*``, the test access port, ``scan_*``, ``test_mode`` and ``rst_n`` west of it.

Each north pin keeps 0.872 um from the centre of every M7 supply strap. The north pins run down over the north banks on M7 to the spine, because the banks use every layer up to M6.

Every input was timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF. A budget is the delay outside the block, counted from the mean arrival of the named clock at the block's registers, and the block takes the rest of the period. Minimum delays are 0 at every port. The block expects no input to change before that mean arrival and changes no output before it. A neighbour that drives a pin more weakly, or loads it more heavily, uses part of the block's share and must be checked in flat timing with the block.

.. list-table:: Port budgets (constraints manual, Top port budgets)
   :header-rows: 1
   :widths: 34 10 20 16 20

   * - ports
     - edge
     - clock
     - budget (ps)
     - neighbour
   * - ``hw_valid``, ``hw_resource``, ``hw_sampler``, ``hw_mask``, ``hw_tag`` (in), ``hw_ready`` (out)
     - west
     - ``clk``
     - 500
     - shader's issue stage
   * - ``rec_ready`` (in), ``rec_valid``, ``rec_data`` (out)
     - east
     - ``clk``
     - 625
     - texture addresser
   * - ``miss_ready``, ``fill_valid``, ``fill_id``, ``fill_data`` (in), ``miss_valid``, ``miss_addr``, ``miss_id``, ``fill_credit`` (out)
     - north
     - ``clk``
     - 680
     - L1
   * - ``axi_phase`` (in)
     - north
     - ``clk``
     - 563 (45% of 1250)
     - register-interface master
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - north
     - ``axi_clk``, or ``clk`` in ``shift`` and ``capture``
     - 45% of that clock's period (1125 in ``func``)
     - register-interface master
   * - ``tms``, ``tdi`` (in), ``tdo`` (out)
     - north
     - ``tck``
     - 18000 (45% of 40000)
     - chip TAP controller
   * - ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)
     - north
     - ``clk``
     - 45% of the mode's period (4500 in ``shift``)
     - tester
   * - ``rst_n``, ``trst_n``
     - north
     - none
     - asynchronous
     - chip reset
   * - ``test_mode``
     - north
     - none
     - static
     - tester

``tdo`` is launched on the falling edge of ``tck``. The register-interface ports are timed from the mean arrival of the register-interface registers, not from that of the core's registers (see Clocks).

``rst_n`` and ``trst_n`` are bounded inside the block by one core period to their first register. ``rst_n`` also closes the ports through gates with no register on the way (see Resets). For the register-interface ready and valid outputs, the constraints bound that path by one core period plus the output's own budget, so that they fall within one core cycle at the pins.

Clocks
------

The block has two clock pins, ``clk`` (1250 ps, 10000 ps in ``shift``) and ``tck`` (40000 ps, asynchronous to ``clk``). The register-interface clock ``axi_clk`` is made inside the block by the integrated clock gate ``u_axi_clk_gate``, whose enable is ``axi_phase``. It rises on every other ``clk`` edge, in the phase of the master's clock, and runs through reset. In ``shift`` and ``capture``, ``test_mode`` opens the gate and the register interface runs on ``clk``.

Inside the block, ``clk`` runs from its pin through a buffer placed right under it, down the middle channel to a root buffer in the spine, and then through two branch buffers to one column buffer on each bank column. Each column buffer drives the clock pins of its north and south bank, and a delay line of three cells to the tree of the spine's registers nearest to that column. The register-interface clock gate hangs from the buffer of column 1 behind a line of two cells (floorplan manual, Clock distribution).

The targets check measured these arrivals at SS from the ``clk`` pin, with the sign-off command's extraction of the final layouts and without derates:

.. list-table:: Clock arrivals at SS (targets check, release-2.1)
   :header-rows: 1
   :widths: 40 22 22 16

   * - point
     - 800 MHz (ps)
     - 1 GHz (ps)
     - limit (ps)
   * - bank clock pins, all eight
     - 147.4 to 152.5
     - 146.3 to 151.1
     - 245, plan budget
   * - bank registers from the bank's own clock pin
     - 261.4 at most, 18.7 skew
     - 260.7 at most, 16.5 skew
     - 350, 80
   * - the top's own registers (4,153)
     - 373.6 to 425.2
     - 369.4 to 419.0
     - 
   * - register-interface registers (185)
     - 389.5 to 392.1
     - 385.6 to 388.1
     - 420
   * - any register of the block, the banks' included (41,761)
     - 425.2 at most
     - 419.0 at most
     - 595
   * - skew across the block
     - 51.5
     - 49.7
     - 100

The chip's tree should bring the neighbours' registers to the mean arrival of the block's registers as a whole, the banks' included, because that is the edge against which the neighbours launch and capture. The port budgets of the flow and of the sign-off command count from the mean of the top's own registers, because they see the banks only as timing views. The flat timing check links every register and prints both means:

.. list-table:: Mean clock arrival from the ``clk`` pin (ps, run release-2.1)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - registers
     - 800 MHz, SS
     - 800 MHz, FF
     - 1 GHz, SS
     - 1 GHz, FF
   * - the top's own, as the sign-off command counts them (figure ``clock_arrival_clk_func``)
     - 401.6
     - 241.8
     - 384.9
     - 231.3
   * - the top's own, flat timing check
     - 430.4
     - 258.2
     - 413.5
     - 247.6
   * - every register of the block, flat timing check
     - 419.0
     - 254.5
     - 416.9
     - 251.3
   * - a bank's registers from the bank's clock pin, sign-off of the bank
     - 243.0
     - 131.2
     - 242.8
     - 129.7

The flat timing check times the block with its full constraints and reads later means than the sign-off command, so figures from the two sources must not be mixed. Within one source, the block's mean lies 11.4 ps before the top's own at SS and 3.7 ps before it at FF at 800 MHz, and 3.4 and 3.7 ps after it at 1 GHz. That is inside the 20 ps of hold margin to which the flow repairs, and flat timing of the whole block passes in every mode with setup +54.4 ps at SS and hold +9.3 ps at FF at 800 MHz, and +2.2 ps and +9.5 ps at 1 GHz (run release-2.1).

The register-interface master's clock should be balanced to the register-interface registers, which the clock reaches 389.5 to 392.1 ps (800 MHz) or 385.6 to 388.1 ps (1 GHz) after the ``clk`` pin at SS (targets check, release-2.1), through the clock gate and the tree behind it. Its ports are timed from the mean arrival of those registers. The ``tms``, ``tdi`` and ``tdo`` budgets count from the mean arrival of the ``tck`` registers.

The ``tck`` tree reaches 58 registers, 5 of which take the falling edge. The targets check measured it on the final layouts at SS and FF, with the sign-off command's extraction and without derates. Its insertion counts from the ``tck`` pin, so the delay of the constraints' driver model at the port (47.9 ps at SS and 17.1 ps at FF at 800 MHz, 52.7 and 19.3 ps at 1 GHz) is left out. The same run read the arcs of the hand-off models at the pin's transition (131.2 and 55.9 ps at 800 MHz, 141.2 and 60.2 ps at 1 GHz):

.. list-table:: Insertion of the ``tck`` tree from the ``tck`` pin (ps, targets check, release-2.1)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 800 MHz, SS
     - 800 MHz, FF
     - 1 GHz, SS
     - 1 GHz, FF
   * - earliest register
     - 175.2
     - 94.0
     - 165.5
     - 88.8
   * - latest register
     - 181.6
     - 97.7
     - 173.8
     - 92.8
   * - mean
     - 177.2
     - 95.4
     - 167.4
     - 90.6
   * - skew
     - 6.4
     - 3.7
     - 8.3
     - 4.0
   * - ``min_clock_tree_path`` stated by the model
     - 171.2
     - 91.2
     - 160.7
     - 85.4
   * - ``max_clock_tree_path`` stated by the model
     - 182.8
     - 97.5
     - 174.3
     - 92.1

The models' arcs lie within 4.8 ps of the layout's earliest and latest registers at SS and within 3.4 ps at FF.

Register-interface phase
------------------------

``axi_phase`` must be high in the ``clk`` cycle before each rising edge of the master's clock, which is ``clk`` divided by two, and low in the other cycle. The register-interface ports are sampled on the ``clk`` edges that follow a cycle with ``axi_phase`` high. The block has no other reference for the phase, so ``axi_phase`` must follow the master's clock at all times, through reset and after scan. A divider without that reference could come out of reset in the opposite phase and leave about 85 ps for a transfer (design review, R8). ``axi_phase`` is timed in every mode with a budget of 563 ps. In ``shift`` and ``capture`` it has no effect.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - pin
     - resets
     - behaviour
   * - ``rst_n``
     - core and register interface
     - asynchronous assertion at the ports, which close at once. Inside, a two-stage synchronizer and a release register on ``clk`` give ``core_rst_n`` and ``axi_rst_n``, which every register takes synchronously.
   * - ``trst_n``
     - test access port only
     - sampled on ``tck`` by one retiming flop. It must be low across at least one rising edge of ``tck``, and the port is in Test-Logic-Reset from the second rising edge.

No scan flop of the kit has an asynchronous reset, so the core's resets act only on ``clk`` edges. ``clk`` must therefore run while ``rst_n`` is low, and ``rst_n`` must stay low across at least three rising edges of ``clk`` for the reset to reach every register. ``axi_phase`` must keep running through the reset. In ``test_mode`` the synchronizers are bypassed and both internal resets follow ``rst_n`` directly.

From the moment ``rst_n`` falls, ``hw_ready``, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``fill_credit``, ``rec_valid``, ``miss_valid``, ``axi_bvalid`` and ``axi_rvalid`` are low and ``fill_valid`` is ignored. A RUN_BIST request made before the fourth rising edge of ``clk`` after ``rst_n`` rises is discarded (interface specification, section Resets). A BIST that runs when ``trst_n`` alone is asserted goes on, and traffic, registers and the cache are not affected by ``trst_n``.

At power-up, the resets must be applied in this order:

1. ``clk``, ``axi_phase`` and ``tck`` running, ``test_mode`` and ``scan_en`` low, ``rst_n`` and ``trst_n`` low.
2. ``trst_n`` held low across at least two rising edges of ``tck`` before ``rst_n`` is released, because a test access port left in a random state could request BIST as the core leaves reset.
3. ``rst_n`` released together with the L1's side of the miss and fill channels, which must take the same reset (see Line requests and fills).
4. The shadow base registers written and an invalidate requested through ``COMMAND[0]``, which makes them active. The bases are zero after reset, and a half-wave accepted before the invalidate is requested is looked up with zero bases.

After ``rst_n`` rises, the block counts ``clk`` edges as follows:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - rising edge of ``clk`` after ``rst_n`` rises
     - event
   * - 1 to 3
     - the core is held in reset through the third edge
   * - 4
     - ``hw_ready`` can first be high in the cycle that ends at this edge. A half-wave offered in the first cycle is accepted, looked up as a miss and served.
   * - 6 or 7
     - the register interface's first transfer, on the first register-interface edge from the sixth on

Line requests and fills
-----------------------

The L1 serves line requests of 32 bytes. A request carries ``miss_addr``, the byte address of the line with bits [4:0] zero, and ``miss_id``, which is ``{bank[2:0], index[1:0]}``. Each bank has at most four requests outstanding and the block at most 32. The L1 holds a request from the edge that takes it until it sends the request's fill, and no two requests that the L1 holds, or that the block has made and the L1 has not yet taken, have one ID. The two sampler states in one 32-byte line are requested separately. The L1 may hold ``miss_ready`` low for as long as it needs.

The L1 has these duties:

* It answers every request with one fill of the aligned 32 bytes at ``miss_addr``, byte k on ``fill_data[8k+7:8k]``, with ``fill_id`` equal to the request's ``miss_id``. A partition that misses waits for its fill, and the records behind it wait in order.
* It holds the fill credits. Its counter starts at ``FILL_CREDITS`` = 4 when ``rst_n`` is released, it sends a fill only with a credit in hand, and each fill spends one.
* It sends at most one fill per cycle, with ``fill_valid`` high in each cycle that carries one. The fill channel has no ready.
* It takes the same ``rst_n`` as the block, so that no fill for a request made before a reset arrives after it (design review, R6 and S1).

The block returns one credit, by a one-cycle pulse on ``fill_credit`` in the second cycle after the fill, for every fill that it takes in. A fill whose ID names no request that the L1 holds is dropped and counted in ``FILL_DROP_COUNT``, and its credit is returned as well. The block sends no credits after reset. Fills are taken in order of arrival.

The block reads the descriptor and sampler heaps through these requests only. Both bases must be 32-byte aligned. Heap memory that changes without an invalidate may be returned old or new. Software must therefore request an invalidate after changing a heap or a base (the specification, Invalidate).

Registers
---------

The register interface is an AXI4-Lite slave with 32-bit data and a 12-bit byte address, clocked at half the core rate. It takes one write and one read at a time. Access to an address outside the map returns SLVERR. Bits and rules are given in the specification, Register interface and Invalidate.

.. list-table::
   :header-rows: 1
   :widths: 18 28 14 40

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x0D5B0100
   * - 0x004
     - ``STATUS``
     - RO
     - invalidate busy, BIST busy, done and failed, input open
   * - 0x008
     - ``COMMAND``
     - WO
     - start an invalidate, clear the event counters
   * - 0x010 to 0x01C
     - ``RESOURCE_BASE_LO``, ``_HI``, ``SAMPLER_BASE_LO``, ``_HI``
     - RW
     - shadow bases, active after the next invalidate
   * - 0x020 to 0x02C
     - ``ACTIVE_*``
     - RO
     - the active bases
   * - 0x030, 0x034
     - ``BIST_FAIL_LO``, ``BIST_FAIL_HI``
     - RO
     - the 40 BIST result bits
   * - 0x040 to 0x05C
     - ``HALFWAVE_COUNT`` to ``STALL_COUNT``
     - RO
     - eight 32-bit event counters

Test access
-----------

The test access port follows IEEE 1149.1, with the departures stated in the interface specification (section Test access port), with a 4-bit instruction register and the instructions ``IDCODE`` (0001, captures 0x1D5B0001), ``RUN_BIST`` (0010), ``BIST_RESULT`` (0011) and ``BYPASS``. ``tdo`` is driven low outside Shift-DR and Shift-IR, because the block has no three-state port. A chip-level scan of several TAPs must take that into account.

BIST runs March C- on all 40 memories at once at 800 MHz, 641 cycles for the 64-word memories (design plan, Test). The block closes ``hw_ready`` and drains its traffic before it starts, and opens again at the end. Scan has 16 chains of 2,576 to 2,578 flops at both grades, shifted at 100 MHz with ``test_mode`` and ``scan_en`` high (scan shift check, run release-2.1). In functional use both are held at 0.

Power
-----

The block is supplied at 0.7 V from bumps at 50 um pitch over its whole area, VDD and VSS alternating in a checkerboard: 7 by 7 bumps from 5.52 um in the 311.04 um square, 25 for VDD and 24 for VSS, each with a 16 um pad. A pad in the outer row or column reaches 2.48 um past the block edge. In the abstract, VDD and VSS are pins on the M9 straps, which are 2.0 um wide and run north to south, eight periods of 6.25 um to each bump pitch, so that every bump has straps of its own net under its pad. The drop analysis feeds each bump at the M9 straps of its own net under its pad, at 201 points for VDD and 198 for VSS, with ideal supplies (floorplan manual, Power grid).

The static drop limit is 3% from the bumps to any cell, at 1.25 times the peak. The peak is every bank in BIST at once, with each memory at its budget (design plan, Power). The limit is split into 2.0% in the block grid and 1.0% in the bank grid at 800 MHz, and 1.9% and 1.1% at 1 GHz. The analysis counts each memory at 1.25 times its budget (3.0, 1.25 and 0.625 mW) and the logic at the activity of the uniform workload. At the top, each bank is a load of 31.0 mW at 800 MHz and 38.5 mW at 1 GHz, the power of its own sign-off (run release-2.1). Drop at the chip level above the bumps is not included.

.. list-table:: Static drop (estimate, memories by budget, run release-2.1)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - part
     - 800 MHz, VDD
     - 800 MHz, VSS
     - 1 GHz, VDD
     - 1 GHz, VSS
   * - block grid, worst anywhere (rows below the north banks), sign-off ``ir``
     - 1.39%
     - 1.22%
     - 1.73%
     - 1.56%
   * - block grid, at the supply pins of the worst bank, targets check
     - 0.80% (``u_bank3``)
     - 0.75% (``u_bank6``)
     - 1.00% (``u_bank3``)
     - 0.94% (``u_bank6``)
   * - bank grid, sign-off ``ir``
     - 0.81% (5.65 mV)
     - 0.61% (4.24 mV)
     - 1.00% (7.03 mV)
     - 0.75% (5.28 mV)
   * - bumps to a bank cell, limit 3%, targets check
     - 1.61%
     - 1.36%
     - 2.00%
     - 1.69%

Power was measured at TT with the sign-off command's power check, which takes its activity from a bench run on the final netlist and its parasitics from extraction. A block run counts each bank at the fixed figure of the bank's own run, so each block figure in another mode is the spine of a block run plus eight times a bank run in the same mode and window (``make power-modes``, run power-modes). Every bank runs the same March C- and sees the same idle traffic, so the eight banks are taken as equal. The figures are estimates, because the memories have a single typical Liberty and the activity comes from a simulation without cell delays, which leaves out glitch power.

The table below was measured on the 800 MHz layouts of release 1.0 (runs release-1.0 and power-modes) and was not measured again on the layouts of release 2.1, whose sign-off reads 260.5 mW for the block in ``func`` at 800 MHz and 324.2 mW at 1 GHz, with 31.0 and 38.5 mW a bank (run release-2.1).

The memory Liberty charges a fixed energy on every clock edge, whether the memory is accessed or not, and each bank run adds the memory budgets at 1.25 times (3.0, 1.25 and 0.625 mW, 6.75 mW a bank). The memory power is therefore nearly the same in every mode that runs ``clk`` at 800 MHz, and the modes differ only in their logic. The bank has no ``tap`` mode, so its idle figure was taken in mode ``func``, which has the same clocks.

.. list-table:: Power at TT, measured
   :header-rows: 1
   :widths: 12 30 10 10 10 10 18

   * - mode
     - bench run and window
     - block
     - memories
     - logic
     - clock
     - run
   * - ``func``
     - ``workload_uniform``, whole run
     - 251.6 mW
     - 214.2 mW
     - 26.5 mW
     - 11.0 mW
     - release-1.0
   * - ``mbist``
     - ``tap_bist``, 10,180 to 10,975 ns (first ``RUN_BIST``, all eight banks in March C-)
     - 246.4 mW
     - 214.6 mW
     - 21.5 mW
     - 10.3 mW
     - power-modes
   * - ``tap``, also idle
     - ``tap_bist``, 3,800 to 9,600 ns (the TAP shifts ``IDCODE``, ``BYPASS`` and ``BIST_RESULT``, no traffic)
     - 245.3 mW
     - 214.1 mW
     - 20.9 mW
     - 10.3 mW
     - power-modes

The spine draws 8.8 mW in ``func`` and 5.9 mW in both ``mbist`` and ``tap``. A bank draws 30.35 mW in ``func``, 30.06 mW in ``mbist`` and 29.92 mW when idle.

The static drop was also measured at the BIST peak with the activity of the ``mbist`` window. The block run loads each bank with its ``func`` figure of 30.35 mW, which is above its 30.06 mW in BIST.

.. list-table:: Static drop in ``mbist``
   :header-rows: 1
   :widths: 40 18 18 24

   * - part
     - VDD
     - VSS
     - run
   * - block grid, worst anywhere, limit 2%
     - 1.62% (11.3 mV)
     - 1.52% (10.6 mV)
     - power-modes
   * - bank grid, limit 1%
     - 0.81% (5.66 mV)
     - 0.61% (4.25 mV)
     - power-modes

The bench has no scan run, so the sign-off command cannot measure ``shift`` or ``capture``. The figures below are vectorless estimates from the static timer on the sign-off netlists and extraction (``make scan-power``, run power-modes). Every scan flop output and every ``scan_in`` port toggles once in two clock cycles (activity 0.5, duty 0.5), all other inputs are held, ``test_mode`` is high, and ``scan_en`` is high for shift and low for capture. The memories are counted by their Liberty alone, without the budgets of 6.75 mW a bank, which would add 54 mW for the block. The capture figure is the power of capture cycles at that activity, not an average over a pattern, which shift dominates. The timer groups the clock tree differently from the sign-off check, so only the totals compare with the measured table.

.. list-table:: Power at TT, scan estimate
   :header-rows: 1
   :widths: 14 26 15 15 15 15

   * - mode
     - clock
     - block
     - memories
     - logic
     - clock tree
   * - ``shift``
     - ``clk`` at 100 MHz
     - 43.1 mW
     - 24.6 mW
     - 17.0 mW
     - 1.4 mW
   * - ``capture``
     - ``clk`` at 800 MHz
     - 308.1 mW
     - 160.7 mW
     - 136.0 mW
     - 11.4 mW

Power in reset was not measured, and no drop was analysed in ``tap``, ``shift`` or ``capture``.

Assumptions
-----------

The block was signed off on these assumptions about its surroundings:

* ``clk`` is 800 MHz in functional use and 100 MHz in scan shift, and the chip's tree balances the neighbours to the block's mean register arrival.
* ``axi_phase`` comes from the same source as the master's clock and follows it at all times, reset included.
* ``tck`` is at most 25 MHz and is asynchronous to ``clk``.
* Each input is driven as a ``BUFx2_ASAP7_75t_R`` drives it, each output sees at most 10 fF, and the neighbours stay within the port budgets, with minimum delays of 0.
* ``rst_n`` is common to the block and the L1's side of the miss and fill channels and held low across at least three ``clk`` edges with ``clk`` running. ``trst_n`` is low across two ``tck`` edges before ``rst_n`` is released.
* The L1 keeps the credit and reuse rules of Line requests and fills.
* Senders on every valid/ready channel hold their payload stable while valid is high and ready is low. A half-wave with an empty mask gives no record, and the receiver must not wait for one.
* ``test_mode`` and ``scan_en`` are held at 0 in functional use, and ``test_mode`` is static in every mode.
* The supply is fed at the bumps listed above, and the chip's own drop up to the bumps is budgeted outside the 3%.

Open items
----------

These figures were not measured, or rest on estimates:

* power in ``shift`` and ``capture``, which are vectorless estimates, and power in reset, which was not measured
* dynamic drop, since only static drop was analysed
* the ``tck`` insertion that the hand-off models state, which lies below the insertion measured on the layout (see Clocks)
* power, drop and every timing path through a memory, which rest on the memories' single typical Liberty, derated by 10% at every corner, and on their power budgets
* the carry of an event counter from its low to its high 16 bits, which no bench run reaches (testbench manual, Not checked)
