VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 129600 ) ;
COMPONENTS 14 ;
    - u_desc/u_macro fakeram7_64x256 + FIXED ( 0 12960 ) FN ;
    - u_res_tag/u_macro fakeregfile_32x46 + FIXED ( 0 112320 ) FN ;
    - u_smp_hi/u_macro fakeregfile_64x64 + FIXED ( 56440 72720 ) N ;
    - u_smp_lo/u_macro fakeregfile_64x64 + FIXED ( 0 72720 ) FN ;
    - u_smp_tag/u_macro fakeregfile_32x46 + FIXED ( 58720 112320 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
    - u_gate/u_icg ICGx1_ASAP7_75t_R + PLACED ( 31000 60000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 16000 10000 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 12000 11000 ) N ;
    - out_0 BUFx4f_ASAP7_75t_R + PLACED ( 64000 20000 ) N ;
    - out_1 BUFx4f_ASAP7_75t_R + PLACED ( 64000 21000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) ( u_gate/u_icg CLK ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( f0 CLK ) ( f2 CLK ) ( f3 CLK ) ( scan_lockup_0 CLK ) + USE CLOCK ;
    - gated_clk ( u_gate/u_icg GCLK ) ( f1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_gate/u_icg SE ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - n0 ( f0 QN ) ( scan_lockup_0 D ) + USE SIGNAL ;
    - n1 ( scan_lockup_0 Q ) ( f1 SI ) + USE SIGNAL ;
    - n2 ( f1 QN ) ( out_0 A ) + USE SIGNAL ;
    - scan_out[0] ( out_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL ;
    - n3 ( f2 QN ) ( f3 SI ) + USE SIGNAL ;
    - n4 ( f3 QN ) ( out_1 A ) + USE SIGNAL ;
    - scan_out[1] ( out_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
