VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 140000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1072 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 138510 N DO 1072 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_ram_0 fakeram7_64x256 + FIXED ( 25920 23220 ) N ;
    - u_ram_1 fakeram7_64x256 + FIXED ( 25920 70200 ) FN ;
    - u_file_0 fakeregfile_64x64 + FIXED ( 12960 1080 ) N ;
    - u_file_1 fakeregfile_64x64 + FIXED ( 12960 90000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - flop_d DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - crowd INVx1_ASAP7_75t_L + PLACED ( 25380 30000 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - u_ring_node.u_clk_reset_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12960 1350 ) N ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -204 -68859 ) ( 204 68859 )
        + FIXED ( 30000 69930 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1017 36 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1089 36 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1161 36 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1233 36 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1305 36 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1377 36 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1449 36 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 1521 36 ) N ;
    - bc_data[0] + NET bc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 30012 139952 ) N ;
    - bc_data[1] + NET bc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 70000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M6 408 + SHAPE STRIPE ( 30000 1080 ) ( 30000 138780 ) ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clk_tree ( clock_buffer Y ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ( flop_d CLK ) ( u_ring_node.u_clk_reset_sync.stage1$_DFF_P_ CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ( flop_c SI ) ;
    - chain_b ( flop_b QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ring_node.u_clk_reset_sync.stage1$_DFF_P_ SI ) ;
    - chain_c ( u_ring_node.u_clk_reset_sync.stage1$_DFF_P_ QN ) ( PIN scan_out[1] ) ;
    - bc_data[0] ( PIN bc_data[0] ) ( flop_a D ) ;
    - bc_data[1] ( PIN bc_data[1] ) ( flop_b D ) ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) ;
END NETS
END DESIGN
