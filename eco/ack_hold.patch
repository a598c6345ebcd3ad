diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "kokopu_pfp",
   "files": [
-    "build/eco3/src/rtl/hsiao_pkg.sv",
-    "build/eco3/src/rtl/ahb_slave.sv",
-    "build/eco3/src/rtl/clock_gate.sv",
-    "build/eco3/src/rtl/drain.sv",
-    "build/eco3/src/rtl/ecc_decoder.sv",
-    "build/eco3/src/rtl/ecc_encoder.sv",
-    "build/eco3/src/rtl/error_log.sv",
-    "build/eco3/src/rtl/host_write_port.sv",
-    "build/eco3/src/rtl/kokopu_pfp.sv",
-    "build/eco3/src/rtl/metadata_cache.sv",
-    "build/eco3/src/rtl/metadata_port.sv",
-    "build/eco3/src/rtl/op_queue.sv",
-    "build/eco3/src/rtl/phy_read_capture.sv",
-    "build/eco3/src/rtl/read_path.sv",
-    "build/eco3/src/rtl/register_file.sv",
-    "build/eco3/src/rtl/reset_sync.sv",
-    "build/eco3/src/rtl/return_buffer.sv",
-    "build/eco3/src/rtl/sram_2p_128x64.sv",
-    "build/eco3/src/rtl/sync_2ff.sv",
-    "build/eco3/src/rtl/write_queue.sv",
-    "build/eco3/src/rtl/ddr5_phy.sv"
+    "build/eco21/src/rtl/hsiao_pkg.sv",
+    "build/eco21/src/rtl/ahb_slave.sv",
+    "build/eco21/src/rtl/clock_gate.sv",
+    "build/eco21/src/rtl/drain.sv",
+    "build/eco21/src/rtl/ecc_decoder.sv",
+    "build/eco21/src/rtl/ecc_encoder.sv",
+    "build/eco21/src/rtl/error_log.sv",
+    "build/eco21/src/rtl/host_write_port.sv",
+    "build/eco21/src/rtl/kokopu_pfp.sv",
+    "build/eco21/src/rtl/metadata_cache.sv",
+    "build/eco21/src/rtl/metadata_port.sv",
+    "build/eco21/src/rtl/op_queue.sv",
+    "build/eco21/src/rtl/phy_read_capture.sv",
+    "build/eco21/src/rtl/read_path.sv",
+    "build/eco21/src/rtl/register_file.sv",
+    "build/eco21/src/rtl/reset_sync.sv",
+    "build/eco21/src/rtl/return_buffer.sv",
+    "build/eco21/src/rtl/sram_2p_128x64.sv",
+    "build/eco21/src/rtl/sync_2ff.sv",
+    "build/eco21/src/rtl/write_queue.sv",
+    "build/eco21/src/rtl/ddr5_phy.sv"
   ],
   "inc": [],
   "clocks": [
@@ -51,9 +51,9 @@
   "bench": {
     "top": "kokopu_pfp_tb",
     "files": [
-      "build/eco3/src/tb/tb_pkg.sv",
-      "build/eco3/src/tb/kokopu_pfp_tests.sv",
-      "build/eco3/src/tb/kokopu_pfp_tb.sv"
+      "build/eco21/src/tb/tb_pkg.sv",
+      "build/eco21/src/tb/kokopu_pfp_tests.sv",
+      "build/eco21/src/tb/kokopu_pfp_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -73,7 +73,7 @@
       "+test=ahb",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=tag_errors"
+      "+test=tag_errors,ack_hold_command,ack_hold_inject,ack_hold_tag_inject"
     ]
   },
   "spec": "doc/specification.rst",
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
@@ -499,7 +501,10 @@
     if (reset) begin
       inject_armed_q <= 1'b0;
       inject_start_q <= 1'b0;
-      inject_ack_q   <= 1'b0;
+      // Held through a clk reset while the request stays up, as the command's.
+      // A flip that the site reports done at the reset's first edge is taken
+      // as carried out too, or the request would arm it again after the reset.
+      inject_ack_q   <= (inject_ack_q || (inject_armed_q && inject_applied)) && inject_request_sync;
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
diff -ruN a/tb/kokopu_pfp_tb.sv b/tb/kokopu_pfp_tb.sv
--- a/tb/kokopu_pfp_tb.sv
+++ b/tb/kokopu_pfp_tb.sv
@@ -480,6 +480,8 @@
           response.data = ahb_hrdata;
           response.error = ahb_hresp === 1'b1;
           response.waits = ahb_waits;
+          ahb_data_end_cycle = cycle;
+          ahb_data_end_hcycle = hcycle;
           if (judged && !hclk_quiet(hc)) begin
             if (response.error && !ahb_error_seen)
               fail("AHB ERROR response without its first cycle");
@@ -543,6 +545,30 @@
   int unsigned seed;
   longint unsigned cycle_limit;
 
+  task automatic run_test(input string name);
+    cycle_limit = cycle + 400000;
+    case (name)
+      "workload": tests.test_workload();
+      "ecc": tests.test_ecc();
+      "control_errors": tests.test_control_errors();
+      "poison": tests.test_poison();
+      "metadata": tests.test_metadata();
+      "backpressure": tests.test_backpressure();
+      "clk_reset": tests.test_clk_reset();
+      "stale_fill": tests.test_stale_fill();
+      "ahb": tests.test_ahb();
+      "random": tests.test_random();
+      "tag_errors": tests.test_tag_errors();
+      "ack_hold_command": tests.test_ack_hold_command();
+      "ack_hold_inject": tests.test_ack_hold_inject();
+      "ack_hold_tag_inject": tests.test_ack_hold_tag_inject();
+      // only with tb/kokopu_pfp_inside.sv compiled in
+      "counter_saturation": tests.test_counter_saturation();
+      "east_word": tests.test_east_word();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     start_state();
     if (!$value$plusargs("test=%s", test_name))
@@ -591,23 +617,16 @@
     checks_on = 1'b1;
     tests.start();
     $display("test %s seed %0d", test_name, seed);
-    case (test_name)
-      "workload": tests.test_workload();
-      "ecc": tests.test_ecc();
-      "control_errors": tests.test_control_errors();
-      "poison": tests.test_poison();
-      "metadata": tests.test_metadata();
-      "backpressure": tests.test_backpressure();
-      "clk_reset": tests.test_clk_reset();
-      "stale_fill": tests.test_stale_fill();
-      "ahb": tests.test_ahb();
-      "random": tests.test_random();
-      "tag_errors": tests.test_tag_errors();
-      // only with tb/kokopu_pfp_inside.sv compiled in
-      "counter_saturation": tests.test_counter_saturation();
-      "east_word": tests.test_east_word();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // +test may name several runs, separated by commas, which then run in turn
+    begin
+      int first;
+      first = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          run_test(test_name.substr(first, i - 1));
+          first = i + 1;
+        end
+    end
     $display("cycles %0d, writes %0d, reads %0d, epochs %0d, updates %0d, fills %0d", cycle, writes_crossed,
              reads_delivered, epochs_reported, updates_taken, fills_sent);
     if (errors > 0)
diff -ruN a/tb/kokopu_pfp_tests.sv b/tb/kokopu_pfp_tests.sv
--- a/tb/kokopu_pfp_tests.sv
+++ b/tb/kokopu_pfp_tests.sv
@@ -1935,7 +1935,7 @@
       bit applied;
 
       calibrate(line_of(31'h7FFF_0000, 0));
-      expect_register(REG_ID, ID_VALUE, "ID of revision 0x02");
+      expect_register(REG_ID, ID_VALUE, "ID");
 
       // TARGET 3 and 5 to 7 arm nothing
       unarmed = '{TARGET_NONE, 5, 6, 7};
@@ -2236,6 +2236,547 @@
       expect_register(REG_TAG_ERRORS, 32'd0, "TAG_ERRORS copied after the clk reset");
     endtask
 
+    // Acknowledges held through a clk reset
+
+    // rst_n low for length edges, so that the clk logic is first reset at edge first (A + 2)
+    task clk_reset_at(input longint unsigned first, input int unsigned length);
+      clk_reset_from = first - 3;
+      clk_reset_until = clk_reset_from + length;
+      reset_a[0] = reset_a[1];
+      reset_r[0] = reset_r[1];
+      reset_a[1] = clk_reset_from + 1;
+      reset_r[1] = clk_reset_until + 1;
+    endtask
+
+    // The same for hresetn, with the hclk logic first reset at hclk edge first (HA + 2)
+    task hclk_reset_at(input longint unsigned first, input int unsigned length);
+      hclk_reset_from = first - 3;
+      hclk_reset_until = hclk_reset_from + length;
+      hreset_a[0] = hreset_a[1];
+      hreset_h[0] = hreset_h[1];
+      hreset_a[1] = hclk_reset_from + 1;
+      hreset_h[1] = hclk_reset_until + 1;
+    endtask
+
+    // Waits out a clk reset set by clk_reset_at and checks the first cycles after it
+    task finish_clk_reset();
+      while (cycle < reset_r[1])
+        tick();
+      clk_domain_lost();
+      check_phy_release();
+      check_first_write_after_reset();
+    endtask
+
+    // A write every third cycle and a read every sixth, so that the write queue stays short
+    task clean_traffic(input entry_t base, input int lines);
+      for (int i = 0; i < lines; i++) begin
+        write_line(line_of(base + entry_t'(random_below(16)), random_below(8)), random_line_data(), 1'b0, i % 8 == 7,
+                   cycle + 3 * i);
+        if (i % 2 == 0)
+          read_line(line_of(base + entry_t'(random_below(16)), random_below(8)), '0, cycle + 3 * i);
+      end
+    endtask
+
+    // Corrected codewords counted before a command: two go into a held copy and a third follows, so
+    // that the copy of the command differs from the stale one and from one taken after a clk reset
+    task count_before_command(input line_t line, output int unsigned count);
+      counters_t counters;
+      read_line(line, util::flip_bit(1, 4) | util::flip_bit(6, 30));
+      wait_quiet("errors counted before the command");
+      snapshot(counters);
+      read_line(line, util::flip_bit(3, 11));
+      wait_quiet("errors counted before the command");
+      count = count_corrected_cw;
+    endtask
+
+    // Step of a handshake that the first reset edge falls on, k edges after the first clk edge that
+    // follows the write's data phase. The request takes two synchronizer edges and one more for a late
+    // resolution, and the acknowledge three hclk edges back.
+    function string command_step(input int k);
+      if (k <= 1)
+        return "request not yet seen";
+      if (k == 2)
+        return "request seen";
+      if (k == 3)
+        return "command carried out";
+      if (real'(k - 3) * period_ns < 3.0 * 2.5)
+        return "acknowledge on its way";
+      return "acknowledge seen on hclk";
+    endfunction
+
+    // The held copy after a SNAPSHOT and CLEAR whose request met a clk reset. From the synchronizer
+    // depths, the command is carried out before the reset when the first reset edge is 4 or more
+    // edges after the first clk edge that follows the data phase, and after it when 2 or fewer.
+    task judge_command(input int k, input int unsigned earlier, input string what);
+      logic [31:0] status;
+      logic [31:0] value;
+      wait_command_done(what);
+      read_status(status);
+      if (!status[STATUS_SNAP_VALID])
+        fail($sformatf("%s: SNAP_VALID is 0 after the command", what));
+      reg_read(REG_CORR_CW, value);
+      $display("%s: first reset edge at n + %0d (%s), carried out %s the reset", what, k, command_step(k),
+               value == earlier ? "before" : "after");
+      if (value == earlier - 1)
+        fail($sformatf("%s, first reset edge at n + %0d (%s): the snapshot still holds the copy from before the command",
+                       what, k, command_step(k)));
+      else if (k >= 4 && value != earlier)
+        fail($sformatf("%s, first reset edge at n + %0d (%s): the snapshot holds CORR_CW %0d, expected %0d from before the reset, so the command ran again after it",
+                       what, k, command_step(k), value, earlier));
+      else if (k <= 2 && value != 0)
+        fail($sformatf("%s, first reset edge at n + %0d (%s): the snapshot holds CORR_CW %0d, expected 0 from after the reset",
+                       what, k, command_step(k), value));
+      else if (value != 0 && value != earlier)
+        fail($sformatf("%s, first reset edge at n + %0d: the snapshot holds CORR_CW %0d, expected 0 or %0d", what, k,
+                       value, earlier));
+    endtask
+
+    // Injection of check bit 6 into the address word of a line written into the write queue
+    localparam logic [31:0] INJECT_ADDRESS_WORD = 32'h8002_0046;
+
+    // Whether the flip was applied before a clk reset whose first edge is first: 1 when a write taken
+    // two hclk cycles or more after the INJECT data phase had its address word written into the queue
+    // (two edges after its transfer) before that edge, 0 when no write after the data phase had, and
+    // -1 when the ports cannot tell. taken_at returns the transfer cycle of the first write of case 1.
+    function int flip_state(input longint unsigned marker, input longint unsigned n, input longint unsigned first,
+                            output longint unsigned taken_at);
+      longint unsigned armed;
+      bit any;
+      armed = n + longint'($ceil(2.0 * 2.5 / period_ns));
+      any = 1'b0;
+      taken_at = 0;
+      for (longint unsigned i = marker; i < taken_cycles.size(); i++)
+        if (taken_cycles[i] + 3 <= first) begin
+          if (taken_cycles[i] >= armed) begin
+            taken_at = taken_cycles[i];
+            return 1;
+          end
+          if (taken_cycles[i] > n)
+            any = 1'b1;
+        end
+      return any && first >= n + 4 ? -1 : 0;
+    endfunction
+
+    function string inject_step(input int state, input int k, input longint unsigned first, input longint unsigned taken_at);
+      if (k <= 3)
+        return "request not yet armed";
+      if (state == 0)
+        return "armed, no word written";
+      if (state < 0)
+        return "armed, word may be written";
+      if (real'(first - taken_at - 3) * period_ns < 3.0 * 2.5)
+        return $sformatf("flip written %0d edges before, acknowledge on its way", first - taken_at - 2);
+      return $sformatf("flip written %0d edges before, acknowledge seen on hclk", first - taken_at - 2);
+    endfunction
+
+    // Flips after a clk reset, judged from what the ports tell of the flip before it
+    task judge_injection(input longint unsigned marker, input longint unsigned n, input longint unsigned first,
+                         input string what);
+      longint unsigned taken_at;
+      int state;
+      int k;
+      string step;
+      k = int'(first) - int'(n);
+      state = flip_state(marker, n, first, taken_at);
+      step = inject_step(state, k, first, taken_at);
+      $display("%s: first reset edge at n + %0d (%s)", what, k, step);
+      judge_flips(state < 0 ? -1 : 1 - state, $sformatf("%s, first reset edge at n + %0d (%s)", what, k, step));
+    endtask
+
+    // Flips counted since the last clear, against the expected number (-1 for either 0 or 1)
+    task judge_flips(input int expected, input string what);
+      counters_t counters;
+      logic [31:0] status;
+      wait_quiet(what);
+      read_status(status);
+      if (status[STATUS_INJ_BUSY])
+        fail($sformatf("%s: INJ_BUSY still 1 after the traffic", what));
+      snapshot(counters, 1'b1);
+      clear_counts();
+      if (expected >= 0 && counters.corrected_ctrl != expected)
+        fail($sformatf("%s: %0d flips counted after the reset, expected %0d", what, counters.corrected_ctrl, expected));
+      else if (counters.corrected_ctrl > 1)
+        fail($sformatf("%s: %0d flips counted, expected at most 1", what, counters.corrected_ctrl));
+      if (counters.corrected_ctrl == 1 && counters.err_info != {8'd0, util::flip_syndrome(70), 4'h3, 4'h1, 8'h00} &&
+          counters.err_info[23:8] != {util::flip_syndrome(70), 4'h3, 4'h1})
+        fail($sformatf("%s: ERR_INFO is %h after one address word flip", what, counters.err_info));
+      if (counters.corrected_cw != count_corrected_cw || counters.uncorrectable_ctrl != 0)
+        fail($sformatf("%s: CORR_CW %0d, UNCORR_CTRL %0d besides the flip", what, counters.corrected_cw,
+                       counters.uncorrectable_ctrl));
+    endtask
+
+    // A clk reset swept over a SNAPSHOT and CLEAR in mid-traffic, from before the request is seen to
+    // after its acknowledge has reached hclk
+    task command_clk_resets(input entry_t base, input int length);
+      int unsigned earlier;
+      longint unsigned first;
+      int k;
+      string what;
+      for (int delay = 4; delay <= 28; delay++) begin
+        what = $sformatf("command, clk reset %0d edges after the write starts", delay);
+        count_before_command(line_of(base + 20, delay % 8), earlier);
+        clean_traffic(base, 120);
+        tick(10 + random_below(4));
+        htick();
+        first = cycle + delay;
+        clk_reset_at(first, length);
+        reg_write(REG_COMMAND, 32'd3);
+        k = int'(first) - int'(ahb_data_end_cycle);
+        finish_clk_reset();
+        judge_command(k, earlier, what);
+        wait_quiet(what);
+        check_counters(what);
+      end
+    endtask
+
+    task inject_clk_resets(input entry_t base, input int length);
+      longint unsigned first;
+      longint unsigned marker;
+      string what;
+      for (int delay = 4; delay <= 36; delay++) begin
+        what = $sformatf("injection, clk reset %0d edges after the write starts", delay);
+        clear_counters();
+        clean_traffic(base, 120);
+        tick(10 + random_below(4));
+        htick();
+        first = cycle + delay;
+        clk_reset_at(first, length);
+        marker = taken_cycles.size();
+        reg_write(REG_INJECT, INJECT_ADDRESS_WORD);
+        finish_clk_reset();
+        judge_injection(marker, ahb_data_end_cycle, first, what);
+      end
+    endtask
+
+    // A request written at every hclk cycle from before a long clk reset to its end
+    task command_during_reset(input entry_t base, input int length);
+      int unsigned earlier;
+      longint unsigned first;
+      logic [31:0] unused;
+      bit error;
+      int k;
+      string what;
+      for (int offset = 0; offset * 2.5 < (30 + length) * period_ns; offset++) begin
+        what = $sformatf("command written %0d hclk cycles into the sweep over a %0d-edge clk reset", offset, length);
+        count_before_command(line_of(base + 21, offset % 8), earlier);
+        clean_traffic(base, 120);
+        tick(10);
+        htick();
+        first = cycle + 30;
+        clk_reset_at(first, length);
+        fork
+          ahb_access(1'b1, REG_COMMAND, 32'd3, unused, error, 3'd2, 2'b10, hcycle + offset);
+          finish_clk_reset();
+        join
+        k = int'(first) - int'(ahb_data_end_cycle);
+        judge_command(k, earlier, what);
+        wait_quiet(what);
+        check_counters(what);
+      end
+    endtask
+
+    // One write carries the flip, with reads around it, and the clk reset is swept back over the edges
+    // that follow its transfer: the acknowledge on its way to hclk, then the queue entry
+    task inject_word_resets(input entry_t base, input int length);
+      longint unsigned first;
+      longint unsigned marker;
+      longint unsigned due;
+      string what;
+      for (int delay = 16; delay >= 1; delay--) begin
+        what = $sformatf("injection, clk reset %0d edges after the flipped write is due", delay);
+        clear_counters();
+        for (int i = 0; i < 24; i++)
+          read_line(line_of(base + entry_t'(random_below(16)), random_below(8)), '0, cycle + 2 * i);
+        tick(4);
+        marker = taken_cycles.size();
+        reg_write(REG_INJECT, INJECT_ADDRESS_WORD);
+        due = ahb_data_end_cycle + 9;
+        write_line(line_of(base + 24, delay % 8), random_line_data(), 1'b0, 1'b0, due);
+        first = due + delay;
+        clk_reset_at(first, length);
+        write_line(line_of(base + 25, delay % 8), random_line_data(), 1'b0, 1'b0, first + 4);
+        finish_clk_reset();
+        if (taken_cycles.size() > marker)
+          $display("%s: taken in cycle %0d, first reset edge %0d", what, taken_cycles[marker], first);
+        judge_injection(marker, ahb_data_end_cycle, first, what);
+      end
+    endtask
+
+    task inject_during_reset(input entry_t base, input int length);
+      longint unsigned first;
+      longint unsigned marker;
+      logic [31:0] unused;
+      bit error;
+      string what;
+      for (int offset = 0; offset * 2.5 < (30 + length) * period_ns; offset++) begin
+        what = $sformatf("injection written %0d hclk cycles into the sweep over a %0d-edge clk reset", offset, length);
+        clear_counters();
+        clean_traffic(base, 120);
+        tick(10);
+        htick();
+        first = cycle + 30;
+        clk_reset_at(first, length);
+        marker = taken_cycles.size();
+        fork
+          ahb_access(1'b1, REG_INJECT, INJECT_ADDRESS_WORD, unused, error, 3'd2, 2'b10, hcycle + offset);
+          finish_clk_reset();
+        join
+        judge_injection(marker, ahb_data_end_cycle, first, what);
+      end
+    endtask
+
+    // An hclk reset swept over the handshake. The request is dropped at the first hclk reset edge, so
+    // the clk domain carries the command out once or not at all. The first access after the reset,
+    // in cycle H + 1, is a snapshot that shows which.
+    task command_hclk_resets(input entry_t base, input int length);
+      int unsigned earlier;
+      longint unsigned first;
+      logic [31:0] unused;
+      logic [31:0] value;
+      logic [31:0] status;
+      bit error;
+      int k;
+      string what;
+      for (int delay = 4; delay <= 14; delay++) begin
+        what = $sformatf("command, %0d-cycle hclk reset %0d hclk edges into the sweep", length, delay);
+        count_before_command(line_of(base + 22, delay % 8), earlier);
+        clean_traffic(base, 60);
+        tick(10);
+        htick();
+        first = hcycle + delay;
+        hclk_reset_at(first, length);
+        ahb_access(1'b1, REG_COMMAND, 32'd3, unused, error, 3'd2, 2'b10, hcycle + 3);
+        k = int'(first) - int'(ahb_data_end_hcycle);
+        while (hcycle < hreset_h[1])
+          htick();
+        ahb_access(1'b1, REG_COMMAND, 32'd1, unused, error, 3'd2, 2'b10, hreset_h[1] + 1);
+        if (error)
+          fail($sformatf("%s: COMMAND written in cycle H + 1 got ERROR", what));
+        wait_command_done(what);
+        read_status(status);
+        if (!status[STATUS_SNAP_VALID])
+          fail($sformatf("%s: SNAP_VALID is 0 after the snapshot written in cycle H + 1", what));
+        reg_read(REG_CORR_CW, value);
+        $display("%s: first hclk reset edge at W + %0d, the clear %s carried out", what, k,
+                 value == 0 ? "was" : "was not");
+        if (k >= 2 && value != 0)
+          fail($sformatf("%s, first hclk reset edge at W + %0d: CORR_CW is %0d, so the clear was lost", what, k, value));
+        else if (k <= 0 && value != earlier)
+          fail($sformatf("%s, first hclk reset edge at W + %0d: CORR_CW is %0d, expected %0d, as the write came in reset",
+                         what, k, value, earlier));
+        else if (value != 0 && value != earlier)
+          fail($sformatf("%s: CORR_CW is %0d, expected 0 or %0d", what, value, earlier));
+        if (value == 0)
+          clear_counts();
+        wait_quiet(what);
+        check_counters(what);
+      end
+    endtask
+
+    task inject_hclk_resets(input entry_t base, input int length);
+      longint unsigned first;
+      logic [31:0] value;
+      logic [31:0] unused;
+      bit error;
+      int k;
+      string what;
+      for (int delay = 4; delay <= 14; delay++) begin
+        what = $sformatf("injection, %0d-cycle hclk reset %0d hclk edges into the sweep", length, delay);
+        clear_counters();
+        clean_traffic(base, 60);
+        tick(10);
+        htick();
+        first = hcycle + delay;
+        hclk_reset_at(first, length);
+        ahb_access(1'b1, REG_INJECT, INJECT_ADDRESS_WORD, unused, error, 3'd2, 2'b10, hcycle + 3);
+        k = int'(first) - int'(ahb_data_end_hcycle);
+        while (hcycle < hreset_h[1])
+          htick();
+        ahb_access(1'b0, REG_INJECT, '0, value, error, 3'd2, 2'b10, hreset_h[1] + 1);
+        if (error || value[30:0] !== 31'd0)
+          fail($sformatf("%s: INJECT read in cycle H + 1 gave %h", what, value));
+        for (int i = 0; i < 8; i++)
+          write_line(line_of(base + 23, i), random_line_data());
+        $display("%s: first hclk reset edge at W + %0d", what, k);
+        judge_flips(k >= 2 ? 1 : (k <= 0 ? 0 : -1), $sformatf("%s, first hclk reset edge at W + %0d", what, k));
+      end
+    endtask
+
+    // A clk reset in the acknowledge's way, and an hclk reset inside it. The request falls, so the
+    // held acknowledge must fall too, and a COMMAND written in cycle H + 1 is carried out once after
+    // the clk reset, with a copy of the counters as they are then.
+    task command_both_resets(input entry_t base);
+      int unsigned earlier;
+      longint unsigned first;
+      logic [31:0] unused;
+      logic [31:0] value;
+      logic [31:0] status;
+      bit error;
+      string what;
+      for (int delay = 12; delay <= 20; delay += 4) begin
+        what = $sformatf("command, clk reset %0d edges after the write starts with an hclk reset inside it", delay);
+        count_before_command(line_of(base + 26, delay % 8), earlier);
+        htick();
+        first = cycle + delay;
+        clk_reset_at(first, 60);
+        write_line(line_of(base + 26, 7), random_line_data(), 1'b0, 1'b0, reset_r[1] + 2);
+        reg_write(REG_COMMAND, 32'd3);
+        fork
+          begin
+            while (cycle < first + 2)
+              tick();
+            hclk_reset(6);
+            ahb_access(1'b1, REG_COMMAND, 32'd1, unused, error, 3'd2, 2'b10, hreset_h[1] + 1);
+          end
+          finish_clk_reset();
+        join
+        wait_command_done(what);
+        read_status(status);
+        reg_read(REG_CORR_CW, value);
+        $display("%s: SNAP_VALID %b, CORR_CW %0d", what, status[STATUS_SNAP_VALID], value);
+        if (!status[STATUS_SNAP_VALID] || value != 0)
+          fail($sformatf("%s: SNAP_VALID %b and CORR_CW %0d after the COMMAND written in cycle H + 1, expected 1 and 0",
+                         what, status[STATUS_SNAP_VALID], value));
+        wait_quiet(what);
+        check_counters(what);
+      end
+    endtask
+
+    task inject_both_resets(input entry_t base);
+      longint unsigned due;
+      longint unsigned first;
+      logic [31:0] unused;
+      bit error;
+      string what;
+      for (int delay = 4; delay <= 12; delay += 4) begin
+        what = $sformatf("injection, clk reset %0d edges after the flipped write with an hclk reset inside it", delay);
+        clear_counters();
+        reg_write(REG_INJECT, INJECT_ADDRESS_WORD);
+        due = ahb_data_end_cycle + 9;
+        write_line(line_of(base + 27, delay % 8), random_line_data(), 1'b0, 1'b0, due);
+        first = due + delay;
+        clk_reset_at(first, 60);
+        write_line(line_of(base + 28, delay % 8), random_line_data(), 1'b0, 1'b0, first + 4);
+        fork
+          begin
+            while (cycle < first + 2)
+              tick();
+            hclk_reset(6);
+            ahb_access(1'b1, REG_INJECT, INJECT_ADDRESS_WORD, unused, error, 3'd2, 2'b10, hreset_h[1] + 1);
+          end
+          finish_clk_reset();
+        join
+        for (int i = 0; i < 4; i++)
+          write_line(line_of(base + 29, i), random_line_data());
+        judge_flips(1, what);
+      end
+    endtask
+
+    task test_ack_hold_command();
+      entry_t base;
+      base = 31'h000A_0000;
+      calibrate(line_of(31'h7FFF_0000, 0));
+      command_clk_resets(base, 4);
+      command_clk_resets(base, 9);
+      command_during_reset(base, 48);
+      command_hclk_resets(base, 4);
+      command_hclk_resets(base, 6);
+      command_both_resets(base);
+    endtask
+
+    task test_ack_hold_inject();
+      entry_t base;
+      base = 31'h000B_0000;
+      calibrate(line_of(31'h7FFF_0000, 0));
+      inject_word_resets(base, 4);
+      inject_clk_resets(base, 4);
+      inject_clk_resets(base, 9);
+      inject_during_reset(base, 48);
+      inject_hclk_resets(base, 4);
+      inject_hclk_resets(base, 6);
+      inject_both_resets(base);
+    endtask
+
+    // Design review T8: an hclk reset leaves a tag injection armed on clk, and an INJECT written after
+    // it ends with the old flip. Bit 40 is not stored, so the old flip installs a clean word, and bit 3
+    // of the later INJECT would make it bad.
+    task test_ack_hold_tag_inject();
+      logic [31:0] unused;
+      logic [31:0] status;
+      bit error;
+      int mark;
+      longint unsigned requests;
+      longint unsigned sent;
+      longint unsigned first;
+      bit taken;
+      bit flipped;
+      int k;
+      string what;
+
+      calibrate(line_of(31'h7FFF_0000, 0));
+      clear_counters();
+
+      inject(TARGET_TAG, 40);
+      hclk_reset(6);
+      ahb_access(1'b1, REG_INJECT, 32'h8004_0003, unused, error, 3'd2, 2'b10, hreset_h[1] + 1);
+      read_status(status);
+      if (!status[STATUS_INJ_BUSY])
+        fail("INJ_BUSY is 0 after an INJECT written behind an injection left armed on clk");
+      install_entry(tag_entry(100), "install behind the hclk reset");
+      expect_injection_applied("INJECT written after the hclk reset");
+      mark = md_requests.size();
+      write_line(line_of(tag_entry(100), 1), random_line_data());
+      wait_quiet("write after the old flip");
+      expect_requests("write after the old flip", mark, "");
+      install_entry(tag_entry(101), "second install after the hclk reset");
+      mark = md_requests.size();
+      write_line(line_of(tag_entry(101), 1), random_line_data());
+      wait_quiet("write after the second install");
+      expect_requests("write after the second install", mark, "");
+      check_counters("T8, no flip of bit 3");
+
+      // Then the clk reset that the interface asks for, swept over the install and its acknowledge
+      for (int delay = 0; delay <= 16; delay++) begin
+        what = $sformatf("T8, clk reset %0d edges after the fill is due", delay);
+        inject(TARGET_TAG, 40);
+        hclk_reset(6);
+        ahb_access(1'b1, REG_INJECT, 32'h8004_0003, unused, error, 3'd2, 2'b10, hreset_h[1] + 1);
+        htick(4);
+        requests = fill_requests_taken;
+        sent = fills_sent;
+        read_line(line_of(tag_entry(110, delay), 0));
+        wait_fill_request(requests);
+        first = fills[fills.size() - 1].due + delay;
+        clk_reset_at(first, 4);
+        write_line(line_of(tag_entry(121), delay % 8), random_line_data(), 1'b0, 1'b0, reset_r[1] + 2);
+        finish_clk_reset();
+        taken = fills_sent > sent;
+        k = int'(first) - int'(fill_taken_cycle);
+        tick(TAG_CLEAR_CYCLES);
+        install_entry(tag_entry(120, delay), $sformatf("%s, install after the reset", what));
+        mark = md_requests.size();
+        write_line(line_of(tag_entry(120, delay), 1), random_line_data());
+        wait_quiet(what);
+        flipped = requests_since(mark) != "";
+        $display("%s: fill %s, the install after the reset %s bit 3", what,
+                 taken ? $sformatf("taken %0d edges before the first reset edge", k) : "not taken",
+                 flipped ? "carried" : "did not carry");
+        if (!taken && !flipped)
+          fail($sformatf("%s: the fill was not taken before the reset, and no install after it carried the INJECT written after the hclk reset",
+                         what));
+        if (taken && k >= 6 && flipped)
+          fail($sformatf("%s: the fill was taken %0d edges before the first reset edge, and the INJECT written after the hclk reset flipped the install after the reset as well",
+                         what, k));
+        if (flipped)
+          count_tag_errors++;
+        read_status(status);
+        if (status[STATUS_INJ_BUSY])
+          fail($sformatf("%s: INJ_BUSY still 1", what));
+        check_counters(what);
+        clear_counters();
+      end
+    endtask
+
     // Random traffic
 
     task test_random();
diff -ruN a/tb/tb_pkg.sv b/tb/tb_pkg.sv
--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -45,7 +45,7 @@
   localparam logic [11:0] REG_TAG_ERRORS = 12'h030;
   localparam logic [11:0] REG_UNMAPPED = 12'h034;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B50_0208;
+  localparam logic [31:0] ID_VALUE = 32'h4B50_0308;
 
   localparam int STATUS_FATAL = 0;
   localparam int STATUS_SNAP_BUSY = 1;
@@ -350,6 +350,10 @@
   ahb_request_t ahb_requests[$];
   ahb_response_t ahb_responses[$];
 
+  // At the hclk edge that ends the latest data phase: the next clk edge and that hclk edge
+  longint unsigned ahb_data_end_cycle;
+  longint unsigned ahb_data_end_hcycle;
+
   // Poison reference in PHY pin order
 
   logic [63:0] md_store [entry_t];          // scheduler's metadata store
