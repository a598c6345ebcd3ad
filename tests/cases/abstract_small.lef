VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kokopu_pfp
  FOREIGN kokopu_pfp 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20 0.084 20.024 ;
    END
  END ref_clk
  PIN host_wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  39.93 5 40 5.032 ;
    END
  END host_wr_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0 6.196 0.04 7.796 ;
      LAYER M9 ;
        RECT  4.25 0 5.75 30 ;
        RECT  24.25 0 25.75 30 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  14.25 0 15.75 30 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 40 30 ;
    LAYER M1 ;
     RECT  0 0 40 30 ;
    LAYER M9 ;
     RECT  0 0 40 30 ;
  END
END kokopu_pfp
END LIBRARY
