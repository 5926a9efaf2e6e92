VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN refx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124320 24320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 2222 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
    - spare_g0_tie TIELOx1_ASAP7_75t_L + PLACED ( 17160 12150 ) N ;
    - spare_g0_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 17160 12420 ) FS ;
    - spare_g0_nand2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 17160 12690 ) N ;
    - spare_g0_nor2x1_2 NOR2x1_ASAP7_75t_L + PLACED ( 17160 12960 ) FS ;
    - spare_g0_invx2_3 INVx2_ASAP7_75t_L + PLACED ( 17160 13230 ) N ;
    - spare_g0_aoi22x1_4 AOI22x1_ASAP7_75t_L + PLACED ( 17160 13500 ) FS ;
    - spare_g1_tie TIELOx1_ASAP7_75t_L + PLACED ( 47160 12150 ) N ;
    - spare_g1_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 47160 12420 ) FS ;
    - spare_g1_nand2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 47160 12690 ) N ;
    - spare_g1_nor2x1_2 NOR2x1_ASAP7_75t_L + PLACED ( 47160 12960 ) FS ;
    - spare_g1_invx2_3 INVx2_ASAP7_75t_L + PLACED ( 47160 13230 ) N ;
    - spare_g1_aoi22x1_4 AOI22x1_ASAP7_75t_L + PLACED ( 47160 13500 ) FS ;
    - spare_g2_tie TIELOx1_ASAP7_75t_L + PLACED ( 77160 12150 ) N ;
    - spare_g2_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 77160 12420 ) FS ;
    - spare_g2_nand2x1_1 NAND2x1_ASAP7_75t_L + PLACED ( 77160 12690 ) N ;
    - spare_g2_nor2x1_2 NOR2x1_ASAP7_75t_L + PLACED ( 77160 12960 ) FS ;
    - spare_g2_invx2_3 INVx2_ASAP7_75t_L + PLACED ( 77160 13230 ) N ;
    - spare_g2_aoi22x1_4 AOI22x1_ASAP7_75t_L + PLACED ( 77160 13500 ) FS ;
    - chain0_flop SDFHx1_ASAP7_75t_L + PLACED ( 7160 4860 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 7160 5400 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_L + PLACED ( 21160 4860 ) N ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 21160 5400 ) N ;
    - chain2_flop SDFHx1_ASAP7_75t_L + PLACED ( 35160 4860 ) N ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 35160 5400 ) N ;
    - chain3_flop SDFHx1_ASAP7_75t_L + PLACED ( 49160 4860 ) N ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 49160 5400 ) N ;
    - chain4_flop SDFHx1_ASAP7_75t_L + PLACED ( 63160 4860 ) N ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 63160 5400 ) N ;
    - chain5_flop SDFHx1_ASAP7_75t_L + PLACED ( 77160 4860 ) N ;
    - scan_out_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 77160 5400 ) N ;
    - chain6_flop SDFHx1_ASAP7_75t_L + PLACED ( 91160 4860 ) N ;
    - scan_out_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 91160 5400 ) N ;
    - chain7_flop SDFHx1_ASAP7_75t_L + PLACED ( 105160 4860 ) N ;
    - scan_out_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 105160 5400 ) N ;
END COMPONENTS
PINS 21 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - fab_rst_n + NET fab_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 32 ;
    - spare_g0_tied ( spare_g0_tie L ) ( spare_g0_sdfhx1_0 D ) ( spare_g0_nand2x1_1 A ) ( spare_g0_nand2x1_1 B ) ( spare_g0_nor2x1_2 A ) ( spare_g0_nor2x1_2 B ) ( spare_g0_invx2_3 A ) ( spare_g0_aoi22x1_4 A1 ) ( spare_g0_aoi22x1_4 A2 ) ( spare_g0_aoi22x1_4 B1 ) ( spare_g0_aoi22x1_4 B2 ) + USE SIGNAL ;
    - spare_g1_tied ( spare_g1_tie L ) ( spare_g1_sdfhx1_0 D ) ( spare_g1_nand2x1_1 A ) ( spare_g1_nand2x1_1 B ) ( spare_g1_nor2x1_2 A ) ( spare_g1_nor2x1_2 B ) ( spare_g1_invx2_3 A ) ( spare_g1_aoi22x1_4 A1 ) ( spare_g1_aoi22x1_4 A2 ) ( spare_g1_aoi22x1_4 B1 ) ( spare_g1_aoi22x1_4 B2 ) + USE SIGNAL ;
    - spare_g2_tied ( spare_g2_tie L ) ( spare_g2_sdfhx1_0 D ) ( spare_g2_nand2x1_1 A ) ( spare_g2_nand2x1_1 B ) ( spare_g2_nor2x1_2 A ) ( spare_g2_nor2x1_2 B ) ( spare_g2_invx2_3 A ) ( spare_g2_aoi22x1_4 A1 ) ( spare_g2_aoi22x1_4 A2 ) ( spare_g2_aoi22x1_4 B1 ) ( spare_g2_aoi22x1_4 B2 ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - chain0_spare ( chain0_flop QN ) ( spare_g0_sdfhx1_0 SI ) + USE SIGNAL ;
    - chain0_out ( spare_g0_sdfhx1_0 QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - chain1_spare ( chain1_flop QN ) ( spare_g1_sdfhx1_0 SI ) + USE SIGNAL ;
    - chain1_out ( spare_g1_sdfhx1_0 QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - chain2_spare ( chain2_flop QN ) ( spare_g2_sdfhx1_0 SI ) + USE SIGNAL ;
    - chain2_out ( spare_g2_sdfhx1_0 QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - chain3_out ( chain3_flop QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop SI ) + USE SIGNAL ;
    - chain4_out ( chain4_flop QN ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop SI ) + USE SIGNAL ;
    - chain5_out ( chain5_flop QN ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_buffer_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop SI ) + USE SIGNAL ;
    - chain6_out ( chain6_flop QN ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_buffer_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop SI ) + USE SIGNAL ;
    - chain7_out ( chain7_flop QN ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_buffer_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( spare_g0_sdfhx1_0 CLK ) ( spare_g1_sdfhx1_0 CLK ) ( spare_g2_sdfhx1_0 CLK ) ( chain0_flop CLK ) ( chain1_flop CLK ) ( chain2_flop CLK ) ( chain3_flop CLK ) ( chain4_flop CLK ) ( chain5_flop CLK ) ( chain6_flop CLK ) ( chain7_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_g0_sdfhx1_0 SE ) ( spare_g1_sdfhx1_0 SE ) ( spare_g2_sdfhx1_0 SE ) ( chain0_flop SE ) ( chain1_flop SE ) ( chain2_flop SE ) ( chain3_flop SE ) ( chain4_flop SE ) ( chain5_flop SE ) ( chain6_flop SE ) ( chain7_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
