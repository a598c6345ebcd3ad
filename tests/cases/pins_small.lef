VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kokopu_pfp
  FOREIGN kokopu_pfp 0 0 ;
  CLASS BLOCK ;
  SIZE 40.000 BY 30.000 ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.000 0.084 20.024 ;
    END
  END ref_clk
  PIN hclk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.000 29.916 2.024 30.000 ;
    END
  END hclk
  PIN host_wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 39.930 5.000 40.000 5.032 ;
    END
  END host_wr_valid
  PIN host_rd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.916 25.000 40.000 25.024 ;
    END
  END host_rd_valid
  PIN md_req_mask[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.000 29.916 20.024 30.000 ;
    END
  END md_req_mask[0]
  PIN md_req_mask[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.000 29.916 21.024 30.000 ;
    END
  END md_req_mask[1]
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.000 29.916 4.024 30.000 ;
    END
  END ahb_hsel
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.000 29.916 6.024 30.000 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 10.000 29.930 10.032 30.000 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 12.000 29.930 12.032 30.000 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4.250 9.250 5.750 10.750 ;
    END
    PORT
      LAYER M9 ;
        RECT 24.250 19.250 25.750 20.750 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 14.250 14.250 15.750 15.750 ;
    END
  END VSS
  OBS
      LAYER M1 ;
        RECT 0.000 0.000 40.000 30.000 ;
      LAYER M2 ;
        RECT 0.000 0.000 40.000 30.000 ;
      LAYER M3 ;
        RECT 0.000 0.000 40.000 30.000 ;
      LAYER M4 ;
        RECT 0.000 0.000 40.000 30.000 ;
      LAYER M5 ;
        RECT 0.000 0.000 40.000 30.000 ;
      LAYER M6 ;
        RECT 0.000 0.000 40.000 30.000 ;
      LAYER M7 ;
        RECT 0.000 0.000 40.000 30.000 ;
      LAYER M8 ;
        RECT 0.000 0.000 40.000 30.000 ;
  END
END kokopu_pfp

END LIBRARY
