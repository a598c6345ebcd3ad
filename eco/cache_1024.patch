diff -ruN a/rtl/kokopu_pfp.sv b/rtl/kokopu_pfp.sv
--- a/rtl/kokopu_pfp.sv	2026-12-22 20:52:51.725225620 +0000
+++ b/rtl/kokopu_pfp.sv	2026-12-23 05:47:04.102836448 +0000
@@ -280,8 +280,8 @@
   logic [33:0]        op_line;
   logic               op_poison;
   logic [3:0]         op_entry;
-  logic               op_read_enable;
-  logic [6:0]         op_read_set;
+  logic [1:0]         op_read_enable;
+  logic [7:0]         op_read_set;
   logic               op_replay;
   logic               md_issue_ready;
   logic               op_retire;
@@ -510,7 +510,7 @@
   logic [31:0] register_read_data;
 
   ahb_slave #(
-    .WORDS (13)
+    .WORDS (14)
   ) u_ahb_slave (
     .hclk                (hclk),
     .reset               (hreset),
diff -ruN a/rtl/metadata_cache.sv b/rtl/metadata_cache.sv
--- a/rtl/metadata_cache.sv	2026-12-22 20:52:51.725427960 +0000
+++ b/rtl/metadata_cache.sv	2026-12-23 05:51:49.210049101 +0000
@@ -1,5 +1,7 @@
-// Poison cache of 4 ways x 128 sets. Each op reads all eight macros at M0, checks and compares its tag at M2,
-// and at M3 takes its entry's poison byte from the four ops ahead when they wrote it, before the masked write at M4.
+// Poison cache of 4 ways x 256 sets, each way's tag and data store split into two banks of 128 words by
+// the set's top bit. Each op reads the eight macros of its bank at M0, selects its bank's words at M1,
+// checks and compares its tag at M2, and at M3 takes its entry's poison byte from the four ops ahead when
+// they wrote it, before the masked write at M4.
 // The cache is write-through, so a poison change or a W miss becomes a one-byte request and nothing is dirty.
 // An R miss, or an op whose macros were read at another set (op_replay), squashes the younger ops and is
 // reissued, a miss in the cycle its requested fill is installed. An armed injection flips chosen bits
@@ -16,8 +18,8 @@
   input  logic [33:0]  op_line,
   input  logic         op_poison,
   input  logic [3:0]   op_entry,
-  input  logic         op_read_enable,
-  input  logic [6:0]   op_read_set,
+  input  logic [1:0]   op_read_enable,
+  input  logic [7:0]   op_read_set,
   input  logic         op_replay,
   output logic         md_issue_ready,
   output logic         op_retire,
@@ -55,14 +57,17 @@
 );
 
   localparam int WAYS = 4;
+  localparam int BANKS = 2;
 
   // macro ports
+  logic [63:0] tag_bank_data [WAYS][BANKS];
+  logic [63:0] data_bank_data [WAYS][BANKS];
   logic [63:0] tag_read_data [WAYS];
   logic [63:0] data_read_data [WAYS];
-  logic [WAYS-1:0] tag_write_enable;
+  logic [BANKS-1:0] tag_write_enable [WAYS];
   logic [6:0]  tag_write_address;
   logic [63:0] tag_write_data;
-  logic [WAYS-1:0] data_write_enable;
+  logic [BANKS-1:0] data_write_enable [WAYS];
   logic [6:0]  data_write_address;
   logic [63:0] data_write_data;
   logic [63:0] data_write_mask;
@@ -141,7 +146,7 @@
 
   // M4: masked write and request, then three cycles of write history for the bypass
   logic            m4_write_cache;
-  logic [9:0]      m4_set_line;
+  logic [10:0]     m4_set_line;
   logic [WAYS-1:0] m4_way;
   logic            m4_new_poison;
   logic [7:0]      m4_entry_poison;
@@ -151,7 +156,7 @@
   logic            m4_request_write;
   logic [30:0]     m4_entry_address;
   logic            history_write [1:3];
-  logic [6:0]      history_set [1:3];
+  logic [7:0]      history_set [1:3];
   logic [WAYS-1:0] history_way [1:3];
   logic [7:0]      history_poison [1:3];
 
@@ -160,31 +165,38 @@
   logic       m3_done;
   logic [2:0] ops_in_flight;
 
-  // macros, one tag and one data macro per way
+  // macros, a tag and a data macro per way and bank
   for (genvar way = 0; way < WAYS; way++) begin : g_way
-    sram_2p_128x64 u_tag (
-      .clk           (clk),
-      .scan_en       (scan_en),
-      .read_enable   (op_read_enable),
-      .read_address  (op_read_set),
-      .read_data     (tag_read_data[way]),
-      .write_enable  (tag_write_enable[way]),
-      .write_address (tag_write_address),
-      .write_data    (tag_write_data),
-      .write_mask    ({64{1'b1}})
-    );
-
-    sram_2p_128x64 u_data (
-      .clk           (clk),
-      .scan_en       (scan_en),
-      .read_enable   (op_read_enable),
-      .read_address  (op_read_set),
-      .read_data     (data_read_data[way]),
-      .write_enable  (data_write_enable[way]),
-      .write_address (data_write_address),
-      .write_data    (data_write_data),
-      .write_mask    (data_write_mask)
-    );
+    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
+      sram_2p_128x64 u_tag (
+        .clk           (clk),
+        .scan_en       (scan_en),
+        .read_enable   (op_read_enable[bank]),
+        .read_address  (op_read_set[6:0]),
+        .read_data     (tag_bank_data[way][bank]),
+        .write_enable  (tag_write_enable[way][bank]),
+        .write_address (tag_write_address),
+        .write_data    (tag_write_data),
+        .write_mask    ({64{1'b1}})
+      );
+
+      sram_2p_128x64 u_data (
+        .clk           (clk),
+        .scan_en       (scan_en),
+        .read_enable   (op_read_enable[bank]),
+        .read_address  (op_read_set[6:0]),
+        .read_data     (data_bank_data[way][bank]),
+        .write_enable  (data_write_enable[way][bank]),
+        .write_address (data_write_address),
+        .write_data    (data_write_data),
+        .write_mask    (data_write_mask)
+      );
+    end
+
+    // M1 takes each way's words from the op's own bank. The other bank's read clock was stopped,
+    // and its macros still show an older word.
+    assign tag_read_data[way] = tag_bank_data[way][m1_line[10]];
+    assign data_read_data[way] = data_bank_data[way][m1_line[10]];
   end
 
   // issue control
@@ -195,7 +207,7 @@
   assign ops_in_flight = 3'(m1_valid) + 3'(m2_valid) + 3'(m3_valid) + 3'(m4_push);
   assign md_issue_ready = ~clearing & (~miss_wait | install) & ~squash & ({1'b0, ops_in_flight} < req_free);
 
-  // tag clear, one set per cycle after reset
+  // tag clear after reset, one index of both banks per cycle
   always_ff @(posedge clk) begin
     if (reset) begin
       clearing <= 1'b1;
@@ -285,10 +297,11 @@
   end
 
   // Bypass set compare, done a cycle early against the ops that will sit in M4 and the history.
-  assign m2_near[0] = (m2_line[9:3] == m3_line[9:3]);
-  assign m2_near[1] = (m2_line[9:3] == m4_set_line[9:3]);
-  assign m2_near[2] = (m2_line[9:3] == history_set[1]);
-  assign m2_near[3] = (m2_line[9:3] == history_set[2]);
+  // The bank bit is part of the set, because one index in two banks holds two different entries.
+  assign m2_near[0] = (m2_line[10:3] == m3_line[10:3]);
+  assign m2_near[1] = (m2_line[10:3] == m4_set_line[10:3]);
+  assign m2_near[2] = (m2_line[10:3] == history_set[1]);
+  assign m2_near[3] = (m2_line[10:3] == history_set[2]);
 
   // M3 registers
   always_ff @(posedge clk) begin
@@ -374,7 +387,7 @@
   end
 
   always_ff @(posedge clk) begin
-    m4_set_line <= m3_line[9:0];
+    m4_set_line <= m3_line[10:0];
     m4_way <= m3_hit;
     m4_new_poison <= new_poison;
     m4_entry_poison <= new_entry_poison;
@@ -400,7 +413,7 @@
   end
 
   always_ff @(posedge clk) begin
-    history_set[1] <= m4_set_line[9:3];
+    history_set[1] <= m4_set_line[10:3];
     history_set[2] <= history_set[1];
     history_set[3] <= history_set[2];
     history_way[1] <= m4_way;
@@ -490,10 +503,12 @@
 
   assign inject_done = inject_done_q;
 
-  // tag macro writes: clear after reset, install on a matching fill
+  // tag macro writes: clear of both banks after reset, install in the missed entry's bank
   always_comb begin
     for (int way = 0; way < WAYS; way++) begin
-      tag_write_enable[way] = clearing | (install & (miss_victim == 2'(way)));
+      for (int bank = 0; bank < BANKS; bank++) begin
+        tag_write_enable[way][bank] = clearing | (install & (miss_victim == 2'(way)) & (miss_entry[7] == 1'(bank)));
+      end
     end
   end
 
@@ -505,7 +520,9 @@
   // the wide write buses.
   always_comb begin
     for (int way = 0; way < WAYS; way++) begin
-      data_write_enable[way] = (m4_write_cache & m4_way[way]) | (install & (miss_victim == 2'(way)));
+      for (int bank = 0; bank < BANKS; bank++) begin
+        data_write_enable[way][bank] = (m4_write_cache & m4_way[way] & (m4_set_line[10] == 1'(bank))) | (install & (miss_victim == 2'(way)) & (miss_entry[7] == 1'(bank)));
+      end
     end
   end
 
diff -ruN a/rtl/op_queue.sv b/rtl/op_queue.sv
--- a/rtl/op_queue.sv	2026-12-22 20:52:51.712841498 +0000
+++ b/rtl/op_queue.sv	2026-12-23 05:51:49.207065178 +0000
@@ -21,10 +21,10 @@
   // the same new ops before correction, for the macro read address, and whether correction
   // changed their valid bit or set
   input  logic        read_valid_raw,
-  input  logic [6:0]  read_set_raw,
+  input  logic [7:0]  read_set_raw,
   input  logic        read_set_fixed,
   input  logic        write_valid_raw,
-  input  logic [6:0]  write_set_raw,
+  input  logic [7:0]  write_set_raw,
   input  logic        write_set_fixed,
 
   // reads may issue only when their line has been checked
@@ -40,8 +40,8 @@
   output logic [33:0] op_line,
   output logic        op_poison,
   output logic [3:0]  op_entry,
-  output logic        op_read_enable,
-  output logic [6:0]  op_read_set,
+  output logic [1:0]  op_read_enable,
+  output logic [7:0]  op_read_set,
   output logic        op_replay,
   input  logic        md_issue_ready,
   input  logic        op_retire,
@@ -72,6 +72,8 @@
   logic                candidate_valid;
   logic                candidate_ready;
   logic                write_retire;
+  logic                read_requested;
+  logic [1:0]          bank_read;
 
   logic [SLOT_BITS-1:0] write_slots_held;
   logic                 grant_now;
@@ -140,14 +142,21 @@
   // the op is marked for replay and the cache sends it round again from the queue.
   always_comb begin
     if (queued) begin
-      op_read_enable = md_issue_ready;
-      op_read_set = queue_line[issue[INDEX_BITS-1:0]][9:3];
+      read_requested = 1'b1;
+      op_read_set = queue_line[issue[INDEX_BITS-1:0]][10:3];
     end else begin
-      op_read_enable = md_issue_ready & (read_valid_raw | write_valid_raw);
+      read_requested = read_valid_raw | write_valid_raw;
       op_read_set = read_valid_raw ? read_set_raw : write_set_raw;
     end
   end
 
+  // Read enables, one per bank. The bank bit is combined with the early valid bits first and
+  // md_issue_ready comes in last, because it arrives last on the tightest path into the read gates.
+  assign bank_read[0] = read_requested & ~op_read_set[7];
+  assign bank_read[1] = read_requested & op_read_set[7];
+  assign op_read_enable[0] = md_issue_ready & bank_read[0];
+  assign op_read_enable[1] = md_issue_ready & bank_read[1];
+
   assign op_replay = ~queued & (read_set_fixed | write_set_fixed);
 
   // pointers
diff -ruN a/rtl/read_path.sv b/rtl/read_path.sv
--- a/rtl/read_path.sv	2026-12-22 20:52:51.712955632 +0000
+++ b/rtl/read_path.sv	2026-12-23 05:47:04.102589354 +0000
@@ -26,8 +26,8 @@
   output logic [33:0]        op_line,
   output logic               op_poison,
   output logic [3:0]         op_entry,
-  output logic               op_read_enable,
-  output logic [6:0]         op_read_set,
+  output logic [1:0]         op_read_enable,
+  output logic [7:0]         op_read_set,
   output logic               op_replay,
   input  logic               md_issue_ready,
   input  logic               op_retire,
@@ -117,7 +117,7 @@
         if (control_syndrome[word] == hsiao_pkg::COLUMN[bit_index]) begin
           control_fixed[word][bit_index] = ~control_data[word][bit_index];
           control_corrected[word] = 1'b1;
-          if (((bit_index >= 3) & (bit_index <= 9)) | (bit_index == 34)) begin
+          if (((bit_index >= 3) & (bit_index <= 10)) | (bit_index == 34)) begin
             control_set_fixed[word] = 1'b1;
           end
         end
@@ -169,10 +169,10 @@
     .write_line      (write_line),
     .write_poison    (write_poison),
     .read_valid_raw  (control_data[0][34]),
-    .read_set_raw    (control_data[0][9:3]),
+    .read_set_raw    (control_data[0][10:3]),
     .read_set_fixed  (control_set_fixed[0]),
     .write_valid_raw (control_data[1][34]),
-    .write_set_raw   (control_data[1][9:3]),
+    .write_set_raw   (control_data[1][10:3]),
     .write_set_fixed (control_set_fixed[1]),
     .entry_ready     (entry_ready),
     .op_slot_grant   (op_slot_grant),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-22 20:52:51.713334653 +0000
+++ b/rtl/register_file.sv	2026-12-23 05:47:04.103054837 +0000
@@ -44,6 +44,9 @@
   localparam logic [9:0] ADDRESS_ERROR_LINE  = 10'h00A;
   localparam logic [9:0] ADDRESS_ERROR_INFO  = 10'h00B;
   localparam logic [9:0] ADDRESS_TAG_ERRORS  = 10'h00C;
+  localparam logic [9:0] ADDRESS_MD_ENTRIES  = 10'h00D;
+
+  localparam logic [15:0] MD_ENTRIES = 16'd1024;
 
   // TARGET 3 arms nothing, as in revision 0x01, and neither do 5 to 7.
   localparam logic [2:0] TARGET_NONE = 3'd3;
@@ -151,10 +154,11 @@
   always_comb begin
     register_read_data = '0;
     case (register_address)
-      ADDRESS_ID:     register_read_data = {16'h4B50, 8'h03, 8'(LANES)};
-      ADDRESS_STATUS: register_read_data = {27'd0, running_sync, inject_busy, snapshot_valid_q, snapshot_busy, fatal_sync};
-      ADDRESS_INJECT: register_read_data = {inject_busy, 12'd0, target_q, double_q, bit_b_q, 1'b0, bit_a_q};
-      default:        register_read_data = '0;
+      ADDRESS_ID:         register_read_data = {16'h4B50, 8'h04, 8'(LANES)};
+      ADDRESS_STATUS:     register_read_data = {27'd0, running_sync, inject_busy, snapshot_valid_q, snapshot_busy, fatal_sync};
+      ADDRESS_INJECT:     register_read_data = {inject_busy, 12'd0, target_q, double_q, bit_b_q, 1'b0, bit_a_q};
+      ADDRESS_MD_ENTRIES: register_read_data = {16'd0, MD_ENTRIES};
+      default:            register_read_data = '0;
     endcase
     if (snapshot_readable) begin
       for (int c = 0; c < 6; c++) begin
