VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tlp_order ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32184 14310 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 556 BY 1 STEP 54 0 ;
COMPONENTS 36 ;
    - spare_c000_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 6480 5400 ) N ;
    - spare_c000_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 6642 5400 ) N ;
    - spare_c000_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 6804 5400 ) N ;
    - spare_c000_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 7128 5400 ) N ;
    - spare_c000_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 7452 5400 ) N ;
    - spare_c000_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 7776 5400 ) N ;
    - spare_c000_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 8100 5400 ) N ;
    - spare_c000_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 8532 5400 ) N ;
    - spare_c000_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 6480 5670 ) FS ;
    - spare_c000_inv_0 INVx2_ASAP7_75t_L + PLACED ( 7020 5670 ) FS ;
    - spare_c000_inv_1 INVxp67_ASAP7_75t_L + PLACED ( 7236 5670 ) FS ;
    - spare_c000_buf_0 BUFx4f_ASAP7_75t_L + PLACED ( 7452 5670 ) FS ;
    - spare_c000_buf_1 BUFx4f_ASAP7_75t_L + PLACED ( 7884 5670 ) FS ;
    - spare_c000_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 6480 5940 ) N ;
    - spare_c000_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 7830 5940 ) N ;
    - spare_c001_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 21600 5400 ) N ;
    - spare_c001_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 21762 5400 ) N ;
    - spare_c001_nand2_0 NAND2x1_ASAP7_75t_SL + PLACED ( 21924 5400 ) N ;
    - spare_c001_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 22248 5400 ) N ;
    - spare_c001_nor2_0 NOR2x1_ASAP7_75t_SL + PLACED ( 22572 5400 ) N ;
    - spare_c001_nor2_1 NOR2x1_ASAP7_75t_SL + PLACED ( 22896 5400 ) N ;
    - spare_c001_aoi21_0 AOI21x1_ASAP7_75t_SL + PLACED ( 23220 5400 ) N ;
    - spare_c001_oai21_0 OAI21x1_ASAP7_75t_SL + PLACED ( 23652 5400 ) N ;
    - spare_c001_aoi22_0 AOI22x1_ASAP7_75t_SL + PLACED ( 21600 5670 ) FS ;
    - spare_c001_xor2_0 XOR2x1_ASAP7_75t_SL + PLACED ( 22140 5670 ) FS ;
    - spare_c001_inv_0 INVx2_ASAP7_75t_SL + PLACED ( 22788 5670 ) FS ;
    - spare_c001_inv_1 INVx2_ASAP7_75t_SL + PLACED ( 23004 5670 ) FS ;
    - spare_c001_buf_0 BUFx4f_ASAP7_75t_SL + PLACED ( 23220 5670 ) FS ;
    - spare_c001_buf_1 BUFx4f_ASAP7_75t_SL + PLACED ( 23652 5670 ) FS ;
    - spare_c001_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 21600 5940 ) N ;
    - spare_c001_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 22950 5940 ) N ;
    - clock_buffer_0 BUFx12_ASAP7_75t_L + PLACED ( 11880 9180 ) N ;
    - host_gate ICGx1_ASAP7_75t_L + PLACED ( 25380 9180 ) N ;
    - scan_en_leaf_0 BUFx4_ASAP7_75t_L + PLACED ( 17280 9180 ) N ;
    - status_register SDFHx1_ASAP7_75t_L + PLACED ( 14580 9180 ) N ;
    - clock_divider DFFHQNx1_ASAP7_75t_L + PLACED ( 14580 10260 ) N ;
END COMPONENTS
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 8000 14210 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 24000 14210 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 26000 14210 ) N ;
    - ing_valid[0] + NET ing_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 7155 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 12000 14210 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 4000 14210 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 20000 14210 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 6000 14210 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 22000 14210 ) N ;
END PINS
NETS 20 ;
    - clk_core ( PIN clk_core ) ( clock_buffer_0 A ) + USE SIGNAL ;
    - clk_core_leaf ( spare_c000_flop_0 CLK ) ( spare_c000_flop_1 CLK ) ( clock_buffer_0 Y ) ( status_register CLK ) ( clock_divider CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( host_gate CLK ) + USE SIGNAL ;
    - hclk_gated ( spare_c001_flop_0 CLK ) ( host_gate GCLK ) + USE SIGNAL ;
    - hsel ( PIN hsel ) ( host_gate ENA ) + USE SIGNAL ;
    - ing_valid[0] ( PIN ing_valid[0] ) ( clock_divider D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_leaf_0 A ) + USE SIGNAL ;
    - scan_en_leaf ( spare_c000_flop_0 SE ) ( spare_c000_flop_1 SE ) ( spare_c001_flop_0 SE ) ( spare_c001_flop_1 SE ) ( scan_en_leaf_0 Y ) ( status_register SE ) ( host_gate SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_c000_flop_0 SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( spare_c001_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( status_register QN ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( spare_c001_flop_1 QN ) + USE SIGNAL ;
    - spare_c000_flop_0_qn ( spare_c000_flop_0 QN ) ( spare_c000_flop_1 SI ) + USE SIGNAL ;
    - spare_c000_flop_1_qn ( spare_c000_flop_1 QN ) ( status_register SI ) + USE SIGNAL ;
    - spare_c000_hi ( spare_c000_tiehi_0 H ) ( spare_c000_nor2_0 A ) ( spare_c000_nor2_0 B ) ( spare_c000_nor2_1 A ) ( spare_c000_nor2_1 B ) ( spare_c000_oai21_0 A1 ) ( spare_c000_oai21_0 A2 ) ( spare_c000_oai21_0 B ) + USE SIGNAL ;
    - spare_c000_lo ( spare_c000_tielo_0 L ) ( spare_c000_nand2_0 A ) ( spare_c000_nand2_0 B ) ( spare_c000_nand2_1 A ) ( spare_c000_nand2_1 B ) ( spare_c000_aoi21_0 A1 ) ( spare_c000_aoi21_0 A2 ) ( spare_c000_aoi21_0 B ) ( spare_c000_aoi22_0 A1 ) ( spare_c000_aoi22_0 A2 ) ( spare_c000_aoi22_0 B1 ) ( spare_c000_aoi22_0 B2 ) ( spare_c000_inv_0 A ) ( spare_c000_inv_1 A ) ( spare_c000_buf_0 A ) ( spare_c000_buf_1 A ) ( spare_c000_flop_0 D ) ( spare_c000_flop_1 D ) + USE SIGNAL ;
    - spare_c001_flop_0_qn ( spare_c001_flop_0 QN ) ( spare_c001_flop_1 SI ) + USE SIGNAL ;
    - spare_c001_hi ( spare_c001_tiehi_0 H ) ( spare_c001_nor2_0 A ) ( spare_c001_nor2_0 B ) ( spare_c001_nor2_1 A ) ( spare_c001_nor2_1 B ) ( spare_c001_oai21_0 A1 ) ( spare_c001_oai21_0 A2 ) ( spare_c001_oai21_0 B ) + USE SIGNAL ;
    - spare_c001_lo ( spare_c001_tielo_0 L ) ( spare_c001_nand2_0 A ) ( spare_c001_nand2_0 B ) ( spare_c001_nand2_1 A ) ( spare_c001_nand2_1 B ) ( spare_c001_aoi21_0 A1 ) ( spare_c001_aoi21_0 A2 ) ( spare_c001_aoi21_0 B ) ( spare_c001_aoi22_0 A1 ) ( spare_c001_aoi22_0 A2 ) ( spare_c001_aoi22_0 B1 ) ( spare_c001_aoi22_0 B2 ) ( spare_c001_xor2_0 A ) ( spare_c001_xor2_0 B ) ( spare_c001_inv_0 A ) ( spare_c001_inv_1 A ) ( spare_c001_buf_0 A ) ( spare_c001_buf_1 A ) ( spare_c001_flop_0 D ) ( spare_c001_flop_1 D ) ( status_register D ) + USE SIGNAL ;
    - stray_clock ( spare_c001_flop_1 CLK ) ( clock_divider QN ) + USE SIGNAL ;
END NETS
END DESIGN
