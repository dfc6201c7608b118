VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 311040 311040 ) ;
COMPONENTS 58 ;
    - u_bank0 dsu_bank + FIXED ( 11664 181440 ) N ;
    - u_bank1 dsu_bank + FIXED ( 85968 181440 ) N ;
    - u_bank2 dsu_bank + FIXED ( 160272 181440 ) N ;
    - u_bank3 dsu_bank + FIXED ( 234576 181440 ) N ;
    - u_bank4 dsu_bank + FIXED ( 11664 0 ) FS ;
    - u_bank5 dsu_bank + FIXED ( 85968 0 ) FS ;
    - u_bank6 dsu_bank + FIXED ( 160272 0 ) FS ;
    - u_bank7 dsu_bank + FIXED ( 234576 0 ) FS ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 150000 150000 ) N ;
    - clkbuf_1 BUFx4_ASAP7_75t_R + PLACED ( 150000 160000 ) N ;
    - s0_a SDFHx1_ASAP7_75t_R + PLACED ( 100000 150000 ) N ;
    - s0_b SDFHx1_ASAP7_75t_R + PLACED ( 100000 151000 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 100000 152000 ) N ;
    - s1_a SDFHx1_ASAP7_75t_R + PLACED ( 101000 150000 ) N ;
    - s1_b SDFHx1_ASAP7_75t_R + PLACED ( 101000 151000 ) N ;
    - scan_lockup_1 DLLx1_ASAP7_75t_L + PLACED ( 101000 152000 ) N ;
    - s2_a SDFHx1_ASAP7_75t_R + PLACED ( 102000 150000 ) N ;
    - s2_b SDFHx1_ASAP7_75t_R + PLACED ( 102000 151000 ) N ;
    - scan_lockup_2 DLLx1_ASAP7_75t_L + PLACED ( 102000 152000 ) N ;
    - s3_a SDFHx1_ASAP7_75t_R + PLACED ( 103000 150000 ) N ;
    - s3_b SDFHx1_ASAP7_75t_R + PLACED ( 103000 151000 ) N ;
    - scan_lockup_3 DLLx1_ASAP7_75t_L + PLACED ( 103000 152000 ) N ;
    - s4_a SDFHx1_ASAP7_75t_R + PLACED ( 104000 150000 ) N ;
    - s4_b SDFHx1_ASAP7_75t_R + PLACED ( 104000 151000 ) N ;
    - scan_lockup_4 DLLx1_ASAP7_75t_L + PLACED ( 104000 152000 ) N ;
    - s5_a SDFHx1_ASAP7_75t_R + PLACED ( 105000 150000 ) N ;
    - s5_b SDFHx1_ASAP7_75t_R + PLACED ( 105000 151000 ) N ;
    - scan_lockup_5 DLLx1_ASAP7_75t_L + PLACED ( 105000 152000 ) N ;
    - s6_a SDFHx1_ASAP7_75t_R + PLACED ( 106000 150000 ) N ;
    - s6_b SDFHx1_ASAP7_75t_R + PLACED ( 106000 151000 ) N ;
    - scan_lockup_6 DLLx1_ASAP7_75t_L + PLACED ( 106000 152000 ) N ;
    - s7_a SDFHx1_ASAP7_75t_R + PLACED ( 107000 150000 ) N ;
    - s7_b SDFHx1_ASAP7_75t_R + PLACED ( 107000 151000 ) N ;
    - scan_lockup_7 DLLx1_ASAP7_75t_L + PLACED ( 107000 152000 ) N ;
    - s8_a SDFHx1_ASAP7_75t_R + PLACED ( 108000 150000 ) N ;
    - s8_b SDFHx1_ASAP7_75t_R + PLACED ( 108000 151000 ) N ;
    - scan_lockup_8 DLLx1_ASAP7_75t_L + PLACED ( 108000 152000 ) N ;
    - s9_a SDFHx1_ASAP7_75t_R + PLACED ( 109000 150000 ) N ;
    - s9_b SDFHx1_ASAP7_75t_R + PLACED ( 109000 151000 ) N ;
    - scan_lockup_9 DLLx1_ASAP7_75t_L + PLACED ( 109000 152000 ) N ;
    - s10_a SDFHx1_ASAP7_75t_R + PLACED ( 110000 150000 ) N ;
    - s10_b SDFHx1_ASAP7_75t_R + PLACED ( 110000 151000 ) N ;
    - scan_lockup_10 DLLx1_ASAP7_75t_L + PLACED ( 110000 152000 ) N ;
    - s11_a SDFHx1_ASAP7_75t_R + PLACED ( 111000 150000 ) N ;
    - s11_b SDFHx1_ASAP7_75t_R + PLACED ( 111000 151000 ) N ;
    - scan_lockup_11 DLLx1_ASAP7_75t_L + PLACED ( 111000 152000 ) N ;
    - s12_a SDFHx1_ASAP7_75t_R + PLACED ( 112000 150000 ) N ;
    - s12_b SDFHx1_ASAP7_75t_R + PLACED ( 112000 151000 ) N ;
    - scan_lockup_12 DLLx1_ASAP7_75t_L + PLACED ( 112000 152000 ) N ;
    - s13_a SDFHx1_ASAP7_75t_R + PLACED ( 113000 150000 ) N ;
    - s13_b SDFHx1_ASAP7_75t_R + PLACED ( 113000 151000 ) N ;
    - scan_lockup_13 DLLx1_ASAP7_75t_L + PLACED ( 113000 152000 ) N ;
    - s14_a SDFHx1_ASAP7_75t_R + PLACED ( 114000 150000 ) N ;
    - s14_b SDFHx1_ASAP7_75t_R + PLACED ( 114000 151000 ) N ;
    - scan_lockup_14 DLLx1_ASAP7_75t_L + PLACED ( 114000 152000 ) N ;
    - s15_a SDFHx1_ASAP7_75t_R + PLACED ( 115000 150000 ) N ;
    - s15_b SDFHx1_ASAP7_75t_R + PLACED ( 115000 151000 ) N ;
    - scan_lockup_15 DLLx1_ASAP7_75t_L + PLACED ( 115000 152000 ) N ;
END COMPONENTS
PINS 34 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 83 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) ( clkbuf_1 A ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( s0_a SI ) + USE SIGNAL ;
    - t0_0 ( s0_a QN ) ( s0_b SI ) + USE SIGNAL ;
    - t0_1 ( s0_b QN ) ( scan_lockup_0 D ) + USE SIGNAL ;
    - t0_2 ( scan_lockup_0 Q ) ( u_bank0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_bank0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( s1_a SI ) + USE SIGNAL ;
    - t1_0 ( s1_a QN ) ( s1_b SI ) + USE SIGNAL ;
    - t1_1 ( s1_b QN ) ( scan_lockup_1 D ) + USE SIGNAL ;
    - t1_2 ( scan_lockup_1 Q ) ( u_bank0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_bank0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( s2_a SI ) + USE SIGNAL ;
    - t2_0 ( s2_a QN ) ( s2_b SI ) + USE SIGNAL ;
    - t2_1 ( s2_b QN ) ( scan_lockup_2 D ) + USE SIGNAL ;
    - t2_2 ( scan_lockup_2 Q ) ( u_bank1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( u_bank1 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( s3_a SI ) + USE SIGNAL ;
    - t3_0 ( s3_a QN ) ( s3_b SI ) + USE SIGNAL ;
    - t3_1 ( s3_b QN ) ( scan_lockup_3 D ) + USE SIGNAL ;
    - t3_2 ( scan_lockup_3 Q ) ( u_bank1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[3] ( u_bank1 scan_out[1] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( s4_a SI ) + USE SIGNAL ;
    - t4_0 ( s4_a QN ) ( s4_b SI ) + USE SIGNAL ;
    - t4_1 ( s4_b QN ) ( scan_lockup_4 D ) + USE SIGNAL ;
    - t4_2 ( scan_lockup_4 Q ) ( u_bank2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( u_bank2 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( s5_a SI ) + USE SIGNAL ;
    - t5_0 ( s5_a QN ) ( s5_b SI ) + USE SIGNAL ;
    - t5_1 ( s5_b QN ) ( scan_lockup_5 D ) + USE SIGNAL ;
    - t5_2 ( scan_lockup_5 Q ) ( u_bank2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( u_bank2 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( s6_a SI ) + USE SIGNAL ;
    - t6_0 ( s6_a QN ) ( s6_b SI ) + USE SIGNAL ;
    - t6_1 ( s6_b QN ) ( scan_lockup_6 D ) + USE SIGNAL ;
    - t6_2 ( scan_lockup_6 Q ) ( u_bank3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( u_bank3 scan_out[0] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( s7_a SI ) + USE SIGNAL ;
    - t7_0 ( s7_a QN ) ( s7_b SI ) + USE SIGNAL ;
    - t7_1 ( s7_b QN ) ( scan_lockup_7 D ) + USE SIGNAL ;
    - t7_2 ( scan_lockup_7 Q ) ( u_bank3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[7] ( u_bank3 scan_out[1] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( s8_a SI ) + USE SIGNAL ;
    - t8_0 ( s8_a QN ) ( s8_b SI ) + USE SIGNAL ;
    - t8_1 ( s8_b QN ) ( scan_lockup_8 D ) + USE SIGNAL ;
    - t8_2 ( scan_lockup_8 Q ) ( u_bank4 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( u_bank4 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( s9_a SI ) + USE SIGNAL ;
    - t9_0 ( s9_a QN ) ( s9_b SI ) + USE SIGNAL ;
    - t9_1 ( s9_b QN ) ( scan_lockup_9 D ) + USE SIGNAL ;
    - t9_2 ( scan_lockup_9 Q ) ( u_bank4 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( u_bank4 scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( s10_a SI ) + USE SIGNAL ;
    - t10_0 ( s10_a QN ) ( s10_b SI ) + USE SIGNAL ;
    - t10_1 ( s10_b QN ) ( scan_lockup_10 D ) + USE SIGNAL ;
    - t10_2 ( scan_lockup_10 Q ) ( u_bank5 scan_in[0] ) + USE SIGNAL ;
    - scan_out[10] ( u_bank5 scan_out[0] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( s11_a SI ) + USE SIGNAL ;
    - t11_0 ( s11_a QN ) ( s11_b SI ) + USE SIGNAL ;
    - t11_1 ( s11_b QN ) ( scan_lockup_11 D ) + USE SIGNAL ;
    - t11_2 ( scan_lockup_11 Q ) ( u_bank5 scan_in[1] ) + USE SIGNAL ;
    - scan_out[11] ( u_bank5 scan_out[1] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( s12_a SI ) + USE SIGNAL ;
    - t12_0 ( s12_a QN ) ( s12_b SI ) + USE SIGNAL ;
    - t12_1 ( s12_b QN ) ( scan_lockup_12 D ) + USE SIGNAL ;
    - t12_2 ( scan_lockup_12 Q ) ( u_bank6 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( u_bank6 scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( s13_a SI ) + USE SIGNAL ;
    - t13_0 ( s13_a QN ) ( s13_b SI ) + USE SIGNAL ;
    - t13_1 ( s13_b QN ) ( scan_lockup_13 D ) + USE SIGNAL ;
    - t13_2 ( scan_lockup_13 Q ) ( u_bank6 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( u_bank6 scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( s14_a SI ) + USE SIGNAL ;
    - t14_0 ( s14_a QN ) ( s14_b SI ) + USE SIGNAL ;
    - t14_1 ( s14_b QN ) ( scan_lockup_14 D ) + USE SIGNAL ;
    - t14_2 ( scan_lockup_14 Q ) ( u_bank7 scan_in[0] ) + USE SIGNAL ;
    - scan_out[14] ( u_bank7 scan_out[0] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( s15_a SI ) + USE SIGNAL ;
    - t15_0 ( s15_a QN ) ( s15_b SI ) + USE SIGNAL ;
    - t15_1 ( s15_b QN ) ( scan_lockup_15 D ) + USE SIGNAL ;
    - t15_2 ( scan_lockup_15 Q ) ( u_bank7 scan_in[1] ) + USE SIGNAL ;
    - scan_out[15] ( u_bank7 scan_out[1] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - clknet_spine ( clkbuf_0 Y ) ( s0_a CLK ) ( s0_b CLK ) ( s1_a CLK ) ( s1_b CLK ) ( s2_a CLK ) ( s2_b CLK ) ( s3_a CLK ) ( s3_b CLK ) ( s4_a CLK ) ( s4_b CLK ) ( s5_a CLK ) ( s5_b CLK ) ( s6_a CLK ) ( s6_b CLK ) ( s7_a CLK ) ( s7_b CLK ) ( s8_a CLK ) ( s8_b CLK ) ( s9_a CLK ) ( s9_b CLK ) ( s10_a CLK ) ( s10_b CLK ) ( s11_a CLK ) ( s11_b CLK ) ( s12_a CLK ) ( s12_b CLK ) ( s13_a CLK ) ( s13_b CLK ) ( s14_a CLK ) ( s14_b CLK ) ( s15_a CLK ) ( s15_b CLK ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_bank2 clk ) ( u_bank3 clk ) ( u_bank4 clk ) ( u_bank5 clk ) ( u_bank6 clk ) ( u_bank7 clk ) + USE CLOCK ;
    - clknet_latch ( clkbuf_1 Y ) ( scan_lockup_0 CLK ) ( scan_lockup_1 CLK ) ( scan_lockup_2 CLK ) ( scan_lockup_3 CLK ) ( scan_lockup_4 CLK ) ( scan_lockup_5 CLK ) ( scan_lockup_6 CLK ) ( scan_lockup_7 CLK ) ( scan_lockup_8 CLK ) ( scan_lockup_9 CLK ) ( scan_lockup_10 CLK ) ( scan_lockup_11 CLK ) ( scan_lockup_12 CLK ) ( scan_lockup_13 CLK ) ( scan_lockup_14 CLK ) ( scan_lockup_15 CLK ) + USE CLOCK ;
END NETS
END DESIGN
