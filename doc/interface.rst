Interface specification
=======================

The descriptor and sampler unit (DSU) receives half-waves of texture requests, looks up the resource descriptor and sampler state that each distinct pair of handles names, and returns one decoded record for each pair, in issue order. This document states what is seen at the ports and registers, closely enough to verify the design from it. Sizes, pipeline and floorplan are in the design plan.

All ports of the core domain are sampled on the rising edge of ``clk``. A transfer on a valid/ready channel happens at an edge where both are high. A sender holds its payload stable while valid is high and ready is low, and never drops valid before the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz; 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset of the core and register-interface domains, active low
   * - ``hw_valid``, ``hw_ready``
     - in, out
     - 1
     - half-wave handshake
   * - ``hw_resource``
     - in
     - 320
     - lane n's resource handle in bits [20n+19:20n]
   * - ``hw_sampler``
     - in
     - 192
     - lane n's sampler handle in bits [12n+11:12n]
   * - ``hw_mask``
     - in
     - 16
     - active lanes; bit n is lane n
   * - ``hw_tag``
     - in
     - 7
     - wave tag, returned in every record of the half-wave
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1
     - record handshake
   * - ``rec_data``
     - out
     - 282
     - record (see Records)
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1
     - line request handshake to the L1
   * - ``miss_addr``
     - out
     - 48
     - byte address of the 32-byte line, bits [4:0] zero
   * - ``miss_id``
     - out
     - 5
     - request ID, {bank, line-request index}
   * - ``fill_valid``
     - in
     - 1
     - one fill in this cycle
   * - ``fill_id``
     - in
     - 5
     - ID of the request that the fill answers
   * - ``fill_data``
     - in
     - 256
     - the 32 bytes of the line, byte k in bits [8k+7:8k]
   * - ``fill_credit``
     - out
     - 1
     - one-cycle pulse: one fill credit returned
   * - ``axi_phase``
     - in
     - 1
     - high in the ``clk`` cycle before each rising edge of the register-interface clock
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data (see Register interface)
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - in, out
     - 1
     - test access port (see Test access port); ``trst_n`` active low
   * - ``test_mode``
     - in
     - 1
     - scan test; runs the register interface on ``clk`` and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chain inputs and outputs

The register-interface ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. They are sampled on the rising edges of ``clk`` that follow a cycle with ``axi_phase`` high, which are the rising edges of the master's clock (the core clock divided by two).

Half-waves and partitions
-------------------------

A half-wave carries 16 lanes. Lane n is active when ``hw_mask[n]`` is 1, and its handle pair is (``hw_resource[20n+19:20n]``, ``hw_sampler[12n+11:12n]``). Inactive lanes are ignored, whatever their handles hold.

The DSU splits each half-wave into partitions. The first partition is led by the lowest active lane and contains every active lane whose handle pair equals the leader's. It is removed from the mask, and the next partition is led by the lowest lane that remains, until no active lane remains. A half-wave with k distinct pairs gives exactly k partitions, in the order of their leaders' lane numbers.

Each partition is served by bank ``resource[2:0]`` of its pair. Every partition gives exactly one record. Records leave in issue order: all records of a half-wave leave after those of earlier half-waves and before those of later ones, and within a half-wave in partition order. The order is kept whatever the banks, hits and misses.

A half-wave with ``hw_mask`` equal to zero is accepted, takes one partition cycle and gives no record. A user must not wait for a record of such a half-wave.

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - bits
     - field
     - value
   * - [6:0]
     - ``tag``
     - ``hw_tag`` of the half-wave
   * - [22:7]
     - ``lanes``
     - the lanes of the partition (a subset of ``hw_mask``)
   * - [23]
     - ``last``
     - 1 on the last partition of the half-wave
   * - [24]
     - ``resource_invalid``
     - the descriptor's ``valid`` bit is 0
   * - [25]
     - ``sampler_invalid``
     - the sampler state's ``valid`` bit is 0
   * - [205:26]
     - addressing fields
     - decoded from the resource descriptor (see Decoding)
   * - [281:206]
     - filter fields
     - decoded from the sampler state (see Decoding)

The decoded fields are produced whatever the ``valid`` bits hold.

Descriptor and sampler-state formats
------------------------------------

The resource heap holds 32-byte descriptors. Descriptor h lies at byte address ``resource_base + 32*h``. The sampler heap holds 16-byte sampler states. State h lies at ``sampler_base + 16*h``. Both bases are 32-byte aligned. In the tables below, bit b of a descriptor is bit b of the 256-bit value whose byte k is the byte at address ``descriptor address + k``, and likewise for a sampler state.

Resource descriptor (256 bits):

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - bits
     - field
     - meaning
   * - [47:0]
     - ``base_address``
     - byte address of the first level; bits [7:0] are ignored
   * - [48]
     - ``valid``
     - 
   * - [51:49]
     - ``dimension``
     - 0 buffer, 1 1D, 2 2D, 3 3D, 4 cube, 5 1D array, 6 2D array, 7 cube array
   * - [59:52]
     - ``format``
     - bit 7 set: block compressed (4 x 4 texel blocks)
   * - [61:60]
     - ``tiling``
     - 0 linear, 1 to 3 tiled
   * - [63:62]
     - 
     - reserved
   * - [77:64]
     - ``width_minus_1``
     - 
   * - [91:78]
     - ``height_minus_1``
     - 
   * - [102:92]
     - ``depth_minus_1``
     - depth, or array layers, less one
   * - [106:103]
     - ``level_count_minus_1``
     - 
   * - [110:107]
     - ``base_level``
     - 
   * - [122:111]
     - ``swizzle``
     - four 3-bit selectors
   * - [123]
     - ``srgb``
     - 
   * - [127:124]
     - 
     - reserved
   * - [143:128]
     - ``pitch_minus_1``
     - row pitch of a linear resource, in 16-byte units, less one
   * - [255:144]
     - 
     - reserved

Sampler state (128 bits):

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - bits
     - field
     - meaning
   * - [0]
     - ``valid``
     - 
   * - [1]
     - ``mag_linear``
     - 
   * - [2]
     - ``min_linear``
     - 
   * - [4:3]
     - ``mip_mode``
     - 0 none, 1 nearest, 2 linear, 3 reserved (read as 2)
   * - [7:5]
     - ``address_u``
     - 0 wrap, 1 mirror, 2 clamp to edge, 3 clamp to border, 4 mirror once, 5 to 7 read as 2
   * - [10:8]
     - ``address_v``
     - as ``address_u``
   * - [13:11]
     - ``address_w``
     - as ``address_u``
   * - [17:14]
     - ``max_aniso_log2``
     - 
   * - [20:18]
     - ``compare_function``
     - 
   * - [21]
     - ``compare_enable``
     - 
   * - [34:22]
     - ``lod_bias``
     - two's complement, 8 fraction bits
   * - [46:35]
     - ``min_lod``
     - unsigned, 8 fraction bits
   * - [58:47]
     - ``max_lod``
     - unsigned, 8 fraction bits
   * - [60:59]
     - ``border_type``
     - 0 transparent black, 1 opaque black, 2 opaque white, 3 table entry
   * - [72:61]
     - ``border_index``
     - 
   * - [73]
     - ``unnormalized``
     - 
   * - [75:74]
     - ``reduction``
     - 0 weighted average, 1 minimum, 2 maximum, 3 reserved (read as 0)
   * - [127:76]
     - 
     - reserved

Decoding
--------

Symbols refer to the descriptor (d.) and sampler state (s.) fields above. ``clog2(x)`` is the least n with 2^n >= x, so ``clog2(1)`` is 0.

Addressing fields, record bits [205:26]:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - record bits
     - field
     - value
   * - [65:26]
     - ``base_256``
     - d.base_address[47:8]
   * - [68:66]
     - ``dimension``
     - d.dimension
   * - [69]
     - ``is_array``
     - d.dimension is 5, 6 or 7
   * - [70]
     - ``is_cube``
     - d.dimension is 4 or 7
   * - [78:71]
     - ``format``
     - d.format
   * - [79]
     - ``srgb``
     - d.srgb
   * - [80]
     - ``compressed``
     - d.format[7]
   * - [83:81]
     - ``element_log2``
     - log2 of the bytes of a texel, or of a block when compressed: ``format[0] ? 4 : 3`` when compressed, else ``min(format[2:0], 4)``
   * - [95:84]
     - ``swizzle``
     - d.swizzle
   * - [97:96]
     - ``tiling``
     - d.tiling
   * - [112:98]
     - ``width``
     - d.width_minus_1 + 1 (15 bits)
   * - [127:113]
     - ``height``
     - d.height_minus_1 + 1 (15 bits)
   * - [139:128]
     - ``depth``
     - d.depth_minus_1 + 1 (12 bits)
   * - [143:140]
     - ``width_log2``
     - clog2(width)
   * - [147:144]
     - ``height_log2``
     - clog2(height)
   * - [151:148]
     - ``depth_log2``
     - clog2(depth)
   * - [155:152]
     - ``first_level``
     - d.base_level
   * - [159:156]
     - ``last_level``
     - min(d.base_level + d.level_count_minus_1, 15)
   * - [181:160]
     - ``row_pitch``
     - bytes from one row of elements to the next (22 bits, see below)
   * - [205:182]
     - ``slice_pitch_256``
     - bits [31:8] of row_pitch x rows (see below)

``columns`` is ``ceil(width/4)`` when compressed and ``width`` otherwise, and ``rows`` likewise from ``height``. For a linear resource (tiling 0), ``row_pitch`` is ``(d.pitch_minus_1 + 1) * 16``. For a tiled one, it is ``columns`` rounded up to a multiple of 8, times ``2^element_log2``. Both fit 22 bits. ``slice_pitch_256`` is bits [31:8] of the 37-bit product ``row_pitch * rows``.

Filter fields, record bits [281:206]:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - record bits
     - field
     - value
   * - [206]
     - ``mag_linear``
     - s.mag_linear
   * - [207]
     - ``min_linear``
     - s.min_linear
   * - [209:208]
     - ``mip_mode``
     - s.mip_mode, with 3 given as 2
   * - [212:210]
     - ``aniso_log2``
     - min(s.max_aniso_log2, 4) when s.mag_linear and s.min_linear are both 1, else 0
   * - [213]
     - ``aniso``
     - aniso_log2 is not 0
   * - [216:214]
     - ``address_u``
     - s.address_u, with 5 to 7 given as 2
   * - [219:217]
     - ``address_v``
     - likewise
   * - [222:220]
     - ``address_w``
     - likewise
   * - [223]
     - ``border_used``
     - some address field above is 3
   * - [224]
     - ``compare_enable``
     - s.compare_enable
   * - [227:225]
     - ``compare_function``
     - s.compare_function when compare_enable is 1, else 0
   * - [240:228]
     - ``lod_bias``
     - s.lod_bias, which already lies in -16.0 to +15.99609375
   * - [252:241]
     - ``min_lod``
     - min(s.min_lod, s.max_lod)
   * - [264:253]
     - ``max_lod``
     - s.max_lod
   * - [266:265]
     - ``border_type``
     - s.border_type
   * - [278:267]
     - ``border_index``
     - s.border_index when border_type is 3, else 0
   * - [279]
     - ``unnormalized``
     - s.unnormalized
   * - [281:280]
     - ``reduction``
     - s.reduction, with 3 given as 0

Misses and fills
----------------

Each bank caches 64 descriptors and 64 sampler states, each in 32 sets of two ways. Descriptor h lies in set h[7:3] of bank h[2:0], and sampler state h in set h[4:0] of the bank that its partition goes to. A new line replaces an invalid way first, and otherwise the least recently used way that no waiting partition needs. A descriptor and a sampler state are each a line here, so the two sampler states in one 32-byte block are requested separately.

A partition whose descriptor or sampler state is not cached makes one line request for each missing line, unless a request for that line is already outstanding in the bank, in which case it waits for that request's fill. A bank has at most four line requests outstanding.

``miss_addr`` is ``resource_base + 32*h`` for descriptor h, and ``sampler_base + 32*floor(h/2)`` for sampler state h, with the active bases, each sum taken modulo 2^48. ``miss_id`` is ``{bank[2:0], index[1:0]}``, where index is the bank's line-request slot. A line request is outstanding from the cycle in which its bank makes it until a fill has answered it and the L1 no longer holds it. The L1 holds it from the edge that takes it until a fill with its ID arrives. No two outstanding requests have one ID.

A fill returns the aligned 32 bytes at ``miss_addr`` on ``fill_data``. For a sampler state, the bank takes ``fill_data[127:0]`` when h is even and ``fill_data[255:128]`` when h is odd.

The L1 holds fill credits. Its counter starts at ``FILL_CREDITS`` = 4 when ``rst_n`` is released, it sends a fill only with a credit in hand, and each fill spends one. The DSU returns one credit, by a one-cycle pulse on ``fill_credit`` in the second cycle after the fill, for each fill that it has taken in, including one that it drops. It sends no credits after reset. Fills are taken in order of arrival, one per cycle at most.

A fill answers the request that the L1 holds with its ID. A fill whose ID names no outstanding request is dropped and counted in ``FILL_DROP_COUNT``, and its credit is returned. A fill with the ID of a request that the L1 has not yet taken, while the L1 holds none with that ID, is dropped in the same way. So is a fill that arrives at the edge that takes the request with its ID, and the L1 then holds that request until a later fill answers it.

The L1 side of the miss and fill channels must be reset by the same ``rst_n``, so that no fill for a request made before a reset arrives after it.

The wire from the L1 across the compute unit takes most of each cycle, so the DSU puts no logic between the north ports and its flip-flops. ``fill_valid``, ``fill_id`` and ``fill_data`` each go straight to a flip-flop that loads in every cycle, without reset or enable, and the fill is judged from these flip-flops in the following cycle. ``miss_ready`` goes straight to a flip-flop in the same way, so the DSU sees a line request taken in the cycle after the edge that took it. It withdraws ``miss_valid`` for that cycle and offers the next request from the cycle after, so at most one line request is taken in two cycles. ``miss_addr``, ``miss_id`` and ``fill_credit`` each come from a flip-flop. The only gate after the flip-flop is the one that holds ``fill_credit`` low while ``rst_n`` is low (see Resets), and ``miss_valid`` also passes the gate that withdraws it after a transfer.

Register interface
------------------

The register interface is an AXI4-Lite slave with 32-bit data and a 12-bit byte address. Bits [1:0] of an address are ignored. It takes one write and one read at a time. The write address and write data may arrive in either order, or together, and the response follows both. ``axi_bresp`` and ``axi_rresp`` are 0 (OKAY) or 2 (SLVERR). A write applies the byte lanes that ``axi_wstrb`` selects. A read of an address not in the table returns zero with SLVERR; a write to it, or to a read-only register, changes nothing and returns SLVERR.

A read takes the register's value at the register-interface edge after the one that accepts its address, and ``axi_rvalid`` is high from that edge until the response is taken, so the master can take the response at the second edge after the address. ``axi_arready`` stays low from the address until the edge after the one that takes the response, which allows at most one read in three register-interface cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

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
     - [0] invalidate busy, [1] BIST busy, [2] BIST done, [3] BIST failed (some result bit set), [4] input open: 0 while an invalidate or BIST holds the input closed; back-pressure does not clear it
   * - 0x008
     - ``COMMAND``
     - WO, reads 0
     - [0] 1: start an invalidate; [1] 1: clear the event counters
   * - 0x010
     - ``RESOURCE_BASE_LO``
     - RW
     - shadow resource base [31:5] in bits [31:5]; bits [4:0] read 0
   * - 0x014
     - ``RESOURCE_BASE_HI``
     - RW
     - shadow resource base [47:32] in bits [15:0]; bits [31:16] read 0
   * - 0x018
     - ``SAMPLER_BASE_LO``
     - RW
     - shadow sampler base [31:5]
   * - 0x01C
     - ``SAMPLER_BASE_HI``
     - RW
     - shadow sampler base [47:32]
   * - 0x020 to 0x02C
     - ``ACTIVE_*``
     - RO
     - the active bases, laid out as 0x010 to 0x01C
   * - 0x030
     - ``BIST_FAIL_LO``
     - RO
     - BIST result bits 31 to 0 (bit 5b+m is macro m of bank b)
   * - 0x034
     - ``BIST_FAIL_HI``
     - RO
     - BIST result bits 39 to 32 in bits [7:0]
   * - 0x040
     - ``HALFWAVE_COUNT``
     - RO
     - half-waves accepted
   * - 0x044
     - ``PARTITION_COUNT``
     - RO
     - partitions dispatched
   * - 0x048
     - ``RECORD_COUNT``
     - RO
     - records sent
   * - 0x04C
     - ``RESOURCE_MISS_COUNT``
     - RO
     - line requests for descriptors
   * - 0x050
     - ``SAMPLER_MISS_COUNT``
     - RO
     - line requests for sampler states
   * - 0x054
     - ``FILL_COUNT``
     - RO
     - fills taken in
   * - 0x058
     - ``FILL_DROP_COUNT``
     - RO
     - fills dropped because the L1 holds no request with their ID
   * - 0x05C
     - ``STALL_COUNT``
     - RO
     - ``clk`` cycles with ``hw_valid`` high and ``hw_ready`` low

Counters are 32 bits and saturate. A counter at 0xFFFF_FFFF stays there on further events, and a read returns 0xFFFF_FFFF until the counter is cleared, so a long run never reads as a small count. ``COMMAND[1]`` clears all eight in one cycle, a saturated counter like any other. An event in that cycle is lost. A read counts every event that happened at least four ``clk`` edges before the register-interface edge that takes its value, and may count later ones.

Invalidate
----------

Writing 1 to ``COMMAND[0]`` requests an invalidate, and ``STATUS[0]`` reads 1 from the cycle that the write response is valid. The DSU then drops ``hw_ready``, waits until every half-wave, partition and record inside it has left and no line request is outstanding, copies the shadow bases to the active bases, clears every cached descriptor and sampler state, and raises ``hw_ready`` again. ``STATUS[0]`` then reads 0. Every record of a half-wave accepted before the write response uses the old bases and cache; every half-wave accepted after ``STATUS[0]`` falls uses the new ones. No half-wave is accepted in between.

While an invalidate is requested or running, a write to ``COMMAND[0]`` or to a base register changes nothing and returns SLVERR, whatever its byte strobes. A write counts as one to ``COMMAND[0]`` when ``axi_wstrb[0]`` and ``axi_wdata[0]`` are both 1, and such a write is refused whole, so its ``COMMAND[1]`` is not carried out either. A write to ``COMMAND[1]`` alone is still carried out. Invalidates and BIST runs take turns in the order of their requests: an invalidate requested while ``STATUS[1]`` reads 1 waits until BIST ends, and RUN_BIST during an invalidate starts after it. Requests that arrive in the same cycle run the invalidate first.

Memory BIST
-----------

BIST is started through the test access port (instruction ``RUN_BIST``). ``STATUS[1]`` reads 1 from the request until the end, and the done flag and results clear at the request. The DSU drops ``hw_ready``, drains as for an invalidate, waits for a running invalidate to finish, and then runs March C- on all 40 memories at once: {any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}, one operation per cycle, with all-zero and all-one words. At the end it clears every cached descriptor and sampler state and raises ``hw_ready``. An invalidate requested meanwhile then runs before the input opens. Result bit 5b+m is set when memory m of bank b read a wrong value: m is 0 for the resource tags, 1 the sampler tags, 2 the descriptors, 3 the low and 4 the high half of the sampler states. The results and the done flag hold until the next BIST or ``rst_n``.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It is an embedded TAP without a boundary-scan register, so SAMPLE/PRELOAD and EXTEST are absent (code 0000 selects BYPASS), and the manufacturer field of IDCODE, 0x000, is no JEDEC code. ``trst_n`` low, or five ``tck`` edges with ``tms`` high, put it in Test-Logic-Reset, which selects ``IDCODE``. The instruction register captures 0b0001. Shifting is LSB first, and ``tdo`` changes on the falling edge of ``tck``. Outside Shift-DR and Shift-IR ``tdo`` is driven low, because the block has no three-state port.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - instruction
     - code
     - register
     - function
   * - ``IDCODE``
     - 0001
     - 32 bits
     - captures 0x1D5B0001
   * - ``RUN_BIST``
     - 0010
     - 1 bit
     - entering Run-Test/Idle with this instruction starts BIST, unless BIST is busy
   * - ``BIST_RESULT``
     - 0011
     - 41 bits
     - captures {result bits 39 to 0, done} with done in bit 0
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit
     - captures 0

Resets
------

``rst_n`` is asynchronous in its assertion. From the moment it is low, ``hw_ready``, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``fill_credit``, ``rec_valid``, ``miss_valid``, ``axi_bvalid`` and ``axi_rvalid`` are low, and ``fill_valid`` is ignored. The DSU stays in reset through the third rising edge of ``clk`` after ``rst_n`` rises, and ``hw_ready`` can first be high in the cycle that ends at the fourth. The register interface takes its first transfer on the first register-interface edge from the sixth on, which is the sixth or the seventh by the phase of ``axi_phase``. Its ports open one register-interface edge after its registers leave reset, so that no port accepts a transfer while the registers behind it are still in reset. It then has no half-wave, partition, record or line request in flight, nothing cached, bases and counters at zero, no BIST result, and the traffic state idle. The register-interface clock keeps running through reset, and its phase follows ``axi_phase`` at all times. A half-wave offered in the first cycle after reset is accepted, looked up as a miss, and served normally. A RUN_BIST request made before the fourth rising edge of ``clk`` after ``rst_n`` rises is discarded, and one made after it is carried out; one that meets that edge may be either. A discarded request needs the TAP to pass through Run-Test/Idle again.

``trst_n`` resets the TAP alone. It is sampled on ``tck``, so it must stay low across at least one rising edge of ``tck``; the TAP is then in Test-Logic-Reset from the second rising edge. ``tdo`` is low from the falling edge of ``tck`` after the first rising edge that samples ``trst_n`` low. This departs from the asynchronous TRST of IEEE 1149.1, which the embedded TAP does not need. At power-up, ``trst_n`` must be held low across at least two rising edges of ``tck`` before ``rst_n`` is released, because a TAP left in a random state could otherwise request BIST as the core leaves reset. A BIST that is running goes on, and its results stay readable. Traffic, registers and the cache are not affected.

Test modes
----------

``test_mode`` high selects scan test: the register-interface clock is taken from ``clk``, the reset synchronizers are bypassed, and each memory's read data comes from scan flip-flops that capture its inputs, so that the lookup logic behind the memories can be tested. ``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out``. In functional use both are held at 0.

Latency and throughput
----------------------

With ``rec_ready`` high, no line request outstanding and no other traffic, the record of the first partition of a half-wave that hits is accepted at the east port within 12 rising edges of ``clk`` after the half-wave was accepted, and the record of partition n (from 0) within 12 + n. The DSU accepts a uniform half-wave (one partition) every cycle, and a half-wave of k partitions every k cycles, and returns one record per cycle, whichever banks the partitions go to.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two partitions, in one half-wave or in several, on the same descriptor or sampler state while it is missing
     - one line request; both records carry the filled value, in issue order
   * - a lookup and a fill of the same set, in any cycle relation
     - the lookup's record carries the filled value if it names the filled line; a lookup of another line in that set is not disturbed
   * - a lookup of a line whose way has been chosen for another line that is still missing
     - the lookup misses and requests its line again; it never returns the new line's data
   * - a fill with an ID that names no outstanding request
     - dropped, counted, credit returned
   * - a fill with the ID of a request that the L1 has not yet taken, while the L1 holds none with that ID
     - dropped, counted, credit returned
   * - a fill that arrives at the edge that takes the request with its ID
     - dropped, counted, credit returned; the L1 holds the request until a later fill with its ID
   * - a base-register write, or a second invalidate, while an invalidate is requested or running
     - SLVERR, no change
   * - an invalidate requested during BIST
     - accepted; runs after BIST, ``STATUS[0]`` high until it ends
   * - RUN_BIST during an invalidate
     - BIST starts after the invalidate ends
   * - RUN_BIST while BIST is busy
     - ignored
   * - memory in the heap changed without an invalidate
     - a record may carry the old or the new value. Within a bank, no record carries the old value of a line after a record has carried the new one, as long as the L1 returns the new value
   * - an AXI read that takes a counter's value within four ``clk`` edges of one of its events
     - the event may or may not be counted
   * - an event at a counter that reads 0xFFFF_FFFF
     - the counter stays at 0xFFFF_FFFF
   * - ``COMMAND[1]`` while a counter reads 0xFFFF_FFFF, with or without an event in the clear cycle
     - the counter reads 0 after the clear, and the event is lost
   * - an AXI read that takes a counter's value in the cycle that it reaches 0xFFFF_FFFF
     - 0xFFFF_FFFE or 0xFFFF_FFFF, never a wrapped value
