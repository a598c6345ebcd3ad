# Release 4.0 candidate: bank 0's pairs in release 2.2's north row and bank 1's
# directly below them.
set metadata_rows {0.0,1.0,2.0,3.0 0.1,1.1,2.1,3.1}
set metadata_row_shift 0
