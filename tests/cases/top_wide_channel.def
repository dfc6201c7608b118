VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 340200 340200 ) ;
ROW ROW_0 asap7sc7p5t 0 145080 N DO 6300 BY 185 STEP 54 270 ;
COMPONENTS 88 ;
    - u_bank0 dsu_bank + FIXED ( 6948 195120 ) N ;
    - u_bank1 dsu_bank + FIXED ( 91524 195120 ) N ;
    - u_bank2 dsu_bank + FIXED ( 176100 195120 ) N ;
    - u_bank3 dsu_bank + FIXED ( 260676 195120 ) N ;
    - u_bank4 dsu_bank + FIXED ( 6948 0 ) FS ;
    - u_bank5 dsu_bank + FIXED ( 91524 0 ) FS ;
    - u_bank6 dsu_bank + FIXED ( 176100 0 ) FS ;
    - u_bank7 dsu_bank + FIXED ( 260676 0 ) FS ;
    - u_logic/lump_0_0 LUMPx1 + PLACED ( 10000 162000 ) N ;
    - u_logic/lump_0_1 LUMPx1 + PLACED ( 18000 162000 ) N ;
    - u_logic/lump_0_2 LUMPx1 + PLACED ( 26000 162000 ) N ;
    - u_logic/lump_0_3 LUMPx1 + PLACED ( 34000 162000 ) N ;
    - u_logic/lump_0_4 LUMPx1 + PLACED ( 42000 162000 ) N ;
    - u_logic/lump_0_5 LUMPx1 + PLACED ( 50000 162000 ) N ;
    - u_logic/lump_0_6 LUMPx1 + PLACED ( 58000 162000 ) N ;
    - u_logic/lump_0_7 LUMPx1 + PLACED ( 66000 162000 ) N ;
    - u_logic/lump_0_8 LUMPx1 + PLACED ( 74000 162000 ) N ;
    - u_logic/lump_0_9 LUMPx1 + PLACED ( 82000 162000 ) N ;
    - u_logic/lump_0_10 LUMPx1 + PLACED ( 90000 162000 ) N ;
    - u_logic/lump_0_11 LUMPx1 + PLACED ( 98000 162000 ) N ;
    - u_logic/lump_0_12 LUMPx1 + PLACED ( 106000 162000 ) N ;
    - u_logic/lump_0_13 LUMPx1 + PLACED ( 114000 162000 ) N ;
    - u_logic/lump_0_14 LUMPx1 + PLACED ( 122000 162000 ) N ;
    - u_logic/lump_0_15 LUMPx1 + PLACED ( 130000 162000 ) N ;
    - u_logic/lump_0_16 LUMPx1 + PLACED ( 138000 162000 ) N ;
    - u_logic/lump_0_17 LUMPx1 + PLACED ( 146000 162000 ) N ;
    - u_logic/lump_0_18 LUMPx1 + PLACED ( 154000 162000 ) N ;
    - u_logic/lump_0_19 LUMPx1 + PLACED ( 162000 162000 ) N ;
    - u_logic/lump_0_20 LUMPx1 + PLACED ( 170000 162000 ) N ;
    - u_logic/lump_0_21 LUMPx1 + PLACED ( 178000 162000 ) N ;
    - u_logic/lump_0_22 LUMPx1 + PLACED ( 186000 162000 ) N ;
    - u_logic/lump_0_23 LUMPx1 + PLACED ( 194000 162000 ) N ;
    - u_logic/lump_0_24 LUMPx1 + PLACED ( 202000 162000 ) N ;
    - u_logic/lump_0_25 LUMPx1 + PLACED ( 210000 162000 ) N ;
    - u_logic/lump_0_26 LUMPx1 + PLACED ( 218000 162000 ) N ;
    - u_logic/lump_0_27 LUMPx1 + PLACED ( 226000 162000 ) N ;
    - u_logic/lump_0_28 LUMPx1 + PLACED ( 234000 162000 ) N ;
    - u_logic/lump_0_29 LUMPx1 + PLACED ( 242000 162000 ) N ;
    - u_logic/lump_0_30 LUMPx1 + PLACED ( 250000 162000 ) N ;
    - u_logic/lump_0_31 LUMPx1 + PLACED ( 258000 162000 ) N ;
    - u_logic/lump_0_32 LUMPx1 + PLACED ( 266000 162000 ) N ;
    - u_logic/lump_0_33 LUMPx1 + PLACED ( 274000 162000 ) N ;
    - u_logic/lump_0_34 LUMPx1 + PLACED ( 282000 162000 ) N ;
    - u_logic/lump_0_35 LUMPx1 + PLACED ( 290000 162000 ) N ;
    - u_logic/lump_0_36 LUMPx1 + PLACED ( 298000 162000 ) N ;
    - u_logic/lump_0_37 LUMPx1 + PLACED ( 306000 162000 ) N ;
    - u_logic/lump_0_38 LUMPx1 + PLACED ( 314000 162000 ) N ;
    - u_logic/lump_0_39 LUMPx1 + PLACED ( 322000 162000 ) N ;
    - u_logic/lump_1_0 LUMPx1 + PLACED ( 10000 170000 ) N ;
    - u_logic/lump_1_1 LUMPx1 + PLACED ( 18000 170000 ) N ;
    - u_logic/lump_1_2 LUMPx1 + PLACED ( 26000 170000 ) N ;
    - u_logic/lump_1_3 LUMPx1 + PLACED ( 34000 170000 ) N ;
    - u_logic/lump_1_4 LUMPx1 + PLACED ( 42000 170000 ) N ;
    - u_logic/lump_1_5 LUMPx1 + PLACED ( 50000 170000 ) N ;
    - u_logic/lump_1_6 LUMPx1 + PLACED ( 58000 170000 ) N ;
    - u_logic/lump_1_7 LUMPx1 + PLACED ( 66000 170000 ) N ;
    - u_logic/lump_1_8 LUMPx1 + PLACED ( 74000 170000 ) N ;
    - u_logic/lump_1_9 LUMPx1 + PLACED ( 82000 170000 ) N ;
    - u_logic/lump_1_10 LUMPx1 + PLACED ( 90000 170000 ) N ;
    - u_logic/lump_1_11 LUMPx1 + PLACED ( 98000 170000 ) N ;
    - u_logic/lump_1_12 LUMPx1 + PLACED ( 106000 170000 ) N ;
    - u_logic/lump_1_13 LUMPx1 + PLACED ( 114000 170000 ) N ;
    - u_logic/lump_1_14 LUMPx1 + PLACED ( 122000 170000 ) N ;
    - u_logic/lump_1_15 LUMPx1 + PLACED ( 130000 170000 ) N ;
    - u_logic/lump_1_16 LUMPx1 + PLACED ( 138000 170000 ) N ;
    - u_logic/lump_1_17 LUMPx1 + PLACED ( 146000 170000 ) N ;
    - u_logic/lump_1_18 LUMPx1 + PLACED ( 154000 170000 ) N ;
    - u_logic/lump_1_19 LUMPx1 + PLACED ( 162000 170000 ) N ;
    - u_logic/lump_1_20 LUMPx1 + PLACED ( 170000 170000 ) N ;
    - u_logic/lump_1_21 LUMPx1 + PLACED ( 178000 170000 ) N ;
    - u_logic/lump_1_22 LUMPx1 + PLACED ( 186000 170000 ) N ;
    - u_logic/lump_1_23 LUMPx1 + PLACED ( 194000 170000 ) N ;
    - u_logic/lump_1_24 LUMPx1 + PLACED ( 202000 170000 ) N ;
    - u_logic/lump_1_25 LUMPx1 + PLACED ( 210000 170000 ) N ;
    - u_logic/lump_1_26 LUMPx1 + PLACED ( 218000 170000 ) N ;
    - u_logic/lump_1_27 LUMPx1 + PLACED ( 226000 170000 ) N ;
    - u_logic/lump_1_28 LUMPx1 + PLACED ( 234000 170000 ) N ;
    - u_logic/lump_1_29 LUMPx1 + PLACED ( 242000 170000 ) N ;
    - u_logic/lump_1_30 LUMPx1 + PLACED ( 250000 170000 ) N ;
    - u_logic/lump_1_31 LUMPx1 + PLACED ( 258000 170000 ) N ;
    - u_logic/lump_1_32 LUMPx1 + PLACED ( 266000 170000 ) N ;
    - u_logic/lump_1_33 LUMPx1 + PLACED ( 274000 170000 ) N ;
    - u_logic/lump_1_34 LUMPx1 + PLACED ( 282000 170000 ) N ;
    - u_logic/lump_1_35 LUMPx1 + PLACED ( 290000 170000 ) N ;
    - u_logic/lump_1_36 LUMPx1 + PLACED ( 298000 170000 ) N ;
    - u_logic/lump_1_37 LUMPx1 + PLACED ( 306000 170000 ) N ;
    - u_logic/lump_1_38 LUMPx1 + PLACED ( 314000 170000 ) N ;
    - u_logic/lump_1_39 LUMPx1 + PLACED ( 322000 170000 ) N ;
END COMPONENTS
PINS 7 ;
    - hw_valid + NET hw_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42 170000 ) N ;
    - hw_ready + NET hw_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42 171000 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 340158 170000 ) N ;
    - rec_ready + NET rec_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 340158 171000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 170000 340158 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 160000 340158 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 180000 340158 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
