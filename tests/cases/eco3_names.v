// Written by hand for tests/test_eco_patch.py: escaped names, buses, a concatenation, constants and fill
module kokopu_pfp (clk, addr, \cfg.mode , data, ready);
  input clk;
  input [3:0] addr;
  input \cfg.mode ;
  output [1:0] data;
  output ready;
  wire \u_dec.sel[2] ;
  wire \u_dec.en_q ;
  wire [1:0] rd;

  SDFHx1_ASAP7_75t_L \u_dec.en_q$_DFF_P_  (.CLK(clk), .D(\cfg.mode ), .SE(1'b0), .SI(), .QN(\u_dec.en_q ));
  AND2x2_ASAP7_75t_R \u_dec.sel[2]$and  (
    .A(addr[2]),
    .B(\u_dec.en_q ),
    .Y(\u_dec.sel[2] )
  );
  REGFILE4x2_ASAP7 u_rf (.clk(clk), .raddr({ addr[1], \u_dec.sel[2]  }), .rdata({rd[1], rd[0]}));
  BUFx2_ASAP7_75t_R output_data_1 (.A(rd[1]), .Y(data[1]));
  BUFx2_ASAP7_75t_R output_data_0 (.A(rd[0]), .Y(data[0]));
  TIEHIx1_ASAP7_75t_L tie_ready (.H(ready));
  FILLERxp5_ASAP7_75t_R FILLER_0_12 ();
  DECAPx4_ASAP7_75t_R FILLER_1_3 ();
endmodule
