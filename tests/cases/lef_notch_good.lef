VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kangra_hds
  FOREIGN kangra_hds 0 0 ;
  CLASS BLOCK ;
  SIZE 393.12 BY 196.56 ;
  PIN axi_awaddr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  318.976 0 319.008 0.069 ;
    END
  END axi_awaddr[0]
  PIN ntf_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  393.051 60.416 393.12 60.448 ;
    END
  END ntf_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  254.4 196.476 254.424 196.56 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  388.76 2.151 390.36 109.16 ;
        RECT  199.2 2.151 200.8 194.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  383.36 2.151 384.96 109.16 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 393.12 110.16 ;
     RECT  0 110.16 254.88 196.56 ;
    LAYER M2 ;
     RECT  0 0 393.12 110.16 ;
     RECT  0 110.16 254.88 196.56 ;
    LAYER M3 ;
     RECT  0 0 393.12 110.16 ;
     RECT  0 110.16 254.88 196.56 ;
    LAYER M4 ;
     RECT  0 0 393.12 110.16 ;
     RECT  0 110.16 254.88 196.56 ;
    LAYER M5 ;
     RECT  0 0 393.12 110.16 ;
     RECT  0 110.16 254.88 196.56 ;
    LAYER M6 ;
     RECT  0 0 393.12 110.16 ;
     RECT  0 110.16 254.88 196.56 ;
    LAYER M7 ;
     RECT  0 0 393.12 110.16 ;
     RECT  0 110.16 254.88 196.56 ;
    LAYER M8 ;
     RECT  0 0 393.12 110.16 ;
     RECT  0 110.16 254.88 196.56 ;
    LAYER M9 ;
     RECT  0 0 393.12 110.16 ;
     RECT  0 110.16 254.88 196.56 ;
  END
END kangra_hds

END LIBRARY
