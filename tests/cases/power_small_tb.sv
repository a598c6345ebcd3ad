`timescale 1ns/1ps

// Bench of the small netlists of the power window tests: a busy stretch, then an idle one
module power_small_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic [6:0] data = '0;
  logic q;
  real period_ns;
  real busy_from;
  real busy_to;
  real idle_from;
  real idle_to;
  string test;

  power_small dut (.clk(clk), .enable(enable), .data(data), .q(q));

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "busy";
    repeat (10) @(posedge clk);
    enable <= 1'b1;
    busy_from = $realtime;
    repeat (400) begin
      @(posedge clk);
      data <= data + 7'd37;
    end
    busy_to = $realtime;
    enable <= 1'b0;
    repeat (4) @(posedge clk);
    idle_from = $realtime;
    repeat (400) @(posedge clk);
    idle_to = $realtime;
    $display("FIGURE busy_from_ns %0.1f", busy_from);
    $display("FIGURE busy_to_ns %0.1f", busy_to);
    $display("FIGURE idle_from_ns %0.1f", idle_from);
    $display("FIGURE idle_to_ns %0.1f", idle_to);
    if (test == "broken")
      $display("BENCH FAIL 1 errors, first at: the broken run");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
