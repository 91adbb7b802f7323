# Written by layout_check_outlines.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erc_seq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 36720 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 FS DO 240 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 FS DO 240 BY 1 STEP 54 0 ;

COMPONENTS 117 ;
    - lane fakeregfile_128x64 + FIXED ( 0 0 ) N ;
    - gate_0 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 0 ) N ;
    - gate_1 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 270 ) FS ;
    - gate_2 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 540 ) N ;
    - gate_3 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 810 ) FS ;
    - gate_4 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 1080 ) N ;
    - gate_5 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 1350 ) FS ;
    - gate_6 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 1620 ) N ;
    - gate_7 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 1890 ) FS ;
    - gate_8 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 2160 ) N ;
    - gate_9 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 2430 ) FS ;
    - gate_10 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 2700 ) N ;
    - gate_11 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 2970 ) FS ;
    - gate_12 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 3240 ) N ;
    - gate_13 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 3510 ) FS ;
    - gate_14 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 3780 ) N ;
    - gate_15 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 4050 ) FS ;
    - gate_16 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 4320 ) N ;
    - gate_17 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 4590 ) FS ;
    - gate_18 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 4860 ) N ;
    - gate_19 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 5130 ) FS ;
    - gate_20 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 5400 ) N ;
    - gate_21 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 5670 ) FS ;
    - gate_22 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 5940 ) N ;
    - gate_23 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 6210 ) FS ;
    - gate_24 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 6480 ) N ;
    - gate_25 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 6750 ) FS ;
    - gate_26 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 7020 ) N ;
    - gate_27 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 7290 ) FS ;
    - gate_28 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 7560 ) N ;
    - gate_29 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 7830 ) FS ;
    - gate_30 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 8100 ) N ;
    - gate_31 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 8370 ) FS ;
    - gate_32 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 8640 ) N ;
    - gate_33 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 8910 ) FS ;
    - gate_34 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 9180 ) N ;
    - gate_35 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 9450 ) FS ;
    - gate_36 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 9720 ) N ;
    - gate_37 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 9990 ) FS ;
    - gate_38 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 10260 ) N ;
    - gate_39 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 10530 ) FS ;
    - gate_40 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 10800 ) N ;
    - gate_41 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 11070 ) FS ;
    - gate_42 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 11340 ) N ;
    - gate_43 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 11610 ) FS ;
    - gate_44 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 11880 ) N ;
    - gate_45 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 12150 ) FS ;
    - gate_46 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 12420 ) N ;
    - gate_47 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 12690 ) FS ;
    - gate_48 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 12960 ) N ;
    - gate_49 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 13230 ) FS ;
    - gate_50 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 13500 ) N ;
    - gate_51 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 13770 ) FS ;
    - gate_52 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 14040 ) N ;
    - gate_53 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 14310 ) FS ;
    - gate_54 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 14580 ) N ;
    - gate_55 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 14850 ) FS ;
    - gate_56 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 15120 ) N ;
    - gate_57 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 15390 ) FS ;
    - gate_58 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 15660 ) N ;
    - gate_59 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 15930 ) FS ;
    - gate_60 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 16200 ) N ;
    - gate_61 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 16470 ) FS ;
    - gate_62 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 16740 ) N ;
    - gate_63 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 17010 ) FS ;
    - gate_64 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 17280 ) N ;
    - gate_65 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 17550 ) FS ;
    - gate_66 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 17820 ) N ;
    - gate_67 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 18090 ) FS ;
    - gate_68 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 18360 ) N ;
    - gate_69 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 18630 ) FS ;
    - gate_70 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 18900 ) N ;
    - gate_71 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 19170 ) FS ;
    - gate_72 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 19440 ) N ;
    - gate_73 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 19710 ) FS ;
    - gate_74 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 19980 ) N ;
    - gate_75 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 20250 ) FS ;
    - gate_76 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 20520 ) N ;
    - gate_77 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 20790 ) FS ;
    - gate_78 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 21060 ) N ;
    - gate_79 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 21330 ) FS ;
    - gate_80 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 21600 ) N ;
    - gate_81 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 21870 ) FS ;
    - gate_82 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 22140 ) N ;
    - gate_83 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 22410 ) FS ;
    - gate_84 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 22680 ) N ;
    - gate_85 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 22950 ) FS ;
    - gate_86 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 23220 ) N ;
    - gate_87 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 23490 ) FS ;
    - gate_88 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 23760 ) N ;
    - gate_89 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 24030 ) FS ;
    - gate_90 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 24300 ) N ;
    - gate_91 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 24570 ) FS ;
    - gate_92 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 24840 ) N ;
    - gate_93 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 25110 ) FS ;
    - gate_94 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 25380 ) N ;
    - gate_95 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 25650 ) FS ;
    - gate_96 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 25920 ) N ;
    - gate_97 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 26190 ) FS ;
    - gate_98 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 26460 ) N ;
    - gate_99 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 26730 ) FS ;
    - gate_100 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 27000 ) N ;
    - gate_101 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 27270 ) FS ;
    - gate_102 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 27540 ) N ;
    - gate_103 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 27810 ) FS ;
    - gate_104 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 28080 ) N ;
    - gate_105 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 28350 ) FS ;
    - gate_106 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 28620 ) N ;
    - gate_107 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 28890 ) FS ;
    - gate_108 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 29160 ) N ;
    - gate_109 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 29430 ) FS ;
    - gate_110 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 29700 ) N ;
    - gate_111 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 29970 ) FS ;
    - gate_112 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 30240 ) N ;
    - gate_113 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 30510 ) FS ;
    - gate_114 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 30780 ) N ;
    - gate_115 ICGx4DC_ASAP7_75t_R + PLACED ( 9396 31050 ) FS ;
END COMPONENTS

END DESIGN
