VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kokopu_pfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - u_phy ddr5_phy + FIXED ( 0 0 ) N ;
    - count_q SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - lost_q SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - spare_00_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 8000 2430 ) FS ;
    - spare_00_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 8324 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + FIXED ( 3016 9958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + FIXED ( 4016 9958 ) N ;
END PINS
NETS 6 ;
    - clk ( u_phy clk_out ) ( count_q CLK ) ( lost_q CLK ) ( spare_00_SDFHx1_0 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( count_q SI ) + USE SIGNAL ;
    - scan_out[0] ( count_q QN ) ( PIN scan_out[0] ) ( count_q D ) + USE SIGNAL ;
    - lost_n ( lost_q QN ) ( lost_q D ) ( lost_q SI ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie_low L ) ( spare_00_SDFHx1_0 D ) ( spare_00_SDFHx1_0 SI )
      ( spare_00_SDFHx1_0 SE ) ( count_q SE ) ( lost_q SE ) + USE SIGNAL ;
END NETS
END DESIGN
