VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 129600 ) ;
COMPONENTS 5 ;
    - u_desc/u_macro fakeram7_64x256 + FIXED ( 0 12960 ) FN ;
    - u_res_tag/u_macro fakeregfile_32x46 + FIXED ( 0 112320 ) FN ;
    - u_smp_hi/u_macro fakeregfile_64x64 + FIXED ( 56440 72720 ) N ;
    - u_smp_lo/u_macro fakeregfile_64x64 + FIXED ( 0 72720 ) FN ;
    - u_smp_tag/u_macro fakeregfile_32x46 + FIXED ( 58720 112320 ) N ;
END COMPONENTS
END DESIGN
