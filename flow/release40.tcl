# Kokopu-PFP release 4.0, the 1,024-entry metadata cache: settings that differ from
# the grade's and release 2.2's files, read after them.

# Floorplan
# Fixed at the derivative's RTL freeze (commit f7bd51e), from that netlist's cells at 53%
set frozen_outline {220.644 149.040}
# The write queue's row keeps release 2.2's channels, so its pair period (25.09 um) and
# with it the M9 straps, the bump array and the PHY's own sites stay release 2.2's
# (specification, "Floorplan of the derivative").
set sram_channel 8.370
# The 16 cache macros are two banks, in one row along the north edge, way by way with a
# way's two banks side by side, from three write queue periods west of release 2.2's row.
# Their pair period is nine M9 strap pitches (22.581 um, channels of 5.861 um), so every
# back-to-back macro edge keeps release 2.2's place between two straps. At release 3.0's
# 6.264 um a strap stood over the edge at x = 110.026 um, and six V7 pads of the macro
# beside it were left between its M8 straps (18 M8 markers). Stacked banks
# (flow/cache1024/stacked.tcl) were judged too (release record).
set metadata_banks 2
set metadata_rows {0.0,0.1,1.0,1.1,2.0,2.1,3.0,3.1}
set metadata_row_shift -3
set metadata_channel 5.861
