Timing models against the flat layouts, release 1.1
===================================================

On the build of the first release run of 1.1 (commit f827d7f, run release-1.1), the Liberty ports check found the block's model 15.0 ps more optimistic than the flat block on the hold of ``hw_valid`` at SS, against 9.2 ps on release 1.0 and the 10 ps limit, and the bank's model 11.6 ps more optimistic than the flat bank on the hold of ``req_valid``. This record traces both to the check's set-up, gives the corrected check and the margin that the models now carry for their lumped input wires, and names the runs. Every path below was timed by the check's own scripts on that build (sign-off extraction, flow constraints, propagated clocks).

The worst hold paths from ``hw_valid`` at SS
--------------------------------------------

The flat block's two worst hold paths from ``hw_valid`` end at ``event_halfwave`` (slack 56.64 ps) and at ``u_input_skid.entry[0][502]`` (61.89 ps). The model's wrapper has one path, to the model's pin, with the slack of the worse register (71.62 ps with the check as it was).

.. list-table:: hw_valid, hold at SS, as each run applies it (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - flat, ``event_halfwave``
     - flat, ``entry[0][502]``
     - model, as checked before
   * - input delay, ``-min 0`` from the register nearest the mean
     - 342.81
     - 342.81
     - 357.78
   * - where that number comes from
     - early clock arrival of ``u_bank7/u_decoder/stage1_lower[94]``
     - the same
     - pin arrival 6.5 + 0.95 x 369.8, the mean of the stated insertion arcs
   * - port driver (``BUFx2_ASAP7_75t_R``), data at the port
     - 3.71, 346.51
     - 3.71, 346.51
     - 3.75, 361.53
   * - data path from the port to D, early (0.95 derate)
     - 123.89
     - 130.97
     - inside the arc
   * - capturing register's clock, early and late arrival
     - 343.43, 397.03
     - 344.44, 398.00
     - inside the arc
   * - late clock at the model's pin
     - 
     - 
     - 9.41
   * - uncertainty, library hold time
     - 10.00, 6.74
     - 10.00, 7.60
     - 10.00, arc 270.49
   * - slack
     - 56.64
     - 61.89
     - 71.62

The model's hold arc equals the flat path: the capturing register's late clock from the pin (397.03 - 9.30 = 387.73) plus its hold time (6.74) less the early data path from the port (470.40 - 346.51 = 123.89) is 270.58 ps, against the stated 270.49 ps. The derates are the same in both runs (0.95 early and 1.05 late on cells and nets, from ``constraints/variation.sdc``), and the model's setup and hold arcs carry them already. The whole difference, 15.0 ps, is the input delay: the flat run counts from the reference register's early arrival, 342.81 ps, and the check counted the model's delays from 357.78 ps.

The stand-in missed because the reference register's early and late arrivals, 342.81 and 403.49 ps, lie 60.7 ps apart, 16% of their mean (373.15 ps), where the 5% derates alone put them 10% apart: the early and late analyses also propagate different slews through the 13 clock buffers and differ in the clock port driver's delay (6.39 and 9.30 ps). The mean of the two stated arcs (369.8 ps) is also not that register's mean: the arcs give the earliest and the latest of the block's registers.

What moved between 1.0 and 1.1
-------------------------------

The corrected check's flat run was repeated on the rebuild of v1.0 (see release-1.1), which ran no sign-off and so has only the flow's extraction, and on the 1.1 build with the flow's extraction as well:

.. list-table:: The block's budget reference at SS, flow extraction (ps)
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - layout
     - early
     - late
     - mean of all registers
     - reference register
   * - v1.0
     - 349.3
     - 409.5
     - 379.4
     - ``u_bank3/u_decoder/out_record[187]``
   * - 1.1
     - 338.4
     - 396.5
     - 367.4
     - ``u_bank1/spare_g14_sdf_0``

Between the two layouts the delay lines ahead of the spine's trees went from four buffers to three, which takes one ``BUFx4`` (33.6 to 37.4 ps at SS) off the clock path of every spine register, and the spare cells added 56 flops to each bank's tree and 84 to the spine's. The block's mean clock arrival fell by 12.0 ps, and the register nearest the mean, and its early arrival, fell with it by 10.9 ps. The models' stated insertion did not move (the stand-in gave 357.6 ps on 1.0 and 357.8 ps on 1.1), since its arcs are the earliest and the latest register, which sit in the banks. With the sign-off extraction, which the check uses, the gap between the stand-in and the reference grew from 9.2 ps on release 1.0 to 15.0 ps.

It moved every input alike, not ``hw_valid`` alone: the old check read 15.0 to 16.0 ps on every west and east input (``hw_*``, ``rec_ready``) and 19.4 to 25.6 ps on the north inputs, of which it took off the 20 ps margin that the integration manual then asked for, so only the west and east inputs stood over the limit. The outputs moved by the same amount the other way, where the model was already pessimistic. The bank's 11.6 ps has the same cause: its reference register, ``u_decoder/out_valid``, reaches its clock pin at 210.1 and 250.9 ps at SS, and the stand-in gave 221.4 ps.

The corrected check
-------------------

The check now takes each port's reference register and its early and late arrivals from the flat run and sets the model's delays from them, so that both runs launch and capture port data at the same times (checks manual, Hand-off views). Groups that are not clocks, whose bounds ignore clock latency, are compared in a run of the model without the moves. With the models as they were, on the same build:

.. code-block:: text

   slow   hw_valid   in   clk   setup lib 114.3 flat 114.3 diff -0.0   hold lib 56.7 flat 56.6 diff 0.0
   slow   fill_data[0] in clk   setup lib 273.5 flat 284.3 diff -10.8  hold lib 60.1 flat 49.4 diff 10.6
   FAIL liberty_ports top: hold fill_data[0] (clk) at slow: the model is 10.6 ps more optimistic than the flat block
   slow   req_valid  in   clk   setup lib 51.3 flat 51.4 diff -0.1    hold lib 62.4 flat 62.2 diff 0.2
   slow   fill_index[1] in clk  setup lib 176.0 flat 181.5 diff -5.4  hold lib 76.8 flat 70.5 diff 6.3
   PASS liberty_ports bank: 25 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat bank

Every west and east input of the block and most of the bank's now agree within 1 ps. What is left lies on inputs with long wires, all at hold. On ``fill_data[0]`` the port driver's delay is 25.56 ps into the extracted wire of the flat block and 37.68 ps into the model's lumped pin of 14.8 fF, and the model's own path from the pin is 1.4 ps shorter than the flat one, which leaves 10.6 ps.

The lumped wire margin
----------------------

``flow/scripts/model_margin.py`` times the port driver of the specification into each input's extracted network and into the model's pin, and adds the later arrival of the lumped case to the pin's hold constraints, rising and falling data apart. The flow's views and the hand-off models are both written with it. On this build it raised 589 of the block's 884 timed inputs at SS (all 347 north inputs, 79 west and east inputs by more than 1 ps, up to 14.6 ps on ``fill_data[12]`` and 11.5 ps on ``hw_resource[91]``) and 29 of the bank's 325 (up to 8.1 ps on ``fill_index[1]``). With the margin, the check passes at both levels:

.. code-block:: text

   slow   fill_data[0] in clk   hold lib 47.3 flat 49.4 diff -2.2
   slow   axi_wdata[31] in clk  hold lib 80.1 flat 83.0 diff -3.0
   PASS liberty_ports top: 20 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat block
   slow   fill_index[1] in clk  hold lib 68.7 flat 70.5 diff -1.8
   PASS liberty_ports bank: 25 ports, 50 port paths, the model at most 10.0 ps more optimistic than the flat bank

The bank's views that the flow writes for the block from its own extraction compare the same way (``make check-liberty-ports-bank-views``): at most 3.9 ps more optimistic than the flat bank, on the setup of ``scan_in[0]`` at SS, and at most 3.3 ps on a hold (``fill_valid`` at SS). The block rebuilt with the margined bank views gave the same final DEF as before, byte for byte: no bank input's hold at the top needed a repair.

The figures of the release run are in release-1.1.
