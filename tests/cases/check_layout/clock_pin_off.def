VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN birjand_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 457056 427140 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 8424 BY 1 STEP 54 0 ;
ROW ROW_1573 asap7sc7p5t 1080 425790 FS DO 8424 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_lane0 eq_lane + FIXED ( 5616 134460 ) N ;
    - u_lane1 eq_lane + FIXED ( 233712 134460 ) N ;
    - u_lane2 eq_lane + FIXED ( 5616 283500 ) N ;
    - u_lane3 eq_lane + FIXED ( 233712 283500 ) N ;
    - u_tracker eq_tracker + FIXED ( 177984 6480 ) N ;
    - scan_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20088 55080 ) N ;
    - scan_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 30024 55080 ) N ;
    - strip_cell INVx1_ASAP7_75t_R + PLACED ( 132138 100980 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -200 -24 ) ( 200 24 ) + PLACED ( 200 279720 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -24 ) ( 200 24 ) + PLACED ( 200 120960 ) N ;
    - pilot_valid + NET pilot_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -200 -24 ) ( 200 24 ) + PLACED ( 200 100080 ) N ;
    - dmp_valid + NET dmp_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -200 -24 ) ( 200 24 ) + PLACED ( 456856 100080 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 227880 426940 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 229176 426940 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 230472 426940 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 231768 426940 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 233064 426940 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 234360 426940 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -200 ) ( 24 200 ) + PLACED ( 235656 426940 ) N ;
END PINS
NETS 5 ;
    - scan_en ( PIN scan_en ) ( scan_flop_0 SE ) ( scan_flop_1 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop_0 SI ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_flop_1 SI ) ;
    - scan_out[0] ( scan_flop_0 QN ) ( PIN scan_out[0] ) ;
    - scan_out[1] ( scan_flop_1 QN ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
