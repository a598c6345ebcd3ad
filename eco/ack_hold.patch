diff -ruN a/rtl/error_log.sv b/rtl/error_log.sv
--- a/rtl/error_log.sv
+++ b/rtl/error_log.sv
@@ -301,7 +301,9 @@
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      command_ack_q <= 1'b0;
+      // Held through a clk reset while the request stays up, so that the
+      // command is not carried out a second time after the reset.
+      command_ack_q <= command_ack_q && command_request_sync;
     end else if (apply) begin
       command_ack_q <= 1'b1;
     end else if (!command_request_sync) begin
@@ -499,7 +501,8 @@
     if (reset) begin
       inject_armed_q <= 1'b0;
       inject_start_q <= 1'b0;
-      inject_ack_q   <= 1'b0;
+      // Held through a clk reset while the request stays up, as the command's.
+      inject_ack_q   <= inject_ack_q && inject_request_sync;
     end else begin
       inject_start_q <= inject_arm;
       if (inject_arm) begin
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -151,7 +151,7 @@
   always_comb begin
     register_read_data = '0;
     case (register_address)
-      ADDRESS_ID:     register_read_data = {16'h4B50, 8'h02, 8'(LANES)};
+      ADDRESS_ID:     register_read_data = {16'h4B50, 8'h03, 8'(LANES)};
       ADDRESS_STATUS: register_read_data = {27'd0, running_sync, inject_busy, snapshot_valid_q, snapshot_busy, fatal_sync};
       ADDRESS_INJECT: register_read_data = {inject_busy, 12'd0, target_q, double_q, bit_b_q, 1'b0, bit_a_q};
       default:        register_read_data = '0;
