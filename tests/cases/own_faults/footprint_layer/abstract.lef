# Test input for the footprint check, with ing_valid on M5 instead of M4
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO qm_slice
  FOREIGN qm_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 60.48 BY 16.2 ;
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.78 0.084 12.804 ;
    END
  END cfg_ack
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.3 0.084 12.324 ;
    END
  END cfg_req
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  60.396 8.064 60.48 8.088 ;
    END
  END clk
  PIN ing_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 4.608 0.084 4.632 ;
    END
  END ing_valid
  PIN xoff[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.48 0.084 6.504 ;
    END
  END xoff[0]
  PIN xoff[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.528 0.084 6.552 ;
    END
  END xoff[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  60.448 12.62 60.48 12.908 ;
        RECT  0 12.62 0.032 12.908 ;
        RECT  0 12.62 60.48 12.908 ;
        RECT  0 7.22 60.48 7.508 ;
        RECT  0 1.82 60.48 2.108 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  60.448 12.236 60.48 12.524 ;
        RECT  0 12.236 0.032 12.524 ;
        RECT  0 12.236 60.48 12.524 ;
        RECT  0 6.836 60.48 7.124 ;
        RECT  0 1.436 60.48 1.724 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.216 0.27 60.264 15.93 ;
    LAYER M2 ;
     RECT  0.216 0.27 60.264 15.93 ;
    LAYER M3 ;
     RECT  0.2 0.2 60.28 16 ;
    LAYER M4 ;
     RECT  0.3 0.2 60.18 16 ;
    LAYER M5 ;
     RECT  0.2 0.2 41.04 16 ;
  END
END qm_slice
END LIBRARY
