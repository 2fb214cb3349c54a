VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 10000 20000 ) ( 200000 20000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 10000 100000 ) ( 200000 100000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 10000 160000 ) ( 200000 160000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 20000 29000 ) ( 90000 29000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 10000 107000 ) ( 200000 107000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 100000 169000 ) ( 140000 169000 ) ;
END SPECIALNETS
END DESIGN
