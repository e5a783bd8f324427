VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO beam_selector
  FOREIGN beam_selector 0 0 ;
  CLASS BLOCK ;
  SIZE 25.92 BY 15.12 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  12.96 15.036 12.984 15.12 ;
    END
  END clk
