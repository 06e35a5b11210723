VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - output2 BUFx2_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - u_fa FAx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - rebuffer3 INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - rebuffer4 INVx1_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
    - u_fa_dead FAx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_nor_open NOR2x1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - spare_0_tie_low TIELOx1_ASAP7_75t_L + FIRM ( 8100 1080 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + FIRM ( 8640 1080 ) N ;
    - spare_0_inv_1 BUFx2_ASAP7_75t_L + FIRM ( 9180 1080 ) N ;
    - spare_0_nand_0 NAND2x1_ASAP7_75t_L + FIRM ( 9720 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1017 36 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1089 36 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1161 36 ) N ;
    - s + NET s + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1233 36 ) N ;
END PINS
NETS 11 ;
    - a ( PIN a ) ( input1 A ) ;
    - b ( PIN b ) ( u_nand B ) ( u_fa B ) ( u_fa_dead B ) ( u_nor_open B ) ;
    - n1 ( input1 Y ) ( u_nand A ) ( u_fa A ) ( rebuffer3 A ) ( u_fa_dead A ) ( u_nor_open A ) ( spare_0_inv_1 A ) ;
    - n2 ( u_nand Y ) ( output2 A ) ( u_fa CI ) ( u_fa_dead CI ) ;
    - y ( PIN y ) ( output2 Y ) ;
    - s ( PIN s ) ( u_fa SN ) ;
    - n5 ( u_fa CON ) ;
    - n3 ( rebuffer3 Y ) ( rebuffer4 A ) ;
    - n4 ( rebuffer4 Y ) ;
    - spare_0_low ( spare_0_tie_low L ) ( spare_0_inv_0 A ) ( spare_0_nand_0 A ) ( spare_0_nand_0 B ) ;
    - spare_0_nand_0_y ( spare_0_nand_0 Y ) ;
END NETS
END DESIGN
