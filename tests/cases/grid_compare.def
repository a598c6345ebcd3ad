# Written by hand for tests/test_grid_compare.py: M9 straps with their pins, an M8 line with a V8 array, an M7 to M8 stack and an M2 rail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_compare ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 2 ;
    - via7_8_1500_54_1_2_100_100 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 68 68  + ENCLOSURE 0 0 11 0  + ROWCOL 1 2  ;
    - via8_9_1500_130_1_13_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 45 46 20  + ROWCOL 1 13  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -750 0 ) ( 750 10000 )
        + FIXED ( 5000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -20 -65 ) ( 20 65 )
        + FIXED ( 19980 3000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1500 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 )
      NEW M8 180 + SHAPE STRIPE ( 0 6000 ) ( 20000 6000 )
      NEW M8 0 + SHAPE STRIPE ( 5000 6000 ) via8_9_1500_130_1_13_114_114
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 6000 ) ( 20000 6000 )
    ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1500 + SHAPE STRIPE ( 15000 0 ) ( 15000 10000 )
      NEW M8 130 + SHAPE STRIPE ( 12000 3000 ) ( 20000 3000 )
      NEW M8 0 + SHAPE STRIPE ( 15000 3000 ) via8_9_1500_130_1_13_114_114
      NEW M7 0 + SHAPE STRIPE ( 13000 3000 ) via7_8_1500_54_1_2_100_100
    ;
END SPECIALNETS
END DESIGN
