`timescale 1ns/1ps

// Deposits inside the block for the runs counter_saturation and east_word
module kokopu_pfp_inside (
  input logic clk
);

  import tb_pkg::*;

  initial
    inside_bound = 1'b1;

  // Both deposits land on the falling edge, after the registers have taken their values. The next
  // rising edge reads the new value: a counter goes on from it, and a flipped word is replaced by
  // the next one, so the flip reaches the read path's check for one transfer only.
  always @(negedge clk) begin
    if (count_loads != count_load_requests) begin
      case (count_load_index)
        0: dut.u_error_log.count_q[0] = count_load_value;
        1: dut.u_error_log.count_q[1] = count_load_value;
        2: dut.u_error_log.count_q[2] = count_load_value;
        3: dut.u_error_log.count_q[3] = count_load_value;
        4: dut.u_error_log.count_q[4] = count_load_value;
        5: dut.u_error_log.count_q[5] = count_load_value;
        default: fail($sformatf("there is no counter %0d", count_load_index));
      endcase
      count_loads = count_load_requests;
    end

    // Word 1 of the eastbound pair is {check[7:0], poison, valid, line[33:0]} in east_control[87:44].
    if (east_flips != east_flip_requests && dut.u_phy_read_capture.east_control[78] === 1'b1 &&
        dut.u_phy_read_capture.east_control[77:44] === east_flip_line) begin
      dut.u_phy_read_capture.east_control[87:44] = dut.u_phy_read_capture.east_control[87:44] ^ east_flip_mask;
      east_flips = east_flip_requests;
    end
  end

endmodule

bind kokopu_pfp_tb kokopu_pfp_inside u_inside (.clk(ref_clk));
