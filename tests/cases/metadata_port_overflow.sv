`timescale 1ns/1ps

// metadata_port alone, pushed +pushes=N times while md_req_ready is held low
module metadata_port_overflow;

  logic        clk;
  logic        reset;
  logic        req_push;
  logic [3:0]  req_free;
  logic        fill_valid;
  logic [30:0] fill_addr;
  logic [63:0] fill_data;
  logic        w_op_retired;
  logic        md_req_valid;
  logic        md_req_write;
  logic [7:0]  md_req_mask;
  logic [30:0] md_req_addr;
  logic [63:0] md_req_data;
  logic        md_fill_ready;
  int          pushes;

  metadata_port u_port (
    .clk           (clk),
    .reset         (reset),
    .req_push      (req_push),
    .req_send      (1'b1),
    .req_w_op      (1'b0),
    .req_write     (1'b1),
    .req_mask      (8'h01),
    .req_addr      (31'h1234),
    .req_poison    (1'b1),
    .req_free      (req_free),
    .fill_valid    (fill_valid),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .w_op_retired  (w_op_retired),
    .md_req_valid  (md_req_valid),
    .md_req_ready  (1'b0),
    .md_req_write  (md_req_write),
    .md_req_mask   (md_req_mask),
    .md_req_addr   (md_req_addr),
    .md_req_data   (md_req_data),
    .md_fill_valid (1'b0),
    .md_fill_ready (md_fill_ready),
    .md_fill_addr  ('0),
    .md_fill_data  ('0)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // The output stage holds one request and the queue eight more, so the tenth push overflows.
  // Inputs change on the falling edge, clear of the edge on which the assertion samples.
  initial begin
    if (!$value$plusargs("pushes=%d", pushes))
      pushes = 10;
    reset = 1'b1;
    req_push = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
    req_push = 1'b1;
    repeat (pushes) @(negedge clk);
    req_push = 1'b0;
    repeat (4) @(negedge clk);
    $display("overflow case ran %0d pushes, %0d slots free", pushes, req_free);
    $finish;
  end

endmodule
