// kokopu_pfp with two short chains, a spare scan flop and a little logic, for the scan comparison
module kokopu_pfp (clk, scan_en, scan_in, scan_out, count_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output count_out;
  wire se;
  wire low;
  wire chain0_in;
  wire chain0_0;
  wire chain0_0_n;
  wire chain0_0_p;
  wire chain0_1;
  wire chain0_2;
  wire chain1_0;
  wire chain1_1;
  wire next_0;
  wire spare_q;

  TIELOx1_ASAP7_75t_L spare_00_tie_low (.L(low));
  BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(se));
  BUFx2_ASAP7_75t_R scan_in_0__buffer (.A(scan_in[0]), .Y(chain0_in));
  SDFHx1_ASAP7_75t_L \u_drain.count_q[0]$_DFF_P_  (.CLK(clk), .D(next_0), .SE(se), .SI(chain0_in), .QN(chain0_0));
  INVx1_ASAP7_75t_R hold1 (.A(chain0_0), .Y(chain0_0_n));
  INVx1_ASAP7_75t_R hold2 (.A(chain0_0_n), .Y(chain0_0_p));
  SDFHx1_ASAP7_75t_L \u_drain.count_q[1]$_DFF_P_  (.CLK(clk), .D(chain0_0), .SE(se), .SI(chain0_0_p), .QN(chain0_1));
  SDFHx1_ASAP7_75t_L \u_drain.count_q[2]$_DFF_P_  (.CLK(clk), .D(chain0_1), .SE(se), .SI(chain0_1), .QN(chain0_2));
  BUFx2_ASAP7_75t_R scan_out_0__buffer (.A(chain0_2), .Y(scan_out[0]));
  NAND2x1_ASAP7_75t_L count_next (.A(chain0_1), .B(chain0_2), .Y(next_0));
  SDFHx1_ASAP7_75t_L \u_error_log.command_ack_q$_SDFFE_PP0P_  (.CLK(clk), .D(chain0_2), .SE(se), .SI(scan_in[1]),
    .QN(chain1_0));
  SDFHx1_ASAP7_75t_L \u_error_log.inject_ack_q$_SDFFE_PP0P_  (.CLK(clk), .D(chain1_0), .SE(se), .SI(chain1_0),
    .QN(chain1_1));
  assign scan_out[1] = chain1_1;
  BUFx2_ASAP7_75t_R output1 (.A(chain1_1), .Y(count_out));
  SDFHx1_ASAP7_75t_L spare_00_SDFHx1_0 (.CLK(clk), .D(low), .SE(low), .SI(low), .QN(spare_q));
  NAND2x1_ASAP7_75t_L spare_00_NAND2x1_0 (.A(low), .B(low), .Y());
endmodule
