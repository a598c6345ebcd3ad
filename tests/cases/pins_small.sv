// Written by hand for tests/test_pin_table.py: one port of each pin group.
module kokopu_pfp (
  input  logic        ref_clk,
  input  logic        hclk,
  input  logic        host_wr_valid,
  output logic        host_rd_valid,
  output logic [1:0]  md_req_mask,
  input  logic        ahb_hsel,
  input  logic        scan_en,
  input  logic [0:0]  scan_in,
  output logic [0:0]  scan_out
);
endmodule
