VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 1080 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1000 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
    - tie_spare_0 TIEHIx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - spare_inv_0 INVx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - spare_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - spare_nand2_0 NOR2x1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - spare_sdff_0 SDFHx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
END COMPONENTS

NETS 3 ;
    - spare_low_0 ( tie_spare_0 H ) ( spare_buf_0 A ) ( spare_nand2_0 A ) ( spare_nand2_0 B ) ( spare_sdff_0 D )
      ( spare_sdff_0 SE ) ( spare_sdff_0 SI ) + USE SIGNAL ;
    - spare_link ( spare_buf_0 Y ) ( spare_inv_0 A ) + USE SIGNAL ;
    - free_clock ( spare_sdff_0 CLK ) + USE CLOCK ;
END NETS

END DESIGN
