// Written by hand for tests/test_eco_patch.py: a 16-bit count register and a flag register, scan flops
module kokopu_pfp (clk, scan_en, scan_in, en, load, hit);
  input clk;
  input scan_en;
  input scan_in;
  input en;
  input [15:0] load;
  output hit;
  wire [15:0] count;
  wire hit_n;

  SDFHx1_ASAP7_75t_L \u_tag.count_q[0]$_DFF_P_  (.CLK(clk), .D(load[0]), .SE(scan_en), .SI(scan_in), .QN(count[0]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[1]$_DFF_P_  (.CLK(clk), .D(load[1]), .SE(scan_en), .SI(scan_in), .QN(count[1]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[2]$_DFF_P_  (.CLK(clk), .D(load[2]), .SE(scan_en), .SI(scan_in), .QN(count[2]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[3]$_DFF_P_  (.CLK(clk), .D(load[3]), .SE(scan_en), .SI(scan_in), .QN(count[3]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[4]$_DFF_P_  (.CLK(clk), .D(load[4]), .SE(scan_en), .SI(scan_in), .QN(count[4]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[5]$_DFF_P_  (.CLK(clk), .D(load[5]), .SE(scan_en), .SI(scan_in), .QN(count[5]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[6]$_DFF_P_  (.CLK(clk), .D(load[6]), .SE(scan_en), .SI(scan_in), .QN(count[6]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[7]$_DFF_P_  (.CLK(clk), .D(load[7]), .SE(scan_en), .SI(scan_in), .QN(count[7]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[8]$_DFF_P_  (.CLK(clk), .D(load[8]), .SE(scan_en), .SI(scan_in), .QN(count[8]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[9]$_DFF_P_  (.CLK(clk), .D(load[9]), .SE(scan_en), .SI(scan_in), .QN(count[9]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[10]$_DFF_P_  (.CLK(clk), .D(load[10]), .SE(scan_en), .SI(scan_in), .QN(count[10]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[11]$_DFF_P_  (.CLK(clk), .D(load[11]), .SE(scan_en), .SI(scan_in), .QN(count[11]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[12]$_DFF_P_  (.CLK(clk), .D(load[12]), .SE(scan_en), .SI(scan_in), .QN(count[12]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[13]$_DFF_P_  (.CLK(clk), .D(load[13]), .SE(scan_en), .SI(scan_in), .QN(count[13]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[14]$_DFF_P_  (.CLK(clk), .D(load[14]), .SE(scan_en), .SI(scan_in), .QN(count[14]));
  SDFHx1_ASAP7_75t_L \u_tag.count_q[15]$_DFF_P_  (.CLK(clk), .D(load[15]), .SE(scan_en), .SI(scan_in), .QN(count[15]));
  SDFHx1_ASAP7_75t_L \u_tag.hit_q$_DFF_P_  (.CLK(clk), .D(en), .SE(scan_en), .SI(scan_in), .QN(hit_n));
  BUFx2_ASAP7_75t_R output_hit (.A(hit_n), .Y(hit));
endmodule
