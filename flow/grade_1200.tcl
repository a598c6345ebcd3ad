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
