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

COMPONENTS 6 ;
    - reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - tie_spare_0 TIELOx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - spare_inv_0 INVx2_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - spare_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - spare_sdff_0 SDFHx1_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
    - spare_sdff_1 SDFHx1_ASAP7_75t_R + PLACED ( 8640 270 ) FS ;
END COMPONENTS

PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - lookup_valid + NET lookup_valid + DIRECTION INPUT + USE SIGNAL ;
    - fix_out + NET spare_sdff_1_scan + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 9 ;
    - clk ( PIN clk ) ( reg_0 CLK ) ( spare_sdff_0 CLK ) ( spare_sdff_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( reg_0 SE ) ( spare_sdff_0 SE ) ( spare_sdff_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_sdff_0 SI ) + USE SIGNAL ;
    - spare_sdff_0_scan ( spare_sdff_0 QN ) ( spare_sdff_1 SI ) + USE SIGNAL ;
    - spare_sdff_1_scan ( PIN fix_out ) ( spare_sdff_1 QN ) ( reg_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( reg_0 QN ) + USE SIGNAL ;
    - lookup_valid ( PIN lookup_valid ) ( reg_0 D ) ( spare_inv_0 A ) + USE SIGNAL ;
    - spare_low_0 ( tie_spare_0 L ) ( spare_nand2_0 A ) ( spare_nand2_0 B ) ( spare_sdff_0 D ) + USE SIGNAL ;
    - fix_d ( spare_inv_0 Y ) ( spare_sdff_1 D ) + USE SIGNAL ;
END NETS

END DESIGN
