VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kokopu_pfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 130 + SHAPE STRIPE ( 0 7000 ) ( 40000 7000 )
      NEW M9 1500 + SHAPE STRIPE ( 5000 0 ) ( 5000 30000 )
      NEW M9 1500 + SHAPE STRIPE ( 25000 0 ) ( 25000 30000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1500 + SHAPE STRIPE ( 15000 0 ) ( 15000 30000 ) ;
END SPECIALNETS
END DESIGN
