Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below came with a failing case, and the plan was fixed before the RTL was written. A second reading of the plan added S1 to S5, the first RTL added E1, the functional change of release 1.2 added C1, the scan fault that release 1.2 brought added L1, and the review of the 1 GHz speed grade added G1 to G4, and a reading of the RTL, constraints and sign-off configuration of release 2.0 added F1 to F4. The last column names the bench run, model or flow run that covers the case. Bench runs are named by their ``+test`` plusarg (see the testbench manual).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Both ways of a set pinned by queued partitions, a third partition waiting for a way, and younger hits pinning both ways again behind it: the bank and then the block stop.
     - high
     - While a queued partition waits for a way, the bank takes no new lookup.
     - bench ``misses`` (fill Y held back); tag-pipeline model, deadlock check
   * - R2
     - The tag of an evicted line stays readable until the fill, so a lookup of the old line hits a way that now holds another line.
     - high
     - The new tag is written at allocation and marked pending.
     - bench ``misses`` (lookup of A between miss C and fill C); tag-pipeline model, data invariant
   * - R3
     - One request credit and a registered take give a partition every three cycles and a record every two from one bank; a lone bank's miss can be granted twice.
     - high
     - Four request credits and FIFO entries per bank, the take loads the bank output register in its own cycle, a miss request is one pulse against one credit.
     - bench ``workload_uniform`` (every half-wave on one handle), ``divergent`` (four pairs in one bank), the bench's L1 model (no ID reused while outstanding)
   * - R4
     - The input stage takes the next half-wave only after the current one is dispatched, so the peel idles every other cycle.
     - high
     - Two-entry input skid with ``hw_ready`` from a flip-flop; the compare stage loads the next half-wave in the cycle its last partition leaves.
     - figures ``hit_stream_cycles`` and ``peel_stream_cycles`` against their limits
   * - R5
     - A half-wave accepted in the cycle an invalidate is written looks up in the middle of the clear.
     - medium
     - The drain closes the input first and waits for every stage and bank to empty.
     - bench ``invalidate`` (write in the acceptance cycle and the cycle after)
   * - R6
     - An ID reused after a reset of the DSU alone receives the old request's fill; a fill at the reset edge loses its credit.
     - high
     - The L1 end is reset by ``rst_n``; ``fill_valid`` is ignored in reset; credits are held by the L1 from reset (see S1).
     - bench ``reset`` (four misses outstanding per bank, fills due across the reset); message model
   * - R7
     - Valid bits in the tag memories survive a reset during BIST, so a lookup after reset hits the March pattern.
     - high
     - Valid, pending and LRU bits are flip-flops with synchronous reset, cleared by reset, invalidate and the end of BIST.
     - bench ``bist_reset`` (reset mid-BIST, then a matching handle must miss); four-state reset check
   * - R8
     - A divider without a phase reference can run in the opposite phase to the master's clock after reset or scan, leaving 85 ps for every transfer.
     - high
     - ``axi_phase`` enables the clock gate that makes the register-interface clock, every cycle and through reset; AXI ready outputs are low from the moment reset asserts.
     - bench ``reset`` (release at both phases, write in the first AXI cycle); ``axi_phase`` timed in every mode
   * - R9
     - RUN_BIST during an invalidate's clear starts the March while clear writes reach the memories, and the invalidate reopens the input during the March.
     - medium
     - Traffic control serializes invalidate and BIST and owns the input gate.
     - bench ``tap_bist`` (RUN_BIST inside an invalidate, invalidate in mid-March)
   * - R10
     - One column of five macros does not fit the bank's height with halos.
     - high
     - Macros along both long edges, descriptor memory nearest the spine edge.
     - CI floorplan check; early sign-off on the placed bank
   * - R11
     - A 30 um spine cannot carry the west-to-east buses on M4 and M6.
     - high
     - Spine of about 50 um, block side of about 340 um. Built at 51.84 um with a side of 311.04 um, with the record merge kept column by column along the spine and half of the strap via stacks in the spine.
     - first global route of the top (runs ``top-merge``, ``top-signoff-2``: no M4 or M6 edge over capacity in the spine; ``top-signoff-3``, with the clock trunk's wide wires on M6 and M7: one M4 edge one track over, none on M6, and detailed routing ends clean)
   * - R12
     - Spine flops cut by area near each bank give chains 11% apart.
     - medium
     - Spine scan flops ordered west to east and cut into 16 runs of equal count.
     - floorplan check on the placed top; shift simulation through all 16 chains of the final netlist (2,571 to 2,573 flops, 0.08%)
   * - S1
     - Credits pulsed after reset are lost when the L1 leaves reset later than the DSU, and the first miss then never gets its fill.
     - high
     - The L1 holds ``FILL_CREDITS`` = 4 from reset; the DSU pulses a credit only for a fill taken in.
     - message model (its self-test shows the pulsed scheme losing credits); the bench's L1 model counts credits and fails on a pulse with no fill
   * - S2
     - The place of a 16-byte sampler state within a 32-byte fill was not fixed, so odd handles could get the wrong half.
     - high
     - Fills return the aligned 32 bytes; bases are 32-byte aligned; the bank takes the half by handle bit 0.
     - every bench run with misses uses odd and even sampler handles against an L1 model that returns aligned lines
   * - S3
     - A half-wave with no active lane stops the peel, or is dropped without a defined outcome.
     - medium
     - It takes one peel cycle and gives no record.
     - bench ``divergent`` (empty half-waves between others)
   * - S4
     - Scan cannot control the tag comparators, whose inputs come from memories, and BIST bypasses them, so a stuck comparator bit escapes test.
     - medium
     - In test mode each memory wrapper returns an observation register that captures the memory's inputs.
     - unit bench of the wrappers' test path; scan shift simulation of the final netlists; no fault simulation of the comparators has been run
   * - S5
     - A base written in two halves around a running invalidate becomes active half old and half new, or a second invalidate is merged and lost.
     - medium
     - Base and invalidate writes return SLVERR while an invalidate is requested or running; busy is set before the write response.
     - bench ``invalidate`` (SLVERR rules, busy on the response)
   * - E1
     - The take decides two cycles before its record reaches the east buffer, so a two-entry buffer without ``rec_ready`` in the take gives two records every three cycles.
     - medium
     - The east buffer has three entries, counted by credits.
     - figure ``hit_stream_cycles``
   * - C1
     - A counter that wraps at 2\ :sup:`32` reads as a small count after a long run, so profiling software cannot tell a wrap from a quiet interval.
     - medium
     - The counters saturate at 0xFFFF_FFFF until ``COMMAND[1]`` clears them (release 1.2, a metal-only change on spare cells).
     - counter unit bench (hold at the maximum, clear from it, an event in the clear cycle, no wrap from 0xFFFF_FFFE, the split of the halves), the one-step proof of a counter's next state, both failing on the release 1.1 counters; sign-off of the changed block
   * - L1
     - A flop that a metal-only change wires into a scan chain, chosen by distance alone, can join a link whose neighbours are on another clock branch. The chain then crosses a branch without a lockup latch, and shift holds only by the skew between the branches (release 1.2: the fill counter's flag between two ``axi_clk`` flops, +11.9 ps of hold at FF).
     - medium
     - A changed flop joins only a link whose two flops are on its own branch (release 1.3), and every chain is checked for a latch at each crossing at both levels.
     - lockup check at both levels (checks manual, Lockup latches), failing on release 1.2's block and passing on release 1.1's; sign-off of the changed block
   * - G1
     - At 1 GHz ``fill_valid`` still enables the 256-bit fill register at the end of about 140 um of M7 over the banks, where no cell can stand. The north budget stays 680 ps, which leaves 1000 - 680 - 40 - 42 = 238 ps, and the path, which used about 384 ps at 800 MHz, misses by about 146 ps whatever the sizing.
     - high
     - Every north input meets its first flip-flop with no logic ahead (the fill data register loads every cycle and the valid is registered beside it), and every north output leaves from a flip-flop behind only the reset gate. ``miss_ready`` goes straight to a flip-flop too, and ``miss_valid`` is withdrawn for the cycle after each transfer, which allows one line request in two cycles. Repeaters go in the middle north channel only if the wire alone still misses. The 680 ps budget stays.
     - first placement of the grade (``fill_valid`` -216.3 ps placed, -56.4 ps at global route); setup on every ``fill_*`` and ``miss_*`` port and hold at FF on their registers in the sign-off of ``dsu_top_1ghz``; spine unit bench (credits two edges after a fill, fills through a reset, requests held while ``miss_ready`` is low and withdrawn after each transfer); bench ``misses``
   * - G2
     - A stage on the bank's request input makes the request credit loop five cycles on four credits, so one bank takes four partitions in five cycles; the bench's uniform stream to one bank takes about 1,290 cycles against 1,035, while its latency still reads 12 of 12. A stage in the gather puts three east entries on a four-cycle loop.
     - high
     - The hit path has one edge to spend (11 of 12, 1,034 of 1,035 cycles). A stage inside a credited loop brings one more credit and entry with it, the announce-to-take loop stays one cycle, and a stage goes in only where a placed report shows a path that sizing and threshold voltage cannot close.
     - figures ``hit_stream_cycles`` and ``peel_stream_cycles`` of the locked bench after every RTL change (``workload_uniform`` sends every half-wave to one bank, ``divergent`` four pairs); no stage was added to the hit path in the grade
   * - G3
     - In ``capture`` the register interface runs on ``clk``, so its ports (45% of 1.0 ns) and its read decode are timed at 1.0 ns. Release 1.3's worst capture path, ``axi_araddr[2]`` into ``read_data[6]``, used 559 ps of 647.5, and at 1 GHz has 1000 - 450 - 40 = 510 ps.
     - high
     - The read decode starts from a registered address, in logic, with no timing exception.
     - first placement of the grade (-240.8 ps placed, +5.0 ps at global route); setup in ``capture`` in the sign-off of ``dsu_top_1ghz``; control unit bench ``read_pipeline``; scan capture check on the grade
   * - G4
     - Scaled by 1.25, the 800 MHz drops give 1.01% in the bank against a 1.0% share and 2.16% in the block grid against 2.0%. Keeping that split would force the bank's M5 and M6 straps, which share tracks with routing in a fixed outline, to grow for 0.01%.
     - medium
     - The split becomes 1.1% in the bank and 1.9% in the block grid, and the block's M8 and M9 straps, which carry power only, are designed again for the current.
     - static drop of both levels in the sign-off of ``dsu_bank_1ghz`` and ``dsu_top_1ghz``; bumps to a bank cell in the targets check on the grade, against 3%
   * - F1
     - ``rst_n`` low across exactly three or four rising edges of ``clk`` rises while the register interface's release register is still set, because the synchronized reset reaches it only at the third edge of the low phase. The ports follow the raw reset open with their state from before the reset: a waiting response is shown again, and transfers offered through the reset are taken and then wiped by the synchronized reset, so a read is never answered.
     - high
     - The raw reset clears the release register too, at the first register-interface edge of its low phase, and the synchronized reset holds it clear until it is released itself, so the ports open at the sixth or seventh edge after any reset of three edges or more.
     - control unit bench ``short_reset`` (three to six edges low, both phases of ``axi_phase``, a response waiting, transfers offered through the reset, idle), failing on the release 2.0 RTL; four-state reset check; sign-off of both grades
   * - F2
     - A bank sets a line-request slot busy at its allocation edge but writes its handle, way and kind one edge later. A fill with that slot's ID judged in between takes the previous request's line, frees the slot, and leaves the new request's real fill to be dropped, so its partition's record never leaves and every later record, invalidate and BIST drain waits behind it.
     - high
     - A slot is reserved at allocation, which keeps the allocator off it, and busy from the edge that writes its fields. Fills read only busy slots, so a fill before then is dropped, and a fill after it answers the request that its ID names.
     - bank unit bench ``early_fill`` (a fill swept over 13 cycles after the request and over every slot, for a descriptor and a sampler state), failing on the release 2.0 RTL; sign-off of both grades
   * - F3
     - The crossing entry that waives the raw ``rst_n`` names no register and no mode, so it waives every path from ``rst_n`` in every mode, including any added later, while its reason holds only for the port gates' acceptance registers. The ``test_mode`` bypass was also mapped to a cell whose consensus term gave ``rst_n`` a path into every synchronous reset in ``func``.
     - medium
     - The entry names the acceptance registers and the release register, in ``func``, ``mbist`` and ``tap``. The bypass is built from kept gates that ``test_mode`` low closes.
     - crossing check of ``dsu_top`` and ``dsu_top_1ghz`` with the narrowed entry
   * - F4
     - The hand-off's constraints source the sign-off installation's helper for every port budget, so chip integration without it reads no input or output delay, and the reference register is chosen inside that helper from the layout.
     - medium
     - The hand-off carries, for each level, grade, mode and corner, the constraints that sign-off's timing session held, in ps, with every budget resolved against sign-off's reference register.
     - hand-off constraints check at both levels of both grades (checks manual), failing on the project's own mode constraints
   * - F5
     - A fill with the ID of a line request that the L1 had not yet taken was taken as that request's answer and freed the bank's slot while the request still waited in the bank's send queue or in the miss arbiter. The slot, and with it the ID, could then go to the next miss, so the L1 could hold two requests with one ID and its answer to one filled the other's way. Once the early-answered request had left the bank, nothing counted it, so the drain of an invalidate or BIST ended while the L1 still held it.
     - high
     - The fill path keeps a record of the IDs that the L1 holds, set from the arbiter's transfer and cleared by the fill that answers it, and passes a fill to its bank only for a held ID. Every other fill is dropped and counted at the spine, with its credit returned, so a bank's slot stays outstanding until the L1 has answered the request that it took.
     - block unit bench ``lines`` (early fills for every ID of the bank 0 to 12 edges after the request, a second miss at several spacings, descriptor and sampler slots, an invalidate while the L1 holds a request), failing on the RTL of commit b855f23; spine unit bench ``early_fills`` and ``drop_timing``; sign-off of both grades
