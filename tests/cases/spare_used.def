VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kokopu_pfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - clk_leaf_buffer BUFx4_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - count_q SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - count_n INVx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - spare_00_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 8000 2430 ) FS ;
    - spare_00_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 8162 2160 ) N ;
    - spare_00_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 8162 2430 ) FS ;
    - spare_00_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 8324 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clk_leaf_buffer A ) + USE CLOCK ;
    - clk_leaf ( clk_leaf_buffer Y ) ( count_q CLK ) ( spare_00_SDFHx1_0 CLK ) + USE CLOCK ;
    - count_q_n ( count_q QN ) ( count_n A ) ( spare_00_NAND2x1_0 A ) + USE SIGNAL ;
    - count_n_out ( count_n Y ) ( spare_00_NAND2x1_0 B ) + USE SIGNAL ;
    - count_d ( spare_00_NAND2x1_0 Y ) ( count_q D ) + USE SIGNAL ;
    - spare_00_high ( spare_00_tie_high H ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie_low L ) ( spare_00_INVx1_0 A ) ( spare_00_SDFHx1_0 D ) ( spare_00_SDFHx1_0 SI )
      ( spare_00_SDFHx1_0 SE ) + USE SIGNAL ;
    - spare_00_open ( spare_00_INVx1_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
