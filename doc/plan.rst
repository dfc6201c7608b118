Design plan
===========

The DSU sits in each compute unit between the shader's issue stage (west) and the texture addresser (east), with the L1 across the compute unit (north). It is built in ASAP7 at 800 MHz, signed off at SS, 0.63 V, 100 C for setup and at FF for hold. It has two levels: the top, ``dsu_top``, which holds the spine logic, and the bank, ``dsu_bank``, hardened once and placed eight times.

Modules
-------

Spine (``rtl/spine``):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - module
     - function
   * - ``dsu_top``
     - the block; instantiates the spine units and the banks ``u_bank0`` to ``u_bank7``
   * - ``dsu_input_skid``
     - two-entry skid buffer of the 535-bit half-wave; ``hw_ready`` from a flip-flop
   * - ``dsu_peel``
     - compare stage (half-wave being peeled, 16 x 16 equality matrix) and the one-cycle peel loop
   * - ``dsu_dispatch``
     - dispatch register, four request credits for each bank
   * - ``dsu_order_table``
     - 16 entries of bank number in issue order
   * - ``dsu_gather``
     - record counts per bank, the take, the 282-bit AND-OR merge (one ``dsu_merge_column`` for each column of banks, chained west to east and kept whole by synthesis) and the east output buffer
   * - ``dsu_miss_arbiter``
     - one buffered request per bank, round-robin, address formation, two-entry output queue whose head register drives the north ports, with ``miss_ready`` registered and one idle cycle after each request taken
   * - ``dsu_fill_path``
     - fill registers at the spine centre, loaded in every cycle, record of the IDs that the L1 holds, broadcast of the fills that answer them, credit return
   * - ``dsu_axi_regs``
     - AXI4-Lite slave, bases, command, status, counters, read decode from a registered address
   * - ``dsu_traffic_ctrl``
     - input gate, drain, invalidate and BIST sequencing
   * - ``dsu_tap``
     - IEEE 1149.1 TAP
   * - ``dsu_bist_ctrl``
     - BIST start and result collection
   * - ``dsu_clock_reset``
     - register-interface clock gate with ``axi_phase`` and test bypass, reset synchronizers
   * - ``dsu_event_counters``
     - the eight event counters

Bank (``rtl/bank``):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - module
     - function
   * - ``dsu_bank``
     - the partition
   * - ``bank_req_fifo``
     - four-entry request FIFO, credit return
   * - ``bank_tag_pipe``
     - tag lookup, valid, pending and LRU bits, miss queue, replay, line requests, fill handling
   * - ``bank_tag_compare``
     - compare and victim choice of one tag array, used for resources and samplers
   * - ``bank_decoder``
     - two-stage decoder of descriptor and sampler state
   * - ``bank_out_queue``
     - in-order record queue, depth ``OUTPUT_QUEUE_DEPTH``, and the bank output register
   * - ``bank_bist_seq``
     - March C- on the bank's five memories
   * - ``mem_rf_32x46``, ``mem_rf_64x64``, ``mem_ram_64x256``
     - memory wrappers with the BIST multiplexer and the test-mode observation register

Shared cells (``rtl/common``): ``cell_clock_gate`` (integrated clock gate with test enable), ``cell_sync`` (two-stage synchronizer), ``cell_retime`` (one retiming flip-flop), ``cell_lockup`` (scan lockup latch).

Bank ports
----------

Every bank port is registered inside the bank, except ``clk``, ``rst_n``, the test controls and ``rec_take``, which loads the bank output register in the cycle that the spine decides it.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronized reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the bank's two scan chains
   * - ``req_valid``
     - in
     - 1
     - a partition, sent only with a credit
   * - ``req_resource``, ``req_sampler``
     - in
     - 20, 12
     - its handles
   * - ``req_lanes``, ``req_tag``, ``req_last``
     - in
     - 16, 7, 1
     - carried into the record
   * - ``req_credit``
     - out
     - 1
     - pulse: one request left the FIFO
   * - ``rec_announce``
     - out
     - 1
     - pulse: one record was written to the output queue
   * - ``rec_take``
     - in
     - 1
     - load the output register from the queue head in this cycle
   * - ``rec_data``
     - out
     - 282
     - the output register
   * - ``miss_valid``
     - out
     - 1
     - pulse: one line request, sent only with the miss credit
   * - ``miss_sampler``, ``miss_handle``, ``miss_index``
     - out
     - 1, 20, 2
     - line kind (1 for a sampler state), handle, slot
   * - ``miss_credit``
     - in
     - 1
     - pulse: the spine has passed the buffered request on
   * - ``fill_valid``, ``fill_index``, ``fill_data``
     - in
     - 1, 2, 256
     - a fill for this bank
   * - ``fill_dropped``
     - out
     - 1
     - pulse: a fill with no outstanding request was dropped
   * - ``inv_clear``
     - in
     - 1
     - pulse: clear every valid bit
   * - ``inv_idle``
     - out
     - 1
     - nothing queued, in flight or outstanding in the bank
   * - ``bist_start``
     - in
     - 1
     - pulse: run March C- on the five memories
   * - ``bist_busy``, ``bist_fail``
     - out
     - 1, 5
     - sequencer running; sticky fail bit per memory, cleared at the start

Pipeline and latency
--------------------

A hit passes the following registers. Edge 0 is the edge at which the half-wave is accepted. The figure ``hit_latency_cycles`` counts edges from there to the edge at which the record is accepted at the east port.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - edge
     - level
     - register written
   * - 0
     - spine
     - input skid buffer
   * - 1
     - spine
     - compare stage: the half-wave and its equality matrix
   * - 2
     - spine
     - dispatch register (first partition) and ordering entry
   * - 3
     - bank
     - request FIFO
   * - 4
     - bank
     - tag memories capture the set index
   * - 5
     - bank
     - tag compare done; descriptor and sampler-state memories capture ``{set, way}``
   * - 6
     - bank
     - RAM data register
   * - 7
     - bank
     - decode stage 1
   * - 8
     - bank
     - decode stage 2, which is the output queue's input stage; ``rec_announce`` follows
   * - 9
     - bank
     - bank output register, loaded by the spine's take
   * - 10
     - spine
     - east buffer; ``rec_valid`` rises
   * - 11
     - spine
     - record accepted with ``rec_ready`` high

The uncontended latency is 11 edges against the specification's 12. The take is decided in the cycle after edge 8 from the spine's registered counts and the bank's announcement of that cycle, and it loads the bank output register at edge 9.

Throughput
----------

Every channel between spine and bank is sized for its round trip, so that one bank alone takes a partition and returns a record every cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - channel
     - size
     - round trip
   * - request credits per bank
     - 4
     - dispatch at edge 2, FIFO at 3, leaves for the tag stage at 4, ``req_credit`` at 5, usable at 6
   * - east buffer
     - 3 entries
     - take decided in cycle t, bank output register at t+1, east buffer at t+2, credit back when it leaves at t+3
   * - miss credit per bank
     - 1
     - misses are not on the throughput path; the spine buffers one request per bank
   * - fill credits (held by the L1)
     - 4
     - fill registers at the spine centre, broadcast in the next cycle, credit pulse in the second cycle after the fill

The plan's two-entry east skid buffer cannot sustain one record per cycle, because the take is decided two edges before its record reaches the buffer and ``rec_ready`` (625 ps into the cycle) is too late to enter the take. Three entries, counted by credits, remove the gap (design review, E1).

Clocking
--------

``clk`` enters on the north edge above the middle channel, runs down the channel to the spine centre, and is spread along the spine to the eight bank clock pins and to the spine's own registers. ``axi_clk`` is ``clk`` gated by ``axi_phase`` in an integrated clock gate, so it rises at every other ``clk`` edge in the phase of the master's clock (see the constraints manual). ``tck`` is a separate tree from its north pin to the test access port.

.. list-table:: Clock insertion budget
   :header-rows: 1
   :widths: 40 20 40

   * - segment
     - budget (ps)
     - note
   * - block pin to a bank clock pin
     - 245
     - about 175 um down the channel and up to 170 um along the spine
   * - bank clock pin to a bank register
     - 350
     - the specification's limit inside a bank
   * - block pin to any register
     - 595
     - the specification's limit, so the spine's own registers are balanced to the banks' leaves
   * - block pin to an ``axi_clk`` register
     - 420
     - the specification's limit, so the register interface sits near the clock entry
   * - skew inside a bank
     - 80
     - 
   * - skew across the block
     - 100
     - 

Power
-----

The static drop limit of 3% at 1.25 times peak is shared as 1.0% in the bank grid and 2.0% in the block grid, because the two drops add. Peak is every bank in memory BIST at once, with each memory at its budget (2.4 mW for a 64x256, 1.0 for a 64x64, 0.5 for a 32x46), so 5.4 mW of memory per bank and 43.2 mW in the block before the 1.25 factor. The grid and the drop figures are in the floorplan manual.

Test
----

Scan uses 16 chains. Each bank has two chains of equal length. The spine's scan flip-flops are ordered west to east by placement and cut into 16 runs of equal count, and run k is joined to chain k mod 2 of bank k div 2, with a lockup latch wherever a chain crosses into a bank or onto another clock branch. The longest chain is within 2% of the shortest. TAP registers are not scanned. In ``test_mode`` the register-interface clock is taken from ``clk``, the reset synchronizers are bypassed, and each memory wrapper returns an observation register in place of the memory's read data.

March C- runs at 800 MHz on all 40 memories at once, one operation a cycle, with solid backgrounds: 10 operations per word, 641 cycles for the 64-word memories. The 32-word memories take part only while the address is below 32. ``BIST_RESULT`` reads the 40 fail bits and the done flag through the TAP.

Freeze
------

The RTL was frozen once both levels had reached GDS and a full sign-off run. A later change to it needs a reason from a sign-off report, a review or a failing test. The outlines follow from the first synthesis with a six-entry output queue at 53% utilisation: the bank has 2,216 um2 of cells and 2,228.5 um2 of memories, which gives 64.80 x 129.60 um (8,398.1 um2) at 52.9%, and the block is 311.04 x 311.04 um (96,745.9 um2), four bank widths and a 51.84 um spine (see the floorplan manual).
