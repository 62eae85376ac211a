VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO seriema_voq
  FOREIGN seriema_voq 0 0 ;
  CLASS BLOCK ;
  SIZE 344.736 BY 77.76 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  344.652 13.968 344.736 13.992 ;
    END
  END clk_core
  PIN col_code[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
