diff -ruN a/tb/kokopu_pfp_request_check.sv b/tb/kokopu_pfp_request_check.sv
--- a/tb/kokopu_pfp_request_check.sv
+++ b/tb/kokopu_pfp_request_check.sv
@@ -0,0 +1,101 @@
+`timescale 1ns/1ps
+
+// Bits that travel with the command and injection requests to clk
+
+// The clk side reads the bits a few edges after it sees the request, so they may change only while
+// the request is low and both flops of its synchronizer hold 0. The values read at an hclk edge are
+// those from before it, so a change is found one edge late and judged with the values kept then.
+module kokopu_pfp_request_check (
+  input logic       command_request,
+  input logic       command_snapshot,
+  input logic       command_clear,
+  input logic [1:0] command_sync,
+  input logic       inject_request,
+  input logic [6:0] inject_bit_a,
+  input logic [6:0] inject_bit_b,
+  input logic       inject_double,
+  input logic [2:0] inject_target,
+  input logic [1:0] inject_sync
+);
+
+  import tb_pkg::*;
+
+  logic       command_request_q;
+  logic       command_snapshot_q;
+  logic       command_clear_q;
+  logic [1:0] command_sync_q;
+  logic       inject_request_q;
+  logic [6:0] inject_bit_a_q;
+  logic [6:0] inject_bit_b_q;
+  logic       inject_double_q;
+  logic [2:0] inject_target_q;
+  logic [1:0] inject_sync_q;
+  bit judging;
+
+  initial begin
+    request_check_bound = 1'b1;
+    judging = 1'b0;
+  end
+
+  function automatic string listed(input string names, input string name, input bit changed);
+    if (!changed)
+      return names;
+    return names == "" ? name : {names, ", ", name};
+  endfunction
+
+  function automatic void judge(input string request, input string names, input logic requested,
+                                input logic [1:0] sync, input longint unsigned edge_number);
+    if (names == "")
+      return;
+    request_bit_changes++;
+    if (requested !== 1'b0 || sync !== 2'b00)
+      fail($sformatf("%s of the %s request changed at hclk edge %0d with the request at %b and its synchronizer at meta %b, sync %b",
+                     names, request, edge_number, requested, sync[1], sync[0]));
+  endfunction
+
+  // Judged from the first edge after the first hclk reset, as the bits and requests start unknown
+  always @(hclk_edge) begin
+    string names;
+    if (checks_on && hcycle >= hreset_h[1] + 2)
+      judging = 1'b1;
+
+    if (judging) begin
+      names = listed("", "command_snapshot", command_snapshot !== command_snapshot_q);
+      names = listed(names, "command_clear", command_clear !== command_clear_q);
+      judge("command", names, command_request_q, command_sync_q, hcycle - 1);
+
+      names = listed("", "inject_bit_a", inject_bit_a !== inject_bit_a_q);
+      names = listed(names, "inject_bit_b", inject_bit_b !== inject_bit_b_q);
+      names = listed(names, "inject_double", inject_double !== inject_double_q);
+      names = listed(names, "inject_target", inject_target !== inject_target_q);
+      judge("injection", names, inject_request_q, inject_sync_q, hcycle - 1);
+    end
+
+    command_request_q = command_request;
+    command_snapshot_q = command_snapshot;
+    command_clear_q = command_clear;
+    command_sync_q = command_sync;
+    inject_request_q = inject_request;
+    inject_bit_a_q = inject_bit_a;
+    inject_bit_b_q = inject_bit_b;
+    inject_double_q = inject_double;
+    inject_target_q = inject_target;
+    inject_sync_q = inject_sync;
+  end
+
+endmodule
+
+// Compiled in only by our own runs, with +request_check, because the sign-off's bench may not reach
+// inside the block. A netlist has no error_log, so the check is left out there.
+bind error_log kokopu_pfp_request_check u_request_check (
+  .command_request  (command_request),
+  .command_snapshot (command_snapshot),
+  .command_clear    (command_clear),
+  .command_sync     ({u_command_sync.meta_q, u_command_sync.sync_q}),
+  .inject_request   (inject_request),
+  .inject_bit_a     (inject_bit_a),
+  .inject_bit_b     (inject_bit_b),
+  .inject_double    (inject_double),
+  .inject_target    (inject_target),
+  .inject_sync      ({u_inject_sync.meta_q, u_inject_sync.sync_q})
+);
diff -ruN a/tb/kokopu_pfp_tb.sv b/tb/kokopu_pfp_tb.sv
--- a/tb/kokopu_pfp_tb.sv
+++ b/tb/kokopu_pfp_tb.sv
@@ -74,9 +74,17 @@
     forever #(period_ns / 2.0) ref_clk = ~ref_clk;
   end
 
+  // A run may stretch one low phase of hclk by hclk_stretch_ps, to move its edges against clk's where
+  // the two periods are multiples of each other (833.3 ps) and the phase never drifts.
   initial begin
     hclk = 1'b0;
-    forever #1.25 hclk = ~hclk;
+    forever begin
+      #1.25 hclk = ~hclk;
+      if (!hclk && hclk_stretch_ps != 0) begin
+        #(real'(hclk_stretch_ps) / 1000.0);
+        hclk_stretch_ps = 0;
+      end
+    end
   end
 
   always @(posedge ref_clk) begin
@@ -560,6 +568,8 @@
       "random": tests.test_random();
       "tag_errors": tests.test_tag_errors();
       "ack_hold_command": tests.test_ack_hold_command();
+      "hclk_reset_command": tests.test_hclk_reset_command();
+      "hclk_reset_inject": tests.test_hclk_reset_inject();
       "ack_hold_inject": tests.test_ack_hold_inject();
       "ack_hold_tag_inject": tests.test_ack_hold_tag_inject();
       "idle": tests.test_idle();
diff -ruN a/tb/kokopu_pfp_tests.sv b/tb/kokopu_pfp_tests.sv
--- a/tb/kokopu_pfp_tests.sv
+++ b/tb/kokopu_pfp_tests.sv
@@ -2814,6 +2814,326 @@
       end
     endtask
 
+    // hclk reset on the edge after a COMMAND or INJECT write
+
+    localparam int PHASE_SLOTS = 6;
+
+    longint unsigned clk_origin_ps;
+    longint unsigned clk_step_ps;
+
+    // +request_check demands the bit check of tb/kokopu_pfp_request_check.sv
+    function bit request_check_wanted();
+      if ($test$plusargs("request_check") && !request_check_bound)
+        fail("+request_check needs tb/kokopu_pfp_request_check.sv bound into error_log");
+      return request_check_bound;
+    endfunction
+
+    // Both domains from reset, with the cache's tags cleared
+    task reset_both_domains(input string what);
+      wait_quiet(what);
+      hclk_reset(6);
+      clk_reset(6);
+      check_phy_release();
+      while (cycle < reset_r[1] + 2 + TAG_CLEAR_CYCLES)
+        tick();
+    endtask
+
+    // $realtime is read into a real first, because Verilator truncates it to whole ns inside a cast.
+    function longint unsigned now_ps();
+      real now;
+      now = $realtime;
+      return longint'(now * 1000.0);
+    endfunction
+
+    // The clk edges that the phase slots are counted from
+    task measure_clk();
+      tick();
+      clk_origin_ps = now_ps();
+      tick();
+      clk_step_ps = now_ps() - clk_origin_ps;
+      if (clk_step_ps == 0)
+        fail("two clk edges came at the same time, so no phase slot can be chosen");
+    endtask
+
+    // From hclk edge n to the next clk edge, called at an hclk edge
+    function longint unsigned clk_lag_ps(input longint unsigned n);
+      longint unsigned at;
+      if (clk_step_ps == 0)
+        return 0;
+      at = now_ps() + (n - hcycle) * 2500;
+      return (clk_step_ps - (at - clk_origin_ps) % clk_step_ps) % clk_step_ps;
+    endfunction
+
+    function int phase_slot(input longint unsigned n);
+      return int'(clk_lag_ps(n) * PHASE_SLOTS / clk_step_ps);
+    endfunction
+
+    // The write's data phase ends at hclk edge W, chosen so that the next clk edge falls in the given
+    // phase slot after it, and the hclk logic is reset from edge W + 1.
+    task write_into_hclk_reset(input logic [11:0] address, input logic [31:0] value, input int slot,
+                               input int length, input string what, output longint unsigned lag);
+      logic [31:0] unused;
+      bit error;
+      longint unsigned data_end;
+      int waits;
+
+      htick();
+      waits = 0;
+      while (phase_slot(hcycle + 5) != slot && waits < 64) begin
+        if (waits >= 8)
+          hclk_stretch_ps = clk_step_ps / PHASE_SLOTS;
+        htick();
+        waits++;
+      end
+      data_end = hcycle + 5;
+      lag = clk_lag_ps(data_end);
+      if (phase_slot(data_end) != slot)
+        fail($sformatf("%s: no hclk edge found in phase slot %0d", what, slot));
+
+      hclk_reset_at(data_end + 1, length);
+      ahb_access(1'b1, address, value, unused, error, 3'd2, 2'b10, data_end - 2);
+      if (error || ahb_data_end_hcycle != data_end)
+        fail($sformatf("%s: the write ended its data phase at hclk edge %0d, planned %0d", what,
+                       ahb_data_end_hcycle, data_end));
+      while (hcycle < hreset_h[1])
+        htick();
+    endtask
+
+    // After the reset nothing is pending, no snapshot is held and INJECT reads 0. CLK_READY comes
+    // through a synchronizer on hclk, so it is read again later.
+    task expect_hclk_cleared(input string what);
+      logic [31:0] status;
+      logic [31:0] value;
+      bit error;
+      ahb_access(1'b0, REG_STATUS, '0, status, error, 3'd2, 2'b10, hreset_h[1] + 1);
+      if (error || status[31:5] !== 27'd0 || status[3:0] !== 4'b0000)
+        fail($sformatf("%s: STATUS read in cycle H + 1 gave %h, expected no FATAL, SNAP_BUSY, SNAP_VALID or INJ_BUSY",
+                       what, status));
+      reg_read(REG_INJECT, value);
+      if (value !== 32'd0)
+        fail($sformatf("%s: INJECT reads %h after the hclk reset, expected 0", what, value));
+      reg_read(REG_CORR_CW, value);
+      if (value !== 32'd0)
+        fail($sformatf("%s: CORR_CW reads %h with no snapshot since the hclk reset", what, value));
+      htick(4);
+      read_status(status);
+      if (status !== 32'h0000_0010)
+        fail($sformatf("%s: STATUS reads %h four cycles after the first access, expected 00000010", what, status));
+    endtask
+
+    // The clear of COMMAND 3 or 2 acts on every counter and the capture at once, or not at all
+    task test_hclk_reset_command();
+      entry_t base;
+      counters_t counters;
+      logic [31:0] command;
+      longint unsigned changes;
+      longint unsigned lag;
+      bit checking;
+      bit kept;
+      bit cleared;
+      string what;
+
+      checking = request_check_wanted();
+      base = 31'h0010_0000;
+      changes = request_bit_changes;
+      reset_both_domains("before the COMMAND writes");
+      measure_clk();
+
+      for (int i = 0; i < 2 * PHASE_SLOTS; i++) begin
+        command = i % 2 == 0 ? 32'd3 : 32'd2;
+
+        // Two corrected codewords, then an uncorrectable one that replaces them in the capture
+        read_line(line_of(base + entry_t'(i), 0), util::flip_bit(1, 4) | util::flip_bit(6, 30));
+        read_line(line_of(base + entry_t'(i), 1), util::flip_bit(2, 10) | util::flip_bit(2, 11));
+        wait_quiet($sformatf("errors before COMMAND write %0d", i));
+
+        what = $sformatf("COMMAND %0d in phase slot %0d", command, i / 2);
+        write_into_hclk_reset(REG_COMMAND, command, i / 2, 4 + i % 3, what, lag);
+        what = $sformatf("%s (clk edge %0d ps after the data phase)", what, lag);
+        expect_hclk_cleared(what);
+
+        snapshot(counters);
+        kept = counters.corrected_cw == count_corrected_cw && counters.uncorrectable_cw == count_uncorrectable_cw &&
+               counters.poison_reads == count_poison_reads && counters.err_line == capture.line[31:0] &&
+               counters.err_info[9:8] == capture.klass;
+        cleared = counters.corrected_cw == 0 && counters.uncorrectable_cw == 0 && counters.poison_reads == 0 &&
+                  counters.err_line == 0 && counters.err_info == 0;
+        if (cleared)
+          $display("%s: carried out", what);
+        else
+          $display("%s: not carried out", what);
+        if (!kept && !cleared)
+          fail($sformatf("%s: CORR_CW %0d, UNCORR_CW %0d, POISON_READS %0d, ERR_LINE %h and ERR_INFO %h are neither all kept nor all cleared",
+                         what, counters.corrected_cw, counters.uncorrectable_cw, counters.poison_reads,
+                         counters.err_line, counters.err_info));
+        if (cleared)
+          clear_counts();
+        check_counters(what);
+      end
+
+      if (checking && request_bit_changes == changes)
+        fail("the request check judged no change of the command bits");
+    endtask
+
+    // Positions per phase slot. Control words carry bits 0 to 33 and 64 to 71, and tag words store 0
+    // to 24 and 64 to 71. An uncorrectable control word is captured with its address as received,
+    // so the double flips of control words are kept to the check bits.
+    function void inject_positions(input int target, input bit double_flip, input int slot, output int bit_a,
+                                   output int bit_b);
+      int control_singles [PHASE_SLOTS];
+      int tag_singles [PHASE_SLOTS];
+      int control_doubles [PHASE_SLOTS][2];
+      int tag_doubles [PHASE_SLOTS][2];
+      control_singles = '{2, 13, 27, 33, 64, 71};
+      tag_singles = '{0, 11, 23, 24, 66, 71};
+      control_doubles = '{'{64, 70}, '{65, 71}, '{66, 69}, '{67, 64}, '{68, 71}, '{70, 65}};
+      tag_doubles = '{'{3, 24}, '{0, 70}, '{12, 13}, '{24, 64}, '{5, 66}, '{20, 23}};
+      bit_b = -1;
+      if (target == TARGET_TAG) begin
+        bit_a = double_flip ? tag_doubles[slot][0] : tag_singles[slot];
+        if (double_flip)
+          bit_b = tag_doubles[slot][1];
+      end else begin
+        bit_a = double_flip ? control_doubles[slot][0] : control_singles[slot];
+        if (double_flip)
+          bit_b = control_doubles[slot][1];
+      end
+    endfunction
+
+    // The next word of the written kind carries exactly the written flip or none. A word of each
+    // other kind follows, so that a flip armed with other bits shows in the counters.
+    task test_hclk_reset_inject();
+      int targets [4];
+      entry_t base;
+      entry_t entry;
+      entry_t probe;
+      line_t line;
+      counters_t counters;
+      logic [31:0] value;
+      logic [31:0] status;
+      logic [7:0] syndrome;
+      longint unsigned changes;
+      longint unsigned lag;
+      bit checking;
+      int target;
+      int slot;
+      int bit_a;
+      int bit_b;
+      int mark;
+      int polls;
+      bit double_flip;
+      bit fatal;
+      bit applied;
+      bit flipped;
+      string what;
+
+      checking = request_check_wanted();
+      targets = '{TARGET_WEST, TARGET_EAST, TARGET_ADDRESS, TARGET_TAG};
+      base = 31'h0011_0000;
+      changes = request_bit_changes;
+      reset_both_domains("before the INJECT writes");
+      measure_clk();
+
+      for (int i = 0; i < 8 * PHASE_SLOTS; i++) begin
+        target = targets[i % 4];
+        double_flip = (i / 4) % 2 == 1;
+        slot = i / 8;
+        inject_positions(target, double_flip, slot, bit_a, bit_b);
+        value = {1'b1, 12'd0, 3'(target), double_flip, 7'(double_flip ? bit_b : 0), 1'b0, 7'(bit_a)};
+        fatal = double_flip && target != TARGET_TAG;
+        entry = base + entry_t'(i);
+        probe = base + entry_t'(64 + i);
+        line = line_of(entry, 2);
+        syndrome = util::flip_syndrome(bit_a) ^ (double_flip ? util::flip_syndrome(bit_b) : 8'h00);
+        clear_counters();
+
+        what = $sformatf("INJECT %h in phase slot %0d", value, slot);
+        write_into_hclk_reset(REG_INJECT, value, slot, 4 + i % 3, what, lag);
+        what = $sformatf("%s (clk edge %0d ps after the data phase)", what, lag);
+        expect_hclk_cleared(what);
+
+        // The word of the written kind
+        fatal_expected = fatal;
+        flipped = 1'b0;
+        mark = 0;
+        if (target == TARGET_TAG) begin
+          install_entry(entry, what);
+          mark = md_requests.size();
+          write_line(line_of(entry, 1), random_line_data());
+        end else begin
+          control_trigger(target, line);
+        end
+
+        if (fatal) begin
+          polls = 0;
+          read_status(status);
+          while (!status[STATUS_FATAL] && polls < 40) begin
+            read_status(status);
+            polls++;
+          end
+          applied = status[STATUS_FATAL];
+          if (applied) begin
+            tick(40);
+            fatal_confirmed = 1'b1;
+            tick(400);
+          end else begin
+            wait_quiet(what);
+          end
+        end else begin
+          wait_quiet(what);
+          if (target == TARGET_TAG)
+            flipped = requests_since(mark) != "";
+
+          // One word of every kind
+          read_line(line_of(probe, 0));
+          wait_quiet(what);
+          write_line(line_of(probe, 1), random_line_data());
+          wait_quiet(what);
+        end
+
+        snapshot(counters);
+        if (target == TARGET_TAG) begin
+          applied = flipped;
+          if (counters.tag_errors != (flipped ? 1 : 0) || counters.corrected_ctrl != 0 ||
+              counters.uncorrectable_ctrl != 0)
+            fail($sformatf("%s: TAG_ERRORS %0d, CORR_CTRL %0d and UNCORR_CTRL %0d, expected TAG_ERRORS %0d from the install of entry %h and no control word flip",
+                           what, counters.tag_errors, counters.corrected_ctrl, counters.uncorrectable_ctrl,
+                           flipped ? 1 : 0, entry));
+          if (applied)
+            count_tag_errors = counted(count_tag_errors, 1);
+        end else begin
+          applied = counters.corrected_ctrl != 0 || counters.uncorrectable_ctrl != 0 || counters.tag_errors != 0;
+          if (applied && (counters.corrected_ctrl + counters.uncorrectable_ctrl != 1 || counters.tag_errors != 0 ||
+                          counters.uncorrectable_ctrl != double_flip || counters.err_info[23:16] != syndrome ||
+                          counters.err_info[13:12] != bus_of(target) || counters.err_line != line[31:0]))
+            fail($sformatf("%s: CORR_CTRL %0d, UNCORR_CTRL %0d, TAG_ERRORS %0d, ERR_INFO %h and ERR_LINE %h are not the written flip (syndrome %h on bus %0d, line %h) or none",
+                           what, counters.corrected_ctrl, counters.uncorrectable_ctrl, counters.tag_errors,
+                           counters.err_info, counters.err_line, syndrome, bus_of(target), line[31:0]));
+          if (applied && double_flip) begin
+            count_uncorrectable_ctrl = counted(count_uncorrectable_ctrl, 1);
+            capture_error(UNCORRECTABLE, bus_of(target), 0, syndrome, line);
+          end else if (applied) begin
+            count_corrected_ctrl = counted(count_corrected_ctrl, 1);
+            capture_error(CORRECTED, bus_of(target), 0, syndrome, line);
+          end
+        end
+        if (applied)
+          $display("%s: carried out", what);
+        else
+          $display("%s: not carried out", what);
+        check_counters(what, target != TARGET_EAST);
+
+        read_status(status);
+        if (status[STATUS_INJ_BUSY])
+          fail($sformatf("%s: INJ_BUSY is 1 after the traffic", what));
+        if (fatal)
+          reset_after_fatal(what);
+      end
+
+      if (checking && request_bit_changes == changes)
+        fail("the request check judged no change of the injection bits");
+    endtask
+
     // Random traffic
 
     task test_random();
diff -ruN a/tb/tb_pkg.sv b/tb/tb_pkg.sv
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -247,6 +247,14 @@
   line_t east_flip_line;                   // W event whose eastbound word 1 is hit
   logic [43:0] east_flip_mask;             // {check[7:0], data[35:0]} of that word
 
+  // Request bits check
+
+  // Kept by kokopu_pfp_request_check, which is bound into error_log, so that a run can tell that
+  // the check is in place and has judged some changes.
+  bit request_check_bound;
+  longint unsigned request_bit_changes;
+  longint unsigned hclk_stretch_ps;        // taken by the next low phase of hclk
+
   // Host write driver
 
   typedef struct {
--- a/design.json
+++ b/design.json
@@ -74,5 +74,5 @@
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=tag_errors,ack_hold_command,ack_hold_inject,ack_hold_tag_inject,idle"
+      "+test=tag_errors,ack_hold_command,ack_hold_inject,ack_hold_tag_inject,hclk_reset_command,hclk_reset_inject,idle"
     ]
   },
