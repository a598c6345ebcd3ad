# Written for tests/test_eco_route.py: the scratch DEF of eco_route_start.def as the router writes it, n_a routed anew.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_route_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 2 ;
    - VIA12_2C + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 2 5 0  + ROWCOL 1 2  ;
    - VIA12_R + RECT M1 ( -9 -20 ) ( 9 20 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -20 -9 ) ( 20 9 ) ;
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
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 400 + SHAPE STRIPE ( 0 3000 ) ( 10000 3000 )
      NEW M9 400 + SHAPE STRIPE ( 8000 0 ) ( 8000 10000 )
      NEW M8 0 + SHAPE STRIPE ( 8000 3000 ) VIA89 ;
    - n_b ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M2 18 ( 3144 1161 ) ( 5162 1161 )
      NEW M1 0 ( 3153 1161 ) VIA12
      NEW M1 0 ( 5153 1161 ) VIA12_2C
      + RECT M2 ( 5130 1152 ) ( 5167 1170 ) ;
    - n_clk ( u_a A ) ( u_c Y ) + USE CLOCK
      + ROUTED M3 36 ( 1063 1197 ) ( 1063 1718 )
      NEW M3 0 ( 1063 1700 ) VIA23
      NEW M2 36 ( 1045 1700 ) ( 5063 1700 )
      NEW M3 18 ( 5063 1206 ) ( 5063 1709 )
      NEW M2 0 ( 5063 1700 ) VIA23
      NEW M2 0 ( 1063 1215 ) VIA23
      NEW M2 0 ( 5063 1215 ) VIA23
      NEW M1 0 ( 1063 1215 ) VIA12
      NEW M1 0 ( 5063 1215 ) VIA12 ;
END SPECIALNETS
NETS 2 ;
    - n_a ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1153 1251 ) ( 3063 * )
      NEW M1 ( 1153 1251 ) VIA12_R
      NEW M1 ( 3063 1251 ) VIA12 ;
    - n_bare ( u_d Y ) + USE SIGNAL ;
END NETS
END DESIGN
