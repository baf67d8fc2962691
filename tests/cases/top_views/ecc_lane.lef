VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ecc_lane
  FOREIGN ecc_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 87.48 BY 87.48 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  43.632 43.712 43.824 43.744 ;
    END
  END clk
END ecc_lane

END LIBRARY
