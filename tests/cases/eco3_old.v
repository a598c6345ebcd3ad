// Written by hand for tests/test_eco_patch.py: a routed kokopu_pfp of nine scan flops on three chains, with a clock tree
module kokopu_pfp (clk, hclk, scan_en, a, b, c, d, scan_in, scan_out, y);
  input clk;
  input hclk;
  input scan_en;
  input a;
  input b;
  input c;
  input d;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output y;
  wire clknet_0_clk;
  wire clknet_leaf_0_clk;
  wire clknet_leaf_1_clk;
  wire clknet_leaf_0_hclk;
  wire state0;
  wire state1;
  wire flag;
  wire hold;
  wire sample0;
  wire sample1;
  wire sample2;
  wire ready;
  wire error;
  wire a_n;
  wire n_and;
  wire n_st;
  wire n_or;
  wire n_or_buf;
  wire n_y;

  BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  BUFx2_ASAP7_75t_R clkbuf_1_0_clk (.A(clknet_0_clk), .Y(clknet_leaf_0_clk));
  BUFx2_ASAP7_75t_R clkbuf_1_1_clk (.A(clknet_0_clk), .Y(clknet_leaf_1_clk));
  BUFx2_ASAP7_75t_R clkbuf_0_hclk (.A(hclk), .Y(clknet_leaf_0_hclk));

  SDFHx1_ASAP7_75t_L \u_ctl.state_q[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(state0));
  SDFHx1_ASAP7_75t_L \u_ctl.state_q[1]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(n_st),
    .SE(scan_en),
    .SI(state0),
    .QN(state1));
  SDFHx1_ASAP7_75t_L \u_ctl.flag_q$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(n_and),
    .SE(scan_en),
    .SI(state1),
    .QN(flag));
  SDFHx1_ASAP7_75t_L \u_ctl.hold_q$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(n_or),
    .SE(scan_en),
    .SI(flag),
    .QN(hold));
  SDFHx1_ASAP7_75t_L \u_io.sample_q[0]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(c),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(sample0));
  SDFHx1_ASAP7_75t_L \u_io.sample_q[1]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(sample0),
    .SE(scan_en),
    .SI(sample0),
    .QN(sample1));
  SDFHx1_ASAP7_75t_L \u_io.sample_q[2]$_DFF_P_  (.CLK(clknet_leaf_1_clk),
    .D(sample1),
    .SE(scan_en),
    .SI(sample1),
    .QN(sample2));
  SDFHx1_ASAP7_75t_L \u_ahb.ready_q$_DFF_P_  (.CLK(clknet_leaf_0_hclk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(ready));
  SDFHx1_ASAP7_75t_L \u_ahb.error_q$_DFF_P_  (.CLK(clknet_leaf_0_hclk),
    .D(n_or_buf),
    .SE(scan_en),
    .SI(ready),
    .QN(error));

  INVx1_ASAP7_75t_R u_inv_a (.A(a), .Y(a_n));
  AND2x2_ASAP7_75t_R u_and (.A(a_n), .B(b), .Y(n_and));
  NAND2xp5_ASAP7_75t_R u_nand (.A(state0), .B(c), .Y(n_st));
  OR2x2_ASAP7_75t_R u_or (.A(b), .B(c), .Y(n_or));
  BUFx2_ASAP7_75t_R u_buf_or (.A(n_or), .Y(n_or_buf));
  AO21x1_ASAP7_75t_R u_y (.A1(flag), .A2(c), .B(sample2), .Y(n_y));
  BUFx2_ASAP7_75t_R output_y_buffer (.A(n_y), .Y(y));
  BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(hold), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R scan_out_1_buffer (.A(sample2), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R scan_out_2_buffer (.A(error), .Y(scan_out[2]));
  FILLERxp5_ASAP7_75t_R fill_0_1 ();
  DECAPx4_ASAP7_75t_R decap_0_0 ();
endmodule
