VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7182 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 93 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - hold11 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1188 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1458 1080 ) N ;
    - u_final/hold13 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1728 1080 ) N ;
    - u_final/hold_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 1998 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 3348 1080 ) N ;
    - _102_ NAND2x1_ASAP7_75t_XL + PLACED ( 3510 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3834 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
