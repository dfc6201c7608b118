Test
====

The DSU is tested through 16 scan chains, a March C- memory BIST on its 40 memories and an IEEE 1149.1 test access port (TAP), with the departures stated in the interface specification (section Test access port). Scan loads and unloads the flops of the spine and of the eight banks at 100 MHz on ``clk`` and captures at 800 MHz. BIST is started and read through the TAP, which is not scanned. The cell order of every chain, its lockup latches and the position and result bit of every memory are listed in the generated appendix ``doc/test_descriptions.rst``.

Test access port
----------------

The instruction register is 4 bits long and captures 0001. Registers shift LSB first, ``tdi`` is sampled on the rising edge of ``tck`` and ``tdo`` changes on the falling edge. Outside Shift-IR and Shift-DR ``tdo`` is driven low. ``trst_n`` or five ``tck`` edges with ``tms`` high select ``IDCODE``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - instruction
     - code
     - length (bits)
     - data register
   * - ``IDCODE``
     - 0001
     - 32
     - captures 0x1D5B0001
   * - ``RUN_BIST``
     - 0010
     - 1
     - captures 0. Entering Run-Test/Idle with this instruction requests BIST.
   * - ``BIST_RESULT``
     - 0011
     - 41
     - captures the done flag and the 40 fail bits (see below)
   * - ``BYPASS``
     - 1111 and every other code
     - 1
     - captures 0

.. list-table:: IDCODE fields
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - value
     - field
   * - [31:28]
     - 0x1
     - version
   * - [27:12]
     - 0xD5B0
     - part number
   * - [11:1]
     - 0x000
     - manufacturer identity
   * - [0]
     - 1
     - fixed by IEEE 1149.1

``BIST_RESULT`` captures all zeros until the done flag has crossed into the ``tck`` domain through its two-stage synchronizer, and then {result bits 39 to 0, done}. A fail bit is set when its memory read a wrong value in the last run. The same 40 bits are readable at the register interface in ``BIST_FAIL_LO`` (0x030) and ``BIST_FAIL_HI`` (0x034). Memory m of bank b owns result bit 5b+m, so its bit in ``BIST_RESULT`` is 5b+m+1.

.. list-table:: BIST_RESULT
   :header-rows: 1
   :widths: 10 62 28

   * - bit
     - content
     - register-interface copy
   * - 0
     - done: 1 once a run has ended, 0 before any run and while one is requested or running
     - 
   * - 1
     - fail of bank 0, memory 0 (resource tags)
     - ``BIST_FAIL_LO[0]``
   * - 2
     - fail of bank 0, memory 1 (sampler tags)
     - ``BIST_FAIL_LO[1]``
   * - 3
     - fail of bank 0, memory 2 (resource descriptors)
     - ``BIST_FAIL_LO[2]``
   * - 4
     - fail of bank 0, memory 3 (sampler states, low half)
     - ``BIST_FAIL_LO[3]``
   * - 5
     - fail of bank 0, memory 4 (sampler states, high half)
     - ``BIST_FAIL_LO[4]``
   * - 6
     - fail of bank 1, memory 0 (resource tags)
     - ``BIST_FAIL_LO[5]``
   * - 7
     - fail of bank 1, memory 1 (sampler tags)
     - ``BIST_FAIL_LO[6]``
   * - 8
     - fail of bank 1, memory 2 (resource descriptors)
     - ``BIST_FAIL_LO[7]``
   * - 9
     - fail of bank 1, memory 3 (sampler states, low half)
     - ``BIST_FAIL_LO[8]``
   * - 10
     - fail of bank 1, memory 4 (sampler states, high half)
     - ``BIST_FAIL_LO[9]``
   * - 11
     - fail of bank 2, memory 0 (resource tags)
     - ``BIST_FAIL_LO[10]``
   * - 12
     - fail of bank 2, memory 1 (sampler tags)
     - ``BIST_FAIL_LO[11]``
   * - 13
     - fail of bank 2, memory 2 (resource descriptors)
     - ``BIST_FAIL_LO[12]``
   * - 14
     - fail of bank 2, memory 3 (sampler states, low half)
     - ``BIST_FAIL_LO[13]``
   * - 15
     - fail of bank 2, memory 4 (sampler states, high half)
     - ``BIST_FAIL_LO[14]``
   * - 16
     - fail of bank 3, memory 0 (resource tags)
     - ``BIST_FAIL_LO[15]``
   * - 17
     - fail of bank 3, memory 1 (sampler tags)
     - ``BIST_FAIL_LO[16]``
   * - 18
     - fail of bank 3, memory 2 (resource descriptors)
     - ``BIST_FAIL_LO[17]``
   * - 19
     - fail of bank 3, memory 3 (sampler states, low half)
     - ``BIST_FAIL_LO[18]``
   * - 20
     - fail of bank 3, memory 4 (sampler states, high half)
     - ``BIST_FAIL_LO[19]``
   * - 21
     - fail of bank 4, memory 0 (resource tags)
     - ``BIST_FAIL_LO[20]``
   * - 22
     - fail of bank 4, memory 1 (sampler tags)
     - ``BIST_FAIL_LO[21]``
   * - 23
     - fail of bank 4, memory 2 (resource descriptors)
     - ``BIST_FAIL_LO[22]``
   * - 24
     - fail of bank 4, memory 3 (sampler states, low half)
     - ``BIST_FAIL_LO[23]``
   * - 25
     - fail of bank 4, memory 4 (sampler states, high half)
     - ``BIST_FAIL_LO[24]``
   * - 26
     - fail of bank 5, memory 0 (resource tags)
     - ``BIST_FAIL_LO[25]``
   * - 27
     - fail of bank 5, memory 1 (sampler tags)
     - ``BIST_FAIL_LO[26]``
   * - 28
     - fail of bank 5, memory 2 (resource descriptors)
     - ``BIST_FAIL_LO[27]``
   * - 29
     - fail of bank 5, memory 3 (sampler states, low half)
     - ``BIST_FAIL_LO[28]``
   * - 30
     - fail of bank 5, memory 4 (sampler states, high half)
     - ``BIST_FAIL_LO[29]``
   * - 31
     - fail of bank 6, memory 0 (resource tags)
     - ``BIST_FAIL_LO[30]``
   * - 32
     - fail of bank 6, memory 1 (sampler tags)
     - ``BIST_FAIL_LO[31]``
   * - 33
     - fail of bank 6, memory 2 (resource descriptors)
     - ``BIST_FAIL_HI[0]``
   * - 34
     - fail of bank 6, memory 3 (sampler states, low half)
     - ``BIST_FAIL_HI[1]``
   * - 35
     - fail of bank 6, memory 4 (sampler states, high half)
     - ``BIST_FAIL_HI[2]``
   * - 36
     - fail of bank 7, memory 0 (resource tags)
     - ``BIST_FAIL_HI[3]``
   * - 37
     - fail of bank 7, memory 1 (sampler tags)
     - ``BIST_FAIL_HI[4]``
   * - 38
     - fail of bank 7, memory 2 (resource descriptors)
     - ``BIST_FAIL_HI[5]``
   * - 39
     - fail of bank 7, memory 3 (sampler states, low half)
     - ``BIST_FAIL_HI[6]``
   * - 40
     - fail of bank 7, memory 4 (sampler states, high half)
     - ``BIST_FAIL_HI[7]``

The codes, the IDCODE value, the register lengths, the captured values and the zero capture before done were checked against ``rtl/spine/dsu_tap.sv``, and the clearing of results and done at a request against ``rtl/spine/dsu_bist_ctrl.sv``. Both agree with the interface specification.

TAP sequences
-------------

Each sequence starts and ends in Run-Test/Idle. The counts are ``tck`` cycles, and the times are at 25 MHz (40 ns a cycle).

.. list-table::
   :header-rows: 1
   :widths: 26 40 10 12

   * - sequence
     - ``tms`` from Run-Test/Idle
     - cycles
     - time (ns)
   * - reset by ``tms``
     - 1 five times, then 0
     - 6
     - 240
   * - instruction scan
     - 1 1 0 0, 0 0 0 1 with the code on ``tdi`` LSB first, 1 0
     - 10
     - 400
   * - data scan of n bits
     - 1 0 0, n - 1 zeros and a 1, 1 0
     - n + 5
     - 40 (n + 5)
   * - read ``IDCODE``
     - data scan of 32 bits
     - 37
     - 1,480
   * - start BIST
     - instruction scan of ``RUN_BIST``, then 0 for 32 cycles
     - 42
     - 1,680
   * - read the result
     - instruction scan of ``BIST_RESULT``, data scan of 41 bits
     - 56
     - 2,240

The request is made at the ``tck`` edge that enters Run-Test/Idle after Update-IR. The DSU then drains, runs March C- for 641 cycles of ``clk`` and raises done. From the RTL this takes 655 ``clk`` edges after the request reaches the core on an idle block, or 818.75 ns at 800 MHz, and done reaches the TAP two ``tck`` edges later. The data register captures at the thirteenth ``tck`` edge of the result read, so at least 10 cycles in Run-Test/Idle are needed before it. The 32 cycles of the start sequence are a margin over this count. If bit 0 of the result is 0, the data scan of 41 bits is repeated without a new instruction scan. Starting and reading BIST takes 98 cycles, or 3,920 ns, on an idle block.

A request while BIST is busy is ignored, and a request made before the fourth rising edge of ``clk`` after ``rst_n`` rises is discarded (interface specification, section Resets), so the TAP must then pass through Run-Test/Idle again.

Test procedure
--------------

Power-up and reset
~~~~~~~~~~~~~~~~~~

Supplies are brought up with ``test_mode``, ``scan_en``, ``rst_n`` and ``trst_n`` held low and ``clk`` and ``tck`` running. ``trst_n`` must stay low across at least two rising edges of ``tck`` before ``rst_n`` is released, so that the TAP can't request BIST as the core leaves reset. The core stays in reset through the third rising edge of ``clk`` after ``rst_n`` rises. ``trst_n`` is then raised, and the TAP leaves Test-Logic-Reset on the second rising edge of ``tck`` after that.

The four-state reset check (``make check-reset-x-netlist``) shows this order on the final netlists of both levels. It holds ``rst_n`` and ``trst_n`` low across three rising edges of ``tck`` with both clocks running, releases them, and finds no control output and no ``tdo`` bit unknown, with the instruction register capturing 0001. It passed on the final layouts of run top-signoff-3.

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - phase
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - other inputs
   * - shift
     - 1
     - 1
     - 100 MHz
     - ``rst_n`` 1, ``trst_n`` 0, ``tck`` 0
   * - capture
     - 1
     - 0
     - 800 MHz
     - ``rst_n`` 1, ``trst_n`` 0, ``tck`` 0

``test_mode`` is static through the whole scan test. It opens the register-interface clock gate, bypasses the reset synchronizers so that the resets follow ``rst_n``, and returns each memory's observation register in place of its read data. ``trst_n`` holds the TAP in reset, because its registers are not scanned. The bank's clock gates are opened by ``scan_en`` in shift and follow their functional enables in capture. The longest chain has 2,573 flops, so a load takes 2,573 shift cycles, or 25.73 us at 100 MHz, and the unload of one pattern overlaps the load of the next. Each chain's polarity and the unload position of every flop are given in the chain description.

The scan shift check (``make check-scan-shift-top``) shows the shift on the final netlists of both levels. It shifts a random pattern of 2,669 bits through all 16 chains at 100 MHz with the inputs above, compares every ``scan_out`` with ``scan_in`` and reads every flop that the description names. It passed on the final layouts of run top-signoff-3, with 16 chains of 2,571 to 2,573 flops and every bit right.

Capture at 800 MHz was not simulated, and no test patterns have been generated. Its timing is covered by the ``capture`` mode of the static timing in run top-signoff-3 (setup and hold met in every mode at SS and FF, worst hold +15.9 ps in capture) and by the flat timing check of the block.

Memory BIST
~~~~~~~~~~~

BIST runs in functional mode, with ``test_mode`` and ``scan_en`` low, ``rst_n`` and ``trst_n`` high after reset, and ``clk`` at 800 MHz. The tester runs the start sequence, then reads the result, and passes the part when bit 0 is 1 and bits 40 to 1 are 0. March C- visits every word of the 64-word memories and the first 32 words of the 32-word memories.

The bench run ``tap_bist`` shows the TAP, BIST on all eight banks and the result read on the final netlists of both levels. It passed in the sign-off command's ``gatesim`` of run top-signoff-3 from seeds 1, 2 and 3 and from all flops at one. In the same runs ``bist_stuck`` set exactly the fail bits of the two memories with an injected fault. The bench waits for the end of a run by reading ``STATUS`` through the register interface, not by a count of ``tck`` cycles, so the 32-cycle wait above is derived from the RTL and was not simulated as such.
