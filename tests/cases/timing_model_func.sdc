# Written by hand for tests/test_derate_model.py and tests/test_arc_table.py: the derates and output loads of a mode.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_load -pin_load 5.0000 [get_ports {host_rd_valid}]
set_load -pin_load 5.0000 [get_ports {md_req_valid}]
set_load -pin_load 5.0000 [get_ports {ahb_hrdata}]
