VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_root ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 2 ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 140000 0 ) N ;
    - clkbuf_0 sg13g2_buf_16 + PLACED ( 200000 200000 ) N ;
END COMPONENTS
NETS 1 ;
    - clock_root ( u_pad_clk p2c ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED Metal2 ( 180000 180000 ) ( 180000 200000 )
      NEW Metal3 ( 180000 200000 ) ( 200000 200000 ) ;
END NETS
END DESIGN
