# Written by hand for tests/test_bump_sources.py: two back-to-back SRAMs and M9 straps of both nets.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bumps_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
COMPONENTS 2 ;
    - u_left fakeregfile_128x64 + FIXED ( 70000 2160 ) MY ;
    - u_right fakeregfile_128x64 + FIXED ( 78360 2160 ) R0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1500 + SHAPE STRIPE ( 2500 0 ) ( 2500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 7500 0 ) ( 7500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 12500 0 ) ( 12500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 17500 0 ) ( 17500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 22500 0 ) ( 22500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 27500 0 ) ( 27500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 32500 0 ) ( 32500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 37500 0 ) ( 37500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 42500 0 ) ( 42500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 47500 0 ) ( 47500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 52500 0 ) ( 52500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 57500 0 ) ( 57500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 62500 0 ) ( 62500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 67500 0 ) ( 67500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 72500 0 ) ( 72500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 77500 0 ) ( 77500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 82500 0 ) ( 82500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 87500 0 ) ( 87500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 92500 0 ) ( 92500 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 97500 0 ) ( 97500 80000 )
    ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1500 + SHAPE STRIPE ( 5000 0 ) ( 5000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 10000 0 ) ( 10000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 15000 0 ) ( 15000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 20000 0 ) ( 20000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 25000 0 ) ( 25000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 30000 0 ) ( 30000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 35000 0 ) ( 35000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 40000 0 ) ( 40000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 45000 0 ) ( 45000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 50000 0 ) ( 50000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 55000 0 ) ( 55000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 60000 0 ) ( 60000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 65000 0 ) ( 65000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 70000 0 ) ( 70000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 75000 0 ) ( 75000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 80000 0 ) ( 80000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 85000 0 ) ( 85000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 90000 0 ) ( 90000 80000 )
      NEW M9 1500 + SHAPE STRIPE ( 95000 0 ) ( 95000 80000 )
    ;
END SPECIALNETS
END DESIGN
