VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_check ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 1620 ) ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - buf_b BUFx2_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - inv_a INVx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - reg_a DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - reg_b DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
END COMPONENTS
NETS 4 ;
    - VDD ( * VDD ) + USE POWER ;
    - n_a ( reg_a QN ) ( inv_a A ) + USE SIGNAL
      + ROUTED M2 ( 3105 81 ) ( 5535 * )
      NEW M1 ( 3105 81 ) VIA12
      NEW M1 ( 5535 81 ) VIA12 ;
    - n_c ( inv_a Y ) ( reg_b D ) + USE SIGNAL
      + ROUTED M3 ( 2385 189 ) ( * 351 )
      NEW M2 ( 2385 189 ) ( 5643 * )
      NEW M2 ( 2385 351 ) VIA23
      NEW M2 ( 2385 189 ) VIA23
      NEW M1 ( 5643 189 ) VIA12
      NEW M1 ( 2385 351 ) VIA12 ;
    - n_d ( buf_b Y ) ( reg_a D ) + USE SIGNAL
      + ROUTED M4 ( 2439 243 ) ( 5697 * )
      NEW M3 ( 5697 243 ) ( * 405 )
      NEW M3 ( 2439 135 ) ( * 243 )
      NEW M3 ( 5697 243 ) VIA34
      NEW M3 ( 2439 243 ) VIA34
      NEW M2 ( 5697 405 ) VIA23
      NEW M2 ( 2439 135 ) VIA23 ;
END NETS
END DESIGN
