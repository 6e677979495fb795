VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_3000_3000_2_2_840_840 + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 630 630 630 630  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 10000 0 ) ( 10000 100000 )
      NEW Metal5 3000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW Metal5 0 + SHAPE STRIPE ( 10000 50000 ) via5_6_3000_3000_2_2_840_840 ;
END SPECIALNETS
END DESIGN
