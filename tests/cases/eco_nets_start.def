# Written for tests/test_eco_nets.py: two cells, two signal nets and one supply net.
VERSION 5.8 ;
DESIGN eco_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - n_a ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 3200 * ) ;
    - n_b ( u_b Y ) + USE SIGNAL
      + ROUTED M2 ( 3300 1200 ) ( 4000 * ) ;
END NETS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 130 + SHAPE STRIPE ( 0 2000 ) ( 10000 2000 ) ;
END SPECIALNETS
END DESIGN
