# Release 4.0 candidate: the eight cache pairs in one row at the north edge, way by
# way with a way's two banks side by side, three pair periods west of release 2.2's row.
set metadata_rows {0.0,0.1,1.0,1.1,2.0,2.1,3.0,3.1}
set metadata_row_shift -3
