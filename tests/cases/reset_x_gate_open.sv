// kokopu_pfp reduced to its SRAM wrappers with their port clock gates and a cache of two banks a
// way, every enable from a reset flop, and one tag macro's write gate held open by its test enable,
// for the reset check's rule that a closed gate leaves its macro clock still
module kokopu_pfp #(
  parameter int LANES = 8
) (
  // clocks and resets
  input  logic         ref_clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // host write
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [39:0]  host_wr_addr,
  input  logic [511:0] host_wr_data,
  input  logic [7:0]   host_wr_epoch,
  input  logic         host_wr_poison,
  input  logic         host_wr_epoch_end,

  // host read
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [39:0]  host_rd_addr,
  output logic [511:0] host_rd_data,
  output logic         host_rd_poison,

  // persist status
  output logic         host_epoch_done_valid,
  output logic [7:0]   host_epoch_done,

  // metadata scheduler
  output logic         md_req_valid,
  input  logic         md_req_ready,
  output logic         md_req_write,
  output logic [7:0]   md_req_mask,
  output logic [30:0]  md_req_addr,
  output logic [63:0]  md_req_data,
  input  logic         md_fill_valid,
  output logic         md_fill_ready,
  input  logic [30:0]  md_fill_addr,
  input  logic [63:0]  md_fill_data,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic clk;
  logic push_q;
  logic read_q;

  assign clk = ref_clk;

  always_ff @(posedge clk) begin
    push_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    read_q <= 1'b0;
  end

  write_queue u_write_queue (.clk(clk), .scan_en(scan_en), .push(push_q), .line_read(read_q));
  metadata_cache u_metadata_cache (.clk(clk), .scan_en(scan_en), .read_enable(read_q));

  assign host_wr_ready = 1'b0;
  assign host_rd_valid = 1'b0;
  assign host_rd_addr = '0;
  assign host_rd_data = '0;
  assign host_rd_poison = 1'b0;
  assign host_epoch_done_valid = 1'b0;
  assign host_epoch_done = '0;
  assign md_req_valid = 1'b0;
  assign md_req_write = 1'b0;
  assign md_req_mask = '0;
  assign md_req_addr = '0;
  assign md_req_data = '0;
  assign md_fill_ready = 1'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign ahb_hresp = 1'b0;
  assign scan_out = '0;

endmodule

module write_queue (
  input  logic clk,
  input  logic scan_en,
  input  logic push,
  input  logic line_read
);

  for (genvar w = 0; w < 8; w++) begin : g_data
    sram_2p_128x64 u_data (.clk(clk), .scan_en(scan_en), .read_enable(line_read), .write_enable(push),
                           .write_test(1'b0));
  end

  sram_2p_128x64 u_address (.clk(clk), .scan_en(scan_en), .read_enable(line_read), .write_enable(push),
                            .write_test(1'b0));

endmodule

module metadata_cache (
  input  logic clk,
  input  logic scan_en,
  input  logic read_enable
);

  for (genvar way = 0; way < 4; way++) begin : g_way
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      sram_2p_128x64 u_tag (.clk(clk), .scan_en(scan_en), .read_enable(read_enable), .write_enable(1'b0),
                            .write_test(way == 2 && bank == 1));
      sram_2p_128x64 u_data (.clk(clk), .scan_en(scan_en), .read_enable(read_enable), .write_enable(1'b0),
                             .write_test(1'b0));
    end
  end

endmodule

module sram_2p_128x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic read_enable,
  input  logic write_enable,
  input  logic write_test
);

  logic read_clk;
  logic write_clk;
  logic [63:0] read_data;

  clock_gate u_read_gate (.clk(clk), .enable(read_enable), .scan_en(scan_en), .gated_clk(read_clk));
  clock_gate u_write_gate (.clk(clk), .enable(write_enable), .scan_en(scan_en | write_test), .gated_clk(write_clk));

  fakeregfile_128x64 u_macro (
    .rclk(read_clk), .ren_in(read_enable), .raddr_in('0), .rdata_out(read_data),
    .wclk(write_clk), .wen_in(write_enable), .waddr_in('0), .wdata_in('0), .wmask_in('0)
  );

endmodule

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

endmodule
