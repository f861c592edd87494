VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO thika_qm
  FOREIGN thika_qm 0 0 ;
  CLASS BLOCK ;
  SIZE 339.12 BY 470.08 ;
  PIN buf_rd_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  203.28 357.648 203.376 357.672 ;
    END
  END buf_rd_addr[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  194.88 1.071 196.88 459.009 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 339.12 460.08 ;
    LAYER M9 ;
     RECT  0 0 339.12 460.08 ;
  END
END thika_qm

END LIBRARY
