// Simulation model of the kit's two-port 128x64 register file, with the pins of its LEF and Liberty
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,

  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_q;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Both clock pins come from one clock edge, gated apart or not, so a write on
  // this edge is seen here. Reading the address being written gives X, which
  // makes a missing bypass visible in simulation.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        read_q <= 'x;
      end else begin
        read_q <= memory[raddr_in];
      end
    end
  end

  assign rdata_out = read_q;

endmodule
