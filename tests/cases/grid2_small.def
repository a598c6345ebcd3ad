# Written by hand for tests/test_grid_eco2.py: M9 straps of both nets 2.509 um apart, two M8 lines of each net, a VSS rail with its stack and a VSS M8 stub.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid2_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
VIAS 8 ;
    - via1_2_162_18_1_5_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 5  ;
    - VIA23_1_2_100_100 + RECT M2 ( -64 -9 ) ( 64 9 ) + RECT M3 ( -59 -14 ) ( 59 14 ) + RECT V2 ( 41 -9 ) ( 59 9 ) + RECT V2 ( -59 -9 ) ( -41 9 ) ;
    - VIA34_1_2_100_100 + RECT M3 ( -64 -17 ) ( 64 17 ) + RECT M4 ( -70 -12 ) ( 70 12 ) + RECT V3 ( 41 -12 ) ( 59 12 ) + RECT V3 ( -59 -12 ) ( -41 12 ) ;
    - VIA45_1_2_100_100 + RECT M4 ( -73 -12 ) ( 73 12 ) + RECT M5 ( -62 -23 ) ( 62 23 ) + RECT V4 ( 38 -12 ) ( 62 12 ) + RECT V4 ( -62 -12 ) ( -38 12 ) ;
    - via5_6_24_32_1_1_100_100 + VIARULE M6_M5 + CUTSIZE 24 32  + LAYERS M5 V5 M6  + CUTSPACING 76 68  + ENCLOSURE 11 11 11 11  ;
    - via6_7_1500_54_1_2_100_100 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 68 68  + ENCLOSURE 11 0 0 11  + ROWCOL 1 2  ;
    - via7_8_1500_54_1_2_100_100 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 68 68  + ENCLOSURE 0 0 11 0  + ROWCOL 1 2  ;
    - via8_9_1500_130_1_13_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 45 46 20  + ROWCOL 1 13  ;
END VIAS
COMPONENTS 1 ;
    - u_phy ddr5_phy + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1500 + SHAPE STRIPE ( 2509 0 ) ( 2509 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 7527 0 ) ( 7527 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 12545 0 ) ( 12545 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 17563 0 ) ( 17563 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 22581 0 ) ( 22581 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 27599 0 ) ( 27599 20000 )
      NEW M8 130 + SHAPE STRIPE ( 0 3000 ) ( 30000 3000 )
      NEW M8 130 + SHAPE STRIPE ( 0 13000 ) ( 30000 13000 )
      NEW M8 0 + SHAPE STRIPE ( 2509 3000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 7527 3000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 12545 3000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 17563 3000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 22581 3000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 27599 3000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 2509 13000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 7527 13000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 12545 13000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 17563 13000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 22581 13000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 27599 13000 ) via8_9_1500_130_1_13_114_114
    ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1500 + SHAPE STRIPE ( 5018 0 ) ( 5018 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 10036 0 ) ( 10036 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 15054 0 ) ( 15054 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 20072 0 ) ( 20072 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 25090 0 ) ( 25090 20000 )
      NEW M8 130 + SHAPE STRIPE ( 0 2160 ) ( 30000 2160 )
      NEW M8 130 + SHAPE STRIPE ( 0 12000 ) ( 30000 12000 )
      NEW M8 0 + SHAPE STRIPE ( 5018 2160 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 10036 2160 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 15054 2160 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 20072 2160 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 25090 2160 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 5018 12000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 10036 12000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 15054 12000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 20072 12000 ) via8_9_1500_130_1_13_114_114
      NEW M8 0 + SHAPE STRIPE ( 25090 12000 ) via8_9_1500_130_1_13_114_114
      NEW M8 130 + SHAPE STRIPE ( 24340 7500 ) ( 25840 7500 )
      NEW M8 0 + SHAPE STRIPE ( 25090 7500 ) via8_9_1500_130_1_13_114_114
      NEW M7 0 + SHAPE STRIPE ( 25090 2160 ) via7_8_1500_54_1_2_100_100
      NEW M6 0 + SHAPE STRIPE ( 25090 2160 ) via6_7_1500_54_1_2_100_100
      NEW M5 0 + SHAPE STRIPE ( 25090 2160 ) via5_6_24_32_1_1_100_100
      NEW M4 0 + SHAPE STRIPE ( 25090 2160 ) VIA45_1_2_100_100
      NEW M3 0 + SHAPE STRIPE ( 25090 2160 ) VIA34_1_2_100_100
      NEW M2 0 + SHAPE STRIPE ( 25090 2160 ) VIA23_1_2_100_100
      NEW M1 0 + SHAPE FOLLOWPIN ( 25090 2160 ) via1_2_162_18_1_5_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 21000 2160 ) ( 30000 2160 )
    ;
END SPECIALNETS
END DESIGN
