VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -2000 -50000 ) ( 2000 50000 )
        + FIXED ( 50000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal2 ( -2000 -50000 ) ( 2000 50000 )
        + FIXED ( 70000 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 20000 ) ( 100000 20000 )
      NEW Metal2 4000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 20000 ) via1_2_4000_440_1_10_410_410 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 40000 ) ( 100000 40000 )
      NEW Metal2 4000 + SHAPE STRIPE ( 70000 0 ) ( 70000 100000 )
      NEW Metal1 0 + SHAPE STRIPE ( 70000 40000 ) via1_2_4000_440_1_10_410_410 ;
END SPECIALNETS
END DESIGN
