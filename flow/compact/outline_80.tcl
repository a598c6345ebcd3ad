# Candidate outline near 80% of the grade's area, read after flow/release30.tcl
set frozen_outline {184.680 123.120}
set phy_register_channel 8.0
set east_margin 10.0
set bump_pitch 23.312
set bump_origin {15.793 21.000}
set bump_offset {-2.914 -9.500}
