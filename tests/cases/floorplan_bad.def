VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 1400000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1600 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1600 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_index0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 1200000 ) N ;
    - u_index1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4800 1020000 ) N ;
    - near_macro sg13g2_inv_1 + PLACED ( 710000 1200000 ) N ;
    - lost_flop sg13g2_sdfrbpq_1 + PLACED ( 750000 3780 ) N ;
    - plain_flop sg13g2_dfrbpq_1 + PLACED ( 760000 3780 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 400000 700000 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 0 ) ( 200 1200 )
        + PLACED ( 300000 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -200 0 ) ( 200 1200 )
        + PLACED ( 300000 1400000 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 0 ) ( 200 1200 )
        + PLACED ( 310000 1400000 ) S ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 0 ) ( 200 1200 )
        + PLACED ( 320000 1400000 ) S ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 0 ) ( 200 1200 )
        + PLACED ( 320000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( u_index0 VDD! ) ( u_index1 VDD! ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( lost_flop CLK ) ( plain_flop CLK ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) + USE SIGNAL ;
    - op_valid ( PIN op_valid ) ( near_macro A ) + USE SIGNAL ;
END NETS
END DESIGN
