VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7182 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 93 BY 1 STEP 54 0 ;
END DESIGN
