VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72576 145080 ) ;
ROW ROW_0 asap7sc7p5t 36234 1080 N DO 463 BY 112 STEP 54 270 ;
ROW ROW_1 asap7sc7p5t 36234 31320 N DO 655 BY 24 STEP 54 270 ;
ROW ROW_2 asap7sc7p5t 36234 37800 N DO 505 BY 45 STEP 54 270 ;
ROW ROW_3 asap7sc7p5t 972 49950 N DO 1158 BY 29 STEP 54 270 ;
ROW ROW_4 asap7sc7p5t 11340 57780 N DO 966 BY 4 STEP 54 270 ;
ROW ROW_5 asap7sc7p5t 11340 58860 N DO 1116 BY 116 STEP 54 270 ;
ROW ROW_6 asap7sc7p5t 972 90180 N DO 1308 BY 28 STEP 54 270 ;
ROW ROW_7 asap7sc7p5t 9072 97740 N DO 1158 BY 78 STEP 54 270 ;
ROW ROW_8 asap7sc7p5t 972 118800 N DO 1308 BY 93 STEP 54 270 ;
COMPONENTS 112 ;
    - u_desc fakeram7_64x256 + FIXED ( 972 1080 ) FN ;
    - u_smp_lo fakeregfile_64x64 + FIXED ( 972 60000 ) FN ;
    - u_res_tag fakeregfile_32x46 + FIXED ( 972 100000 ) FN ;
    - u_smp_hi fakeregfile_64x64 + FIXED ( 63244 1080 ) N ;
    - u_smp_tag fakeregfile_32x46 + FIXED ( 65524 40000 ) N ;
    - u_logic/lump_0_0 LUMPx1 + PLACED ( 36500 2000 ) N ;
    - u_logic/lump_0_1 LUMPx1 + PLACED ( 36500 7400 ) N ;
    - u_logic/lump_0_2 LUMPx1 + PLACED ( 36500 12800 ) N ;
    - u_logic/lump_0_3 LUMPx1 + PLACED ( 36500 18200 ) N ;
    - u_logic/lump_0_4 LUMPx1 + PLACED ( 36500 23600 ) N ;
    - u_logic/lump_0_5 LUMPx1 + PLACED ( 36500 29000 ) N ;
    - u_logic/lump_0_6 LUMPx1 + PLACED ( 36500 34400 ) N ;
    - u_logic/lump_0_7 LUMPx1 + PLACED ( 36500 39800 ) N ;
    - u_logic/lump_0_8 LUMPx1 + PLACED ( 36500 45200 ) N ;
    - u_logic/lump_0_9 LUMPx1 + PLACED ( 36500 50600 ) N ;
    - u_logic/lump_0_10 LUMPx1 + PLACED ( 36500 56000 ) N ;
    - u_logic/lump_0_11 LUMPx1 + PLACED ( 36500 61400 ) N ;
    - u_logic/lump_0_12 LUMPx1 + PLACED ( 36500 66800 ) N ;
    - u_logic/lump_0_13 LUMPx1 + PLACED ( 36500 72200 ) N ;
    - u_logic/lump_0_14 LUMPx1 + PLACED ( 36500 77600 ) N ;
    - u_logic/lump_0_15 LUMPx1 + PLACED ( 36500 83000 ) N ;
    - u_logic/lump_0_16 LUMPx1 + PLACED ( 36500 88400 ) N ;
    - u_logic/lump_0_17 LUMPx1 + PLACED ( 36500 93800 ) N ;
    - u_logic/lump_0_18 LUMPx1 + PLACED ( 36500 99200 ) N ;
    - u_logic/lump_0_19 LUMPx1 + PLACED ( 36500 104600 ) N ;
    - u_logic/lump_0_20 LUMPx1 + PLACED ( 36500 110000 ) N ;
    - u_logic/lump_0_21 LUMPx1 + PLACED ( 36500 115400 ) N ;
    - u_logic/lump_0_22 LUMPx1 + PLACED ( 36500 120800 ) N ;
    - u_logic/lump_0_23 LUMPx1 + PLACED ( 36500 126200 ) N ;
    - u_logic/lump_0_24 LUMPx1 + PLACED ( 36500 131600 ) N ;
    - u_logic/lump_1_0 LUMPx1 + PLACED ( 41900 2000 ) N ;
    - u_logic/lump_1_1 LUMPx1 + PLACED ( 41900 7400 ) N ;
    - u_logic/lump_1_2 LUMPx1 + PLACED ( 41900 12800 ) N ;
    - u_logic/lump_1_3 LUMPx1 + PLACED ( 41900 18200 ) N ;
    - u_logic/lump_1_4 LUMPx1 + PLACED ( 41900 23600 ) N ;
    - u_logic/lump_1_5 LUMPx1 + PLACED ( 41900 29000 ) N ;
    - u_logic/lump_1_6 LUMPx1 + PLACED ( 41900 34400 ) N ;
    - u_logic/lump_1_7 LUMPx1 + PLACED ( 41900 39800 ) N ;
    - u_logic/lump_1_8 LUMPx1 + PLACED ( 41900 45200 ) N ;
    - u_logic/lump_1_9 LUMPx1 + PLACED ( 41900 50600 ) N ;
    - u_logic/lump_1_10 LUMPx1 + PLACED ( 41900 56000 ) N ;
    - u_logic/lump_1_11 LUMPx1 + PLACED ( 41900 61400 ) N ;
    - u_logic/lump_1_12 LUMPx1 + PLACED ( 41900 66800 ) N ;
    - u_logic/lump_1_13 LUMPx1 + PLACED ( 41900 72200 ) N ;
    - u_logic/lump_1_14 LUMPx1 + PLACED ( 41900 77600 ) N ;
    - u_logic/lump_1_15 LUMPx1 + PLACED ( 41900 83000 ) N ;
    - u_logic/lump_1_16 LUMPx1 + PLACED ( 41900 88400 ) N ;
    - u_logic/lump_1_17 LUMPx1 + PLACED ( 41900 93800 ) N ;
    - u_logic/lump_1_18 LUMPx1 + PLACED ( 41900 99200 ) N ;
    - u_logic/lump_1_19 LUMPx1 + PLACED ( 41900 104600 ) N ;
    - u_logic/lump_1_20 LUMPx1 + PLACED ( 41900 110000 ) N ;
    - u_logic/lump_1_21 LUMPx1 + PLACED ( 41900 115400 ) N ;
    - u_logic/lump_1_22 LUMPx1 + PLACED ( 41900 120800 ) N ;
    - u_logic/lump_1_23 LUMPx1 + PLACED ( 41900 126200 ) N ;
    - u_logic/lump_1_24 LUMPx1 + PLACED ( 41900 131600 ) N ;
    - u_logic/lump_2_0 LUMPx1 + PLACED ( 47300 2000 ) N ;
    - u_logic/lump_2_1 LUMPx1 + PLACED ( 47300 7400 ) N ;
    - u_logic/lump_2_2 LUMPx1 + PLACED ( 47300 12800 ) N ;
    - u_logic/lump_2_3 LUMPx1 + PLACED ( 47300 18200 ) N ;
    - u_logic/lump_2_4 LUMPx1 + PLACED ( 47300 23600 ) N ;
    - u_logic/lump_2_5 LUMPx1 + PLACED ( 47300 29000 ) N ;
    - u_logic/lump_2_6 LUMPx1 + PLACED ( 47300 34400 ) N ;
    - u_logic/lump_2_7 LUMPx1 + PLACED ( 47300 39800 ) N ;
    - u_logic/lump_2_8 LUMPx1 + PLACED ( 47300 45200 ) N ;
    - u_logic/lump_2_9 LUMPx1 + PLACED ( 47300 50600 ) N ;
    - u_logic/lump_2_10 LUMPx1 + PLACED ( 47300 56000 ) N ;
    - u_logic/lump_2_11 LUMPx1 + PLACED ( 47300 61400 ) N ;
    - u_logic/lump_2_12 LUMPx1 + PLACED ( 47300 66800 ) N ;
    - u_logic/lump_2_13 LUMPx1 + PLACED ( 47300 72200 ) N ;
    - u_logic/lump_2_14 LUMPx1 + PLACED ( 47300 77600 ) N ;
    - u_logic/lump_2_15 LUMPx1 + PLACED ( 47300 83000 ) N ;
    - u_logic/lump_2_16 LUMPx1 + PLACED ( 47300 88400 ) N ;
    - u_logic/lump_2_17 LUMPx1 + PLACED ( 47300 93800 ) N ;
    - u_logic/lump_2_18 LUMPx1 + PLACED ( 47300 99200 ) N ;
    - u_logic/lump_2_19 LUMPx1 + PLACED ( 47300 104600 ) N ;
    - u_logic/lump_2_20 LUMPx1 + PLACED ( 47300 110000 ) N ;
    - u_logic/lump_2_21 LUMPx1 + PLACED ( 47300 115400 ) N ;
    - u_logic/lump_2_22 LUMPx1 + PLACED ( 47300 120800 ) N ;
    - u_logic/lump_2_23 LUMPx1 + PLACED ( 47300 126200 ) N ;
    - u_logic/lump_2_24 LUMPx1 + PLACED ( 47300 131600 ) N ;
    - u_logic/lump_3_0 LUMPx1 + PLACED ( 52700 2000 ) N ;
    - u_logic/lump_3_1 LUMPx1 + PLACED ( 52700 7400 ) N ;
    - u_logic/lump_3_2 LUMPx1 + PLACED ( 52700 12800 ) N ;
    - u_logic/lump_3_3 LUMPx1 + PLACED ( 52700 18200 ) N ;
    - u_logic/lump_3_4 LUMPx1 + PLACED ( 52700 23600 ) N ;
    - u_logic/lump_3_5 LUMPx1 + PLACED ( 52700 29000 ) N ;
    - u_logic/lump_3_6 LUMPx1 + PLACED ( 52700 34400 ) N ;
    - u_logic/lump_3_7 LUMPx1 + PLACED ( 52700 39800 ) N ;
    - u_logic/lump_3_8 LUMPx1 + PLACED ( 52700 45200 ) N ;
    - u_logic/lump_3_9 LUMPx1 + PLACED ( 52700 50600 ) N ;
    - u_logic/lump_3_10 LUMPx1 + PLACED ( 52700 56000 ) N ;
    - u_logic/lump_3_11 LUMPx1 + PLACED ( 52700 61400 ) N ;
    - u_logic/lump_3_12 LUMPx1 + PLACED ( 52700 66800 ) N ;
    - u_logic/lump_3_13 LUMPx1 + PLACED ( 52700 72200 ) N ;
    - u_logic/lump_3_14 LUMPx1 + PLACED ( 52700 77600 ) N ;
    - u_logic/lump_3_15 LUMPx1 + PLACED ( 52700 83000 ) N ;
    - u_logic/lump_3_16 LUMPx1 + PLACED ( 52700 88400 ) N ;
    - u_logic/lump_3_17 LUMPx1 + PLACED ( 52700 93800 ) N ;
    - u_logic/lump_3_18 LUMPx1 + PLACED ( 52700 99200 ) N ;
    - u_logic/lump_3_19 LUMPx1 + PLACED ( 52700 104600 ) N ;
    - u_logic/lump_3_20 LUMPx1 + PLACED ( 52700 110000 ) N ;
    - u_logic/lump_3_21 LUMPx1 + PLACED ( 52700 115400 ) N ;
    - u_logic/lump_3_22 LUMPx1 + PLACED ( 52700 120800 ) N ;
    - u_logic/lump_3_23 LUMPx1 + PLACED ( 52700 126200 ) N ;
    - u_logic/lump_3_24 LUMPx1 + PLACED ( 52700 131600 ) N ;
    - u_logic/lump_top_0 LUMPx1 + PLACED ( 2000 120000 ) N ;
    - u_logic/lump_top_1 LUMPx1 + PLACED ( 7400 120000 ) N ;
    - u_logic/lump_top_2 LUMPx1 + PLACED ( 12800 120000 ) N ;
    - u_logic/lump_top_3 LUMPx1 + PLACED ( 18200 120000 ) N ;
    - u_logic/lump_top_4 LUMPx1 + PLACED ( 23600 120000 ) N ;
    - u_logic/lump_top_5 LUMPx1 + PLACED ( 29000 120000 ) N ;
    - u_logic/lump_halo LUMPx1 + PLACED ( 34800 10000 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23000 42 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24000 42 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31000 42 ) N ;
    - rec_announce + NET rec_announce + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
