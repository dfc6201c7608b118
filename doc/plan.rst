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
     - record counts per bank, the take, the 282-bit AND-OR merge and the east output buffer
   * - ``dsu_miss_arbiter``
     - one buffered request per bank, round-robin, address formation
   * - ``dsu_fill_path``
     - fill register at the spine centre, broadcast, credit return
   * - ``dsu_axi_regs``
     - AXI4-Lite slave, bases, command, status, counters
   * - ``dsu_traffic_ctrl``
     - input gate, drain, invalidate and BIST sequencing
   * - ``dsu_tap``
     - IEEE 1149.1 TAP
   * - ``dsu_bist_ctrl``
     - BIST start and result collection
   * - ``dsu_clock_reset``
     - register-interface clock divider with ``axi_phase`` and test bypass, reset synchronizers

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
   * - ``bank_decoder``
     - two-stage decoder of descriptor and sampler state
   * - ``bank_out_queue``
     - in-order record queue, depth ``OUTPUT_QUEUE_DEPTH``, and the bank output register
   * - ``bank_bist_seq``
     - March C- on the bank's five memories
   * - ``mem_rf_32x46``, ``mem_rf_64x64``, ``mem_ram_64x256``
     - memory wrappers with the BIST multiplexer and the test-mode observation register

Shared cells (``rtl/common``): ``cell_clock_gate`` (integrated clock gate with test enable), ``cell_sync`` (two-stage synchronizer), ``cell_clock_mux`` (test bypass of a clock), ``cell_lockup`` (scan lockup latch).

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
