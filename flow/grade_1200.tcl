# Kokopu-PFP release 2.0, the 1.2 GHz grade: settings that differ from flow/settings.tcl.
# Every stage reads this file after flow/settings.tcl (FLOW_SETTINGS); it holds only
# 'set NAME VALUE' lines, like the file it overrides.

# Power grid
# Release 1.2's grid, drawn by the grid stage. The bump array must be the one whose
# points the grade's sign-off configuration lists as its supply sources.
set grid_form bump_array
set rail_line_height 0.18
set bump_pitch 25.090
set bump_origin {64.507 21.000}
set bump_offset {-2.509 -9.500}
set bridge_span 1
set bridge_height 2.0

# Spare cells
# One cluster of each pool entry at every point of a 5 x 3 grid over the logic band and
# at the registers of the units where control fixes land (specification, "Spare cells").
set spare_cells {INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1}
set spare_tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set spare_tie_high {NAND2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L}
set spare_grid {5 3}
set spare_units {u_register_file 3 u_error_log 3 u_ahb_slave 2}
