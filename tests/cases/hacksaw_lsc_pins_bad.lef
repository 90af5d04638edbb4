VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hacksaw_lsc
  FOREIGN hacksaw_lsc 0 0 ;
  CLASS BLOCK ;
  SIZE 261.684 BY 146.34 ;
  PIN fault
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 48.72 0.084 48.744 ;
    END
  END fault
  PIN lead_req_flitv
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  155.456 0 155.488 0.07 ;
    END
  END lead_req_flitv
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  7.78 1.071 9.38 145.269 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 261.684 146.34 ;
  END
END hacksaw_lsc
END LIBRARY
