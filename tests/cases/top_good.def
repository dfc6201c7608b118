VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 340200 340200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 6300 BY 1260 STEP 54 270 ;
COMPONENTS 8 ;
    - u_bank0 dsu_bank + FIXED ( 12948 195120 ) N ;
    - u_bank1 dsu_bank + FIXED ( 93524 195120 ) N ;
    - u_bank2 dsu_bank + FIXED ( 174100 195120 ) N ;
    - u_bank3 dsu_bank + FIXED ( 254676 195120 ) N ;
    - u_bank4 dsu_bank + FIXED ( 12948 0 ) FS ;
    - u_bank5 dsu_bank + FIXED ( 93524 0 ) FS ;
    - u_bank6 dsu_bank + FIXED ( 174100 0 ) FS ;
    - u_bank7 dsu_bank + FIXED ( 254676 0 ) FS ;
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
