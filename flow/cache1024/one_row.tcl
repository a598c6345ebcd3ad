# Release 4.0 candidate: the eight cache pairs in one row at the north edge, way by
# way with a way's two banks side by side, three write queue periods west of release
# 2.2's row, with release 3.0's 6.264 um channels so that it ends 19 um from the east edge.
set metadata_rows {0.0,0.1,1.0,1.1,2.0,2.1,3.0,3.1}
set metadata_row_shift -3
set metadata_channel 6.264
