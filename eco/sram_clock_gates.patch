diff --git a/design.json b/design.json
index 359d7f8..0d2cb8e 100644
--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
       "+test=ahb",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=tag_errors,ack_hold_command,ack_hold_inject,ack_hold_tag_inject"
+      "+test=tag_errors,ack_hold_command,ack_hold_inject,ack_hold_tag_inject,idle"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/kokopu_pfp.sv b/rtl/kokopu_pfp.sv
index d41264f..155734e 100644
--- a/rtl/kokopu_pfp.sv
+++ b/rtl/kokopu_pfp.sv
@@ -170,6 +170,7 @@ module kokopu_pfp #(
   write_queue u_write_queue (
     .clk                (clk),
     .reset              (reset),
+    .scan_en            (scan_en),
     .push               (push),
     .push_address       (push_address),
     .push_data          (push_data),
@@ -366,6 +367,7 @@ module kokopu_pfp #(
   metadata_cache u_metadata_cache (
     .clk                (clk),
     .reset              (reset),
+    .scan_en            (scan_en),
     .op_issue           (op_issue),
     .op_write           (op_write),
     .op_error           (op_error),
diff --git a/rtl/metadata_cache.sv b/rtl/metadata_cache.sv
index cb2082c..abcb6fe 100644
--- a/rtl/metadata_cache.sv
+++ b/rtl/metadata_cache.sv
@@ -7,6 +7,7 @@
 module metadata_cache (
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
 
   // op issue from the read path (M0)
   input  logic         op_issue,
@@ -163,6 +164,7 @@ module metadata_cache (
   for (genvar way = 0; way < WAYS; way++) begin : g_way
     sram_2p_128x64 u_tag (
       .clk           (clk),
+      .scan_en       (scan_en),
       .read_enable   (op_read_enable),
       .read_address  (op_read_set),
       .read_data     (tag_read_data[way]),
@@ -174,6 +176,7 @@ module metadata_cache (
 
     sram_2p_128x64 u_data (
       .clk           (clk),
+      .scan_en       (scan_en),
       .read_enable   (op_read_enable),
       .read_address  (op_read_set),
       .read_data     (data_read_data[way]),
diff --git a/rtl/sram_2p_128x64.sv b/rtl/sram_2p_128x64.sv
index 2cbc5e2..0607654 100644
--- a/rtl/sram_2p_128x64.sv
+++ b/rtl/sram_2p_128x64.sv
@@ -1,6 +1,9 @@
-// Two-port 128x64 register file, read data registered inside the macro
+// Two-port 128x64 register file, read data registered inside the macro. Each
+// port's clock runs only in a cycle that uses the port, and the macro holds
+// its read data while its read clock is stopped.
 module sram_2p_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
 
   input  logic        read_enable,
   input  logic [6:0]  read_address,
@@ -12,12 +15,30 @@ module sram_2p_128x64 (
   input  logic [63:0] write_mask
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // port clock gates
+  clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
diff --git a/rtl/write_queue.sv b/rtl/write_queue.sv
index 370a407..2a7e46c 100644
--- a/rtl/write_queue.sv
+++ b/rtl/write_queue.sv
@@ -6,6 +6,7 @@
 module write_queue (
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
 
   // push side
   input  logic         push,
@@ -80,6 +81,7 @@ module write_queue (
   for (genvar w = 0; w < 8; w++) begin : g_data
     sram_2p_128x64 u_data (
       .clk           (clk),
+      .scan_en       (scan_en),
       .read_enable   (line_read),
       .read_address  (read_pointer_q),
       .read_data     (line_data[64*w+63:64*w]),
@@ -123,6 +125,7 @@ module write_queue (
 
   sram_2p_128x64 u_address (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (line_read),
     .read_address  (read_pointer_q),
     .read_data     (read_word),
diff --git a/tb/kokopu_pfp_tb.sv b/tb/kokopu_pfp_tb.sv
index 943abfb..027ef47 100644
--- a/tb/kokopu_pfp_tb.sv
+++ b/tb/kokopu_pfp_tb.sv
@@ -562,6 +562,7 @@ module kokopu_pfp_tb;
       "ack_hold_command": tests.test_ack_hold_command();
       "ack_hold_inject": tests.test_ack_hold_inject();
       "ack_hold_tag_inject": tests.test_ack_hold_tag_inject();
+      "idle": tests.test_idle();
       // only with tb/kokopu_pfp_inside.sv compiled in
       "counter_saturation": tests.test_counter_saturation();
       "east_word": tests.test_east_word();
diff --git a/tb/kokopu_pfp_tests.sv b/tb/kokopu_pfp_tests.sv
index 7d47d66..88b3b65 100644
--- a/tb/kokopu_pfp_tests.sv
+++ b/tb/kokopu_pfp_tests.sv
@@ -2672,6 +2672,43 @@ package tb_tests_pkg;
       end
     endtask
 
+    // Idle stretches for the power figures: clk runs and nothing is offered or moves at any port
+    task idle_stretch(input string name);
+      longint unsigned crossed;
+      longint unsigned delivered;
+      longint unsigned updates;
+      longint unsigned fills;
+      crossed = writes_crossed;
+      delivered = reads_delivered;
+      updates = updates_taken;
+      fills = fills_sent;
+      $display("FIGURE %s_from_ns %0.1f", name, $realtime);
+      tick(2000);
+      $display("FIGURE %s_to_ns %0.1f", name, $realtime);
+      if (writes_crossed != crossed || reads_delivered != delivered || updates_taken != updates ||
+          fills_sent != fills)
+        fail($sformatf("%s: data moved while the ports were idle", name));
+    endtask
+
+    task test_idle();
+      entry_t base;
+      base = 31'h000C_0000;
+      while (cycle < last_release(cycle) + 2 + TAG_CLEAR_CYCLES + 60)
+        tick();
+      idle_stretch("idle_reset");
+
+      for (int i = 0; i < 256; i++)
+        write_line(line_of(base, 0) + line_t'(i), random_line_data(), random_below(16) == 0, i % 32 == 31);
+      for (int i = 0; i < 256; i++)
+        read_line(line_of(base, 0) + line_t'(i));
+      wait_quiet("traffic before the idle stretch");
+      idle_stretch("idle_traffic");
+
+      for (int i = 0; i < 64; i++)
+        read_line(line_of(base, 0) + line_t'(i * 4));
+      wait_quiet("reads after the idle stretch");
+    endtask
+
     task test_ack_hold_command();
       entry_t base;
       base = 31'h000A_0000;
