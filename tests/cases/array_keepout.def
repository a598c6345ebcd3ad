# Written by hand for tests/test_bump_array.py: array_small.def with every strap cut 1.75 um each way around the PHY's own sites.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN array_keepout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
VIAS 1 ;
    - via8_9_1500_130_1_13_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 45 46 20  + ROWCOL 1 13  ;
END VIAS
COMPONENTS 1 ;
    - u_phy ddr5_phy + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1500 + SHAPE STRIPE ( 2500 0 ) ( 2500 750 )
      NEW M9 1500 + SHAPE STRIPE ( 2500 4250 ) ( 2500 10750 )
      NEW M9 1500 + SHAPE STRIPE ( 2500 14250 ) ( 2500 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 7500 0 ) ( 7500 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 12500 0 ) ( 12500 750 )
      NEW M9 1500 + SHAPE STRIPE ( 12500 4250 ) ( 12500 10750 )
      NEW M9 1500 + SHAPE STRIPE ( 12500 14250 ) ( 12500 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 17500 0 ) ( 17500 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 22500 0 ) ( 22500 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 27500 0 ) ( 27500 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 32500 0 ) ( 32500 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 37500 0 ) ( 37500 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 42500 0 ) ( 42500 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 47500 0 ) ( 47500 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 52500 0 ) ( 52500 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 57500 0 ) ( 57500 50000 )
    ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1500 + SHAPE STRIPE ( 5000 0 ) ( 5000 5750 )
      NEW M9 1500 + SHAPE STRIPE ( 5000 9250 ) ( 5000 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 10000 0 ) ( 10000 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 15000 0 ) ( 15000 5750 )
      NEW M9 1500 + SHAPE STRIPE ( 15000 9250 ) ( 15000 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 20000 0 ) ( 20000 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 25000 0 ) ( 25000 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 30000 0 ) ( 30000 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 35000 0 ) ( 35000 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 40000 0 ) ( 40000 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 45000 0 ) ( 45000 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 50000 0 ) ( 50000 50000 )
      NEW M9 1500 + SHAPE STRIPE ( 55000 0 ) ( 55000 50000 )
    ;
END SPECIALNETS
END DESIGN
