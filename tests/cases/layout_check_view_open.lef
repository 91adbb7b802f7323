VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ozieri_erc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 446.958 BY 204.12 ;
  OBS
    LAYER M6 ;
      RECT 0 0 446.958 204.12 ;
    LAYER M7 ;
      RECT 0 0 98.304 204.12 ;
      RECT 135.616 0 189.248 204.12 ;
      RECT 226.56 0 291.968 204.12 ;
      RECT 329.28 0 382.848 204.12 ;
      RECT 420.16 0 446.958 204.12 ;
  END
END ozieri_erc

END LIBRARY
