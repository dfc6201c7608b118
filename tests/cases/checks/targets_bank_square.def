VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 15 ;
    - launch DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - capture DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - inverter0 INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - inverter1 INVx1_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - inverter2 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - inverter3 INVx1_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
    - inverter4 INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - inverter5 INVx1_ASAP7_75t_SL + PLACED ( 4860 1080 ) N ;
    - inverter6 INVx1_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
    - inverter7 INVx1_ASAP7_75t_SL + PLACED ( 1620 1620 ) N ;
    - inverter8 INVx1_ASAP7_75t_SL + PLACED ( 2160 1620 ) N ;
    - inverter9 INVx1_ASAP7_75t_SL + PLACED ( 2700 1620 ) N ;
    - inverter10 INVx1_ASAP7_75t_SL + PLACED ( 3240 1620 ) N ;
    - inverter11 INVx1_ASAP7_75t_SL + PLACED ( 3780 1620 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
END COMPONENTS
END DESIGN
