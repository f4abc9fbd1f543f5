VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT  10.08 29.28 10.28 30 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 12.39 0.72 12.59 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  39.28 12.39 40 12.59 ;
    END
  END data_out
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.16 0 20.36 0.72 ;
    END
  END spare_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  5 20 35 23 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  5 5 35 8 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 40 30 ;
    LAYER Metal2 ;
     RECT  0 0 40 30 ;
    LAYER Metal3 ;
     RECT  0 0 40 30 ;
    LAYER TopMetal2 ;
     RECT  0 0 40 30 ;
  END
END small
END LIBRARY
