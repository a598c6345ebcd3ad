# Written for tests/test_bump_array.py and tests/test_grid_eco.py: the PHY's outline and its M8 supply pins.
VERSION 5.8 ;
MACRO ddr5_phy
  CLASS BLOCK ;
  SIZE 20.000 BY 15.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 16.000 2.000 20.000 3.600 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 16.000 6.000 20.000 7.600 ;
    END
  END VSS
END ddr5_phy
END LIBRARY
