# A pool of one cluster, for tests/test_spare_cells.py and scripts/test_check_floorplan.py
set spare_cells {INVx1_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1}
set spare_tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set spare_tie_high {NAND2x1_ASAP7_75t_L}
set spare_grid {1 1}
set spare_units {}
