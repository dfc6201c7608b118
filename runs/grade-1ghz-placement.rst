1 GHz grade, first placement
============================

Both levels were synthesized, placed and routed at 1 GHz from the RTL of release 1.3 (commit 14bb368), with scan flops, clock gates, 5% OCV and 40 ps of setup uncertainty in, and the 800 MHz flow settings unchanged. ``make GRADE=1ghz path-classes-bank`` and ``path-classes-top`` reported the worst setup path of each class at SS in every mode, on the placed database (ideal clocks, placement parasitics, before the flow's timing repair) and again at global routing (propagated clocks, after the repair that follows the clock tree). Four threads.

Bank
----

The bank met 1 GHz with the 800 MHz shares of its port budgets (constraints manual, Bank port budgets). Its first whole sign-off (run ``dsu_bank_1ghz``, 12 minutes at -j 8) passed every check but ``record``, which had no row yet: setup +12.5 ps, hold +9.3 ps, static drop 1.005% on VDD and 0.754% on VSS against the 1.1% share, 38.58 mW on the uniform workload (30.43 mW at 800 MHz).

.. list-table:: Bank, worst setup slack by class at SS in ``func`` (ps)
   :header-rows: 1
   :widths: 24 12 12 52

   * - class
     - placed
     - global route
     - worst path at global route
   * - partition inputs
     - +21.2
     - +7.4
     - ``bist_start`` to ``u_bist_seq/addr[2]``
   * - partition outputs
     - +42.5
     - +13.6
     - ``u_out_queue/out_record[152]`` to ``rec_data[152]``
   * - tag pipeline
     - +40.6
     - +20.7
     - ``rst_n`` to ``u_tag_pipe/fill_valid_q``
   * - decoder
     - +30.0
     - +14.7
     - ``u_decoder/stage1_rows_minus_1[4]`` to ``u_decoder/out_record[201]``
   * - output queue
     - +94.7
     - +23.0
     - ``rec_take`` to the enable of an entry's clock gate
   * - memory BIST
     - +30.4
     - +7.4
     - ``bist_start`` to ``u_bist_seq/addr[2]``
   * - ``test_mode`` bound (flow constraints)
     - 
     - +138.5
     - ``test_mode`` to ``u_bist_seq/fail[2]``

Block
-----

.. list-table:: Block, worst setup slack by class at SS (ps)
   :header-rows: 1
   :widths: 30 12 12 46

   * - class
     - placed
     - global route
     - worst path at global route
   * - north inputs
     - -216.3
     - -56.4
     - ``fill_valid`` to ``u_fill_path.bank_fill_valid[0]``
   * - north outputs (``rst_n`` bound)
     - -424.9
     - -14.9
     - ``rst_n`` to ``miss_valid``
   * - register interface, ``capture``
     - -240.8
     - +5.0
     - ``axi_araddr[5]`` to ``u_control.u_axi_regs.read_data[20]``
   * - register interface, ``func``
     - +309.2
     - +555.9
     - the same path on ``axi_clk``
   * - miss arbiter address
     - -41.4
     - +91.1
     - ``u_miss_arbiter.granted_handle[2]`` to ``out_addr[1][44]``
   * - gather merge
     - -179.3
     - +99.8
     - ``u_gather.took[0]`` to ``u_gather.east[2][247]``
   * - bank inputs
     - -15.7
     - +282.8
     - ``rst_n`` to ``u_bank7/rst_n``
   * - bank outputs
     - -239.6
     - +8.0
     - ``u_bank4/scan_out[1]`` to ``scan_out[9]`` (``func``), -0.9 in ``capture``
   * - east (``rst_n`` bound)
     - -445.6
     - +2.3
     - ``rst_n`` to ``rec_valid``, -4.8 in ``capture``
   * - east ready
     - -96.4
     - +18.7
     - ``rec_ready`` to ``u_gather.east_valid``
   * - west inputs
     - +16.4
     - +42.8
     - ``hw_valid`` to ``u_input_skid.entry[1][534]``
   * - memory BIST
     - +747.4
     - +745.2
     - ``bist_result`` to the TAP's data register
   * - ``test_mode`` bound (flow constraints)
     - -359.6
     - +55.7
     - ``test_mode`` to ``miss_valid``

Most classes closed in the flow's repair after the clock tree, by sizing and threshold voltage (synthesis gave the spine 20.8% LVT and 2.4% SLVT at 1 GHz, against 1.1% and 2.1% at 800 MHz). Two classes did not, and both are the faults found in review (design review, G1 and G3):

- ``fill_valid`` drives the enables of the 256-bit fill register at the end of the M7 run over the banks. After repair it still missed by 105.7 ps with the clock tree built and by 56.4 ps at global routing. No cell can stand on that wire, so sizing cannot shorten it.
- In ``capture`` the read decode of the register interface starts from ``axi_araddr``, which arrives 450 ps into the 1.0 ns cycle. After repair it missed by 32.3 ps with the clock tree built and passed by 5.0 ps at global routing, with no margin left for routing.

The ``rst_n`` bounds to ``miss_valid`` and ``rec_valid`` are one core period less the output budget (320 and 500 ps), across the block. They closed to within 15 ps at global routing, and are judged at sign-off.

Fix
---

The north ports and the register read were changed in the RTL (interface specification, Line requests and fills, and Register interface):

- ``fill_valid``, ``fill_id`` and ``fill_data`` go straight to flip-flops that load every cycle, and the fill is judged from them a cycle later. ``fill_data`` goes on to the banks from that register. ``fill_credit`` comes a cycle later, in the second cycle after the fill.
- ``miss_addr`` and ``miss_id`` come from a head register with one entry behind it, in place of a two-entry queue and a 2:1 multiplexer. ``miss_ready`` reaches only the head's load.
- The register interface registers the read address when it accepts it and decodes the register from it a cycle later.

No stage was added to the hit path. The locked testbench passed on the changed RTL with the same figures (latency 11, hit stream 1,034, peel stream 1,034 cycles).
