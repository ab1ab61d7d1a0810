# written by tests/cases/spares/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scheduler_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32400 17280 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 FS DO 580 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 N DO 580 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 FS DO 580 BY 1 STEP 54 0 ;
COMPONENTS 94 ;
- l0_0 INVx1_ASAP7_75t_R + PLACED ( 810 540 ) N ;
- l0_5 INVx1_ASAP7_75t_R + PLACED ( 5940 540 ) N ;
- l0_10 INVx1_ASAP7_75t_R + PLACED ( 11070 540 ) N ;
- l0_15 INVx1_ASAP7_75t_R + PLACED ( 16200 540 ) N ;
- l0_20 INVx1_ASAP7_75t_R + PLACED ( 21330 540 ) N ;
- l0_25 INVx1_ASAP7_75t_R + PLACED ( 26460 540 ) N ;
- l0_29 INVx1_ASAP7_75t_R + PLACED ( 30564 540 ) N ;
- l10_0 INVx1_ASAP7_75t_R + PLACED ( 810 3240 ) N ;
- l10_5 INVx1_ASAP7_75t_R + PLACED ( 5940 3240 ) N ;
- l10_10 INVx1_ASAP7_75t_R + PLACED ( 11070 3240 ) N ;
- l10_15 INVx1_ASAP7_75t_R + PLACED ( 16200 3240 ) N ;
- l10_20 INVx1_ASAP7_75t_R + PLACED ( 21330 3240 ) N ;
- l10_25 INVx1_ASAP7_75t_R + PLACED ( 26460 3240 ) N ;
- l10_29 INVx1_ASAP7_75t_R + PLACED ( 30564 3240 ) N ;
- l20_0 INVx1_ASAP7_75t_R + PLACED ( 810 5940 ) N ;
- l20_5 INVx1_ASAP7_75t_R + PLACED ( 5940 5940 ) N ;
- l20_10 INVx1_ASAP7_75t_R + PLACED ( 11070 5940 ) N ;
- l20_15 INVx1_ASAP7_75t_R + PLACED ( 16200 5940 ) N ;
- l20_20 INVx1_ASAP7_75t_R + PLACED ( 21330 5940 ) N ;
- l20_25 INVx1_ASAP7_75t_R + PLACED ( 26460 5940 ) N ;
- l20_29 INVx1_ASAP7_75t_R + PLACED ( 30564 5940 ) N ;
- l28_0 INVx1_ASAP7_75t_R + PLACED ( 810 8100 ) N ;
- l28_5 INVx1_ASAP7_75t_R + PLACED ( 5940 8100 ) N ;
- l28_10 INVx1_ASAP7_75t_R + PLACED ( 11070 8100 ) N ;
- l28_15 INVx1_ASAP7_75t_R + PLACED ( 16200 8100 ) N ;
- l28_20 INVx1_ASAP7_75t_R + PLACED ( 21330 8100 ) N ;
- l28_25 INVx1_ASAP7_75t_R + PLACED ( 26460 8100 ) N ;
- l28_29 INVx1_ASAP7_75t_R + PLACED ( 30564 8100 ) N ;
- l31_0 INVx1_ASAP7_75t_R + PLACED ( 810 8910 ) N ;
- l31_5 INVx1_ASAP7_75t_R + PLACED ( 5940 8910 ) N ;
- l31_10 INVx1_ASAP7_75t_R + PLACED ( 11070 8910 ) N ;
- l31_15 INVx1_ASAP7_75t_R + PLACED ( 16200 8910 ) N ;
- l31_20 INVx1_ASAP7_75t_R + PLACED ( 21330 8910 ) N ;
- l31_25 INVx1_ASAP7_75t_R + PLACED ( 26460 8910 ) N ;
- l31_29 INVx1_ASAP7_75t_R + PLACED ( 30564 8910 ) N ;
- l40_0 INVx1_ASAP7_75t_R + PLACED ( 810 11340 ) N ;
- l40_5 INVx1_ASAP7_75t_R + PLACED ( 5940 11340 ) N ;
- l40_10 INVx1_ASAP7_75t_R + PLACED ( 11070 11340 ) N ;
- l40_15 INVx1_ASAP7_75t_R + PLACED ( 16200 11340 ) N ;
- l40_20 INVx1_ASAP7_75t_R + PLACED ( 21330 11340 ) N ;
- l40_25 INVx1_ASAP7_75t_R + PLACED ( 26460 11340 ) N ;
- l40_29 INVx1_ASAP7_75t_R + PLACED ( 30564 11340 ) N ;
- l50_0 INVx1_ASAP7_75t_R + PLACED ( 810 14040 ) N ;
- l50_5 INVx1_ASAP7_75t_R + PLACED ( 5940 14040 ) N ;
- l50_10 INVx1_ASAP7_75t_R + PLACED ( 11070 14040 ) N ;
- l50_15 INVx1_ASAP7_75t_R + PLACED ( 16200 14040 ) N ;
- l50_20 INVx1_ASAP7_75t_R + PLACED ( 21330 14040 ) N ;
- l50_25 INVx1_ASAP7_75t_R + PLACED ( 26460 14040 ) N ;
- l50_29 INVx1_ASAP7_75t_R + PLACED ( 30564 14040 ) N ;
- l59_0 INVx1_ASAP7_75t_R + PLACED ( 810 16470 ) N ;
- l59_5 INVx1_ASAP7_75t_R + PLACED ( 5940 16470 ) N ;
- l59_10 INVx1_ASAP7_75t_R + PLACED ( 11070 16470 ) N ;
- l59_15 INVx1_ASAP7_75t_R + PLACED ( 16200 16470 ) N ;
- l59_20 INVx1_ASAP7_75t_R + PLACED ( 21330 16470 ) N ;
- l59_25 INVx1_ASAP7_75t_R + PLACED ( 26460 16470 ) N ;
- l59_29 INVx1_ASAP7_75t_R + PLACED ( 30564 16470 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 31752 540 ) N ;
- FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 648 540 ) N ;
- clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 16200 8640 ) N ;
- spare_c00_inv2 INVx2_ASAP7_75t_R + FIXED ( 5400 8370 ) N ;
- spare_c00_inv4 INVx4_ASAP7_75t_R + FIXED ( 5670 8370 ) N ;
- spare_c00_buf2 BUFx2_ASAP7_75t_R + FIXED ( 6048 8370 ) N ;
- spare_c00_buf4 BUFx4_ASAP7_75t_R + FIXED ( 6372 8370 ) N ;
- spare_c00_nand2 NAND2x1_ASAP7_75t_SL + FIXED ( 6804 8370 ) N ;
- spare_c00_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 7182 8370 ) N ;
- spare_c00_and2 AND2x2_ASAP7_75t_R + FIXED ( 7560 8370 ) N ;
- spare_c00_or2 OR2x2_ASAP7_75t_R + FIXED ( 7938 8370 ) N ;
- spare_c00_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 8316 8370 ) N ;
- spare_c00_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 8910 8370 ) N ;
- spare_c00_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 9504 8370 ) N ;
- spare_c00_xnor2 XNOR2x1_ASAP7_75t_R + FIXED ( 10206 8370 ) N ;
- spare_c00_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 5400 8640 ) N ;
- spare_c00_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 6804 8640 ) N ;
- spare_c00_gate ICGx1_ASAP7_75t_R + FIXED ( 8208 8640 ) N ;
- spare_c00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 9234 8640 ) N ;
- spare_c00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 9450 8640 ) N ;
- spare_c01_inv2 INVx2_ASAP7_75t_R + FIXED ( 21600 8370 ) N ;
- spare_c01_inv4 INVx4_ASAP7_75t_R + FIXED ( 21870 8370 ) N ;
- spare_c01_buf2 BUFx2_ASAP7_75t_R + FIXED ( 22248 8370 ) N ;
- spare_c01_buf4 BUFx4_ASAP7_75t_R + FIXED ( 22572 8370 ) N ;
- spare_c01_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 23004 8370 ) N ;
- spare_c01_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 23382 8370 ) N ;
- spare_c01_and2 AND2x2_ASAP7_75t_R + FIXED ( 23760 8370 ) N ;
- spare_c01_or2 OR2x2_ASAP7_75t_R + FIXED ( 24138 8370 ) N ;
- spare_c01_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 24516 8370 ) N ;
- spare_c01_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 25110 8370 ) N ;
- spare_c01_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 25704 8370 ) N ;
- spare_c01_xnor2 XNOR2x1_ASAP7_75t_R + FIXED ( 26406 8370 ) N ;
- spare_c01_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 21600 8640 ) N ;
- spare_c01_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 23004 8640 ) N ;
- spare_c01_gate ICGx1_ASAP7_75t_R + FIXED ( 24408 8640 ) N ;
- spare_c01_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 25434 8640 ) N ;
- spare_c01_tielo TIELOx1_ASAP7_75t_R + FIXED ( 25650 8640 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( 16200 17280 ) N ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
- clk_0 ( clkbuf_0_clk Y ) ( spare_c00_flop0 CLK ) ( spare_c00_flop1 CLK ) ( spare_c00_gate CLK ) ( spare_c01_flop0 CLK ) ( spare_c01_flop1 CLK ) ( spare_c01_gate CLK ) + USE SIGNAL ;
- spare_c00_low ( spare_c00_inv2 A ) ( spare_c00_inv4 A ) ( spare_c00_buf2 A ) ( spare_c00_buf4 A ) ( spare_c00_nor2 A ) ( spare_c00_nor2 B ) ( spare_c00_or2 A ) ( spare_c00_or2 B ) ( spare_c00_aoi22 A1 ) ( spare_c00_aoi22 A2 ) ( spare_c00_aoi22 B1 ) ( spare_c00_aoi22 B2 ) ( spare_c00_xor2 A ) ( spare_c00_xor2 B ) ( spare_c00_xnor2 A ) ( spare_c00_xnor2 B ) ( spare_c00_flop0 D ) ( spare_c00_flop0 SE ) ( spare_c00_flop0 SI ) ( spare_c00_flop1 D ) ( spare_c00_flop1 SE ) ( spare_c00_flop1 SI ) ( spare_c00_gate ENA ) ( spare_c00_gate SE ) ( spare_c00_tielo L ) + USE SIGNAL ;
- spare_c00_high ( spare_c00_nand2 A ) ( spare_c00_nand2 B ) ( spare_c00_and2 A ) ( spare_c00_and2 B ) ( spare_c00_oai22 A1 ) ( spare_c00_oai22 A2 ) ( spare_c00_oai22 B1 ) ( spare_c00_oai22 B2 ) ( spare_c00_tiehi H ) + USE SIGNAL ;
- spare_c01_low ( spare_c01_inv2 A ) ( spare_c01_inv4 A ) ( spare_c01_buf2 A ) ( spare_c01_buf4 A ) ( spare_c01_nor2 A ) ( spare_c01_nor2 B ) ( spare_c01_or2 A ) ( spare_c01_or2 B ) ( spare_c01_aoi22 A1 ) ( spare_c01_aoi22 A2 ) ( spare_c01_aoi22 B1 ) ( spare_c01_aoi22 B2 ) ( spare_c01_xor2 A ) ( spare_c01_xor2 B ) ( spare_c01_xnor2 A ) ( spare_c01_xnor2 B ) ( spare_c01_flop0 D ) ( spare_c01_flop0 SE ) ( spare_c01_flop0 SI ) ( spare_c01_flop1 SE ) ( spare_c01_flop1 SI ) ( spare_c01_gate ENA ) ( spare_c01_gate SE ) ( spare_c01_tielo L ) + USE SIGNAL ;
- spare_c01_high ( spare_c01_nand2 A ) ( spare_c01_nand2 B ) ( spare_c01_and2 A ) ( spare_c01_and2 B ) ( spare_c01_oai22 A1 ) ( spare_c01_oai22 A2 ) ( spare_c01_oai22 B1 ) ( spare_c01_oai22 B2 ) ( spare_c01_tiehi H ) + USE SIGNAL ;
- eco_next ( l0_0 Y ) ( spare_c01_flop1 D ) + USE SIGNAL ;
- spare_c00_inv2_open ( spare_c00_inv2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
