# Kokopu-PFP release 3.0, the compact derivative of release 2.2: settings that differ
# from the grade's and release 2.2's files, read after them.

# Floorplan
# A 3:2 outline of 77% of the grade's area (specification, "Compact outline"). The
# south SRAM row gives up width at the PHY's register channel, its four shared
# channels and the east margin.
set frozen_outline {181.440 120.960}
set phy_register_channel 7.0
set east_margin 9.0

# Power grid
# Four M9 straps of each net to an SRAM pair and its channel, because five would
# stand 0.8 um apart at this channel, under the 1 um that M9 needs beside wide
# straps. The bump array takes every fourth strap of each net.
set straps_per_pair 4
set bump_pitch 22.984
set bump_origin {15.718 21.000}
set bump_offset {-2.873 -9.500}
