VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ozieri_erc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 446958 204120 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 8277 BY 1 STEP 54 0 ;
ROW ROW_755 asap7sc7p5t 0 203850 FS DO 8277 BY 1 STEP 54 0 ;

PINS 1 ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 )
      + PLACED ( 40000 204020 ) N ;
END PINS

BLOCKAGES 4 ;
    - LAYER M7 RECT ( 98304 0 ) ( 135616 204120 ) ;
    - LAYER M7 RECT ( 189248 0 ) ( 226560 204120 ) ;
    - LAYER M7 RECT ( 291968 0 ) ( 329280 204120 ) ;
    - LAYER M7 RECT ( 382848 0 ) ( 420160 204120 ) ;
END BLOCKAGES

NETS 1 ;
    - ahb_hsel ( PIN ahb_hsel ) + USE SIGNAL
      + ROUTED M7 ( 200016 120000 ) ( 200016 150000 ) ;
END NETS

END DESIGN
