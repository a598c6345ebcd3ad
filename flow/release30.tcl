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
# straps. At 1.8 um they leave 1.073 um, stay under the 1.805 um above which M9
# asks for more cuts, and give each net more M9 than release 2.2's five of 1.5 um.
# The bump array takes every third strap of each net. A column of each net stands in
# the PHY's east halo, and a VSS row runs over the PHY's VSS bar at y = 18.996 um,
# where the sign-off draws the PHY's current; the VSS array lies 2.873 um east and
# 8.62 um north of the VDD array, so that sites stay 9 um apart.
set straps_per_pair 4
set strap_width 1.8
set bump_pitch 17.238
set bump_origin {61.686 10.376}
set bump_offset {2.873 8.620}
