VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3880000 1930000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 8000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1860000 N DO 8000 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_slice0 wcb_slice + FIXED ( 10000 120000 ) N ;
    - u_slice1 wcb_slice + FIXED ( 916880 120000 ) N ;
    - u_queue_low RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1830000 1200000 ) W ;
    - u_queue_high RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1830000 500000 ) W ;
    - u_slice2 wcb_slice + FIXED ( 2100000 120000 ) N ;
    - u_slice3 wcb_slice + FIXED ( 2996880 120000 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 1900000 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 2000 960000 ) N ;
    - span_valid + NET span_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 0 ) ( 200 1200 )
        + PLACED ( 300000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 1 ;
    - span_valid ( PIN span_valid ) ( u_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
