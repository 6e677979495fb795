VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jackdaw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240000 2592000 ) ;
ROW ROW_0 CoreSite 360000 362880 N DO 5250 BY 1 STEP 480 0 ;
ROW ROW_493 CoreSite 360000 2226420 FS DO 5250 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_core.u_rot.u_cov_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1000000 600000 ) W ;
    - u_core.stray sg13g2_buf_1 + PLACED ( 2600000 2000000 ) N ;
    - u_core.flop sg13g2_sdfrbpq_1 + PLACED ( 1500000 1500000 ) N ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 1500000 2272000 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - stray_in ( u_core.stray X ) ( u_core.flop D )
      + ROUTED Metal2 ( 2600500 2000000 ) ( 2600500 1500000 )
      NEW TopMetal1 ( 1500000 1500000 ) ( 2600000 1500000 ) ;
END NETS
END DESIGN
