# Kokopu-PFP layout settings, read by every stage and by scripts/check_floorplan.py

# libraries
set platform_vts {L R SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
set place_site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# floorplan
set core_utilization 0.53
set aspect_ratio 1.5
# die width and height in um, fixed at RTL freeze from the netlist of that commit
set frozen_outline {205.848 138.240}
set phy_instance u_phy
set phy_halo 5.0
set sram_master fakeregfile_128x64
set sram_row_halo 1.0
set write_queue_pattern *write_queue*
set metadata_pattern *metadata_cache*
# Metadata rows from the north core edge down, each its pairs (way.bank) west to east,
# and the rows' shift in pair periods from one macro east of the address SRAM
set metadata_banks 1
set metadata_rows {0.0,1.0,2.0,3.0}
set metadata_row_shift 0
set phy_register_channel 20.0
set sram_channel_min 6.0
set east_margin 12.0

# pins
set east_pin_layers {M4 M6}
set north_pin_layer M5
set west_pin_layers {M4 M6}
set scan_pin_layer M7

# routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set power_layers {M8 M9}
set route_adjustment 0.25

# power grid
set rail_width 0.018
set straps_per_pair 5
set strap_width 1.5
set strap_cut_pitch 0.114
set rail_stack_columns 2
# M7 may be no wider than 0.64 um across, which six cuts in a row keep to.
set sram_stack_columns 6
# Cuts in the stacks stand 0.1 um apart, for the 45 nm that V6 and V7 need and the 57 nm of V8.
set stack_cut_pitch 0.1
# Gap straps leave 50 nm to the rails' stack pads and 44 nm to the SRAM bars.
set rail_gap_strap_width 0.13
set sram_gap_strap_width 0.2

# placement
set port_buffer_cell BUFx2_ASAP7_75t_L
set place_density 0.62
set place_seed 1

# scan
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_enable_port scan_en
set scan_clk_chains 15
set scan_hclk_chain 15
set scan_clk_root u_phy/clk_out
set scan_hclk_root hclk
set scan_async_inputs {rst_n hresetn}

# clock tree
set timing_corners {slow SS fast FF}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_spacing 30.0
set clock_max_skew 45
set sram_clock_pins {rclk wclk}
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set hold_buffer_percent 40

# routing
set route_threads 8
set route_seed 1
# Slew repairs keep this share of each limit in hand for the sign-off's extraction.
set slew_margin 15
set sram_edge_layer M5
set sram_edge_outside 0.04
set sram_edge_inside 0.1

# fill
set fill_cells {DECAPx10_ASAP7_75t DECAPx6_ASAP7_75t DECAPx4_ASAP7_75t DECAPx2_ASAP7_75t DECAPx1_ASAP7_75t FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}
set gds_allow_empty {fakeregfile_128x64 ddr5_phy}
