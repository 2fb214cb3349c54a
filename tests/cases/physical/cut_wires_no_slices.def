VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wcb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1230 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1230 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 388440 N DO 1230 BY 1 STEP 480 0 ;
TRACKS X 480 DO 1249 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 952 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 1249 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 952 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 263 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 2000 DO 100 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 2 ;
- u_span_queue.u_queue_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 40000 160000 ) N ;
- u_span_queue.u_queue_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 40000 20000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 31780 ) ( 600000 31780 )
    NEW TopMetal1 4000 + SHAPE STRIPE ( 26800 3780 ) ( 26800 392220 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 21780 ) ( 600000 21780 )
    NEW TopMetal1 4000 + SHAPE STRIPE ( 16800 3780 ) ( 16800 392220 ) ;
END SPECIALNETS
END DESIGN
