VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsu_splitter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 71280 140000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1300 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - spare_0_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - spare_0_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - spare_0_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - spare_0_inv_1 INVx1_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
    - spare_0_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - spare_0_nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - spare_0_nor_0 NOR2x1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - spare_0_nor_1 NOR2x1_ASAP7_75t_L + PLACED ( 7020 1080 ) N ;
    - spare_0_aoi_0 AOI21x1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - spare_0_oai_0 OAI21x1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
    - spare_0_xor_0 XOR2x1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - spare_1_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 22160 1080 ) N ;
    - spare_1_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 22700 1080 ) N ;
    - spare_1_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 23240 1080 ) N ;
    - spare_1_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 23780 1080 ) N ;
    - spare_1_inv_0 INVx1_ASAP7_75t_L + PLACED ( 24320 1080 ) N ;
    - spare_1_inv_1 INVx1_ASAP7_75t_L + PLACED ( 24860 1080 ) N ;
    - spare_1_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 25400 1080 ) N ;
    - spare_1_nor_0 NOR2x1_ASAP7_75t_L + PLACED ( 25940 1080 ) N ;
    - spare_1_nor_1 NOR2x1_ASAP7_75t_L + PLACED ( 26480 1080 ) N ;
    - spare_1_aoi_0 AOI21x1_ASAP7_75t_L + PLACED ( 27020 1080 ) N ;
    - spare_1_oai_0 OAI21x1_ASAP7_75t_L + PLACED ( 27560 1080 ) N ;
    - spare_1_xor_0 XOR2x1_ASAP7_75t_L + PLACED ( 58100 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1017 36 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1089 36 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1161 36 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1233 36 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( spare_0_flop_0 CLK ) ( spare_0_flop_1 CLK ) ( spare_1_flop_0 CLK ) ( spare_1_flop_1 CLK ) ;
    - scan_en ( PIN scan_en ) ( spare_0_flop_0 SE ) ( spare_0_flop_1 SE ) ( spare_1_flop_0 SE ) ( spare_1_flop_1 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_0_flop_0 SI ) ;
    - chain_a ( spare_0_flop_0 QN ) ( spare_1_flop_0 SI ) ;
    - chain_b ( spare_1_flop_0 QN ) ( spare_1_flop_1 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_1_flop_1 QN ) ;
    - spare_0_low ( spare_0_tie_low L ) ( spare_0_flop_0 D ) ( spare_0_flop_1 D ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_nand_0 A ) ( spare_0_nand_0 B ) ( spare_0_nand_1 A ) ( spare_0_nand_1 B ) ( spare_0_aoi_0 A1 ) ( spare_0_aoi_0 A2 ) ( spare_0_aoi_0 B ) ( spare_0_xor_0 A ) ;
    - spare_0_high ( spare_0_tie_high H ) ( spare_0_nor_0 A ) ( spare_0_nor_0 B ) ( spare_0_nor_1 A ) ( spare_0_nor_1 B ) ( spare_0_oai_0 A1 ) ( spare_0_oai_0 A2 ) ( spare_0_oai_0 B ) ;
    - spare_1_low ( spare_1_tie_low L ) ( spare_1_flop_0 D ) ( spare_1_flop_1 D ) ( spare_1_inv_0 A ) ( spare_1_inv_1 A ) ( spare_1_nand_0 A ) ( spare_1_nand_0 B ) ( spare_1_aoi_0 A1 ) ( spare_1_aoi_0 A2 ) ( spare_1_aoi_0 B ) ( spare_1_xor_0 A ) ( spare_1_xor_0 B ) ;
    - spare_1_high ( spare_1_tie_high H ) ( spare_1_nor_0 A ) ( spare_1_nor_0 B ) ( spare_1_nor_1 A ) ( spare_1_nor_1 B ) ( spare_1_oai_0 A1 ) ( spare_1_oai_0 A2 ) ( spare_1_oai_0 B ) ;
END NETS
END DESIGN
