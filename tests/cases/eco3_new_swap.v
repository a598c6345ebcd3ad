// Written by hand for tests/test_eco_patch.py: flag_q takes hold_q's b | c and hold_q takes flag_q's !a & b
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
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;

  DFFHQNx1_ASAP7_75t_L \u_ctl.state_q[0]$_DFF_P_  (
    .QN(_00_),
    .CLK(clk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_L \u_ctl.state_q[1]$_DFF_P_  (
    .QN(_01_),
    .CLK(clk),
    .D(_10_)
  );
  DFFHQNx1_ASAP7_75t_L \u_ctl.flag_q$_DFF_P_  (
    .QN(_02_),
    .CLK(clk),
    .D(_12_)
  );
  DFFHQNx1_ASAP7_75t_L \u_ctl.hold_q$_DFF_P_  (
    .QN(_03_),
    .CLK(clk),
    .D(_11_)
  );
  DFFHQNx1_ASAP7_75t_L \u_io.sample_q[0]$_DFF_P_  (
    .QN(_04_),
    .CLK(clk),
    .D(c)
  );
  DFFHQNx1_ASAP7_75t_L \u_io.sample_q[1]$_DFF_P_  (
    .QN(_05_),
    .CLK(clk),
    .D(_04_)
  );
  DFFHQNx1_ASAP7_75t_L \u_io.sample_q[2]$_DFF_P_  (
    .QN(_06_),
    .CLK(clk),
    .D(_05_)
  );
  DFFHQNx1_ASAP7_75t_L \u_ahb.ready_q$_DFF_P_  (
    .QN(_07_),
    .CLK(hclk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_L \u_ahb.error_q$_DFF_P_  (
    .QN(_08_),
    .CLK(hclk),
    .D(_12_)
  );
  NAND2xp5_ASAP7_75t_R _20_ (.A(c), .B(_00_), .Y(_10_));
  NOR2xp33_ASAP7_75t_R _22_ (.A(b), .B(c), .Y(_13_));
  INVx1_ASAP7_75t_R _23_ (.A(_13_), .Y(_12_));
  AO21x1_ASAP7_75t_R _24_ (.A1(_02_), .A2(c), .B(_06_), .Y(y));
  INVx1_ASAP7_75t_R _25_ (.A(a), .Y(_14_));
  AND2x2_ASAP7_75t_R _26_ (.A(b), .B(_14_), .Y(_11_));
endmodule
