# Block abstract with one obstruction over the whole block on every layer, M7 included
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO full_m7_cover
  FOREIGN full_m7_cover 0 0 ;
  CLASS BLOCK ;
  SIZE 20.016 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 10.716 10.008 10.8 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.388 0.084 5.412 ;
    END
  END data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3.48 1.071 5.08 9.729 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  13.48 1.071 15.08 9.729 ;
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
     RECT  0 0 20.016 10.8 ;
    LAYER M8 ;
     RECT  0 0 20.016 10.8 ;
    LAYER M9 ;
     RECT  0 0 20.016 10.8 ;
  END
END full_m7_cover
END LIBRARY
