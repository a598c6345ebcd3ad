// Small netlist for the power window tests: the SRAM clocks run freely.
module power_small (clk, enable, data, q);
 input clk;
 input enable;
 input [6:0] data;
 output q;

 wire [6:0] address_n;
 wire [63:0] rdata;
 wire sram_clk;
 wire tie_low;
 wire mixed;

 INVx1_ASAP7_75t_R address_inv_0 (.A(data[0]), .Y(address_n[0]));
 INVx1_ASAP7_75t_R address_inv_1 (.A(data[1]), .Y(address_n[1]));
 INVx1_ASAP7_75t_R address_inv_2 (.A(data[2]), .Y(address_n[2]));
 INVx1_ASAP7_75t_R address_inv_3 (.A(data[3]), .Y(address_n[3]));
 INVx1_ASAP7_75t_R address_inv_4 (.A(data[4]), .Y(address_n[4]));
 INVx1_ASAP7_75t_R address_inv_5 (.A(data[5]), .Y(address_n[5]));
 INVx1_ASAP7_75t_R address_inv_6 (.A(data[6]), .Y(address_n[6]));
 XOR2xp5_ASAP7_75t_R mix (.A(rdata[0]), .B(rdata[1]), .Y(mixed));
 DFFHQNx1_ASAP7_75t_R \out_q$_DFF_P_  (.CLK(clk), .D(mixed), .QN(q));
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 BUFx2_ASAP7_75t_R sram_clock_buffer (.A(clk), .Y(sram_clk));
 fakeregfile_128x64 \u_ram.u_macro  (.rclk(sram_clk), .ren_in(enable), .raddr_in(data), .rdata_out(rdata),
    .wclk(sram_clk), .wen_in(enable), .waddr_in(address_n), .wdata_in({data, data, data, data, data, data, data, data, data, data[0]}),
    .wmask_in({data, data, data, data, data, data, data, data, data, data[0]}));
endmodule
