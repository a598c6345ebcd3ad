diff -ruN a/rtl/error_log.sv b/rtl/error_log.sv
--- a/rtl/error_log.sv	2026-12-23 18:49:49.528005227 +0000
+++ b/rtl/error_log.sv	2026-12-23 18:49:55.941835253 +0000
@@ -293,8 +293,8 @@
     .sync_out (command_request_sync)
   );
 
-  // The command bits are held on hclk until the acknowledge returns, so they
-  // are stable whenever the synchronized request is seen here.
+  // The command bits change on hclk only with a new request, and never in an
+  // hclk reset, so they are stable whenever the synchronized request is seen here.
   assign apply      = command_request_sync && !command_ack_q && !reset;
   assign take_copy  = apply && command_snapshot;
   assign take_clear = apply && command_clear;
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-23 18:49:49.527941998 +0000
+++ b/rtl/register_file.sv	2026-12-23 18:49:55.941428600 +0000
@@ -79,15 +79,11 @@
 
   always_ff @(posedge hclk) begin
     if (reset) begin
-      command_request_q  <= 1'b0;
-      command_snapshot_q <= 1'b0;
-      command_clear_q    <= 1'b0;
-      snapshot_valid_q   <= 1'b0;
+      command_request_q <= 1'b0;
+      snapshot_valid_q  <= 1'b0;
     end else begin
       if (command_write) begin
-        command_request_q  <= 1'b1;
-        command_snapshot_q <= register_write_data[0];
-        command_clear_q    <= register_write_data[1];
+        command_request_q <= 1'b1;
       end else if (command_request_q && command_ack_sync) begin
         command_request_q <= 1'b0;
         if (command_snapshot_q) begin
@@ -97,6 +93,16 @@
     end
   end
 
+  // The bits that go with a request have no reset. A reset clears the request,
+  // but clk may still take it for up to three clk periods, and the next write
+  // that can change them comes at least two hclk periods after the reset.
+  always_ff @(posedge hclk) begin
+    if (!reset && command_write) begin
+      command_snapshot_q <= register_write_data[0];
+      command_clear_q    <= register_write_data[1];
+    end
+  end
+
   assign command_request  = command_request_q;
   assign command_snapshot = command_snapshot_q;
   assign command_clear    = command_clear_q;
@@ -107,6 +113,10 @@
   logic [6:0] bit_b_q;
   logic       double_q;
   logic [2:0] target_q;
+  logic [6:0] request_bit_a_q;
+  logic [6:0] request_bit_b_q;
+  logic       request_double_q;
+  logic [2:0] request_target_q;
   logic       inject_busy;
   logic       inject_write;
   logic       target_armed;
@@ -135,11 +145,22 @@
     end
   end
 
+  // The fields that INJECT reads are cleared by a reset, so clk takes a copy
+  // without reset, loaded by the same write, for the reason given at COMMAND.
+  always_ff @(posedge hclk) begin
+    if (!reset && inject_write) begin
+      request_bit_a_q  <= register_write_data[6:0];
+      request_bit_b_q  <= register_write_data[14:8];
+      request_double_q <= register_write_data[15];
+      request_target_q <= register_write_data[18:16];
+    end
+  end
+
   assign inject_request = inject_request_q;
-  assign inject_bit_a   = bit_a_q;
-  assign inject_bit_b   = bit_b_q;
-  assign inject_double  = double_q;
-  assign inject_target  = target_q;
+  assign inject_bit_a   = request_bit_a_q;
+  assign inject_bit_b   = request_bit_b_q;
+  assign inject_double  = request_double_q;
+  assign inject_target  = request_target_q;
 
   // read data
   logic snapshot_readable;
