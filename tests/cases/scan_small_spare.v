// Five-flop kokopu_pfp with two stitched chains, for the scan shift check
module kokopu_pfp (ref_clk, hclk, rst_n, hresetn, test_mode, scan_en, scan_in, scan_out);
  input ref_clk;
  input hclk;
  input rst_n;
  input hresetn;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire clk;
  wire low;
  wire chain0_0;
  wire chain0_1;
  wire chain0_2;
  wire chain0_3;
  wire chain15_0;

  ddr5_phy u_phy (.ref_clk(ref_clk), .rst_n(rst_n), .clk_out(clk));
  TIELOx1_ASAP7_75t_L tie (.L(low));
  SDFHx1_ASAP7_75t_L \u_drain.count_q[0]$_DFF_P_  (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
  SDFHx2_ASAP7_75t_L \u_drain.count_q[1]$_DFF_P_  (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_0), .QN(chain0_1));
  SDFHx1_ASAP7_75t_L \u_drain.count_q[2]$_DFF_P_  (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_1), .QN(chain0_2));
  SDFHx1_ASAP7_75t_L \u_drain.count_q[3]$_DFF_P_  (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_2), .QN(chain0_3));
  BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(chain0_3), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L \u_ahb_slave.address_q[0]$_DFFE_PP_  (.CLK(hclk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_0));
  SDFHx1_ASAP7_75t_L spare_00_SDFHx1_0 (.CLK(clk), .D(low), .SE(low), .SI(low), .QN());
  BUFx2_ASAP7_75t_R scan_out_15_buffer (.A(chain15_0), .Y(scan_out[15]));
  assign scan_out[14:1] = 14'b0;
endmodule
