# Written for tests/test_grid_eco.py: three rails, a stack top, a gap strap with its edge pin, and a wide VSS shape.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
VIAS 2 ;
    - via8_9_1500_80_1_2_100_100 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 60 60  + ENCLOSURE 680 20 0 20  + ROWCOL 1 2  ;
    - via8_9_1500_130_1_13_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 45 46 20  + ROWCOL 1 13  ;
END VIAS
COMPONENTS 2 ;
    - u_phy ddr5_phy + FIXED ( 0 0 ) N + HALO 5000 5000 5000 5000 ;
    - u_sram fakeregfile_128x64 + FIXED ( 40000 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -20 -65 ) ( 20 65 )
        + FIXED ( 59980 17405 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -750 -20 ) ( 750 20 )
        + FIXED ( 32500 49980 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 25000 17000 ) ( 38000 17000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 25000 17540 ) ( 38000 17540 )
      NEW M8 130 + SHAPE STRIPE ( 25000 17405 ) ( 60000 17405 )
      NEW M8 0 + SHAPE STRIPE ( 30000 17405 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 57500 17405 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 30000 17000 ) via8_9_1500_80_1_2_100_100
      NEW M9 1500 + SHAPE STRIPE ( 30000 0 ) ( 30000 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 57500 0 ) ( 57500 50000 )
    ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 25000 17270 ) ( 38000 17270 )
      NEW M8 1000 + SHAPE STRIPE ( 34000 16800 ) ( 34000 17800 )
      NEW M9 1500 + SHAPE STRIPE ( 32500 0 ) ( 32500 50000 )
    ;
END SPECIALNETS
END DESIGN
