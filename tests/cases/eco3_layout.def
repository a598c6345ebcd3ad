# Written by hand for tests/test_eco_patch.py: eco3_old.v placed in four rows of 100 sites, with fill and held M1/M2 wiring.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kokopu_pfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 58 ;
    - tap_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_ctl.state_q\[0\]\$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - u_inv_a INVx1_ASAP7_75t_R + PLACED ( 1188 0 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - decap_0_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 0 ) N ;
    - fill_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1890 0 ) N ;
    - u_ctl.state_q\[1\]\$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1944 0 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 3024 0 ) N ;
    - decap_0_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 3186 0 ) N ;
    - decap_0_3 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 3456 0 ) N ;
    - clkbuf_1_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3726 0 ) N ;
    - tap_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 5292 0 ) N ;
    - tap_1_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - u_ctl.flag_q\$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 108 270 ) FS ;
    - decap_1_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 270 ) FS ;
    - decap_1_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 1458 270 ) FS ;
    - u_or OR2x2_ASAP7_75t_R + PLACED ( 1728 270 ) FS ;
    - u_buf_or BUFx2_ASAP7_75t_R + PLACED ( 1998 270 ) FS ;
    - u_ctl.hold_q\$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2268 270 ) FS ;
    - decap_1_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 3348 270 ) FS ;
    - decap_1_3 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 3618 270 ) FS ;
    - decap_1_4 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 3888 270 ) FS ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4158 270 ) FS ;
    - decap_1_5 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4428 270 ) FS ;
    - decap_1_6 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4698 270 ) FS ;
    - decap_1_7 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 4968 270 ) FS ;
    - decap_1_8 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 5130 270 ) FS ;
    - tap_1_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 5292 270 ) FS ;
    - tap_2_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) N ;
    - u_io.sample_q\[0\]\$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 108 540 ) N ;
    - u_io.sample_q\[1\]\$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1188 540 ) N ;
    - decap_2_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 540 ) N ;
    - decap_2_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 2538 540 ) N ;
    - u_io.sample_q\[2\]\$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2808 540 ) N ;
    - clkbuf_1_1_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3888 540 ) N ;
    - decap_2_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4158 540 ) N ;
    - decap_2_3 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4428 540 ) N ;
    - decap_2_4 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4698 540 ) N ;
    - decap_2_5 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4968 540 ) N ;
    - fill_2_6 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5238 540 ) N ;
    - tap_2_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 5292 540 ) N ;
    - tap_3_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 810 ) FS ;
    - u_ahb.ready_q\$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 108 810 ) FS ;
    - u_ahb.error_q\$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1188 810 ) FS ;
    - clkbuf_0_hclk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2268 810 ) FS ;
    - output_y_buffer BUFx2_ASAP7_75t_R + PLACED ( 2538 810 ) FS ;
    - u_y AO21x1_ASAP7_75t_R + PLACED ( 2808 810 ) FS ;
    - scan_out_0_buffer BUFx2_ASAP7_75t_R + PLACED ( 3024 810 ) FS ;
    - scan_out_1_buffer BUFx2_ASAP7_75t_R + PLACED ( 3294 810 ) FS ;
    - scan_out_2_buffer BUFx2_ASAP7_75t_R + PLACED ( 3564 810 ) FS ;
    - decap_3_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 3834 810 ) FS ;
    - decap_3_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4104 810 ) FS ;
    - decap_3_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4374 810 ) FS ;
    - decap_3_3 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4644 810 ) FS ;
    - decap_3_4 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4914 810 ) FS ;
    - fill_3_5 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5184 810 ) FS ;
    - fill_3_6 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5238 810 ) FS ;
    - tap_3_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 5292 810 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 5400 270 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 5400 810 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 5400 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 5400 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 5400 1080 ) ;
END SPECIALNETS
NETS 5 ;
    - a_n ( u_inv_a Y ) ( u_and A ) + USE SIGNAL
      + ROUTED M1 ( 1300 100 ) ( * 420 )
      NEW M2 ( 1300 420 ) ( 1400 * )
      NEW M1 ( 1400 420 ) ( * 100 ) ;
    - n_or ( u_or Y ) ( u_buf_or A ) ( u_ctl.hold_q\$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 1850 400 ) ( 2400 * )
      NEW M1 ( 1850 400 ) VIA12
      NEW M1 ( 2100 400 ) VIA12
      NEW M1 ( 2400 400 ) VIA12 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0_clk A ) ( clkbuf_1_1_clk A ) + USE CLOCK
      + ROUTED M2 ( 3400 405 ) ( 4300 * )
      NEW M1 ( 4300 405 ) VIA12 ;
    - sample1 ( u_io.sample_q\[1\]\$_DFF_P_ QN ) ( u_io.sample_q\[2\]\$_DFF_P_ D ) ( u_io.sample_q\[2\]\$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 2200 675 ) ( 2900 * )
      NEW M1 ( 2200 675 ) VIA12
      NEW M1 ( 2900 675 ) VIA12 ;
    - sample2 ( u_io.sample_q\[2\]\$_DFF_P_ QN ) ( u_y B ) ( scan_out_1_buffer A ) + USE SIGNAL
      + ROUTED M2 ( 3350 950 ) ( 4100 * )
      NEW M1 ( 3350 950 ) VIA12 ;
END NETS
END DESIGN
