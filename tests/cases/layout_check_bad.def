VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 181764 101520 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 3366 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 3366 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
    - way_turned fakeram_256x128 + FIXED ( 60000 17232 ) W ;
    - way_mirrored fakeram_256x128 + FIXED ( 0 17232 ) FN ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 10000 16200 ) N ;
    - loose_flop SDFHx1_ASAP7_75t_R + PLACED ( 100008 0 ) N ;
    - fast_gate_0 INVx1_ASAP7_75t_SL + PLACED ( 10000 17010 ) N ;
    - fast_gate_1 INVx1_ASAP7_75t_SL + PLACED ( 10000 17820 ) N ;
END COMPONENTS

PINS 1 ;
    - lookup_valid + NET lookup_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 )
      + PLACED ( 90000 101420 ) N ;
END PINS

NETS 1 ;
    - lookup_valid ( PIN lookup_valid ) ( stray A ) + USE SIGNAL ;
END NETS

END DESIGN
