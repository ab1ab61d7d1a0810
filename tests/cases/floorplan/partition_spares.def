# written by tests/cases/floorplan/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scheduler_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 540 16740 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 540 17010 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 540 17280 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 540 17550 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 540 17820 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 540 18090 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 540 18360 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 540 18630 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 540 18900 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 540 19170 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 540 19440 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 540 19710 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 540 19980 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 540 20250 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 540 20520 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 540 20790 FS DO 382 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 540 21060 N DO 382 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 540 21330 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 540 21600 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 540 21870 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 540 22140 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 540 22410 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 540 22680 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 540 22950 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 540 23220 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 540 23490 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 540 23760 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 540 24030 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 540 24300 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 540 24570 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 540 24840 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 540 25110 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 540 25380 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 540 25650 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 540 25920 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 540 26190 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 540 26460 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 540 26730 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 540 27000 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 540 27270 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 540 27540 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 540 27810 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 540 28080 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 540 28350 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 540 28620 N DO 535 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 540 28890 FS DO 535 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 540 29160 N DO 535 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_memory fakeregfile_32x46 + FIXED ( 23328 2160 ) N + HALO 2160 2160 2160 2160 ;
    - u_logic_0 LOGIC_BLOCK_T + PLACED ( 1000 1000 ) N ;
    - u_logic_1 LOGIC_BLOCK_T + PLACED ( 11500 1000 ) N ;
    - u_logic_2 LOGIC_BLOCK_T + PLACED ( 1000 11500 ) N ;
    - u_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 25110 ) N ;
    - u_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 25110 ) N ;
    - u_reg\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 25110 ) N ;
    - u_reg\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 25110 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 7000 25110 ) N ;
    - scan_inverter_a INVx1_ASAP7_75t_R + PLACED ( 8000 25110 ) N ;
    - scan_inverter_b INVx1_ASAP7_75t_R + PLACED ( 9000 25110 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - spare_c00_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 2000 23490 ) N ;
    - spare_c00_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 3620 23490 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 5240 23490 ) N ;
END COMPONENTS
PINS 7 ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1000 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3000 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5000 30000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7000 30000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9000 30000 ) N ;
    - issue_valid + NET issue_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11000 0 ) N ;
    - cmpl_valid + NET cmpl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + COMPONENT u_memory RECT ( 21168 0 ) ( 30000 21120 ) ;
END BLOCKAGES
NETS 10 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_reg\[0\]$_DFF_P_ SI ) ;
    - chain_1 ( u_reg\[0\]$_DFF_P_ QN ) ( scan_inverter_a A ) ;
    - chain_1_n ( scan_inverter_a Y ) ( scan_inverter_b A ) ;
    - chain_1_p ( scan_inverter_b Y ) ( u_reg\[1\]$_DFF_P_ SI ) ;
    - chain_2 ( u_reg\[1\]$_DFF_P_ QN ) ( u_reg\[2\]$_DFF_P_ SI ) ;
    - chain_3 ( u_reg\[2\]$_DFF_P_ QN ) ( u_reg\[3\]$_DFF_P_ SI ) ;
    - chain_4 ( u_reg\[3\]$_DFF_P_ QN ) ( scan_out_buffer A ) ;
    - scan_out[0] ( scan_out_buffer Y ) ( PIN scan_out[0] ) ;
    - spare_c00_low ( spare_c00_tielo L ) ( spare_c00_flop0 D ) ( spare_c00_flop0 SI ) ( spare_c00_flop0 SE ) ( spare_c00_flop1 D ) ( spare_c00_flop1 SI ) ( spare_c00_flop1 SE ) ;
    - eco_fix ( spare_c00_flop1 QN ) ( u_logic_0 A ) ;
END NETS
END DESIGN
