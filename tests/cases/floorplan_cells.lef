VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO LUMPx1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 5.4 ;
  SITE asap7sc7p5t ;
END LUMPx1

MACRO dsu_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 72.576 BY 145.08 ;
END dsu_bank

END LIBRARY
