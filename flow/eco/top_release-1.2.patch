# Release 1.2: the event counters saturate at 0xFFFF_FFFF (interface specification, Register interface).
# Written by flow/scripts/counter_patch.py from the release 1.1 netlist and DEF; not edited by hand.
# Each counter's saturation flag is a spare flip-flop whose next state is low_full's next state with
# the high half all ones; the counter's event is gated by it, and every load of the event inside the
# counter moves to the gated net.

# counter 0: event event_halfwave$_SDFF_PP0_ (_04040_ inverted), !high15 _02231_, !high14 _02230_, !and13 _18746_, low_full next _23565_, spare group 34
net eco_counter0_full_next_n
net eco_counter0_high15_high14
net eco_counter0_and13_full_next
net eco_counter0_saturated_next
net eco_counter0_saturated_n
net eco_counter0_event
net eco_counter0_event_gated_n
connect spare_g34_inv2_0 A _23565_
connect spare_g34_inv2_0 Y eco_counter0_full_next_n
connect spare_g34_nor2_0 A _02231_
connect spare_g34_nor2_0 B _02230_
connect spare_g34_nor2_0 Y eco_counter0_high15_high14
connect spare_g34_nor2_1 A _18746_
connect spare_g34_nor2_1 B eco_counter0_full_next_n
connect spare_g34_nor2_1 Y eco_counter0_and13_full_next
connect spare_g34_and2_0 A eco_counter0_high15_high14
connect spare_g34_and2_0 B eco_counter0_and13_full_next
connect spare_g34_and2_0 Y eco_counter0_saturated_next
connect spare_g34_sdf_0 D eco_counter0_saturated_next
connect spare_g34_sdf_0 QN eco_counter0_saturated_n
connect spare_g34_inv2_1 A _04040_
connect spare_g34_inv2_1 Y eco_counter0_event
connect spare_g34_nand2_0 A eco_counter0_event
connect spare_g34_nand2_0 B eco_counter0_saturated_n
connect spare_g34_nand2_0 Y eco_counter0_event_gated_n
# scan: between u_input_skid.entry[0][9]$_DFFE_PP_ and u_input_skid.entry[0][314]$_DFFE_PP_, 4.8 um of detour
connect spare_g34_sdf_0 SI _01043_
connect spare_g34_sdf_0 SE net26752
connect u_input_skid.entry\[0\]\[314\]$_DFFE_PP_ SI eco_counter0_saturated_n
connect _36027_ A eco_counter0_event_gated_n
connect _36041_ A eco_counter0_event_gated_n
connect _36049_ B3 eco_counter0_event_gated_n
connect _36073_ B3 eco_counter0_event_gated_n
connect _36091_ A1 eco_counter0_event_gated_n
connect _39835_ E eco_counter0_event_gated_n
# kept on the event: u_dispatch.credits[4][0]$_DFFE_PP_ SI

# counter 1: event event_partition$_DFF_P_ (_04050_ inverted), !high15 _02456_, !high14 _02455_, !and13 _19514_, low_full next _23594_, spare group 23
net eco_counter1_full_next_n
net eco_counter1_high15_high14
net eco_counter1_and13_full_next
net eco_counter1_saturated_next
net eco_counter1_saturated_n
net eco_counter1_event
net eco_counter1_event_gated_n
connect spare_g23_inv2_0 A _23594_
connect spare_g23_inv2_0 Y eco_counter1_full_next_n
connect spare_g23_nor2_0 A _02456_
connect spare_g23_nor2_0 B _02455_
connect spare_g23_nor2_0 Y eco_counter1_high15_high14
connect spare_g23_nor2_1 A _19514_
connect spare_g23_nor2_1 B eco_counter1_full_next_n
connect spare_g23_nor2_1 Y eco_counter1_and13_full_next
connect spare_g23_and2_0 A eco_counter1_high15_high14
connect spare_g23_and2_0 B eco_counter1_and13_full_next
connect spare_g23_and2_0 Y eco_counter1_saturated_next
connect spare_g23_sdf_0 D eco_counter1_saturated_next
connect spare_g23_sdf_0 QN eco_counter1_saturated_n
connect spare_g23_inv2_1 A _04050_
connect spare_g23_inv2_1 Y eco_counter1_event
connect spare_g23_nand2_0 A eco_counter1_event
connect spare_g23_nand2_0 B eco_counter1_saturated_n
connect spare_g23_nand2_0 Y eco_counter1_event_gated_n
# scan: between u_dispatch.credits[0][0]$_DFFE_PP_ and u_dispatch.req_tag[4]$_DFF_P_, 1.5 um of detour
connect spare_g23_sdf_0 SI _03951_
connect spare_g23_sdf_0 SE scan_en_l0_7_out
connect u_dispatch.req_tag\[4\]$_DFF_P_ SI eco_counter1_saturated_n
connect _36793_ A eco_counter1_event_gated_n
connect _36807_ A eco_counter1_event_gated_n
connect _36858_ A1 eco_counter1_event_gated_n
connect _39864_ E eco_counter1_event_gated_n
# kept on the event: u_miss_arbiter.held_handle[1][18]$_DFFE_PP_ SI

# counter 2: event event_record$_SDFF_PP0_ (_04044_ inverted), !high15 _02360_, !high14 _02359_, !and13 _19115_, low_full next _23575_, spare group 25
net eco_counter2_full_next_n
net eco_counter2_high15_high14
net eco_counter2_and13_full_next
net eco_counter2_saturated_next
net eco_counter2_saturated_n
net eco_counter2_event
net eco_counter2_event_gated_n
connect spare_g25_inv2_0 A _23575_
connect spare_g25_inv2_0 Y eco_counter2_full_next_n
connect spare_g25_nor2_0 A _02360_
connect spare_g25_nor2_0 B _02359_
connect spare_g25_nor2_0 Y eco_counter2_high15_high14
connect spare_g25_nor2_1 A _19115_
connect spare_g25_nor2_1 B eco_counter2_full_next_n
connect spare_g25_nor2_1 Y eco_counter2_and13_full_next
connect spare_g25_and2_0 A eco_counter2_high15_high14
connect spare_g25_and2_0 B eco_counter2_and13_full_next
connect spare_g25_and2_0 Y eco_counter2_saturated_next
connect spare_g25_sdf_0 D eco_counter2_saturated_next
connect spare_g25_sdf_0 QN eco_counter2_saturated_n
connect spare_g25_inv2_1 A _04044_
connect spare_g25_inv2_1 Y eco_counter2_event
connect spare_g25_nand2_0 A eco_counter2_event
connect spare_g25_nand2_0 B eco_counter2_saturated_n
connect spare_g25_nand2_0 Y eco_counter2_event_gated_n
# scan: between u_control.u_traffic_ctrl.busy[6]$_DFF_P_ and u_gather.announced[3][1]$_DFF_P_, 0.1 um of detour
connect spare_g25_sdf_0 SI _03860_
connect spare_g25_sdf_0 SE net27685
connect u_gather.announced\[3\]\[1\]$_DFF_P_ SI eco_counter2_saturated_n
connect _28826_ A1 eco_counter2_event_gated_n
connect _36419_ A eco_counter2_event_gated_n
connect _36433_ A eco_counter2_event_gated_n
connect _36441_ B3 eco_counter2_event_gated_n
connect _36465_ B3 eco_counter2_event_gated_n
connect _39845_ E eco_counter2_event_gated_n
# kept on the event: u_fill_path.bank_fill_data[3]$_DFFE_PP_ SI

# counter 3: event u_miss_arbiter.event_resource_miss$_SDFF_PP0_ (_04052_ inverted), !high15 _02531_, !high14 _02530_, !and13 _19740_, low_full next _23599_, spare group 24
net eco_counter3_full_next_n
net eco_counter3_high15_high14
net eco_counter3_and13_full_next
net eco_counter3_saturated_next
net eco_counter3_saturated_n
net eco_counter3_event
net eco_counter3_event_gated_n
connect spare_g24_inv2_0 A _23599_
connect spare_g24_inv2_0 Y eco_counter3_full_next_n
connect spare_g24_nor2_0 A _02531_
connect spare_g24_nor2_0 B _02530_
connect spare_g24_nor2_0 Y eco_counter3_high15_high14
connect spare_g24_nor2_1 A _19740_
connect spare_g24_nor2_1 B eco_counter3_full_next_n
connect spare_g24_nor2_1 Y eco_counter3_and13_full_next
connect spare_g24_and2_0 A eco_counter3_high15_high14
connect spare_g24_and2_0 B eco_counter3_and13_full_next
connect spare_g24_and2_0 Y eco_counter3_saturated_next
connect spare_g24_sdf_0 D eco_counter3_saturated_next
connect spare_g24_sdf_0 QN eco_counter3_saturated_n
connect spare_g24_inv2_1 A _04052_
connect spare_g24_inv2_1 Y eco_counter3_event
connect spare_g24_nand2_0 A eco_counter3_event
connect spare_g24_nand2_0 B eco_counter3_saturated_n
connect spare_g24_nand2_0 Y eco_counter3_event_gated_n
# scan: between u_miss_arbiter.out_addr[0][31]$_DFFE_PP_ and u_control.u_event_counters.high[116]$_DFFE_PP_, 0.0 um of detour
connect spare_g24_sdf_0 SI _03520_
connect spare_g24_sdf_0 SE scan_en_l0_8_out
connect u_control.u_event_counters.high\[116\]$_DFFE_PP_ SI eco_counter3_saturated_n
connect _37021_ A eco_counter3_event_gated_n
connect _37035_ A eco_counter3_event_gated_n
connect _37086_ A1 eco_counter3_event_gated_n
connect _39869_ E eco_counter3_event_gated_n
# kept on the event: u_miss_arbiter.held_handle[0][5]$_DFFE_PP_ SI

# counter 4: event u_miss_arbiter.event_sampler_miss$_SDFF_PP0_ (_04046_ inverted), !high15 _02392_, !high14 _02391_, !and13 _19251_, low_full next _23584_, spare group 36
net eco_counter4_full_next_n
net eco_counter4_high15_high14
net eco_counter4_and13_full_next
net eco_counter4_saturated_next
net eco_counter4_saturated_n
net eco_counter4_event
net eco_counter4_event_gated_n
connect spare_g36_inv2_0 A _23584_
connect spare_g36_inv2_0 Y eco_counter4_full_next_n
connect spare_g36_nor2_0 A _02392_
connect spare_g36_nor2_0 B _02391_
connect spare_g36_nor2_0 Y eco_counter4_high15_high14
connect spare_g36_nor2_1 A _19251_
connect spare_g36_nor2_1 B eco_counter4_full_next_n
connect spare_g36_nor2_1 Y eco_counter4_and13_full_next
connect spare_g36_and2_0 A eco_counter4_high15_high14
connect spare_g36_and2_0 B eco_counter4_and13_full_next
connect spare_g36_and2_0 Y eco_counter4_saturated_next
connect spare_g36_sdf_0 D eco_counter4_saturated_next
connect spare_g36_sdf_0 QN eco_counter4_saturated_n
connect spare_g36_inv2_1 A _04046_
connect spare_g36_inv2_1 Y eco_counter4_event
connect spare_g36_nand2_0 A eco_counter4_event
connect spare_g36_nand2_0 B eco_counter4_saturated_n
connect spare_g36_nand2_0 Y eco_counter4_event_gated_n
# scan: between u_miss_arbiter.held_handle[0][17]$_DFFE_PP_ and u_gather.pending[3]$_DFF_P_, 0.0 um of detour
connect spare_g36_sdf_0 SI _03762_
connect spare_g36_sdf_0 SE scan_en_l0_66_out
connect u_gather.pending\[3\]$_DFF_P_ SI eco_counter4_saturated_n
connect _36526_ A eco_counter4_event_gated_n
connect _36540_ A eco_counter4_event_gated_n
connect _36548_ B3 eco_counter4_event_gated_n
connect _36594_ A1 eco_counter4_event_gated_n
connect _39854_ E eco_counter4_event_gated_n
# kept on the event: u_miss_arbiter.held_sampler[0]$_DFFE_PP_ SI

# counter 5: event u_fill_path.returned$_SDFF_PP0_ (_04036_ inverted), !high15 _02167_, !high14 _02166_, !and13 _18484_, low_full next _23551_, spare group 35
net eco_counter5_full_next_n
net eco_counter5_high15_high14
net eco_counter5_and13_full_next
net eco_counter5_saturated_next
net eco_counter5_saturated_n
net eco_counter5_event
net eco_counter5_event_gated_n
connect spare_g35_inv2_0 A _23551_
connect spare_g35_inv2_0 Y eco_counter5_full_next_n
connect spare_g35_nor2_0 A _02167_
connect spare_g35_nor2_0 B _02166_
connect spare_g35_nor2_0 Y eco_counter5_high15_high14
connect spare_g35_nor2_1 A _18484_
connect spare_g35_nor2_1 B eco_counter5_full_next_n
connect spare_g35_nor2_1 Y eco_counter5_and13_full_next
connect spare_g35_and2_0 A eco_counter5_high15_high14
connect spare_g35_and2_0 B eco_counter5_and13_full_next
connect spare_g35_and2_0 Y eco_counter5_saturated_next
connect spare_g35_sdf_0 D eco_counter5_saturated_next
connect spare_g35_sdf_0 QN eco_counter5_saturated_n
connect spare_g35_inv2_1 A _04036_
connect spare_g35_inv2_1 Y eco_counter5_event
connect spare_g35_nand2_0 A eco_counter5_event
connect spare_g35_nand2_0 B eco_counter5_saturated_n
connect spare_g35_nand2_0 Y eco_counter5_event_gated_n
# scan: between u_control.u_axi_regs.shadow_resource_base[22]$_DFFE_PP_ and u_control.u_axi_regs.write_data[14]$_DFFE_PP_, 0.0 um of detour
connect spare_g35_sdf_0 SI _02319_
connect spare_g35_sdf_0 SE net26734
connect u_control.u_axi_regs.write_data\[14\]$_DFFE_PP_ SI eco_counter5_saturated_n
net eco_counter5_event_gated
connect spare_g35_inv4_0 A eco_counter5_event_gated_n
connect spare_g35_inv4_0 Y eco_counter5_event_gated
connect _35738_ A eco_counter5_event_gated_n
connect _35756_ B3 eco_counter5_event_gated_n
connect _35768_ B3 eco_counter5_event_gated_n
connect _35828_ A1 eco_counter5_event_gated_n
connect load_slew25113 A eco_counter5_event_gated
# kept on the event: _39892_ B
# kept on the event: u_control.u_traffic_ctrl.busy[2]$_DFF_P_ SI
# kept on the event: _24934_ B

# counter 6: event event_fill_drop$_DFF_P_ (_04038_ inverted), !high15 _02199_, !high14 _02198_, !and13 _18616_, low_full next _23559_, spare group 17
net eco_counter6_full_next_n
net eco_counter6_high15_high14
net eco_counter6_and13_full_next
net eco_counter6_saturated_next
net eco_counter6_saturated_n
net eco_counter6_event
net eco_counter6_event_gated_n
connect spare_g17_inv2_0 A _23559_
connect spare_g17_inv2_0 Y eco_counter6_full_next_n
connect spare_g17_nor2_0 A _02199_
connect spare_g17_nor2_0 B _02198_
connect spare_g17_nor2_0 Y eco_counter6_high15_high14
connect spare_g17_nor2_1 A _18616_
connect spare_g17_nor2_1 B eco_counter6_full_next_n
connect spare_g17_nor2_1 Y eco_counter6_and13_full_next
connect spare_g17_and2_0 A eco_counter6_high15_high14
connect spare_g17_and2_0 B eco_counter6_and13_full_next
connect spare_g17_and2_0 Y eco_counter6_saturated_next
connect spare_g17_sdf_0 D eco_counter6_saturated_next
connect spare_g17_sdf_0 QN eco_counter6_saturated_n
connect spare_g17_inv2_1 A _04038_
connect spare_g17_inv2_1 Y eco_counter6_event
connect spare_g17_nand2_0 A eco_counter6_event
connect spare_g17_nand2_0 B eco_counter6_saturated_n
connect spare_g17_nand2_0 Y eco_counter6_event_gated_n
# scan: between u_miss_arbiter.held_sampler[5]$_DFFE_PP_ and u_miss_arbiter.out_count[1]$_DFF_P_, 54.7 um of detour
connect spare_g17_sdf_0 SI _04074_
connect spare_g17_sdf_0 SE scan_en_l0_121_out
connect u_miss_arbiter.out_count\[1\]$_DFF_P_ SI eco_counter6_saturated_n
connect _35895_ A eco_counter6_event_gated_n
connect _35909_ A eco_counter6_event_gated_n
connect _35917_ B3 eco_counter6_event_gated_n
connect _35959_ A1 eco_counter6_event_gated_n
connect _39829_ E eco_counter6_event_gated_n
# kept on the event: u_control.u_event_counters.low[85]$_DFFE_PP_ SI

# counter 7: event event_stall$_SDFF_PP0_ (_04048_ inverted), !high15 _02424_, !high14 _02423_, !and13 _19381_, low_full next _23590_, spare group 16
net eco_counter7_full_next_n
net eco_counter7_high15_high14
net eco_counter7_and13_full_next
net eco_counter7_saturated_next
net eco_counter7_saturated_n
net eco_counter7_event
net eco_counter7_event_gated_n
connect spare_g16_inv2_0 A _23590_
connect spare_g16_inv2_0 Y eco_counter7_full_next_n
connect spare_g16_nor2_0 A _02424_
connect spare_g16_nor2_0 B _02423_
connect spare_g16_nor2_0 Y eco_counter7_high15_high14
connect spare_g16_nor2_1 A _19381_
connect spare_g16_nor2_1 B eco_counter7_full_next_n
connect spare_g16_nor2_1 Y eco_counter7_and13_full_next
connect spare_g16_and2_0 A eco_counter7_high15_high14
connect spare_g16_and2_0 B eco_counter7_and13_full_next
connect spare_g16_and2_0 Y eco_counter7_saturated_next
connect spare_g16_sdf_0 D eco_counter7_saturated_next
connect spare_g16_sdf_0 QN eco_counter7_saturated_n
connect spare_g16_inv2_1 A _04048_
connect spare_g16_inv2_1 Y eco_counter7_event
connect spare_g16_nand2_0 A eco_counter7_event
connect spare_g16_nand2_0 B eco_counter7_saturated_n
connect spare_g16_nand2_0 Y eco_counter7_event_gated_n
# scan: between u_input_skid.entry[0][13]$_DFFE_PP_ and u_peel.resource[12][13]$_DFFE_PP_, 54.0 um of detour
connect spare_g16_sdf_0 SI _01047_
connect spare_g16_sdf_0 SE scan_en_l0_163_out
connect u_peel.resource\[12\]\[13\]$_DFFE_PP_ SI eco_counter7_saturated_n
connect _36662_ A eco_counter7_event_gated_n
connect _36676_ A eco_counter7_event_gated_n
connect _36684_ B3 eco_counter7_event_gated_n
connect _36726_ A1 eco_counter7_event_gated_n
connect _39860_ E eco_counter7_event_gated_n
# kept on the event: u_dispatch.req_valid[0]$_DFF_P_ SI
