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
    PORT
      LAYER M5 ;
        RECT  164.4 0 164.424 0.084 ;
    END
  END col_code[0]
  PIN egr0_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.264 0 3.288 0.084 ;
    END
  END egr0_data[5]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  338.271 2.151 341.471 75.609 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 344.736 77.76 ;
  END
END seriema_voq

END LIBRARY
