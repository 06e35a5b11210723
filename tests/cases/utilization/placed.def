VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 13500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - invert INVx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - buffer BUFx2_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 12150 ) FS ;
END COMPONENTS
END DESIGN
