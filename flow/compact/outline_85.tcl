# Candidate outline at 85% of the grade's area, read after flow/release30.tcl
set frozen_outline {189.756 127.440}
set phy_register_channel 10.0
set east_margin 12.0
set bump_pitch 23.576
set bump_origin {17.054 21.000}
set bump_offset {-2.947 -9.500}
