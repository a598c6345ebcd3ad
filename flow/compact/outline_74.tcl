# Candidate outline near 74% of the grade's area, read after flow/release30.tcl
set frozen_outline {178.200 118.800}
set phy_register_channel 5.5
set east_margin 8.0
set bump_pitch 22.824
set bump_origin {14.667 21.000}
set bump_offset {-2.853 -9.500}
