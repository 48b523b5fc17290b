VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dalhart_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
- n_ok ( u_a Y ) ( u_b A )
  + ROUTED Metal2 ( 1000 1000 ) ( 5000 * ) Via1_DV
  NEW Metal3 ( 5000 1000 ) ( * 9000 ) ;
- n_high ( u_c Y ) ( u_d A )
  + ROUTED Metal4 ( 2000 2000 ) ( 8000 * )
  NEW TopMetal1 ( 8000 2000 ) ( * 9000 ) ;
END NETS
END DESIGN
