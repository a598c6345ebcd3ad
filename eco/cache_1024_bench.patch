diff -ruN a/tb/kokopu_pfp_tb.sv b/tb/kokopu_pfp_tb.sv
--- a/tb/kokopu_pfp_tb.sv	2026-12-22 20:52:51.725853788 +0000
+++ b/tb/kokopu_pfp_tb.sv	2026-12-23 05:54:26.935137278 +0000
@@ -563,6 +563,12 @@
       "ack_hold_inject": tests.test_ack_hold_inject();
       "ack_hold_tag_inject": tests.test_ack_hold_tag_inject();
       "idle": tests.test_idle();
+      "cache_warm": tests.test_cache_warm();
+      "bank_updates": tests.test_bank_updates();
+      "bank_fill_race": tests.test_bank_fill_race();
+      "bank_victims": tests.test_bank_victims();
+      "bank_tag_errors": tests.test_bank_tag_errors();
+      "bank_resets": tests.test_bank_resets();
       // only with tb/kokopu_pfp_inside.sv compiled in
       "counter_saturation": tests.test_counter_saturation();
       "east_word": tests.test_east_word();
diff -ruN a/tb/kokopu_pfp_tests.sv b/tb/kokopu_pfp_tests.sv
--- a/tb/kokopu_pfp_tests.sv	2026-12-22 20:52:51.726217720 +0000
+++ b/tb/kokopu_pfp_tests.sv	2026-12-23 05:59:06.077683864 +0000
@@ -1713,6 +1713,7 @@
         fail($sformatf("STATUS reads %h after reset, expected 00000010", status));
       expect_register(REG_COMMAND, 32'd0, "COMMAND");
       expect_register(REG_INJECT, 32'd0, "INJECT");
+      expect_register(REG_MD_ENTRIES, MD_ENTRIES, "MD_ENTRIES");
       for (logic [11:0] address = REG_CORR_CW; address <= REG_TAG_ERRORS; address += 4)
         expect_register(address, 32'd0, "snapshot register before a snapshot");
 
@@ -1731,7 +1732,9 @@
       reg_write(REG_CORR_CW, 32'hFFFF_FFFF);
       reg_write(REG_ERR_INFO, 32'hFFFF_FFFF);
       reg_write(REG_TAG_ERRORS, 32'hFFFF_FFFF);
+      reg_write(REG_MD_ENTRIES, 32'hFFFF_FFFF);
       expect_register(REG_ID, ID_VALUE, "ID after a write");
+      expect_register(REG_MD_ENTRIES, MD_ENTRIES, "MD_ENTRIES after a write");
       expect_register(REG_CORR_CW, 32'd0, "CORR_CW after a write");
       expect_register(REG_TAG_ERRORS, 32'd0, "TAG_ERRORS after a write");
       read_status(status);
@@ -1830,6 +1833,7 @@
         ahb_access(1'b0, REG_ID, '0, value, error, 3'd2, 2'b10, hreset_h[1] + 1);
         if (error || value !== ID_VALUE)
           fail($sformatf("ID read in cycle H + 1 gave %h", value));
+        expect_register(REG_MD_ENTRIES, MD_ENTRIES, "MD_ENTRIES after the hclk reset");
         expect_register(REG_INJECT, 32'd0, "INJECT after the hclk reset");
         read_status(status);
         if (status != 32'h0000_0010)
@@ -2053,8 +2057,8 @@
       mark = md_requests.size();
       expected = "";
       foreach (bad_sets[i]) begin
-        read_line(line_of(bad_sets[i] + entry_t'(1 << 7), 4));
-        expected = {expected, fill_text(bad_sets[i] + entry_t'(1 << 7))};
+        read_line(line_of(bad_sets[i] + entry_t'(SETS), 4));
+        expected = {expected, fill_text(bad_sets[i] + entry_t'(SETS))};
       end
       wait_quiet("reads for other entries of the sets");
       count_tag_errors += bad_sets.size();
@@ -2065,7 +2069,7 @@
       expected = "";
       foreach (bad_sets[i]) begin
         write_line(line_of(bad_sets[i], 6), random_line_data());
-        read_line(line_of(bad_sets[i] + entry_t'(1 << 7), 4));
+        read_line(line_of(bad_sets[i] + entry_t'(SETS), 4));
         expected = {expected, update_text(line_of(bad_sets[i], 6), 1'b0)};
       end
       foreach (clean_sets[i])
@@ -2868,6 +2872,554 @@
       phy_write_delay = 4;
     endtask
 
+    // Metadata cache of 1,024 entries in two banks
+
+    // Empty cache with the victim pointer at 0. The hclk reset ahead of the clk one withdraws any
+    // tag injection that an earlier run left armed.
+    task restart_cache(input string what);
+      wait_quiet(what);
+      hclk_reset(6);
+      htick(2);
+      clk_reset(6);
+      check_phy_release();
+      while (cycle < reset_r[1] + 2 + TAG_CLEAR_CYCLES)
+        tick();
+    endtask
+
+    // Design review H6: two read passes over 1,024 consecutive entries aligned to 1,024, from a clk
+    // reset and its clear. Release 2.2 gets the ERROR response at MD_ENTRIES and misses again in the
+    // second pass, which +allow_fills lets it print without failing.
+    task test_cache_warm();
+      entry_t base;
+      logic [31:0] identity;
+      logic [31:0] value;
+      bit error;
+      bit allow_fills;
+      int entries;
+      int fills [2];
+      int first;
+      longint unsigned requests;
+      real rate;
+      real line_rate;
+
+      allow_fills = $test$plusargs("allow_fills");
+      base = 31'h000D_0000;
+      restart_cache("before the warm passes");
+
+      reg_read(REG_ID, identity);
+      line_rate = real'(identity[7:0]) / 8.0;
+      ahb_access(1'b0, REG_MD_ENTRIES, '0, value, error);
+      entries = error ? 0 : int'(value);
+      if (error)
+        $display("MD_ENTRIES (%h) got the ERROR response, so md_entries is printed as 0", REG_MD_ENTRIES);
+      $display("FIGURE md_entries %0d", entries);
+      if (error && !allow_fills)
+        fail("read of MD_ENTRIES got ERROR");
+      else if (!error && value !== MD_ENTRIES)
+        fail($sformatf("MD_ENTRIES reads %h, expected %h", value, MD_ENTRIES));
+
+      for (int pass = 0; pass < 2; pass++) begin
+        requests = fill_requests_taken;
+        first = int'(reads_delivered);
+        for (int i = 0; i < MD_ENTRIES; i++)
+          read_line(line_of(base + entry_t'(i), (i + 3 * pass) % 8));
+        wait_quiet($sformatf("warm pass %0d", pass), 80000);
+        fills[pass] = int'(fill_requests_taken - requests);
+      end
+      rate = rate_between(delivered_cycles, first + 64, first + MD_ENTRIES - 1);
+      $display("FIGURE md_fills_warm %0d", fills[1]);
+      $display("warm passes over %0d entries: %0d and %0d fill requests, the second at %0.3f lines a cycle",
+               MD_ENTRIES, fills[0], fills[1], rate);
+
+      if (fills[0] != MD_ENTRIES)
+        fail($sformatf("the first pass took %0d fill requests, expected one for each of %0d entries", fills[0],
+                       MD_ENTRIES));
+      if (fills[1] != 0 && !allow_fills)
+        fail($sformatf("the second pass took %0d fill requests, expected none", fills[1]));
+      if (fills[1] == 0 && rate < 0.99 * line_rate)
+        fail($sformatf("the second pass ran at %0.3f lines a cycle", rate));
+    endtask
+
+    // Back-to-back updates
+
+    typedef struct {
+      line_t line;
+      bit poison;
+    } burst_write_t;
+
+    burst_write_t burst[$];
+
+    function void burst_write(input entry_t entry, input int index, input bit poison);
+      burst_write_t write;
+      write.line = line_of(entry, index);
+      write.poison = poison;
+      burst.push_back(write);
+    endfunction
+
+    // The writes of the burst cross the PHY pins one a cycle, and a read of every line they touched
+    // follows one a cycle, so the first reads take their words from the bypass. All entries are
+    // cached, so only a write that changes its line's poison sends an update.
+    task update_burst(input string what);
+      bit poison [line_t];
+      line_t touched [$];
+      string expected;
+      longint unsigned first_number;
+      longint unsigned last_number;
+      longint unsigned taken;
+      int mark;
+
+      mark = md_requests.size();
+      expected = "";
+      first_number = writes_ordered + 1;
+      foreach (burst[j]) begin
+        if (!poison.exists(burst[j].line)) begin
+          poison[burst[j].line] = poison_of(burst[j].line);
+          touched.push_back(burst[j].line);
+        end
+        if (burst[j].poison != poison[burst[j].line])
+          expected = {expected, update_text(burst[j].line, burst[j].poison)};
+        poison[burst[j].line] = burst[j].poison;
+        write_line(burst[j].line, random_line_data(), burst[j].poison);
+      end
+      last_number = writes_ordered;
+      wait_taken(last_number, taken);
+      foreach (touched[k])
+        read_at(touched[k], taken + write_offset + 1 + k);
+      wait_quiet(what);
+
+      if (crossed_by_number[last_number] - crossed_by_number[first_number] != last_number - first_number)
+        fail($sformatf("%s: the %0d writes did not cross the PHY pins in consecutive cycles", what,
+                       last_number - first_number + 1));
+      expect_requests(what, mark, expected);
+      burst.delete();
+    endtask
+
+    // Every line of cached entries, with no request
+    task read_cached(input entry_t entries [$], input string what);
+      int mark;
+      mark = md_requests.size();
+      foreach (entries[e])
+        for (int i = 0; i < 8; i++)
+          read_line(line_of(entries[e], i));
+      wait_quiet(what);
+      expect_requests(what, mark, "");
+    endtask
+
+    task test_bank_updates();
+      entry_t base;
+      entry_t low;
+      entry_t high;
+      entry_t last;
+      entry_t next;
+      int lines [7];
+      bit flags [7];
+
+      base = 31'h000E_0000;
+      low = base + 31'h005;
+      high = base + 31'h085;
+      last = base + 31'h07F;
+      next = base + 31'h080;
+      restart_cache("before the bank updates");
+      calibrate(line_of(31'h7FFF_0000, 0));
+
+      // EA 0x05 and 0x85 in way 1 of index 5 in both banks, as in design review H4
+      store_entry(low, 8'h00);
+      store_entry(high, 8'h00);
+      store_entry(last, 8'h5A);
+      store_entry(next, 8'hA5);
+      prime_entries(base + 31'h105, 2, 128);
+      prime_entries(low, 2, 128);
+      prime_entries(last, 2);
+
+      // Alternating between the banks every cycle. A bypass that matched the index alone would
+      // hand each op the other entry's word, and every second update would then be wrong.
+      burst_write(low, 2, 1'b1);
+      burst_write(high, 2, 1'b1);
+      burst_write(low, 3, 1'b1);
+      burst_write(high, 3, 1'b0);
+      burst_write(low, 2, 1'b0);
+      burst_write(high, 2, 1'b0);
+      burst_write(low, 3, 1'b0);
+      burst_write(high, 3, 1'b1);
+      update_burst("updates alternating between EA 05 and 85");
+
+      // One entry in bank 0, then in bank 1
+      lines = '{0, 0, 1, 0, 2, 1, 0};
+      flags = '{1, 1, 1, 0, 1, 1, 1};
+      foreach (lines[j])
+        burst_write(low, lines[j], flags[j]);
+      update_burst("back-to-back updates to EA 05 in bank 0");
+      foreach (lines[j])
+        burst_write(high, lines[j], !flags[j]);
+      update_burst("back-to-back updates to EA 85 in bank 1");
+
+      // Across the bank boundary
+      burst_write(last, 7, 1'b1);
+      burst_write(last, 7, 1'b1);
+      burst_write(next, 0, 1'b0);
+      burst_write(next, 0, 1'b0);
+      burst_write(last, 7, 1'b0);
+      burst_write(next, 0, 1'b1);
+      burst_write(last, 6, 1'b1);
+      burst_write(next, 7, 1'b1);
+      update_burst("updates across the bank boundary, EA 7F then 80");
+
+      // Random alternation over a few lines
+      for (int j = 0; j < 24; j++)
+        burst_write(j % 2 == 0 ? low : high, random_below(3), random_below(2) == 0);
+      update_burst("random updates alternating between EA 05 and 85");
+
+      read_cached('{base + 31'h105, base + 31'h185, low, high, last, next}, "entries after the updates");
+    endtask
+
+    // A fill against updates of its set
+
+    // The read misses in a set that holds a cached entry, and an update of that entry crosses the pins
+    // from two cycles ahead of the read to two behind it, so that one behind the miss is squashed and
+    // issued again after the install. A write to the missed entry behind the read must hit after the
+    // install, and the entry of the same index in the other bank takes an update as well.
+    task test_bank_fill_race();
+      entry_t base;
+      string what;
+      string expected;
+      int mark;
+      longint unsigned first_number;
+      longint unsigned taken;
+      longint unsigned crossing;
+      longint unsigned read_time;
+
+      base = 31'h000F_0000;
+      restart_cache("before the fill races");
+      calibrate(line_of(31'h7FFF_0000, 0));
+      for (int variant = 0; variant < 10; variant++) begin
+        entry_t miss;
+        entry_t neighbour;
+        entry_t other;
+        int distance;
+        int set;
+        bit neighbour_flag;
+        bit miss_flag;
+        bit other_flag;
+
+        distance = variant % 5 - 2;
+        set = 16 + variant + 128 * (variant % 2);
+        neighbour = base + entry_t'(set);
+        other = base + entry_t'(set ^ 128);
+        miss = base + entry_t'(SETS + set);
+        store_entry(miss, 8'(random_word()));
+        store_entry(neighbour, 8'(random_word()));
+        store_entry(other, 8'(random_word()));
+        prime_entries(neighbour, 1);
+        prime_entries(other, 1);
+        fill_delay = variant % 3;
+        what = $sformatf("fill of set %h, update %0d cycles behind the miss, fill delay %0d", set, distance,
+                         fill_delay);
+
+        mark = md_requests.size();
+        neighbour_flag = !poison_of(line_of(neighbour, 3));
+        miss_flag = poison_of(line_of(miss, 1));
+        other_flag = !poison_of(line_of(other, 6));
+        first_number = writes_ordered + 1;
+        write_line(line_of(neighbour, 3), random_line_data(), neighbour_flag);
+        write_line(line_of(miss, 1), random_line_data(), miss_flag);
+        write_line(line_of(other, 6), random_line_data(), other_flag);
+        wait_taken(first_number, taken);
+        crossing = taken + write_offset;
+        read_time = longint'(crossing) - longint'(distance);
+        read_at(line_of(miss, 0), read_time);
+        wait_quiet(what);
+        if (last_read_cycle[line_of(miss, 0)] != read_time ||
+            crossed_by_number[first_number] != crossing || crossed_by_number[first_number + 2] != crossing + 2)
+          fail($sformatf("%s: the read and the writes did not cross the pins in the planned cycles", what));
+
+        // A write to the missed entry ahead of the read is a write miss
+        expected = "";
+        if (distance < 0)
+          expected = update_text(line_of(neighbour, 3), neighbour_flag);
+        if (distance < -1)
+          expected = {expected, update_text(line_of(miss, 1), miss_flag)};
+        expected = {expected, fill_text(miss)};
+        if (distance >= 0)
+          expected = {expected, update_text(line_of(neighbour, 3), neighbour_flag)};
+        expected = {expected, update_text(line_of(other, 6), other_flag)};
+        expect_requests(what, mark, expected);
+        read_cached('{miss, neighbour, other}, {what, ", entries after the race"});
+      end
+      fill_delay = 10;
+    endtask
+
+    // Victims
+
+    // The cache as the victim rule fills it, from a clk reset: key set * WAYS + way
+    entry_t model_ways [int];
+    int model_pointer;
+    entry_t model_queue [$];
+
+    // A read through the model, 1 for a miss, which installs the entry
+    function bit model_read(input entry_t entry);
+      int set;
+      int victim;
+      set = set_of(entry);
+      for (int w = 0; w < WAYS; w++)
+        if (model_ways.exists(set * WAYS + w) && model_ways[set * WAYS + w] == entry)
+          return 1'b0;
+      victim = -1;
+      for (int w = WAYS - 1; w >= 0; w--)
+        if (!model_ways.exists(set * WAYS + w))
+          victim = w;
+      if (victim < 0)
+        victim = model_pointer;
+      model_ways[set * WAYS + victim] = entry;
+      model_pointer = (model_pointer + 1) % WAYS;
+      return 1'b1;
+    endfunction
+
+    // Reads of the queued entries in turn, with the fills that the model predicts
+    task model_reads(input string what);
+      string expected;
+      int mark;
+      mark = md_requests.size();
+      expected = "";
+      foreach (model_queue[i]) begin
+        read_line(line_of(model_queue[i], random_below(8)));
+        if (model_read(model_queue[i]))
+          expected = {expected, fill_text(model_queue[i])};
+      end
+      wait_quiet(what);
+      expect_requests(what, mark, expected);
+      model_queue.delete();
+    endtask
+
+    task test_bank_victims();
+      entry_t base;
+      entry_t low [6];
+      entry_t high [6];
+
+      base = 31'h0010_0000;
+      foreach (low[k]) begin
+        low[k] = base + entry_t'(k * SETS + 9);
+        high[k] = base + entry_t'(k * SETS + 128 + 9);
+      end
+      restart_cache("before the victims");
+      model_ways.delete();
+      model_pointer = 0;
+
+      // Index 9 full in bank 1 and empty in bank 0
+      for (int k = 0; k < 4; k++)
+        model_queue.push_back(high[k]);
+      model_reads("four entries of index 9 in bank 1");
+      model_queue.push_back(low[0]);
+      model_reads("miss in bank 0 beside a full bank 1");
+      model_queue = '{high[0], high[1], high[2], high[3], low[0]};
+      model_reads("bank 1 kept after a miss in bank 0");
+
+      // The full bank evicts the pointer's way, and only there
+      model_queue.push_back(high[4]);
+      model_reads("miss in the full bank 1");
+      model_queue = '{low[0], high[4], high[3], high[2], high[0]};
+      model_reads("entries left after the eviction in bank 1");
+      model_queue.push_back(high[1]);
+      model_reads("evicted entry of bank 1");
+
+      // Bank 0 full as well, then misses in both banks
+      model_queue = '{low[1], low[2], low[3]};
+      model_reads("bank 0 filled");
+      model_queue = '{low[4], high[5], low[5], high[0]};
+      model_reads("misses in both full banks");
+      model_queue = '{low[0], low[1], low[2], low[3], low[4], low[5], high[0], high[1], high[2], high[3], high[4], high[5]};
+      model_reads("every entry of index 9 in both banks");
+    endtask
+
+    // Tag words in bank 1
+
+    task test_bank_tag_errors();
+      entry_t base;
+      entry_t upper;
+      entry_t lower;
+      entry_t second;
+      int mark;
+
+      base = 31'h0011_0000;
+      restart_cache("before the tag errors in bank 1");
+      clear_counters();
+
+      // Tag bit 0, which holds LA[10], flipped on an install in bank 1
+      upper = base + entry_t'(128 + 21);
+      lower = base + entry_t'(21);
+      store_entry(upper, 8'b1000_0100);
+      store_entry(lower, 8'b0001_0010);
+      install_entry(lower, "entry of bank 0 beside the bad word");
+      install_bad_word(upper, 0);
+      check_counters("bad word installed in bank 1");
+
+      // Lookups of the same index in bank 0 never read it
+      mark = md_requests.size();
+      write_line(line_of(lower, 1), random_line_data(), 1'b1);
+      read_line(line_of(lower, 4));
+      wait_quiet("bank 0 lookups beside the bad word");
+      expect_requests("bank 0 lookups beside the bad word", mark, "");
+      check_counters("bank 0 lookups beside the bad word");
+
+      // An eastbound flip of LA[10] sends the first lookup to the bad word in bank 1. The op is
+      // replayed at bank 0, where it hits, and only the replay counts.
+      clear_counters();
+      mark = md_requests.size();
+      inject(TARGET_EAST, 10);
+      read_line(line_of(lower, 4));
+      wait_quiet("replayed lookup after a flip of the bank bit");
+      expect_injection_applied("replayed lookup after a flip of the bank bit");
+      count_corrected_ctrl++;
+      capture_error(CORRECTED, BUS_EAST, 0, util::flip_syndrome(10), line_of(lower, 4));
+      expect_requests("replayed lookup after a flip of the bank bit", mark, "");
+      check_counters("replayed lookup after a flip of the bank bit", 1'b0);
+      clear_counters();
+
+      // The write counts and misses, the read counts and refills the bad way
+      mark = md_requests.size();
+      write_line(line_of(upper, 2), random_line_data(), 1'b0);
+      wait_quiet("write behind the bad word in bank 1");
+      count_tag_errors++;
+      expect_requests("write behind the bad word in bank 1", mark, update_text(line_of(upper, 2), 1'b0));
+      check_counters("write behind the bad word in bank 1");
+      mark = md_requests.size();
+      read_line(line_of(upper, 0));
+      wait_quiet("refill in bank 1");
+      count_tag_errors++;
+      expect_requests("refill in bank 1", mark, fill_text(upper));
+      check_counters("refill in bank 1");
+      mark = md_requests.size();
+      read_line(line_of(upper, 0));
+      read_line(line_of(upper, 2));
+      read_line(line_of(lower, 1));
+      read_line(line_of(upper, 7));
+      wait_quiet("hits after the refill in bank 1");
+      if (last_host_poison !== 1'b1)
+        fail("line 7 of the refilled entry in bank 1 lost its stored poison");
+      expect_requests("hits after the refill in bank 1", mark, "");
+      check_counters("hits after the refill in bank 1");
+
+      // A double flip in bank 1, repaired by a miss for another entry of its set
+      upper = base + entry_t'(128 + 22);
+      lower = base + entry_t'(22);
+      second = upper + entry_t'(SETS);
+      install_entry(lower, "entry of bank 0 beside the double flip");
+      install_bad_word(upper, 10, 66);
+      mark = md_requests.size();
+      read_line(line_of(lower, 3));
+      wait_quiet("bank 0 lookup beside the double flip");
+      expect_requests("bank 0 lookup beside the double flip", mark, "");
+      check_counters("bank 0 lookup beside the double flip");
+      mark = md_requests.size();
+      read_line(line_of(second, 5));
+      wait_quiet("miss for another entry of the set in bank 1");
+      count_tag_errors++;
+      expect_requests("miss for another entry of the set in bank 1", mark, fill_text(second));
+      check_counters("miss for another entry of the set in bank 1");
+
+      // The repaired way held the injected entry, which now misses with no count
+      mark = md_requests.size();
+      read_line(line_of(upper, 1));
+      read_line(line_of(second, 5));
+      read_line(line_of(lower, 3));
+      wait_quiet("lookups of the repaired set in bank 1");
+      expect_requests("lookups of the repaired set in bank 1", mark, fill_text(upper));
+      check_counters("lookups of the repaired set in bank 1");
+    endtask
+
+    // Resets over both banks
+
+    // Random traffic over every set of both banks, a write every second cycle
+    task bank_traffic(input entry_t base, input int lines);
+      for (int i = 0; i < lines; i++) begin
+        write_line(line_of(base + entry_t'(random_below(SETS)), random_below(8)), random_line_data(),
+                   random_below(4) == 0, i % 8 == 7, cycle + 2 * i);
+        if (i % 2 == 0)
+          read_line(line_of(base + entry_t'(random_below(SETS)), random_below(8)), '0, cycle + 2 * i);
+      end
+    endtask
+
+    // ID and MD_ENTRIES, one of them in the first access after a reset and the other right behind it
+    task expect_identity(input bit entries_first, input longint unsigned not_before, input string what);
+      logic [31:0] value;
+      logic [11:0] address;
+      logic [31:0] expected;
+      bit error;
+      string access;
+      for (int k = 0; k < 2; k++) begin
+        address = (k == 0) == entries_first ? REG_MD_ENTRIES : REG_ID;
+        expected = address == REG_ID ? ID_VALUE : MD_ENTRIES;
+        access = "in the first access";
+        if (k == 1)
+          access = "right behind it";
+        ahb_access(1'b0, address, '0, value, error, 3'd2, 2'b10, k == 0 ? not_before : 0);
+        if (error)
+          fail($sformatf("%s: read of %h %s got ERROR", what, address, access));
+        else if (value !== expected)
+          fail($sformatf("%s: register %h reads %h %s, expected %h", what, address, value, access, expected));
+      end
+    endtask
+
+    task test_bank_resets();
+      entry_t base;
+      entry_t kept [$];
+      int offsets [8];
+      logic [31:0] status;
+      string what;
+      string expected;
+      int mark;
+
+      base = 31'h0012_0000;
+      offsets = '{0, 1, 9, 127, 128, 129, 137, 255};
+      foreach (offsets[i])
+        kept.push_back(base + entry_t'(SETS + offsets[i]));
+      calibrate(line_of(31'h7FFF_0000, 0));
+
+      for (int round = 0; round < 4; round++) begin
+        bit clk_domain;
+        string domain;
+        clk_domain = round < 2;
+        domain = "clk";
+        if (!clk_domain)
+          domain = "hclk";
+        what = $sformatf("%s reset %0d in traffic over both banks", domain, round % 2);
+        foreach (kept[i])
+          read_line(line_of(kept[i], i % 8));
+        wait_quiet({what, ", entries cached before it"});
+
+        bank_traffic(base, 300);
+        tick(150 + random_below(200));
+        if (clk_domain) begin
+          clk_reset_at(cycle + 4, 4 + random_below(6));
+          fork
+            finish_clk_reset();
+            begin
+              while (cycle < reset_r[1] + 2)
+                tick();
+              expect_identity(round == 1, hcycle, what);
+            end
+          join
+        end else begin
+          hclk_reset(4 + random_below(4));
+          expect_identity(round == 3, hreset_h[1] + 1, what);
+          read_status(status);
+          if (status != 32'h0000_0010)
+            fail($sformatf("%s: STATUS reads %h, expected 00000010", what, status));
+        end
+        wait_quiet(what, 60000);
+
+        // The clk reset cleared both banks, and the hclk reset left the cache as it was
+        mark = md_requests.size();
+        expected = "";
+        foreach (kept[i]) begin
+          read_line(line_of(kept[i], (i + 1) % 8));
+          if (clk_domain)
+            expected = {expected, fill_text(kept[i])};
+        end
+        wait_quiet({what, ", entries cached before it"});
+        expect_requests({what, ", entries cached before it"}, mark, expected);
+      end
+    endtask
+
   endclass
 
 endpackage
diff -ruN a/tb/tb_pkg.sv b/tb/tb_pkg.sv
--- a/tb/tb_pkg.sv	2026-12-22 20:52:51.714431560 +0000
+++ b/tb/tb_pkg.sv	2026-12-23 05:51:45.242228233 +0000
@@ -10,6 +10,12 @@
   localparam int TAG_CLEAR_CYCLES = 140;
   localparam int ERROR_LIMIT = 40;
 
+  // Metadata cache of revision 0x04: the set is LA[10:3], and its top bit is the bank
+  localparam int WAYS = 4;
+  localparam int SET_BITS = 8;
+  localparam int SETS = 1 << SET_BITS;
+  localparam int MD_ENTRIES = WAYS * SETS;
+
   typedef logic [33:0] line_t;
   typedef logic [30:0] entry_t;
   typedef logic [511:0] line_data_t;
@@ -43,9 +49,10 @@
   localparam logic [11:0] REG_ERR_LINE = 12'h028;
   localparam logic [11:0] REG_ERR_INFO = 12'h02C;
   localparam logic [11:0] REG_TAG_ERRORS = 12'h030;
-  localparam logic [11:0] REG_UNMAPPED = 12'h034;
+  localparam logic [11:0] REG_MD_ENTRIES = 12'h034;
+  localparam logic [11:0] REG_UNMAPPED = 12'h038;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B50_0308;
+  localparam logic [31:0] ID_VALUE = 32'h4B50_0408;
 
   localparam int STATUS_FATAL = 0;
   localparam int STATUS_SNAP_BUSY = 1;
@@ -199,7 +206,11 @@
 
   // Entry from set and tag
   function automatic entry_t entry_of(input int set, input int tag);
-    return {24'(tag), 7'(set)};
+    return {(31 - SET_BITS)'(tag), SET_BITS'(set)};
+  endfunction
+
+  function automatic int set_of(input entry_t entry);
+    return int'(entry[SET_BITS-1:0]);
   endfunction
 
   // PHY model settings
--- a/design.json	2026-12-22 20:52:51.725049330 +0000
+++ b/design.json	2026-12-23 05:54:26.935903404 +0000
@@ -64,13 +64,13 @@
     "plusargs": [
       "+test=workload",
       "+test=ecc",
-      "+test=control_errors",
-      "+test=poison",
-      "+test=metadata",
+      "+test=control_errors,bank_tag_errors",
+      "+test=poison,bank_updates",
+      "+test=metadata,bank_victims,bank_fill_race",
       "+test=backpressure",
       "+test=clk_reset",
-      "+test=stale_fill",
-      "+test=ahb",
+      "+test=stale_fill,cache_warm",
+      "+test=ahb,bank_resets",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=tag_errors,ack_hold_command,ack_hold_inject,ack_hold_tag_inject,idle"
