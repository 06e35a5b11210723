VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 453222 150120 ) ;
VIAS 1 ;
    - VIA56_stack + RECT M5 ( -108 -261 ) ( 108 261 ) + RECT M6 ( -101 -261 ) ( 101 261 ) + RECT V5 ( -12 -16 ) ( 12 16 ) ;
END VIAS
COMPONENTS 14 ;
    - u_splitter vsu_splitter + FIXED ( 5184 4992 ) N ;
    - u_slice_0 vsu_slice + FIXED ( 85968 4992 ) N ;
    - u_slice_1 vsu_slice + FIXED ( 176256 4992 ) N ;
    - u_slice_2 vsu_slice + FIXED ( 266544 4992 ) N ;
    - u_slice_3 vsu_slice + FIXED ( 356832 4992 ) N ;
    - u_drain_0.valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 80000 50220 ) N ;
    - u_drain_1.valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 170000 50220 ) N ;
    - u_drain_2.valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 260000 50220 ) N ;
    - u_drain_3.valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 350000 50220 ) N ;
    - u_arbiter.grant$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 260000 70200 ) N ;
    - u_l2.valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 440000 50220 ) N ;
    - u_ring.valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 400000 1080 ) N ;
    - repeater1 BUFx4_ASAP7_75t_L + PLACED ( 170000 112050 ) N ;
    - repeater2 BUFx4_ASAP7_75t_L + PLACED ( 80000 50220 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M5 0 + SHAPE STRIPE ( 120000 112270 ) VIA56_stack
      NEW M5 0 + SHAPE STRIPE ( 210000 112270 ) VIA56_stack
      NEW M5 0 + SHAPE STRIPE ( 300000 112270 ) VIA56_stack
      NEW M5 0 + SHAPE STRIPE ( 400000 112270 ) VIA56_stack ;
END SPECIALNETS
NETS 3 ;
    - bc_data_0 ( u_splitter bc_data[0] ) ( repeater2 A ) + USE SIGNAL
      + ROUTED M6 ( 76100 50016 ) ( 80100 * ) ;
    - bc_data_0_far ( repeater2 Y ) ( repeater1 A ) + USE SIGNAL
      + ROUTED M6 ( 80100 50016 ) ( 170100 * ) ;
    - bc_data_0_last ( repeater1 Y ) ( u_slice_1 bc_data[0] ) ( u_slice_2 bc_data[0] ) + USE SIGNAL
      + ROUTED M6 ( 170100 112016 ) ( 266600 * )
      NEW M7 ( 170100 50016 ) ( * 112016 ) ;
END NETS
END DESIGN
