VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ccu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114000 38000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 FS DO 2111 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 N DO 2111 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 FS DO 2111 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_part0 ccu_part + FIXED ( 5000 23000 ) N ;
    - u_part1 ccu_part + FIXED ( 30000 23000 ) N ;
    - u_part2 ccu_part + FIXED ( 64000 23000 ) N ;
    - u_part3 ccu_part + FIXED ( 89000 23000 ) N ;
    - u_part4 ccu_part + FIXED ( 5000 5000 ) S ;
    - u_part5 ccu_part + FIXED ( 30000 5000 ) N ;
    - u_part6 ccu_part + FIXED ( 64000 5000 ) S ;
    - u_part7 ccu_part + FIXED ( 89000 5000 ) S ;
    - scan_last_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 17000 ) N ;
    - scan_last_1 SDFHx1_ASAP7_75t_R + PLACED ( 3500 17000 ) N ;
    - scan_last_2 SDFHx1_ASAP7_75t_R + PLACED ( 5000 17000 ) N ;
    - scan_last_3 SDFHx1_ASAP7_75t_R + PLACED ( 6500 17000 ) N ;
    - scan_last_4 SDFHx1_ASAP7_75t_R + PLACED ( 8000 17000 ) N ;
    - scan_lockup_bad DLLx1_ASAP7_75t_R + PLACED ( 9500 17000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 17000 ) N ;
END COMPONENTS
PINS 23 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 16000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 19000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 16500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 19500 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 17000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 20000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 17500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 20500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 18000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 21000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 19000 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 19500 ) N ;
    - l2s0_req_valid + NET l2s0_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 0 16600 ) N ;
    - cl0_req_valid + NET cl0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 15000 38000 ) N ;
    - cl1_req_valid + NET cl1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 74000 38000 ) N ;
    - cl2_req_valid + NET cl2_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 74000 38000 ) N ;
    - cl3_req_valid + NET cl3_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 99000 38000 ) N ;
    - cl4_req_valid + NET cl4_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 15000 0 ) N ;
    - cl5_req_valid + NET cl5_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 40000 0 ) N ;
    - cl6_req_valid + NET cl6_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 74000 0 ) N ;
    - cl7_req_valid + NET cl7_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 99000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -19000 ) ( 1000 19000 )
        + FIXED ( 3000 19000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -19000 ) ( 1000 19000 )
        + FIXED ( 6000 19000 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + ROUTED M8 2000 + SHAPE STRIPE ( 0 3000 ) ( 114000 * )
      NEW M9 2000 + SHAPE STRIPE ( 3000 0 ) ( * 38000 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED M8 2000 + SHAPE STRIPE ( 0 6000 ) ( 114000 * )
      NEW M9 2000 + SHAPE STRIPE ( 6000 0 ) ( * 38000 ) + USE GROUND ;
END SPECIALNETS
NETS 62 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_part0 scan_in[0] ) + USE SIGNAL ;
    - chain_0_0 ( u_part0 scan_out[0] ) ( u_part1 scan_in[0] ) + USE SIGNAL ;
    - chain_0_1 ( u_part1 scan_out[0] ) ( u_part2 scan_in[0] ) + USE SIGNAL ;
    - chain_0_2 ( u_part2 scan_out[0] ) ( u_part3 scan_in[0] ) + USE SIGNAL ;
    - chain_0_3 ( u_part3 scan_out[0] ) ( u_part7 scan_in[0] ) + USE SIGNAL ;
    - chain_0_7 ( u_part7 scan_out[0] ) ( u_part6 scan_in[0] ) + USE SIGNAL ;
    - chain_0_6 ( u_part6 scan_out[0] ) ( u_part5 scan_in[0] ) + USE SIGNAL ;
    - chain_0_5 ( u_part5 scan_out[0] ) ( u_part4 scan_in[0] ) + USE SIGNAL ;
    - chain_0_4 ( u_part4 scan_out[0] ) ( scan_last_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( scan_last_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_part0 scan_in[1] ) + USE SIGNAL ;
    - chain_1_0 ( u_part0 scan_out[1] ) ( u_part1 scan_in[1] ) + USE SIGNAL ;
    - chain_1_1 ( u_part1 scan_out[1] ) ( u_part2 scan_in[1] ) + USE SIGNAL ;
    - chain_1_2 ( u_part2 scan_out[1] ) ( u_part3 scan_in[1] ) + USE SIGNAL ;
    - chain_1_3 ( u_part3 scan_out[1] ) ( u_part7 scan_in[1] ) + USE SIGNAL ;
    - chain_1_7 ( u_part7 scan_out[1] ) ( u_part6 scan_in[1] ) + USE SIGNAL ;
    - chain_1_6 ( u_part6 scan_out[1] ) ( u_part5 scan_in[1] ) + USE SIGNAL ;
    - chain_1_5 ( u_part5 scan_out[1] ) ( u_part4 scan_in[1] ) + USE SIGNAL ;
    - chain_1_4 ( u_part4 scan_out[1] ) ( scan_lockup_bad D ) + USE SIGNAL ;
    - lockup_bad_q ( scan_lockup_bad Q ) ( scan_last_1 SI ) ( scan_last_0 D ) + USE SIGNAL ;
    - scan_out[1] ( scan_last_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_part0 scan_in[2] ) + USE SIGNAL ;
    - chain_2_0 ( u_part0 scan_out[2] ) ( u_part1 scan_in[2] ) + USE SIGNAL ;
    - chain_2_1 ( u_part1 scan_out[2] ) ( u_part2 scan_in[2] ) + USE SIGNAL ;
    - chain_2_2 ( u_part2 scan_out[2] ) ( u_part3 scan_in[2] ) + USE SIGNAL ;
    - chain_2_3 ( u_part3 scan_out[2] ) ( u_part7 scan_in[2] ) + USE SIGNAL ;
    - chain_2_7 ( u_part7 scan_out[2] ) ( u_part6 scan_in[2] ) + USE SIGNAL ;
    - chain_2_6 ( u_part6 scan_out[2] ) ( u_part5 scan_in[2] ) + USE SIGNAL ;
    - chain_2_5 ( u_part5 scan_out[2] ) ( u_part4 scan_in[2] ) + USE SIGNAL ;
    - chain_2_4 ( u_part4 scan_out[2] ) ( scan_last_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - dangling ( scan_last_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_part0 scan_in[3] ) + USE SIGNAL ;
    - chain_3_0 ( u_part0 scan_out[3] ) ( u_part1 scan_in[3] ) + USE SIGNAL ;
    - chain_3_1 ( u_part1 scan_out[3] ) ( u_part2 scan_in[3] ) + USE SIGNAL ;
    - chain_3_2 ( u_part2 scan_out[3] ) ( u_part3 scan_in[3] ) + USE SIGNAL ;
    - chain_3_3 ( u_part3 scan_out[3] ) ( u_part7 scan_in[3] ) + USE SIGNAL ;
    - chain_3_7 ( u_part7 scan_out[3] ) ( u_part6 scan_in[3] ) + USE SIGNAL ;
    - chain_3_6 ( u_part6 scan_out[3] ) ( u_part5 scan_in[3] ) + USE SIGNAL ;
    - chain_3_5 ( u_part5 scan_out[3] ) ( u_part4 scan_in[3] ) + USE SIGNAL ;
    - chain_3_4 ( u_part4 scan_out[3] ) ( scan_last_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( scan_last_3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_part0 scan_in[4] ) + USE SIGNAL ;
    - chain_4_0 ( u_part0 scan_out[4] ) ( u_part1 scan_in[4] ) + USE SIGNAL ;
    - chain_4_1 ( u_part1 scan_out[4] ) ( u_part2 scan_in[4] ) + USE SIGNAL ;
    - chain_4_2 ( u_part2 scan_out[4] ) ( u_part3 scan_in[4] ) + USE SIGNAL ;
    - chain_4_3 ( u_part3 scan_out[4] ) ( u_part7 scan_in[4] ) + USE SIGNAL ;
    - chain_4_7 ( u_part7 scan_out[4] ) ( u_part6 scan_in[4] ) + USE SIGNAL ;
    - chain_4_6 ( u_part6 scan_out[4] ) ( u_part5 scan_in[4] ) + USE SIGNAL ;
    - chain_4_5 ( u_part5 scan_out[4] ) ( u_part4 scan_in[4] ) + USE SIGNAL ;
    - chain_4_4 ( u_part4 scan_out[4] ) ( scan_last_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( scan_last_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_part0 clk_core ) ( u_part1 clk_core ) ( u_part2 clk_core ) ( u_part3 clk_core ) ( u_part4 clk_core ) ( u_part5 clk_core ) ( u_part6 clk_core ) ( u_part7 clk_core ) ( scan_last_0 CLK ) ( scan_last_1 CLK ) ( scan_last_2 CLK ) ( scan_last_3 CLK ) ( scan_last_4 CLK ) ( scan_lockup_bad CLK ) + USE SIGNAL ;
    - clk_ring ( PIN clk_ring ) ( u_part0 clk_ring ) ( u_part1 clk_ring ) ( u_part2 clk_ring ) ( u_part3 clk_ring ) ( u_part4 clk_ring ) ( u_part5 clk_ring ) ( u_part6 clk_ring ) ( u_part7 clk_ring ) + USE SIGNAL ;
    - cl0_req_valid ( PIN cl0_req_valid ) ( u_part0 cl_req_valid ) + USE SIGNAL ;
    - cl1_req_valid ( PIN cl1_req_valid ) ( u_part1 cl_req_valid ) + USE SIGNAL ;
    - cl2_req_valid ( PIN cl2_req_valid ) ( u_part2 cl_req_valid ) + USE SIGNAL ;
    - cl3_req_valid ( PIN cl3_req_valid ) ( u_part3 cl_req_valid ) + USE SIGNAL ;
    - cl4_req_valid ( PIN cl4_req_valid ) ( u_part4 cl_req_valid ) + USE SIGNAL ;
    - cl5_req_valid ( PIN cl5_req_valid ) ( u_part5 cl_req_valid ) + USE SIGNAL ;
    - cl6_req_valid ( PIN cl6_req_valid ) ( u_part6 cl_req_valid ) + USE SIGNAL ;
    - cl7_req_valid ( PIN cl7_req_valid ) ( u_part7 cl_req_valid ) + USE SIGNAL ;
    - l2s0_req_valid ( PIN l2s0_req_valid ) ( u_part0 l2_req_valid )
      + ROUTED M8 ( 1000 16600 ) ( 11000 * ) + USE SIGNAL ;
END NETS
END DESIGN
