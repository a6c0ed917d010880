VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO eq_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 216.432 BY 137.16 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 108.192 0.000 108.240 0.400 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 100.032 0.000 100.080 0.400 ;
    END
  END rst_n
END eq_lane

MACRO eq_tracker
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 222.48 BY 114.48 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 66.744 114.080 66.792 114.480 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.064 114.080 80.112 114.480 ;
    END
  END rst_n
END eq_tracker

END LIBRARY
