# Small block abstract for the view comparison cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_slice
  FOREIGN small_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 20.016 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 10.716 10.008 10.800 ;
    END
  END clk
  PIN gnt0_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.932 2.988 20.016 3.012 ;
    END
  END gnt0_data[0]
  PIN gnt0_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.932 3.084 20.016 3.108 ;
    END
  END gnt0_data[1]
  PIN gnt0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.932 3.180 20.016 3.204 ;
    END
  END gnt0_valid
  PIN req0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.988 0.084 3.012 ;
    END
  END req0_data[0]
  PIN req0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.084 0.084 3.108 ;
    END
  END req0_data[1]
  PIN req0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.932 5.004 20.016 5.028 ;
    END
  END req0_ready
  PIN req0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.180 0.084 3.204 ;
    END
  END req0_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.004 0.084 5.028 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.088 0 5.112 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.024 0 15.048 0.084 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3.48 1.071 5.08 9.729 ;
        RECT  13.48 1.071 15.08 9.729 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  8.28 1.071 9.88 9.729 ;
        RECT  18.28 1.071 19.88 9.729 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20.016 10.8 ;
    LAYER M2 ;
     RECT  0 0 20.016 10.8 ;
    LAYER M3 ;
     RECT  0 0 20.016 10.8 ;
    LAYER M4 ;
     RECT  0 0 20.016 10.8 ;
    LAYER M5 ;
     RECT  0 0 20.016 10.8 ;
    LAYER M6 ;
     RECT  0 0 20.016 10.8 ;
    LAYER M7 ;
     RECT  0 0 2.048 10.8 ;
     RECT  6.144 0 8.192 10.8 ;
     RECT  12.288 0 14.336 10.8 ;
     RECT  18.432 0 20.016 10.8 ;
    LAYER M8 ;
     RECT  0 0 20.016 10.8 ;
    LAYER M9 ;
     RECT  0 0 20.016 10.8 ;
  END
END small_slice

END LIBRARY
