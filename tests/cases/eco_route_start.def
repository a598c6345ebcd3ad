# Written for tests/test_eco_route.py: four inverters, three routed signal nets, a bare one and the supply.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_route_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - VIA12_2C + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 2 5 0  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - NDR_2W
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_a INV_T + PLACED ( 1000 1080 ) N ;
    - u_b INV_T + PLACED ( 3000 1080 ) N ;
    - u_c INV_T + PLACED ( 5000 1080 ) FN ;
    - u_d INV_T + SOURCE DIST + PLACED ( 7000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -200 -5000 ) ( 200 5000 )
        + FIXED ( 8000 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 400 + SHAPE STRIPE ( 0 3000 ) ( 10000 3000 )
      NEW M9 400 + SHAPE STRIPE ( 8000 0 ) ( 8000 10000 )
      NEW M8 0 + SHAPE STRIPE ( 8000 3000 ) VIA89 ;
END SPECIALNETS
NETS 4 ;
    - n_a ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1153 1215 ) ( 3063 * )
      NEW M1 ( 1153 1215 ) VIA12
      NEW M1 ( 3063 1215 ) VIA12 ;
    - n_b ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M2 ( 3153 1161 ) ( 5153 * )
      NEW M2 ( 5153 1161 ) RECT ( -23 -9 14 9 )
      NEW M1 ( 3153 1161 ) VIA12
      NEW M1 ( 5153 1161 ) VIA12_2C ;
    - n_clk ( u_a A ) ( u_c Y ) + USE CLOCK + NONDEFAULTRULE NDR_2W
      + ROUTED M3 ( 1063 1215 ) ( * 1700 ) VIA23 ( 5063 * 0 )
      NEW M3 TAPER ( 5063 1700 ) ( * 1215 )
      NEW M2 ( 5063 1700 ) VIA23
      NEW M2 ( 1063 1215 ) VIA23
      NEW M2 ( 5063 1215 ) VIA23
      NEW M1 ( 1063 1215 ) VIA12
      NEW M1 ( 5063 1215 ) VIA12 ;
    - n_bare ( u_d Y ) + USE SIGNAL ;
END NETS
END DESIGN
