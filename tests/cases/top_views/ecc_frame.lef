VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ecc_frame
  FOREIGN ecc_frame 0 0 ;
  CLASS BLOCK ;
  SIZE 98.28 BY 196.56 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  49.072 98.224 49.264 98.288 ;
    END
  END clk
END ecc_frame

END LIBRARY
