# Written by hand for tests/test_arc_table.py: the loads of a mode's constraints view.
create_clock -name clk -period 888.8000 [get_ports {ref_clk}]
create_clock -name hclk -period 2500.0000 [get_ports {hclk}]
set_load -pin_load 5.0000 [get_ports {host_rd_valid}]
set_load -pin_load 5.0000 [get_ports {md_req_valid}]
set_load -pin_load 5.0000 [get_ports {ahb_hreadyout}]
