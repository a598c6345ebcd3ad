# Release 3.1: release 2.3 in release 3.0's compact outline, with release 3.0's
# pins, grid and bump array. The function, the netlist and the design file are
# release 2.3's; the layout is built by flow/release30.mk under the folders of
# flow/release23.mk. Apart from [files] and the crossings of the register file,
# this file repeats signoff/kokopu_pfp_1200_compact.toml.
include = "signoff/kokopu_pfp_1200_compact.limits.toml"
design = "build/release_2_3/src/design.json"
patience = 3

[files]
synth = "build/release_2_3/synth/kokopu_pfp.v"
def = "build/release_3_1/final/kokopu_pfp.def"
gds = "build/release_3_1/final/kokopu_pfp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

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
# budget of a fifth of the chain clock (0.16666 ns on clk in func, 2 ns in shift).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.16666]
output_ns = [0.0, 0.16666]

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
reason = "snapshot and injection requests, hclk levels held until their acknowledge returns or an hclk reset clears them, each into a sync_2ff on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_error_log.command_ack_q", "u_error_log.inject_ack_q", "u_error_log.fatal_q", "clk_running_q"]
reason = "acknowledges and status levels from clk into the sync_2ff of the register file on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.command_snapshot_q", "u_register_file.command_clear_q"]
reason = "command bits, loaded on hclk only by the COMMAND write that raises the request and kept through an hclk reset, so they hold until clk has taken the request or let it go (the next write comes two hclk periods or more after a reset, clk takes a request within three of its own); used on clk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.request_target_q", "u_register_file.request_bit_a_q", "u_register_file.request_bit_b_q", "u_register_file.request_double_q"]
reason = "copies of the injection target and bits that INJECT reads, loaded on hclk only by an INJECT write accepted while INJ_BUSY is 0 and kept through an hclk reset, which clears the fields that INJECT reads, so they hold until clk has taken the request or let it go, as the command bits; taken on clk only when the synchronized request arms the injection; TARGET's third bit (value 4, the tag word) crosses with the others"

[[crossing]]
scheme = "qualified"
from = ["u_error_log.held_count_q", "u_error_log.held_line_q", "u_error_log.held_lane_q", "u_error_log.held_class_q", "u_error_log.held_bus_q", "u_error_log.held_syndrome_q"]
reason = "held snapshot registers, loaded on clk only under the synchronized request and read on hclk after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_error_log.held_tag_count_q"]
reason = "held copy of TAG_ERRORS, loaded on clk in the same cycle as the other held registers, only under the synchronized request, and read on hclk after the synchronized acknowledge"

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
names = ["ahb_hwdata[7]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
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


# Bumps on M9: one regular array of each net at three strap pitches, the VSS array at
# a fixed offset from the VDD array, none over the PHY's footprint (specification,
# "Compact outline"). Written by scripts/bump_array.py; make check-bumps compares them
# with the layout and checks the keep-outs at the PHY's own sites.
[power]
sources.VDD = [["M9", 9.972, 44.852], ["M9", 9.972, 62.090], ["M9", 9.972, 79.328], ["M9", 9.972, 96.566], ["M9", 9.972, 113.804], ["M9", 27.210, 44.852], ["M9", 27.210, 62.090], ["M9", 27.210, 79.328], ["M9", 27.210, 96.566], ["M9", 27.210, 113.804], ["M9", 44.448, 44.852], ["M9", 44.448, 62.090], ["M9", 44.448, 79.328], ["M9", 44.448, 96.566], ["M9", 44.448, 113.804], ["M9", 61.686, 10.376], ["M9", 61.686, 27.614], ["M9", 61.686, 44.852], ["M9", 61.686, 62.090], ["M9", 61.686, 79.328], ["M9", 61.686, 96.566], ["M9", 61.686, 113.804], ["M9", 78.924, 10.376], ["M9", 78.924, 27.614], ["M9", 78.924, 44.852], ["M9", 78.924, 62.090], ["M9", 78.924, 79.328], ["M9", 78.924, 96.566], ["M9", 78.924, 113.804], ["M9", 96.162, 10.376], ["M9", 96.162, 27.614], ["M9", 96.162, 44.852], ["M9", 96.162, 62.090], ["M9", 96.162, 79.328], ["M9", 96.162, 96.566], ["M9", 96.162, 113.804], ["M9", 113.400, 10.376], ["M9", 113.400, 27.614], ["M9", 113.400, 44.852], ["M9", 113.400, 62.090], ["M9", 113.400, 79.328], ["M9", 113.400, 96.566], ["M9", 113.400, 113.804], ["M9", 130.638, 10.376], ["M9", 130.638, 27.614], ["M9", 130.638, 44.852], ["M9", 130.638, 62.090], ["M9", 130.638, 79.328], ["M9", 130.638, 96.566], ["M9", 130.638, 113.804], ["M9", 147.876, 10.376], ["M9", 147.876, 27.614], ["M9", 147.876, 44.852], ["M9", 147.876, 62.090], ["M9", 147.876, 79.328], ["M9", 147.876, 96.566], ["M9", 147.876, 113.804], ["M9", 165.114, 10.376], ["M9", 165.114, 27.614], ["M9", 165.114, 44.852], ["M9", 165.114, 62.090], ["M9", 165.114, 79.328], ["M9", 165.114, 96.566], ["M9", 165.114, 113.804]]
sources.VSS = [["M9", 12.845, 53.472], ["M9", 12.845, 70.710], ["M9", 12.845, 87.948], ["M9", 12.845, 105.186], ["M9", 30.083, 53.472], ["M9", 30.083, 70.710], ["M9", 30.083, 87.948], ["M9", 30.083, 105.186], ["M9", 47.321, 53.472], ["M9", 47.321, 70.710], ["M9", 47.321, 87.948], ["M9", 47.321, 105.186], ["M9", 64.559, 1.758], ["M9", 64.559, 18.996], ["M9", 64.559, 36.234], ["M9", 64.559, 53.472], ["M9", 64.559, 70.710], ["M9", 64.559, 87.948], ["M9", 64.559, 105.186], ["M9", 81.797, 1.758], ["M9", 81.797, 18.996], ["M9", 81.797, 36.234], ["M9", 81.797, 53.472], ["M9", 81.797, 70.710], ["M9", 81.797, 87.948], ["M9", 81.797, 105.186], ["M9", 99.035, 1.758], ["M9", 99.035, 18.996], ["M9", 99.035, 36.234], ["M9", 99.035, 53.472], ["M9", 99.035, 70.710], ["M9", 99.035, 87.948], ["M9", 99.035, 105.186], ["M9", 116.273, 1.758], ["M9", 116.273, 18.996], ["M9", 116.273, 36.234], ["M9", 116.273, 53.472], ["M9", 116.273, 70.710], ["M9", 116.273, 87.948], ["M9", 116.273, 105.186], ["M9", 133.511, 1.758], ["M9", 133.511, 18.996], ["M9", 133.511, 36.234], ["M9", 133.511, 53.472], ["M9", 133.511, 70.710], ["M9", 133.511, 87.948], ["M9", 133.511, 105.186], ["M9", 150.749, 1.758], ["M9", 150.749, 18.996], ["M9", 150.749, 36.234], ["M9", 150.749, 53.472], ["M9", 150.749, 70.710], ["M9", 150.749, 87.948], ["M9", 150.749, 105.186], ["M9", 167.987, 1.758], ["M9", 167.987, 18.996], ["M9", 167.987, 36.234], ["M9", 167.987, 53.472], ["M9", 167.987, 70.710], ["M9", 167.987, 87.948], ["M9", 167.987, 105.186]]

# Power at SS over the sustained workload's whole run: at most release 2.2's sign-off
# figure, 122.05 mW, plus 2%.
[[goal]]
figure = "power_mw"
max = 124.49
