# Written by hand for tests/test_eco_place.py: three ECO cells and a repair buffer among fill, two of the cells under held wiring.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kokopu_pfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - tap_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_ctl.flag_q\$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - eco3_inverter0 INVx1_ASAP7_75t_R + PLACED ( 1188 0 ) N ;
    - decap_0_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1350 0 ) N ;
    - decap_0_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 0 ) N ;
    - eco3_21_ XOR2xp5_ASAP7_75t_R + PLACED ( 1890 0 ) N ;
    - decap_0_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 0 ) N ;
    - decap_0_3 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 0 ) N ;
    - decap_0_4 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 0 ) N ;
    - decap_0_5 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 2970 0 ) N ;
    - tap_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 3132 0 ) N ;
    - tap_1_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - u_ctl.seen_q\[0\]\$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 108 270 ) FS ;
    - decap_1_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 270 ) FS ;
    - decap_1_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1458 270 ) FS ;
    - decap_1_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1728 270 ) FS ;
    - decap_1_3 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1998 270 ) FS ;
    - decap_1_4 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 270 ) FS ;
    - decap_1_5 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 2538 270 ) FS ;
    - eco3_repair_buf0 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2808 270 ) FS ;
    - fill_1_7 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3078 270 ) FS ;
    - tap_1_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 3132 270 ) FS ;
END COMPONENTS
NETS 3 ;
    - n_m1 ( u_ctl.flag_q\$_DFF_P_ QN ) ( u_ctl.seen_q\[0\]\$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M1 ( 1270 60 ) ( * 210 )
      NEW M1 ( 1270 210 ) VIA12 ;
    - n_m2 ( u_ctl.flag_q\$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 300 400 ) ( 900 * ) ;
    - eco3_inverted0 ( eco3_inverter0 Y ) ( eco3_21_ A ) + USE SIGNAL ;
END NETS
END DESIGN
