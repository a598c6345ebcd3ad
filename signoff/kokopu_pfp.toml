include = "signoff/kokopu_pfp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kokopu_pfp/synth/kokopu_pfp.v"
def = "build/kokopu_pfp/final/kokopu_pfp.def"
gds = "build/kokopu_pfp/final/kokopu_pfp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "ddr5_phy"
lef = "views/ddr5_phy.lef"
lib = { slow = "views/ddr5_phy_SS.lib", typical = "views/ddr5_phy_TT.lib", fast = "views/ddr5_phy_FF.lib" }
model = ["tb/ddr5_phy_model.sv"]

# The PHY's views are committed with their generator; make check-generated
# writes them again into build/views.
[[rebuilt]]
committed = "views/ddr5_phy*.lib"
built = "build/views/ddr5_phy*.lib"

[[rebuilt]]
committed = "views/ddr5_phy.lef"
built = "build/views/ddr5_phy.lef"

[[rebuilt]]
committed = "views/ddr5_phy_pins.csv"
built = "build/views/ddr5_phy_pins.csv"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets the constraints also apply in scan shift, and the scan ports' own
# budget of a fifth of the chain clock (0.1778 ns on clk in func, 2 ns in shift).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1778]
output_ns = [0.0, 0.1778]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "md_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clk_reset.u_sync.meta_q"]
reason = "rst_n is asynchronous and enters the clk domain only through reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_hclk_reset.u_sync.meta_q"]
reason = "hresetn is asynchronous and enters the hclk domain only through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.command_request_q", "u_register_file.inject_request_q"]
reason = "snapshot and injection requests, hclk levels held until their acknowledge returns, each into a sync_2ff on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_error_log.command_ack_q", "u_error_log.inject_ack_q", "u_error_log.fatal_q", "clk_running_q"]
reason = "acknowledges and status levels from clk into the sync_2ff of the register file on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.command_snapshot_q", "u_register_file.command_clear_q"]
reason = "command bits held on hclk while the request is up, used on clk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.target_q", "u_register_file.bit_a_q", "u_register_file.bit_b_q", "u_register_file.double_q"]
reason = "injection target and bits held on hclk while the request is up, taken on clk only when the synchronized request arms the injection"

[[crossing]]
scheme = "qualified"
from = ["u_error_log.held_count_q", "u_error_log.held_line_q", "u_error_log.held_lane_q", "u_error_log.held_class_q", "u_error_log.held_bus_q", "u_error_log.held_syndrome_q"]
reason = "held snapshot registers, loaded on clk only under the synchronized request and read on hclk after the synchronized acknowledge"

# Ports and bits that the format leaves unused
[[allow]]
what = "unread_input"
names = ["host_wr_addr[0]", "host_wr_addr[1]", "host_wr_addr[2]", "host_wr_addr[3]", "host_wr_addr[4]", "host_wr_addr[5]"]
reason = "a host write is a whole 64-byte line, so the byte offset of its address is ignored"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave serves single transfers of any burst and protection, and htrans[1] alone tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[7]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "reserved bits of the INJECT register, which no register field holds"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "scan_en alone switches the scan flops and opens the clock gates, so test_mode is held by the constraints but read by no logic"

[[allow]]
what = "constant_output"
names = ["host_rd_addr[0]", "host_rd_addr[1]", "host_rd_addr[2]", "host_rd_addr[3]", "host_rd_addr[4]", "host_rd_addr[5]"]
reason = "host_rd_addr is the line address followed by six zero bits"

[[allow]]
what = "constant_output"
names = ["md_req_data[1]", "md_req_data[2]", "md_req_data[3]", "md_req_data[4]", "md_req_data[5]", "md_req_data[6]", "md_req_data[7]", "md_req_data[9]", "md_req_data[10]", "md_req_data[11]", "md_req_data[12]", "md_req_data[13]", "md_req_data[14]", "md_req_data[15]", "md_req_data[17]", "md_req_data[18]", "md_req_data[19]", "md_req_data[20]", "md_req_data[21]", "md_req_data[22]", "md_req_data[23]", "md_req_data[25]", "md_req_data[26]", "md_req_data[27]", "md_req_data[28]", "md_req_data[29]", "md_req_data[30]", "md_req_data[31]", "md_req_data[33]", "md_req_data[34]", "md_req_data[35]", "md_req_data[36]", "md_req_data[37]", "md_req_data[38]", "md_req_data[39]", "md_req_data[41]", "md_req_data[42]", "md_req_data[43]", "md_req_data[44]", "md_req_data[45]", "md_req_data[46]", "md_req_data[47]", "md_req_data[49]", "md_req_data[50]", "md_req_data[51]", "md_req_data[52]", "md_req_data[53]", "md_req_data[54]", "md_req_data[55]", "md_req_data[57]", "md_req_data[58]", "md_req_data[59]", "md_req_data[60]", "md_req_data[61]", "md_req_data[62]", "md_req_data[63]"]
reason = "each metadata byte carries the poison in bit 0, and bits 7 to 1 are zero by format"

# Bumps on M9: each net on a 36 um array (VSS 18 um east of VDD) outside the SRAM rows,
# one of each net over every SRAM, none over the PHY, and seven pairs in our part of
# the PHY's halo for its supply strips. Written by scripts/bump_sources.py from the
# final DEF; make check-bumps compares them with the layout.
[power]
sources.VDD = [["M9", 199.993, 18.000], ["M9", 19.345, 54.000], ["M9", 54.471, 54.000], ["M9", 89.597, 54.000], ["M9", 124.723, 54.000], ["M9", 159.849, 54.000], ["M9", 199.993, 54.000], ["M9", 19.345, 90.000], ["M9", 54.471, 90.000], ["M9", 89.597, 90.000], ["M9", 124.723, 90.000], ["M9", 159.849, 90.000], ["M9", 199.993, 90.000], ["M9", 19.345, 126.000], ["M9", 54.471, 126.000], ["M9", 89.597, 126.000], ["M9", 199.993, 126.000], ["M9", 89.597, 10.560], ["M9", 99.633, 27.360], ["M9", 114.687, 10.560], ["M9", 124.723, 27.360], ["M9", 139.777, 10.560], ["M9", 149.813, 27.360], ["M9", 164.867, 10.560], ["M9", 174.903, 27.360], ["M9", 189.957, 10.560], ["M9", 99.633, 110.880], ["M9", 114.687, 127.680], ["M9", 124.723, 110.880], ["M9", 139.777, 127.680], ["M9", 149.813, 110.880], ["M9", 164.867, 127.680], ["M9", 174.903, 110.880], ["M9", 189.957, 127.680], ["M9", 9.309, 42.500], ["M9", 24.363, 42.500], ["M9", 39.417, 42.500], ["M9", 54.471, 42.500], ["M9", 64.507, 6.667], ["M9", 64.507, 20.000], ["M9", 64.507, 33.333]]
sources.VSS = [["M9", 72.034, 18.000], ["M9", 36.908, 54.000], ["M9", 72.034, 54.000], ["M9", 107.160, 54.000], ["M9", 142.286, 54.000], ["M9", 182.430, 54.000], ["M9", 36.908, 90.000], ["M9", 72.034, 90.000], ["M9", 107.160, 90.000], ["M9", 142.286, 90.000], ["M9", 182.430, 90.000], ["M9", 36.908, 126.000], ["M9", 72.034, 126.000], ["M9", 87.088, 27.360], ["M9", 97.124, 10.560], ["M9", 112.178, 27.360], ["M9", 122.214, 10.560], ["M9", 137.268, 27.360], ["M9", 147.304, 10.560], ["M9", 162.358, 27.360], ["M9", 172.394, 10.560], ["M9", 187.448, 27.360], ["M9", 97.124, 127.680], ["M9", 112.178, 110.880], ["M9", 122.214, 127.680], ["M9", 137.268, 110.880], ["M9", 147.304, 127.680], ["M9", 162.358, 110.880], ["M9", 172.394, 127.680], ["M9", 187.448, 110.880], ["M9", 6.800, 42.500], ["M9", 21.854, 42.500], ["M9", 36.908, 42.500], ["M9", 51.962, 42.500], ["M9", 61.998, 6.667], ["M9", 61.998, 20.000], ["M9", 61.998, 33.333]]
