`timescale 1ns/1ps

// Test sequences of the kokopu_pfp testbench
package tb_tests_pkg;

  import tb_pkg::*;

  class kokopu_pfp_tests;

    // Test stimulus stream
    longint unsigned random_state;

    function new(input int unsigned seed);
      random_state = util::seed_of(seed, 0);
    endfunction

    function int unsigned random_word();
      return util::draw(random_state);
    endfunction

    function int unsigned random_below(input int unsigned bound);
      if (bound == 0)
        return 0;
      return random_word() % bound;
    endfunction

    function line_data_t random_line_data();
      return util::draw_line(random_state);
    endfunction

    // End of the first resets
    task start();
      while (cycle < reset_r[1] + 2)
        tick();
      check_phy_release();
      if (phy_resets == 0)
        fail("the PHY reset was never asserted");
      while (hcycle < hreset_h[1] + 2)
        htick();
    endtask

    task tick(input int unsigned count = 1);
      repeat (count) @(clk_edge);
    endtask

    task htick(input int unsigned count = 1);
      repeat (count) @(hclk_edge);
    endtask

    function void write_line(input line_t line, input line_data_t data, input bit poison = 1'b0,
                             input bit epoch_end = 1'b0, input longint unsigned not_before = 0);
      write_order_t order;
      order.line = line;
      order.data = data;
      order.poison = poison;
      order.epoch = next_epoch;
      order.epoch_end = epoch_end;
      order.not_before = not_before;
      write_orders.push_back(order);
      writes_ordered++;
      if (epoch_end)
        next_epoch++;
    endfunction

    function void read_line(input line_t line, input codewords_t flip = '0, input longint unsigned not_before = 0);
      read_request_t request;
      request.line = line;
      request.flip = flip;
      request.not_before = not_before;
      read_queue.push_back(request);
    endfunction

    // Read in an exact cycle
    function void read_at(input line_t line, input longint unsigned at, input codewords_t flip = '0);
      read_request_t request;
      request.line = line;
      request.flip = flip;
      request.not_before = at;
      timed_reads.push_back(request);
    endfunction

    // Transfer cycle of a write
    task wait_taken(input longint unsigned number, output longint unsigned taken);
      longint unsigned start;
      start = cycle;
      while (writes_taken < number && cycle - start < 20000)
        tick();
      if (writes_taken < number) begin
        fail($sformatf("host write %0d not taken", number));
        taken = cycle;
        return;
      end
      taken = taken_cycles[number - 1];
    endtask

    function bit traffic_done();
      return write_orders.size() == 0 && !offering && pending_writes.size() == 0 && read_queue.size() == 0 &&
             timed_reads.size() == 0 && expected_reads.size() == 0 && closing.size() == 0 &&
             fills.size() == 0 && !fill_offering;
    endfunction

    function string traffic_text();
      string text;
      text = $sformatf("%0d writes to offer, %0d in the block, %0d reads at the PHY, %0d to the host, %0d epochs open",
                       write_orders.size() + (offering ? 1 : 0), pending_writes.size(),
                       read_queue.size() + timed_reads.size(), expected_reads.size(), closing.size());
      if (timed_reads.size() > 0)
        text = {text, $sformatf(", a timed read due in cycle %0d", timed_reads[0].not_before)};
      if (read_queue.size() > 0 || timed_reads.size() > 0)
        text = {text, $sformatf(", %0d read credits at the PHY", phy_read_credits)};
      if (fills.size() > 0 || fill_offering)
        text = {text, $sformatf(", %0d fills waiting", fills.size() + (fill_offering ? 1 : 0))};
      return text;
    endfunction

    // Drain, then check the store
    task wait_quiet(input string what, input int unsigned timeout = 30000);
      longint unsigned start;
      start = cycle;
      while (!traffic_done() && cycle - start < timeout && errors < ERROR_LIMIT)
        tick();
      if (!traffic_done()) begin
        fail($sformatf("%s: timed out with %s", what, traffic_text()));
        return;
      end
      tick(60);
      while (cycle < last_release(cycle) + 2 + TAG_CLEAR_CYCLES + 60)
        tick();
      check_store(what);
    endtask

    function void check_store(input string what);
      int unsigned bad;
      bad = 0;
      foreach (ref_poison[line])
        if (store_poison(line) != ref_poison[line]) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("%s: the store holds poison %b for line %h, expected %b", what, store_poison(line), line,
                           ref_poison[line]));
        end
    endfunction

    // clk reset, back at edge R
    task clk_reset(input int unsigned length = 6);
      clk_reset_from = cycle + 2;
      clk_reset_until = clk_reset_from + length;
      reset_a[0] = reset_a[1];
      reset_r[0] = reset_r[1];
      reset_a[1] = clk_reset_from + 1;
      reset_r[1] = clk_reset_until + 1;
      while (cycle < reset_r[1])
        tick();
      clk_domain_lost();
    endtask

    task check_phy_release();
      while (cycle < reset_r[1] + 6)
        tick();
      if (phy_release_cycle != reset_r[1] + 3)
        fail($sformatf("PHY rst_n rose in cycle %0d, expected R + 3 = %0d", phy_release_cycle, reset_r[1] + 3));
    endtask

    // hclk reset, back at edge H
    task hclk_reset(input int unsigned length = 6);
      hclk_reset_from = hcycle + 2;
      hclk_reset_until = hclk_reset_from + length;
      hreset_a[0] = hreset_a[1];
      hreset_h[0] = hreset_h[1];
      hreset_a[1] = hclk_reset_from + 1;
      hreset_h[1] = hclk_reset_until + 1;
      while (hcycle < hreset_h[1])
        htick();
    endtask

    // AHB transfer
    task ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                    output logic [31:0] rdata, output bit error, input logic [2:0] size = 3'd2,
                    input logic [1:0] trans = 2'b10, input longint unsigned not_before = 0);
      ahb_request_t request;
      ahb_response_t response;
      longint unsigned start;
      request = '{write, address, wdata, size, trans, not_before};
      ahb_requests.push_back(request);
      start = hcycle;
      while (ahb_responses.size() == 0 && hcycle - start < 2000)
        htick();
      if (ahb_responses.size() == 0) begin
        fail($sformatf("AHB access to %h never completed", address));
        rdata = '0;
        error = 1'b1;
        return;
      end
      response = ahb_responses.pop_front();
      rdata = response.data;
      error = response.error;
      if (trans[1] && checks_on) begin
        if (!error && response.waits != 0)
          fail($sformatf("AHB access to %h took %0d wait states", address, response.waits));
        if (error && response.waits != 1)
          fail($sformatf("AHB ERROR response to %h took %0d wait states, expected 1", address, response.waits));
      end
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      ahb_access(1'b1, address, data, unused, error);
      if (error)
        fail($sformatf("write of register %h got ERROR", address));
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      ahb_access(1'b0, address, '0, data, error);
      if (error)
        fail($sformatf("read of register %h got ERROR", address));
    endtask

    typedef struct {
      logic [31:0] corrected_cw;
      logic [31:0] uncorrectable_cw;
      logic [31:0] corrected_ctrl;
      logic [31:0] uncorrectable_ctrl;
      logic [31:0] dropped_fills;
      logic [31:0] poison_reads;
      logic [31:0] err_line;
      logic [31:0] err_info;
    } counters_t;

    task wait_command_done(input string what);
      logic [31:0] status;
      int polls;
      polls = 0;
      reg_read(REG_STATUS, status);
      while (status[STATUS_SNAP_BUSY] && polls < 12) begin
        reg_read(REG_STATUS, status);
        polls++;
      end
      if (status[STATUS_SNAP_BUSY])
        fail($sformatf("%s: SNAP_BUSY still 1 after %0d reads", what, polls));
    endtask

    task snapshot(output counters_t counters, input bit clear = 1'b0);
      logic [31:0] status;
      reg_write(REG_COMMAND, {30'd0, clear, 1'b1});
      wait_command_done("snapshot");
      reg_read(REG_STATUS, status);
      if (!status[STATUS_SNAP_VALID])
        fail("SNAP_VALID is 0 after a snapshot");
      reg_read(REG_CORR_CW, counters.corrected_cw);
      reg_read(REG_UNCORR_CW, counters.uncorrectable_cw);
      reg_read(REG_CORR_CTRL, counters.corrected_ctrl);
      reg_read(REG_UNCORR_CTRL, counters.uncorrectable_ctrl);
      reg_read(REG_DROPPED_FILLS, counters.dropped_fills);
      reg_read(REG_POISON_READS, counters.poison_reads);
      reg_read(REG_ERR_LINE, counters.err_line);
      reg_read(REG_ERR_INFO, counters.err_info);
    endtask

    task clear_counters();
      reg_write(REG_COMMAND, 32'd2);
      wait_command_done("clear");
      clear_counts();
    endtask

    // Counters against the reference
    task check_counters(input string what, input bit check_lane = 1'b1);
      counters_t counters;
      logic [31:0] info;
      snapshot(counters);
      if (counters.corrected_cw != count_corrected_cw)
        fail($sformatf("%s: CORR_CW is %0d, expected %0d", what, counters.corrected_cw, count_corrected_cw));
      if (counters.uncorrectable_cw != count_uncorrectable_cw)
        fail($sformatf("%s: UNCORR_CW is %0d, expected %0d", what, counters.uncorrectable_cw, count_uncorrectable_cw));
      if (counters.corrected_ctrl != count_corrected_ctrl)
        fail($sformatf("%s: CORR_CTRL is %0d, expected %0d", what, counters.corrected_ctrl, count_corrected_ctrl));
      if (counters.uncorrectable_ctrl != count_uncorrectable_ctrl)
        fail($sformatf("%s: UNCORR_CTRL is %0d, expected %0d", what, counters.uncorrectable_ctrl,
                       count_uncorrectable_ctrl));
      if (counters.dropped_fills != count_dropped_fills)
        fail($sformatf("%s: DROPPED_FILLS is %0d, expected %0d", what, counters.dropped_fills, count_dropped_fills));
      if (counters.poison_reads != count_poison_reads)
        fail($sformatf("%s: POISON_READS is %0d, expected %0d", what, counters.poison_reads, count_poison_reads));
      info = 32'd0;
      if (capture.klass != CLEAN) begin
        info[1:0] = capture.line[33:32];
        info[6:4] = 3'(capture.lane);
        info[9:8] = capture.klass;
        info[13:12] = capture.bus;
        info[23:16] = capture.syndrome;
      end
      if (!check_lane)
        info[6:4] = counters.err_info[6:4] & 3'b001;
      if (counters.err_info != info)
        fail($sformatf("%s: ERR_INFO is %h, expected %h", what, counters.err_info, info));
      if (capture.klass != CLEAN && counters.err_line != capture.line[31:0])
        fail($sformatf("%s: ERR_LINE is %h, expected %h", what, counters.err_line, capture.line[31:0]));
      if (capture.klass == CLEAN && counters.err_line != 32'd0)
        fail($sformatf("%s: ERR_LINE is %h with nothing captured", what, counters.err_line));
    endtask

    task read_status(output logic [31:0] status);
      reg_read(REG_STATUS, status);
    endtask

    // The wait after arming lets the injection reach the clk domain before
    // the word it is meant for.
    task inject(input int target, input int bit_a, input int bit_b = -1);
      logic [31:0] value;
      logic [31:0] status;
      value = '0;
      value[6:0] = 7'(bit_a);
      if (bit_b >= 0) begin
        value[14:8] = 7'(bit_b);
        value[15] = 1'b1;
      end
      value[17:16] = 2'(target);
      value[31] = 1'b1;
      reg_write(REG_INJECT, value);
      read_status(status);
      if (!status[STATUS_INJ_BUSY])
        fail("INJ_BUSY is 0 right after arming an injection");
      htick(24);
    endtask

    task expect_injection_applied(input string what);
      logic [31:0] status;
      read_status(status);
      if (status[STATUS_INJ_BUSY])
        fail($sformatf("%s: INJ_BUSY still 1 after the word was sent", what));
    endtask

    // Host transfer to write pins
    int write_offset;

    task calibrate(input line_t scratch);
      longint unsigned taken;
      write_line(scratch, random_line_data(), 1'b0);
      wait_taken(writes_ordered, taken);
      wait_quiet("calibration");
      write_offset = write_latency_last + 3;
    endtask

    // Waits with a time-out

    task wait_fill_request(input longint unsigned previous);
      longint unsigned start;
      start = cycle;
      while (fill_requests_taken == previous && cycle - start < 5000)
        tick();
      if (fill_requests_taken == previous)
        fail("no fill request came");
    endtask

    task wait_fill_sent(input longint unsigned previous);
      longint unsigned start;
      start = cycle;
      while (fills_sent == previous && cycle - start < 5000)
        tick();
      if (fills_sent == previous)
        fail("a fill was never taken");
    endtask

    task wait_epochs(input longint unsigned count, input string what);
      longint unsigned start;
      start = cycle;
      while (epochs_reported < count && cycle - start < 20000)
        tick();
      if (epochs_reported < count)
        fail($sformatf("%s: never reported", what));
    endtask

    task wait_reads_returned(input string what);
      longint unsigned start;
      start = cycle;
      while ((expected_reads.size() > 0 || read_queue.size() > 0) && cycle - start < 20000)
        tick();
      if (expected_reads.size() > 0 || read_queue.size() > 0)
        fail($sformatf("%s: %0d lines never returned", what, expected_reads.size() + read_queue.size()));
    endtask

    // Crossing cycle of a lone write
    task write_timed(input line_t line, input line_data_t data, input bit poison,
                     output longint unsigned crossing);
      longint unsigned taken;
      write_line(line, data, poison);
      wait_taken(writes_ordered, taken);
      crossing = taken + write_offset;
    endtask

    // Bring entries into the cache
    task prime_entries(input entry_t first, input int count, input int stride = 1);
      for (int i = 0; i < count; i++)
        read_line(line_of(first + entry_t'(i * stride), 0));
      wait_quiet("priming entries");
    endtask

    function void store_entry(input entry_t entry, input logic [7:0] poison);
      logic [63:0] word;
      word = '0;
      for (int i = 0; i < 8; i++)
        word[8 * i] = poison[i];
      md_store[entry] = word;
    endfunction

    function real rate_between(input longint unsigned stamps[$], input int first, input int last);
      if (last <= first || last >= stamps.size())
        return 0.0;
      return real'(last - first) / real'(stamps[last] - stamps[first]);
    endfunction

    // Workload

    task test_workload();
      entry_t working;
      entry_t streaming;
      int working_lines;
      int scatter_writes;
      int first;
      real write_rate;
      real read_rate;
      real mixed_rate;
      real stream_rate;
      real stream_bound;
      real gbps_per_line;
      real power_from;
      real power_to;
      int write_latency;
      int read_latency;
      longint unsigned start;
      int events;
      int stream_first;
      logic [31:0] identity;
      int lanes;
      real line_rate;

      working = 31'h0001_0000;
      streaming = 31'h0003_0000;
      working_lines = 2048;
      scatter_writes = 4096;
      gbps_per_line = 64.0 / period_ns;

      // Lanes as the ID register reports them
      reg_read(REG_ID, identity);
      lanes = int'(identity[7:0]);
      line_rate = real'(lanes) / 8.0;

      // Latency probes
      calibrate(line_of(31'h7FFF_0000, 0));
      write_latency = write_latency_last;
      prime_entries(31'h7FFF_0001, 1);
      read_line(line_of(31'h7FFF_0001, 5));
      wait_quiet("read latency probe");
      read_latency = read_latency_last;

      // Write phase
      power_from = $realtime;
      first = int'(writes_taken);
      for (int i = 0; i < working_lines; i++)
        write_line(line_of(working, 0) + line_t'(i), random_line_data(), random_below(16) == 0, i % 32 == 31);
      for (int i = 0; i < scatter_writes; i++)
        write_line(34'h1_0000_0000 + line_t'((i * 40503) % 65536) * 9, random_line_data(), random_below(16) == 0,
                   i % 32 == 31);
      wait_quiet("write phase", 60000);
      write_rate = rate_between(taken_cycles, first + 512, first + working_lines + scatter_writes - 1);

      // Read phase
      for (int i = 0; i < working_lines / 8; i++)
        read_line(line_of(working + entry_t'(i), i % 8));
      wait_quiet("read warm-up", 60000);
      first = int'(reads_delivered);
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < working_lines; i++) begin
          codewords_t flip;
          flip = random_below(64) == 0 ? util::flip_bit(random_below(8), random_below(72)) : '0;
          read_line(line_of(working, 0) + line_t'(i), flip);
        end
      wait_quiet("read phase", 60000);
      read_rate = rate_between(delivered_cycles, first + 256, first + 2 * working_lines - 1);

      // Mixed phase
      start = cycle + 20;
      for (int i = 0; i < 2048; i++) begin
        write_line(line_of(working, 0) + line_t'(random_below(working_lines)), random_line_data(),
                   random_below(16) == 0, i % 32 == 31, start + 2 * i);
        read_line(line_of(working, 0) + line_t'(random_below(working_lines)), '0, start + 2 * i + 1);
      end
      wait_quiet("mixed phase", 60000);
      power_to = $realtime;
      events = 0;
      foreach (taken_cycles[i])
        if (taken_cycles[i] >= start + 256 && taken_cycles[i] < start + 3840)
          events++;
      foreach (delivered_cycles[i])
        if (delivered_cycles[i] >= start + 256 + read_latency && delivered_cycles[i] < start + 3840 + read_latency)
          events++;
      mixed_rate = real'(events) / 3584.0;

      // Streaming reads over new entries
      stream_first = int'(reads_delivered);
      for (int i = 0; i < 1024; i++)
        read_line(line_of(streaming, 0) + line_t'(i));
      wait_quiet("streaming reads", 60000);
      stream_rate = rate_between(delivered_cycles, stream_first + 64, stream_first + 960);
      stream_bound = 8.0 / (15.0 + real'(fill_latency_last));

      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE write_gbps %0.2f", write_rate * gbps_per_line);
      $display("FIGURE read_gbps %0.2f", read_rate * gbps_per_line);
      $display("FIGURE write_latency_cycles %0d", write_latency);
      $display("FIGURE read_latency_cycles %0d", read_latency);
      $display("FIGURE mixed_lines_per_cycle %0.3f", mixed_rate);
      $display("FIGURE stream_read_lines_per_cycle %0.3f", stream_rate);
      $display("FIGURE stream_read_bound %0.3f", stream_bound);
      $display("FIGURE power_from_ns %0.1f", power_from);
      $display("FIGURE power_to_ns %0.1f", power_to);
      $display("FIGURE cycles %0d", cycle);

      if (write_latency > 7)
        fail($sformatf("write latency %0d cycles, limit 7", write_latency));
      if (read_latency > 7)
        fail($sformatf("read latency %0d cycles, limit 7", read_latency));
      if (lanes != 4 && lanes != 8)
        fail($sformatf("ID reports %0d lanes", lanes));
      if (write_rate < 0.99 * line_rate)
        fail($sformatf("write phase ran at %0.3f lines a cycle", write_rate));
      if (read_rate < 0.99 * line_rate)
        fail($sformatf("read phase ran at %0.3f lines a cycle", read_rate));
      if (mixed_rate < 0.98 * line_rate)
        fail($sformatf("mixed phase ran at %0.3f lines a cycle", mixed_rate));
      if (stream_rate < stream_bound)
        fail($sformatf("streaming reads ran at %0.3f lines a cycle, below 8 / (15 + %0d)", stream_rate,
                       fill_latency_last));
    endtask

    // Data codeword errors

    task test_ecc();
      logic [431:0] vectors [288];
      entry_t base;
      line_t line;
      line_data_t data;
      codewords_t single_flips;
      codewords_t double_flips;
      logic [63:0] word;
      code_class_e klass;

      // Decoder against the model's vectors
      foreach (vectors[i])
        vectors[i] = '0;
      $readmemh("tests/cases/hsiao_vectors.hex", vectors);
      if (vectors[287] == '0)
        fail("tests/cases/hsiao_vectors.hex is missing or short");
      foreach (vectors[i]) begin
        if (util::encode_word(vectors[i][431:368]) != vectors[i][367:296])
          fail($sformatf("vector %0d: codeword differs from the reference model", i));
        klass = util::decode_word(vectors[i][295:224], word);
        if (util::syndrome_of(vectors[i][295:224]) != vectors[i][223:216] || klass != vectors[i][213:212] ||
            word != vectors[i][211:148])
          fail($sformatf("vector %0d: single error decodes unlike the reference model", i));
        klass = util::decode_word(vectors[i][147:76], word);
        if (util::syndrome_of(vectors[i][147:76]) != vectors[i][75:68] || klass != vectors[i][65:64] ||
            word != vectors[i][63:0])
          fail($sformatf("vector %0d: double error decodes unlike the reference model", i));
      end

      // Vectors through the block
      base = 31'h0002_0000;
      calibrate(line_of(31'h7FFF_0000, 0));
      for (int g = 0; g < 36; g++) begin
        for (int w = 0; w < WORDS; w++)
          data[64 * w +: 64] = vectors[8 * g + w][431:368];
        write_line(line_of(base, 0) + line_t'(g), data);
      end
      wait_quiet("vector lines written");
      clear_counters();
      for (int g = 0; g < 36; g++) begin
        for (int w = 0; w < WORDS; w++) begin
          single_flips[72 * w +: 72] = vectors[8 * g + w][295:224] ^ vectors[8 * g + w][367:296];
        end
        read_line(line_of(base, 0) + line_t'(g), single_flips);
      end
      wait_quiet("single errors from the vectors");
      check_counters("single errors from the vectors");

      clear_counters();
      for (int g = 0; g < 36; g++) begin
        for (int w = 0; w < WORDS; w++)
          double_flips[72 * w +: 72] = vectors[8 * g + w][147:76] ^ vectors[8 * g + w][367:296];
        read_line(line_of(base, 0) + line_t'(g), double_flips);
      end
      wait_quiet("double errors from the vectors");
      check_counters("double errors from the vectors");

      // Poison from uncorrectable reads
      for (int g = 0; g < 36; g++)
        read_line(line_of(base, 0) + line_t'(g));
      wait_quiet("new poison");
      for (int g = 0; g < 36; g += 2)
        write_line(line_of(base, 0) + line_t'(g), random_line_data(), g % 4 == 2);
      for (int g = 0; g < 36; g++)
        read_line(line_of(base, 0) + line_t'(g));
      wait_quiet("poison cleared by writes");
      check_counters("poisoned lines read");

      // Capture priority within a line
      line = line_of(base, 0) + line_t'(40);
      write_line(line, random_line_data());
      wait_quiet("capture line");
      clear_counters();
      read_line(line, util::flip_bit(6, 12) | util::flip_bit(2, 70));
      wait_quiet("two corrected lanes");
      check_counters("two corrected lanes");
      clear_counters();
      read_line(line, util::flip_bit(5, 3) | util::flip_bit(3, 9) | util::flip_bit(3, 66) | util::flip_bit(1, 63));
      read_line(line, util::flip_bit(0, 1) | util::flip_bit(0, 2));
      wait_quiet("mixed lanes");
      check_counters("mixed lanes");

      // Capture replaced once
      write_line(line, random_line_data());
      wait_quiet("capture line rewritten");
      clear_counters();
      read_line(line, util::flip_bit(4, 20));
      read_line(line, util::flip_bit(7, 30) | util::flip_bit(7, 31));
      read_line(line, util::flip_bit(1, 5) | util::flip_bit(1, 6));
      read_line(line, util::flip_bit(0, 7));
      wait_quiet("capture replacement");
      check_counters("capture replacement");

      // Flipped bit in every codeword
      for (int i = 0; i < 64; i++)
        write_line(line_of(base + 16, 0) + line_t'(i), random_line_data());
      wait_quiet("lines for the stuck bit");
      clear_counters();
      for (int w = 0; w < WORDS; w++)
        phy_flip_all[72 * w + 17] = 1'b1;
      for (int i = 0; i < 64; i++)
        read_line(line_of(base + 16, 0) + line_t'(i));
      wait_quiet("a flipped bit in every codeword");
      phy_flip_all = '0;
      check_counters("a flipped bit in every codeword");
      if (count_corrected_cw != 512)
        fail($sformatf("expected 512 corrected codewords, the reference counted %0d", count_corrected_cw));

      // Stuck-at data bit
      clear_counters();
      phy_stuck_mask = '0;
      phy_stuck_mask[72 * 3 + 40] = 1'b1;
      phy_stuck_value = '0;
      phy_stuck_value[72 * 3 + 40] = 1'b1;
      for (int i = 0; i < 64; i++)
        read_line(line_of(base + 16, 0) + line_t'(i));
      wait_quiet("a stuck-at bit");
      phy_stuck_mask = '0;
      check_counters("a stuck-at bit");
    endtask

    // Control word errors

    task control_trigger(input int target, input line_t line);
      if (target == TARGET_EAST)
        read_line(line);
      else
        write_line(line, random_line_data());
    endtask

    function error_bus_e bus_of(input int target);
      case (target)
        TARGET_WEST: return BUS_WEST;
        TARGET_EAST: return BUS_EAST;
        default: return BUS_ADDRESS;
      endcase
    endfunction

    task test_control_errors();
      int positions [6];
      entry_t base;
      line_t line;
      logic [31:0] status;
      int polls;
      int unsigned delivered;

      positions = '{0, 7, 21, 33, 64, 71};
      base = 31'h0004_0000;
      calibrate(line_of(31'h7FFF_0000, 0));
      prime_entries(base, 8);

      // Single flips
      for (int target = 0; target < 3; target++) begin
        clear_counters();
        foreach (positions[p]) begin
          line = line_of(base + entry_t'(p), target + 1);
          inject(target, positions[p]);
          control_trigger(target, line);
          wait_quiet($sformatf("single flip of bit %0d, target %0d", positions[p], target));
          expect_injection_applied($sformatf("single flip of bit %0d, target %0d", positions[p], target));
          count_corrected_ctrl = counted(count_corrected_ctrl, 1);
          capture_error(CORRECTED, bus_of(target), 0, util::flip_syndrome(positions[p]), line);
        end
        check_counters($sformatf("single flips, target %0d", target), target != TARGET_EAST);
        read_status(status);
        if (status[STATUS_FATAL])
          fail("FATAL set by a single flip");
      end

      // Double flips, each ended by a clk reset
      for (int target = 0; target < 3; target++) begin
        line = line_of(base + entry_t'(target), 6);
        clear_counters();
        fatal_expected = 1'b1;
        inject(target, 65, 70);
        delivered = delivered_lines.exists(line) ? delivered_lines[line] : 0;
        control_trigger(target, line);
        polls = 0;
        read_status(status);
        while (!status[STATUS_FATAL] && polls < 40) begin
          read_status(status);
          polls++;
        end
        if (!status[STATUS_FATAL])
          fail($sformatf("FATAL not set by a double flip, target %0d", target));
        expect_injection_applied($sformatf("double flip, target %0d", target));
        tick(40);
        fatal_confirmed = 1'b1;
        count_uncorrectable_ctrl = counted(count_uncorrectable_ctrl, 1);
        capture_error(UNCORRECTABLE, bus_of(target), 0, util::flip_syndrome(65) ^ util::flip_syndrome(70), line);
        for (int i = 0; i < 4; i++)
          read_line(line_of(base + entry_t'(i + 3), i));
        write_line(line_of(base + 7, 7), random_line_data(), 1'b0, 1'b1);
        tick(400);
        if (target == TARGET_EAST && delivered_lines.exists(line) && delivered_lines[line] != delivered)
          fail("a read carried by an uncorrectable eastbound word reached the host");
        check_counters($sformatf("double flip, target %0d", target), target != TARGET_EAST);

        // Clear while FATAL holds
        clear_counters();
        check_counters($sformatf("clear after a double flip, target %0d", target));
        read_status(status);
        if (!status[STATUS_FATAL])
          fail($sformatf("FATAL cleared by a COMMAND CLEAR, target %0d", target));

        write_orders.delete();
        read_queue.delete();
        clk_reset(8);
        check_phy_release();
        polls = 0;
        read_status(status);
        while ((status[STATUS_FATAL] || !status[STATUS_CLK_READY]) && polls < 8) begin
          read_status(status);
          polls++;
        end
        if (status[STATUS_FATAL] || !status[STATUS_CLK_READY])
          fail($sformatf("STATUS %h after the clk reset that follows FATAL", status));
        check_counters($sformatf("after the reset that cleared FATAL, target %0d", target));
        prime_entries(base, 8);
      end
    endtask

    // In-design deposits

    function bit inside_ready();
      if (!inside_bound)
        fail("this run deposits values inside the block and needs tb/kokopu_pfp_inside.sv bound in");
      return inside_bound;
    endfunction

    task load_counter(input int unsigned index, input logic [31:0] value);
      longint unsigned start;
      count_load_index = index;
      count_load_value = value;
      count_load_requests++;
      start = cycle;
      while (count_loads != count_load_requests && cycle - start < 4)
        tick();
      if (count_loads != count_load_requests) begin
        fail($sformatf("counter %0d was never loaded", index));
        count_load_requests = count_loads;
      end
    endtask

    task flip_east_word(input line_t line, input logic [43:0] mask);
      east_flip_line = line;
      east_flip_mask = mask;
      east_flip_requests++;
    endtask

    task wait_east_flip(input string what);
      longint unsigned start;
      start = cycle;
      while (east_flips != east_flip_requests && cycle - start < 5000)
        tick();
      if (east_flips != east_flip_requests) begin
        fail($sformatf("%s: the W event of line %h never reached eastbound word 1", what, east_flip_line));
        east_flip_requests = east_flips;
      end
    endtask

    // Syndrome of one flip in a shortened control word: data bits 0 to 35, then check bits 0 to 7
    function logic [7:0] word_syndrome(input int position);
      return position < 36 ? util::flip_syndrome(position) : util::flip_syndrome(64 + position - 36);
    endfunction

    task wait_fatal(input string what);
      logic [31:0] status;
      int polls;
      polls = 0;
      read_status(status);
      while (!status[STATUS_FATAL] && polls < 40) begin
        read_status(status);
        polls++;
      end
      if (!status[STATUS_FATAL])
        fail($sformatf("%s: FATAL not set", what));
    endtask

    task reset_after_fatal(input string what);
      logic [31:0] status;
      int polls;
      write_orders.delete();
      read_queue.delete();
      clk_reset(8);
      check_phy_release();
      polls = 0;
      read_status(status);
      while ((status[STATUS_FATAL] || !status[STATUS_CLK_READY]) && polls < 8) begin
        read_status(status);
        polls++;
      end
      if (status[STATUS_FATAL] || !status[STATUS_CLK_READY])
        fail($sformatf("%s: STATUS %h after the clk reset that follows FATAL", what, status));
      check_counters($sformatf("%s: after the reset that cleared FATAL", what));
    endtask

    function codewords_t lane_flips(input logic [7:0] corrected, input logic [7:0] uncorrectable);
      codewords_t flip;
      flip = '0;
      for (int w = 0; w < WORDS; w++) begin
        if (corrected[w])
          flip |= util::flip_bit(w, 17 + w);
        if (uncorrectable[w])
          flip |= util::flip_bit(w, 10) | util::flip_bit(w, 11);
      end
      return flip;
    endfunction

    // Counters at the top

    // Each counter is loaded a few counts below 0xFFFF_FFFF, because 2^32 events take far too long,
    // and then counts up to the top and past it. The reference counters start from the same values.
    task test_counter_saturation();
      logic [31:0] start [6];
      entry_t base;
      line_t line;
      fill_t duplicate;
      longint unsigned requests;
      longint unsigned sent;

      if (!inside_ready())
        return;
      base = 31'h000B_0000;
      calibrate(line_of(31'h7FFF_0000, 0));
      for (int i = 0; i < 16; i++)
        write_line(line_of(base, 0) + line_t'(i), random_line_data());
      wait_quiet("lines for the counters");
      clear_counters();

      // CORR_CW, UNCORR_CW, CORR_CTRL, UNCORR_CTRL, DROPPED_FILLS, POISON_READS
      start = '{32'hFFFF_FFF9, 32'hFFFF_FFFB, 32'hFFFF_FFFE, 32'hFFFF_FFFE, 32'hFFFF_FFFE, 32'hFFFF_FFFE};
      foreach (start[c])
        load_counter(c, start[c]);
      count_corrected_cw = start[0];
      count_uncorrectable_cw = start[1];
      count_corrected_ctrl = start[2];
      count_uncorrectable_ctrl = start[3];
      count_dropped_fills = start[4];
      count_poison_reads = start[5];
      check_counters("counters loaded below the top");

      // Codeword counters and POISON_READS. The first line leaves POISON_READS exactly at the top,
      // the second takes all three past it with several counts in one cycle.
      read_line(line_of(base, 0), lane_flips(8'b0000_0111, 8'b0011_0000));
      wait_quiet("errors up to the top");
      check_counters("errors up to the top");
      read_line(line_of(base, 1), lane_flips(8'b0001_1111, 8'b1110_0000));
      for (int i = 2; i < 10; i++)
        read_line(line_of(base, 0) + line_t'(i), i % 2 == 0 ? lane_flips(8'hFF, 8'h00) : lane_flips(8'h00, 8'hFF));
      wait_quiet("errors past the top");
      check_counters("errors past the top");
      if (count_corrected_cw != 32'hFFFF_FFFF || count_uncorrectable_cw != 32'hFFFF_FFFF ||
          count_poison_reads != 32'hFFFF_FFFF)
        fail("the reference codeword counters did not reach the top");

      // CORR_CTRL
      for (int i = 0; i < 2; i++) begin
        line = line_of(base, 0) + line_t'(10 + i);
        inject(TARGET_ADDRESS, 21);
        control_trigger(TARGET_ADDRESS, line);
        wait_quiet("corrected address word");
        expect_injection_applied("corrected address word");
        count_corrected_ctrl = counted(count_corrected_ctrl, 1);
        capture_error(CORRECTED, BUS_ADDRESS, 0, util::flip_syndrome(21), line);
      end
      check_counters("corrected control words past the top");

      // DROPPED_FILLS, from fills that repeat one already installed
      for (int i = 0; i < 2; i++) begin
        requests = fill_requests_taken;
        read_line(line_of(base + 8 + entry_t'(i), 3));
        wait_fill_request(requests);
        duplicate = fills[0];
        wait_quiet("fill before its repeat");
        stale_fills.push_back(duplicate);
        send_stale_fill = 1'b1;
        sent = fills_sent;
        wait_fill_sent(sent);
        tick(10);
      end
      wait_quiet("repeated fills");
      check_counters("dropped fills past the top");
      if (count_dropped_fills != 32'hFFFF_FFFF)
        fail($sformatf("the testbench counted %h dropped fills, expected FFFFFFFF", count_dropped_fills));

      // UNCORR_CTRL, last because its first count sets FATAL
      fatal_expected = 1'b1;
      for (int i = 0; i < 2; i++) begin
        line = line_of(base, 0) + line_t'(12 + i);
        inject(TARGET_ADDRESS, 65, 70);
        control_trigger(TARGET_ADDRESS, line);
        wait_fatal("uncorrectable address word");
        tick(40);
        expect_injection_applied("uncorrectable address word");
        count_uncorrectable_ctrl = counted(count_uncorrectable_ctrl, 1);
        capture_error(UNCORRECTABLE, BUS_ADDRESS, 0, util::flip_syndrome(65) ^ util::flip_syndrome(70), line);
      end
      fatal_confirmed = 1'b1;
      tick(100);
      check_counters("uncorrectable control words past the top");
      if (count_uncorrectable_ctrl != 32'hFFFF_FFFF)
        fail("the reference UNCORR_CTRL did not reach the top");
      reset_after_fatal("counters at the top");
    endtask

    // Eastbound word 1

    // INJECT reaches only word 0 of the eastbound pair, so these flips are deposited into word 1, the
    // W event, on its way from the PHY input registers to the read path's check.
    task test_east_word();
      int positions [3];
      entry_t base;
      line_t line;
      line_t received;
      logic [43:0] mask;
      longint unsigned updates;
      longint unsigned epochs_before;
      logic [7:0] syndrome;

      if (!inside_ready())
        return;
      base = 31'h000C_0000;
      calibrate(line_of(31'h7FFF_0000, 0));
      prime_entries(base, 4);

      // One flip is corrected and counted, and the W event goes on. The flips hit a set bit of the
      // line (the op is reissued with the corrected set), the poison flag and check bit 4.
      positions = '{3, 35, 40};
      foreach (positions[p]) begin
        line = p == 0 ? line_of(base + 16, 2) : line_of(base + entry_t'(p), 4 + p);
        clear_counters();
        flip_east_word(line, 44'd1 << positions[p]);
        write_line(line, random_line_data(), 1'b1);
        wait_east_flip($sformatf("single flip of bit %0d", positions[p]));
        wait_quiet($sformatf("W event with bit %0d flipped", positions[p]));
        read_line(line);
        wait_quiet($sformatf("read after a flip of bit %0d", positions[p]));
        if (last_host_poison !== 1'b1)
          fail($sformatf("line %h returned unpoisoned after its W event was corrected", line));
        count_corrected_ctrl = counted(count_corrected_ctrl, 1);
        capture_error(CORRECTED, BUS_EAST, 1, word_syndrome(positions[p]), line);
        check_counters($sformatf("single flip of bit %0d in eastbound word 1", positions[p]));
      end

      // Two flips are uncorrectable. The W event is dropped, so neither the miss nor the poison
      // change sends an update, the epoch it closes is never reported, and FATAL is set. The first
      // write misses the cache and is hit in two check bits, the second hits a cached line whose
      // poison it would change and is hit in two line bits, which the capture keeps as received.
      for (int variant = 0; variant < 2; variant++) begin
        line = variant == 0 ? line_of(base + 17, 6) : line_of(base + 2, 1);
        mask = variant == 0 ? (44'd1 << 37) | (44'd1 << 42) : (44'd1 << 4) | (44'd1 << 5);
        syndrome = variant == 0 ? word_syndrome(37) ^ word_syndrome(42) : word_syndrome(4) ^ word_syndrome(5);
        received = variant == 0 ? line : line ^ 34'h30;
        clear_counters();
        fatal_expected = 1'b1;
        updates = updates_taken;
        epochs_before = epochs_reported;
        flip_east_word(line, mask);
        write_line(line, random_line_data(), 1'b1, 1'b1);
        wait_east_flip($sformatf("double flip, variant %0d", variant));
        wait_fatal($sformatf("double flip in eastbound word 1, variant %0d", variant));
        tick(200);
        fatal_confirmed = 1'b1;
        if (updates_taken != updates)
          fail($sformatf("the W event of an uncorrectable eastbound word sent %0d metadata updates",
                         updates_taken - updates));
        if (epochs_reported != epochs_before)
          fail("an epoch closed by a dropped W event was reported");
        count_uncorrectable_ctrl = counted(count_uncorrectable_ctrl, 1);
        capture_error(UNCORRECTABLE, BUS_EAST, 1, syndrome, received);

        // Every line is now returned poisoned, a cached clean one too.
        read_line(line_of(base + 3, 0));
        wait_reads_returned("read after FATAL");
        check_counters($sformatf("double flip in eastbound word 1, variant %0d", variant));
        reset_after_fatal($sformatf("double flip in eastbound word 1, variant %0d", variant));
        prime_entries(base, 4);
      end
    endtask

    // Poison

    typedef struct {
      line_t line;
      bit poison;
      int index;
    } replay_write_t;

    typedef struct {
      line_t line;
      logic [7:0] lanes;
      int index;
      bit poison;
    } replay_read_t;

    function codewords_t lanes_flip(input logic [7:0] lanes);
      codewords_t flip;
      flip = '0;
      for (int w = 0; w < WORDS; w++)
        if (lanes[w])
          flip[72 * w +: 2] = 2'b11;
      return flip;
    endfunction

    function line_data_t replay_data(input line_t line);
      return line_data_t'(line);
    endfunction

    // Replay of one burst
    replay_write_t replay_writes[$];
    replay_read_t replay_reads[$];

    task replay_flush();
      longint unsigned taken;
      longint unsigned first_number;
      longint unsigned number;
      first_number = writes_ordered + 1;
      foreach (replay_writes[j])
        write_line(replay_writes[j].line, replay_data(replay_writes[j].line), replay_writes[j].poison);
      foreach (replay_writes[j]) begin
        wait_taken(first_number + j, taken);
        foreach (replay_reads[r])
          if (replay_reads[r].index == replay_writes[j].index)
            read_at(replay_reads[r].line, taken + write_offset, lanes_flip(replay_reads[r].lanes));
      end
      wait_quiet("ordering script");
      foreach (replay_reads[r]) begin
        number = 0;
        foreach (replay_writes[j])
          if (replay_writes[j].index == replay_reads[r].index)
            number = first_number + j;
        if (number == 0 || !crossed_by_number.exists(number) || !last_read_cycle.exists(replay_reads[r].line) ||
            last_read_cycle[replay_reads[r].line] != crossed_by_number[number])
          fail($sformatf("ordering script: the read of line %h did not cross with write %0d", replay_reads[r].line,
                         replay_reads[r].index));
      end
      replay_writes.delete();
      replay_reads.delete();
    endtask

    task replay_ordering();
      logic [67:0] records [512];
      replay_read_t read;
      replay_write_t write;
      int kind;
      int count;
      longint unsigned delivered;

      foreach (records[i])
        records[i] = '0;
      $readmemh("tests/cases/poison_order.hex", records);
      count = 0;
      foreach (records[i]) begin
        kind = int'(records[i][67:64]);
        if (kind == 0)
          break;
        count++;
        case (kind)
          1: begin
            write.line = records[i][61:28];
            write.index = int'(records[i][27:12]);
            write.poison = records[i][0];
            replay_writes.push_back(write);
          end
          2: begin
            read.line = records[i][61:28];
            read.index = int'(records[i][27:12]);
            read.lanes = records[i][11:4];
            read.poison = records[i][0];
            replay_reads.push_back(read);
          end
          3: begin
            replay_flush();
            delivered = reads_delivered;
            read_line(records[i][61:28], lanes_flip(records[i][11:4]));
            wait_quiet("ordering script");
            if (reads_delivered != delivered + 1 || last_host_poison != records[i][0])
              fail($sformatf("ordering script record %0d: line %h returned poison %b, the reference model says %b", i,
                             records[i][61:28], last_host_poison, records[i][0]));
          end
          4: begin
            replay_flush();
            clk_reset(6);
            check_phy_release();
          end
          default: fail($sformatf("ordering script record %0d has kind %0d", i, kind));
        endcase
      end
      replay_flush();
      if (count < 20)
        fail("tests/cases/poison_order.hex is missing or short");
    endtask

    task test_poison();
      entry_t base;
      line_t line;
      longint unsigned crossing;
      longint unsigned seen_before [6];

      base = 31'h0005_0000;
      calibrate(line_of(31'h7FFF_0000, 0));

      // Stored poison
      for (int e = 0; e < 4; e++)
        store_entry(base + entry_t'(e), 8'(random_word()));
      for (int e = 0; e < 4; e++)
        for (int i = 0; i < 8; i++)
          read_line(line_of(base + entry_t'(e), i));
      wait_quiet("stored poison");

      // Host-poisoned writes
      for (int i = 0; i < 16; i++)
        write_line(line_of(base + entry_t'(i % 8), i / 2), random_line_data(), 1'b1);
      for (int i = 0; i < 16; i++)
        read_line(line_of(base + entry_t'(i % 8), i / 2));
      wait_quiet("host-poisoned writes");
      for (int i = 0; i < 16; i += 2)
        write_line(line_of(base + entry_t'(i % 8), i / 2), random_line_data(), 1'b0);
      for (int i = 0; i < 16; i++)
        read_line(line_of(base + entry_t'(i % 8), i / 2));
      wait_quiet("poison cleared");

      // New poison
      line = line_of(base + 1, 6);
      read_line(line, util::flip_bit(2, 4) | util::flip_bit(2, 5));
      read_line(line);
      read_line(line_of(base + 1, 7));
      wait_quiet("new poison");

      // Reference model's ordering script
      replay_ordering();

      // One line, same and nearby cycles
      foreach (seen_before[s])
        seen_before[s] = spacing_seen[s];
      line = line_of(base + 9, 3);
      prime_entries(base + 9, 1);
      begin
        longint unsigned taken;
        longint unsigned first_number;
        first_number = writes_ordered + 1;
        for (int j = 0; j < 24; j++)
          write_line(line, random_line_data(), j % 3 != 1);
        wait_taken(first_number, taken);
        for (int k = -2; k < 30; k++)
          read_at(line, taken + longint'(write_offset + k));
        wait_quiet("reads and writes of one line");
      end
      for (int s = 0; s < 2; s++)
        if (spacing_seen[s] == seen_before[s])
          fail($sformatf("no read met a write of its line %0d cycles later", s));

      // Write, other ops, read
      prime_entries(base + 16, 8);
      for (int s = 1; s <= 5; s++) begin
        for (int variant = 0; variant < 2; variant++) begin
          longint unsigned seen;
          line = line_of(base + 16, s);
          seen = spacing_seen[s];
          begin
            longint unsigned first_number;
            longint unsigned taken;
            first_number = writes_ordered + 1;
            write_line(line, random_line_data(), 1'b1);
            if (variant == 1)
              for (int k = 1; k < s; k++)
                write_line(line_of(base + 24 + entry_t'(k), k), random_line_data(), 1'b0);
            wait_taken(first_number, taken);
            crossing = taken + write_offset;
          end
          if (variant == 0)
            for (int k = 1; k < s; k++)
              read_at(line_of(base + 16 + entry_t'(k), k), crossing + k);
          read_at(line, crossing + s);
          wait_quiet($sformatf("write, %0d other ops, read", s - 1));
          if (spacing_seen[s] == seen)
            fail($sformatf("the read did not follow its write by exactly %0d cycles", s));
          write_line(line, random_line_data(), 1'b0);
          wait_quiet("line cleared");
        end
      end

      // Five writes to one cached entry
      begin
        entry_t entry;
        longint unsigned updates;
        longint unsigned requests;
        longint unsigned first_number;
        longint unsigned taken;
        int changes;
        bit poison [8];
        entry = base + 40;
        prime_entries(entry, 1);
        foreach (poison[i])
          poison[i] = poison_of(line_of(entry, i));
        updates = updates_taken;
        requests = fill_requests_taken;
        changes = 0;
        first_number = writes_ordered + 1;
        for (int j = 0; j < 5; j++) begin
          bit flag;
          int index;
          index = j == 3 ? 1 : j;
          flag = j % 2 == 0;
          if (flag != poison[index])
            changes++;
          poison[index] = flag;
          write_line(line_of(entry, index), random_line_data(), flag);
        end
        wait_taken(first_number + 4, taken);
        read_at(line_of(entry, 1), taken + write_offset + 1);
        read_at(line_of(entry, 2), taken + write_offset + 5);
        read_at(line_of(entry, 0), taken + write_offset + 2);
        read_at(line_of(entry, 4), taken + write_offset + 3);
        wait_quiet("five writes to one entry");
        if (crossed_by_number[first_number + 4] - crossed_by_number[first_number] != 4)
          fail("the five writes to one entry did not cross in consecutive cycles");
        if (fill_requests_taken != requests)
          fail("a write or read of a cached entry asked for a fill");
        if (updates_taken - updates != changes)
          fail($sformatf("five writes to one cached entry sent %0d updates, expected %0d", updates_taken - updates,
                         changes));
      end
    endtask

    // Metadata misses, evictions and fills

    task test_metadata();
      entry_t base;
      entry_t set_entries [6];
      line_t line;
      longint unsigned crossing;
      longint unsigned requests;
      longint unsigned first_number;
      longint unsigned taken;

      base = 31'h0006_0000;
      calibrate(line_of(31'h7FFF_0000, 0));

      // Six entries in one set
      foreach (set_entries[t]) begin
        set_entries[t] = entry_of(5, 16'h600 + t);
        store_entry(set_entries[t], 8'(random_word()));
      end
      requests = fill_requests_taken;
      foreach (set_entries[t])
        read_line(line_of(set_entries[t], t));
      read_line(line_of(set_entries[0], 3), util::flip_bit(4, 10) | util::flip_bit(4, 11));
      for (int pass = 0; pass < 2; pass++)
        foreach (set_entries[t])
          for (int i = 0; i < 8; i += 3)
            read_line(line_of(set_entries[t], i));
      wait_quiet("evictions");
      if (fill_requests_taken - requests < 7)
        fail($sformatf("six entries of one set took only %0d fills", fill_requests_taken - requests));

      // Read right behind a write miss
      for (int s = 1; s <= 4; s++) begin
        line = line_of(base + entry_t'(s), s);
        write_timed(line, random_line_data(), 1'b1, crossing);
        read_at(line_of(base + entry_t'(s), 0), crossing - 1);
        read_at(line, crossing + s);
        wait_quiet($sformatf("write miss, read %0d cycles behind", s));
      end

      // Slow fills while writes stream
      fill_delay = 150;
      fill_jitter = 60;
      for (int i = 0; i < 8; i++)
        read_line(line_of(base + 16 + entry_t'(i), i));
      for (int i = 0; i < 200; i++)
        write_line(34'h2_0000_0000 + line_t'(i * 11), random_line_data(), random_below(4) == 0, i % 16 == 15);
      wait_quiet("slow fills", 60000);
      fill_jitter = 0;

      // Scheduler backpressure
      md_ready_percent = 20;
      fill_delay = 12;
      for (int i = 0; i < 300; i++)
        write_line(34'h2_1000_0000 + line_t'(i * 13), random_line_data(), random_below(2) == 0, i % 16 == 15);
      for (int i = 0; i < 40; i++)
        read_line(line_of(base + 32 + entry_t'(i / 4), i % 8));
      wait_quiet("scheduler backpressure", 60000);
      md_ready_percent = 100;

      // Writes behind each read miss
      fill_delay = 30;
      for (int i = 0; i < 16; i++) begin
        entry_t entry;
        entry = base + 64 + entry_t'(i);
        first_number = writes_ordered + 1;
        write_line(line_of(entry, 1), random_line_data(), 1'b1);
        write_line(line_of(entry, 2), random_line_data(), i % 2 == 0);
        wait_taken(first_number, taken);
        crossing = taken + write_offset;
        read_at(line_of(entry, 0), crossing - 1);
        read_at(line_of(entry, 1), crossing + 6);
        read_at(line_of(entry, 2), crossing + 7);
        wait_quiet("write behind a read miss");
        for (int k = 0; k < 8; k++)
          read_line(line_of(entry, k));
      end
      wait_quiet("entries after writes behind misses");

      // Fills behind a starved read port
      fill_delay = 4;
      fill_when_starved = 1'b1;
      for (int i = 0; i < 48; i++)
        read_line(line_of(base + 96 + entry_t'(i / 8), i % 8));
      wait_quiet("fills held until the read port starves", 60000);
      fill_when_starved = 1'b0;

      // Full rate, long fills
      fill_delay = 200;
      for (int i = 0; i < 800; i++)
        write_line(34'h2_2000_0000 + line_t'(i * 9), random_line_data(), random_below(8) == 0, i % 32 == 31);
      for (int i = 0; i < 192; i++)
        read_line(line_of(base + 128 + entry_t'(i / 8), i % 8), random_below(16) == 0 ? util::flip_bit(i % 8, 7) : '0);
      wait_quiet("full rate with slow fills", 120000);
      fill_delay = 10;
    endtask

    // Host read backpressure

    task test_backpressure();
      entry_t base;
      longint unsigned epochs_before;
      longint unsigned delivered_before;
      longint unsigned stall_end;

      base = 31'h0007_0000;
      calibrate(line_of(31'h7FFF_0000, 0));
      prime_entries(base, 32);

      // Long host stall
      stall_end = cycle + 3000;
      read_stall_until = stall_end;
      for (int i = 0; i < 300; i++)
        read_line(line_of(base + entry_t'(i % 32), i % 8));
      for (int i = 0; i < 1600; i++)
        write_line(i % 2 == 0 ? line_of(base + entry_t'(i % 32), (i / 32) % 8) : 34'h3_0000_0000 + line_t'(i * 5),
                   random_line_data(), random_below(8) == 0, i % 16 == 15);
      tick(200);
      epochs_before = epochs_reported;
      delivered_before = reads_delivered;
      tick(2600);
      if (reads_delivered != delivered_before)
        fail("lines delivered while host_rd_ready was held low");
      if (epochs_reported - epochs_before < 80)
        fail($sformatf("only %0d epochs reported while the host held reads back", epochs_reported - epochs_before));
      if (phy_read_credits > READ_CREDITS_MAX)
        fail("the PHY holds more read credits than the return buffer");
      wait_quiet("after host backpressure", 60000);

      // Random host backpressure
      read_ready_percent = 30;
      for (int i = 0; i < 600; i++) begin
        write_line(line_of(base + entry_t'(random_below(32)), random_below(8)), random_line_data(), random_below(4) == 0,
                   i % 8 == 7);
        read_line(line_of(base + entry_t'(random_below(32)), random_below(8)),
                  random_below(32) == 0 ? util::flip_bit(random_below(8), random_below(72)) : '0);
      end
      wait_quiet("random host backpressure", 60000);
      read_ready_percent = 100;
    endtask

    // Reset of the clk domain

    task traffic_burst(input entry_t base, input int lines);
      for (int i = 0; i < lines; i++) begin
        write_line(line_of(base + entry_t'(random_below(16)), random_below(8)), random_line_data(), random_below(4) == 0,
                   i % 8 == 7);
        if (i % 2 == 0)
          read_line(line_of(base + entry_t'(random_below(16)), random_below(8)),
                    random_below(16) == 0 ? util::flip_bit(random_below(8), random_below(72)) : '0);
      end
    endtask

    task check_first_write_after_reset();
      longint unsigned taken;
      while (cycle < reset_r[1] + 8)
        tick();
      taken = 0;
      foreach (taken_cycles[i])
        if (taken == 0 && taken_cycles[i] >= reset_r[1] + 2)
          taken = taken_cycles[i];
      if (taken == 0 || taken > reset_r[1] + 4)
        fail($sformatf("the line offered in cycle R + 2 = %0d was taken in cycle %0d", reset_r[1] + 2, taken));
    endtask

    task test_clk_reset();
      entry_t base;
      line_t line;
      longint unsigned crossed_before;
      longint unsigned epochs_before;
      line_t epoch_lines [8];
      line_data_t epoch_data [8];
      bit epoch_poison [8];
      logic [31:0] status;
      logic [31:0] value;
      longint unsigned requests;

      base = 31'h0008_0000;
      calibrate(line_of(31'h7FFF_0000, 0));

      // Resets in mid-traffic
      for (int round = 0; round < 3; round++) begin
        traffic_burst(base, 400);
        tick(60 + random_below(300));
        clk_reset(4 + random_below(9));
        check_phy_release();
        check_first_write_after_reset();
        wait_quiet($sformatf("traffic after reset %0d", round), 60000);
      end

      // Credits across the reset order
      foreach (epoch_lines[i])
        epoch_lines[i] = '0;
      for (int round = 0; round < 3; round++) begin
        phy_credit_delay = round == 0 ? 0 : (round == 1 ? 3 : 30);
        clk_reset(6);
        check_phy_release();
        phy_write_delay = 300;
        crossed_before = writes_crossed;
        for (int i = 0; i < 24; i++)
          write_line(line_of(base + 32 + entry_t'(i / 8), i % 8), random_line_data());
        for (int i = 0; i < 16; i++)
          read_line(line_of(base + 40 + entry_t'(i / 8), i % 8));
        tick(200);
        if (writes_crossed - crossed_before != 16)
          fail($sformatf("%0d writes sent on the 16 credits after a reset (PHY credit delay %0d)",
                         writes_crossed - crossed_before, phy_credit_delay));
        wait_reads_returned("reads after the reset");
        wait_quiet("credits after reset", 20000);
        phy_write_delay = 4;
      end
      phy_credit_delay = 0;

      // Epoch reports across a reset
      phy_write_delay = 120;
      epochs_before = epochs_reported;
      for (int i = 0; i < 8; i++) begin
        epoch_lines[i] = line_of(base + 48 + entry_t'(i), i);
        epoch_data[i] = random_line_data();
        epoch_poison[i] = random_below(2) == 0;
        write_line(epoch_lines[i], epoch_data[i], epoch_poison[i], i == 7);
      end
      wait_epochs(epochs_before + 1, "epoch before the reset");
      crossed_before = writes_crossed;
      for (int i = 0; i < 8; i++)
        write_line(line_of(base + 56 + entry_t'(i), i), random_line_data(), 1'b1, i == 7);
      while (writes_crossed - crossed_before < 8 && cycle - reset_r[1] < 40000)
        tick();
      tick(20);
      clk_reset(6);
      check_phy_release();
      phy_write_delay = 4;
      for (int i = 0; i < 8; i++) begin
        if (!memory.exists(epoch_lines[i]) || memory[epoch_lines[i]] != util::encode_line(epoch_data[i], epoch_poison[i]))
          fail($sformatf("line %h of a reported epoch is not in memory after the reset", epoch_lines[i]));
        if (store_poison(epoch_lines[i]) != epoch_poison[i])
          fail($sformatf("poison of line %h of a reported epoch is not in the store after the reset",
                         epoch_lines[i]));
        read_line(epoch_lines[i]);
        read_line(line_of(base + 56 + entry_t'(i), i));
      end
      wait_quiet("lines of a reported and a lost epoch", 20000);

      // Cached host poison across a reset
      line = line_of(base + 64, 5);
      prime_entries(base + 64, 1);
      epochs_before = epochs_reported;
      write_line(line, random_line_data(), 1'b1, 1'b1);
      wait_epochs(epochs_before + 1, "epoch of the cached poison");
      clk_reset(6);
      check_phy_release();
      read_line(line);
      wait_quiet("cached host poison after reset");
      if (last_host_poison !== 1'b1)
        fail("host poison written to a cached entry was lost by the reset");

      // Host poison in memory, its update lost by a reset
      begin
        longint unsigned updates;
        longint unsigned freed;
        longint unsigned start;
        line = line_of(base + 88, 3);
        md_ready_percent = 0;
        updates = updates_taken;
        freed = phy_slots_freed;
        write_line(line, random_line_data(), 1'b1);
        start = cycle;
        while (!(memory.exists(line) && phy_slots_freed > freed) && cycle - start < 2000)
          tick();
        if (phy_slots_freed == freed)
          fail("the host-poisoned write never reached memory and freed its slot");
        tick(20);
        if (updates_taken != updates)
          fail("the update of the host-poisoned write was taken while md_req_ready was low");
        clk_reset(6);
        md_ready_percent = 100;
        check_phy_release();
        read_line(line);
        wait_quiet("host poison whose update the reset lost");
        if (last_host_poison !== 1'b1)
          fail("a line written with poison 1 was read back unpoisoned after a reset lost its metadata update");
      end

      // Old fill, same entry
      line = line_of(base + 72, 2);
      fill_delay = 100;
      requests = fill_requests_taken;
      read_line(line);
      wait_fill_request(requests);
      tick(10);
      clk_reset(6);
      check_phy_release();
      fill_delay = 10;
      write_line(line, random_line_data(), 1'b1);
      wait_quiet("write after the reset");
      read_line(line);
      wait_quiet("read after the reset");
      if (last_host_poison !== 1'b1)
        fail("a read after the reset missed the poison of a write after the reset");

      // Snapshot across a reset
      clear_counters();
      line = line_of(base + 80, 0);
      write_line(line, random_line_data());
      read_line(line, util::flip_bit(1, 4));
      read_line(line, util::flip_bit(2, 4));
      read_line(line, util::flip_bit(3, 70));
      wait_quiet("errors before the reset");
      check_counters("errors before the reset");
      fork
        clk_reset(200);
        begin
          htick(20);
          read_status(status);
          if (status[STATUS_CLK_READY])
            fail("CLK_READY is 1 while the clk domain is in reset");
          reg_read(REG_CORR_CW, value);
          if (value != 32'd3)
            fail($sformatf("the held CORR_CW reads %0d during the reset, expected 3", value));
          reg_write(REG_COMMAND, 32'd1);
        end
      join
      check_phy_release();
      wait_command_done("snapshot written during the reset");
      read_status(status);
      if (!status[STATUS_SNAP_VALID] || !status[STATUS_CLK_READY])
        fail($sformatf("STATUS %h after a snapshot written during the reset", status));
      reg_read(REG_CORR_CW, value);
      if (value != 32'd0)
        fail($sformatf("CORR_CW after the reset reads %0d, expected 0", value));
    endtask

    // Stale fills

    task test_stale_fill();
      line_t stale_line;
      line_t other_line;
      longint unsigned requests;
      longint unsigned sent;
      fill_t duplicate;

      calibrate(line_of(31'h7FFF_0000, 0));

      // Stale fill during a new miss
      stale_line = line_of(31'h0009_0001, 4);
      other_line = line_of(31'h0009_0002, 1);
      store_entry(31'h0009_0001, 8'h00);
      store_entry(31'h0009_0002, 8'hFF);
      keep_stale_fills = 1'b1;
      fill_delay = 60;
      requests = fill_requests_taken;
      read_line(stale_line);
      wait_fill_request(requests);
      tick(8);
      clk_reset(6);
      check_phy_release();
      keep_stale_fills = 1'b0;
      if (stale_fills.size() != 1)
        fail($sformatf("%0d fills held across the reset, expected 1", stale_fills.size()));

      // Store moves on
      write_line(stale_line, random_line_data(), 1'b1);
      wait_quiet("update after the stale request");
      fill_delay = 80;
      requests = fill_requests_taken;
      read_line(other_line);
      wait_fill_request(requests);
      tick(5);
      sent = fills_sent;
      send_stale_fill = 1'b1;
      wait_fill_sent(sent);
      wait_quiet("new miss after a stale fill");
      fill_delay = 10;
      read_line(stale_line);
      wait_quiet("line of the stale fill");
      if (last_host_poison !== 1'b1)
        fail("a stale fill was installed over the updated store");
      check_counters("stale fill during a miss");

      // Stale fill at R + 2
      keep_stale_fills = 1'b1;
      fill_delay = 60;
      requests = fill_requests_taken;
      read_line(line_of(31'h0009_0003, 0));
      wait_fill_request(requests);
      tick(4);
      clk_reset(6);
      keep_stale_fills = 1'b0;
      send_stale_fill = 1'b1;
      sent = fills_sent;
      wait_fill_sent(sent);
      if (fill_taken_cycle != reset_r[1] + 2)
        fail($sformatf("stale fill taken in cycle %0d, expected R + 2 = %0d", fill_taken_cycle, reset_r[1] + 2));
      check_phy_release();
      fill_delay = 10;
      wait_quiet("stale fill after reset");

      // Duplicate fill
      requests = fill_requests_taken;
      read_line(line_of(31'h0009_0004, 6));
      wait_fill_request(requests);
      duplicate = fills[0];
      wait_quiet("fill before its duplicate");
      stale_fills.push_back(duplicate);
      send_stale_fill = 1'b1;
      sent = fills_sent;
      wait_fill_sent(sent);
      read_line(line_of(31'h0009_0004, 7));
      wait_quiet("after a duplicate fill");
      check_counters("dropped fills");
      if (count_dropped_fills != 2)
        fail($sformatf("the testbench sent %0d unmatched fills since the reset, expected 2", count_dropped_fills));
    endtask

    // AHB registers and the hclk reset

    task expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    task expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
      logic [31:0] value;
      bit error;
      ahb_access(write, address, 32'hFFFF_FFFF, value, error, size);
      if (!error)
        fail($sformatf("%s to %h got OKAY, expected ERROR", what, address));
    endtask

    task test_ahb();
      logic [31:0] value;
      logic [31:0] status;
      bit error;
      counters_t counters;
      entry_t base;

      base = 31'h000A_0000;

      // Reset values
      expect_register(REG_ID, ID_VALUE, "ID");
      read_status(status);
      if (status != 32'h0000_0010)
        fail($sformatf("STATUS reads %h after reset, expected 00000010", status));
      expect_register(REG_COMMAND, 32'd0, "COMMAND");
      expect_register(REG_INJECT, 32'd0, "INJECT");
      for (logic [11:0] address = REG_CORR_CW; address <= REG_ERR_INFO; address += 4)
        expect_register(address, 32'd0, "snapshot register before a snapshot");

      // Sizes and read-only fields
      for (int size = 0; size < 2; size++) begin
        ahb_access(1'b0, REG_ID, '0, value, error, 3'(size));
        if (error || value !== ID_VALUE)
          fail($sformatf("read of ID with hsize %0d gave %h", size, value));
      end
      reg_write(REG_INJECT, 32'h7FFF_FFFF);
      expect_register(REG_INJECT, 32'h0003_FF7F, "INJECT fields");
      reg_write(REG_INJECT, 32'h0003_0000);
      expect_register(REG_INJECT, 32'h0003_0000, "INJECT with nothing armed");
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_CORR_CW, 32'hFFFF_FFFF);
      reg_write(REG_ERR_INFO, 32'hFFFF_FFFF);
      expect_register(REG_ID, ID_VALUE, "ID after a write");
      expect_register(REG_CORR_CW, 32'd0, "CORR_CW after a write");
      read_status(status);
      if (status != 32'h0000_0010)
        fail($sformatf("STATUS reads %h after a write, expected 00000010", status));
      reg_write(REG_COMMAND, 32'd0);
      read_status(status);
      if (status[STATUS_SNAP_BUSY])
        fail("a COMMAND with both bits 0 started a command");

      // ERROR responses
      expect_error(1'b0, 12'h030, 3'd2, "read of an unmapped address");
      expect_error(1'b1, 12'h030, 3'd2, "write of an unmapped address");
      expect_error(1'b0, 12'hFFC, 3'd2, "read of an unmapped address");
      expect_error(1'b1, 12'h800, 3'd2, "write of an unmapped address");
      expect_error(1'b0, 12'h002, 3'd2, "misaligned read");
      expect_error(1'b1, 12'h00D, 3'd2, "misaligned write");
      expect_error(1'b1, REG_INJECT, 3'd0, "byte write");
      expect_error(1'b1, REG_INJECT, 3'd1, "halfword write");
      expect_register(REG_INJECT, 32'h0003_0000, "INJECT after refused writes");

      // IDLE, BUSY and SEQ
      ahb_access(1'b1, REG_INJECT, 32'h0001_0505, value, error, 3'd2, 2'b00);
      ahb_access(1'b1, REG_INJECT, 32'h0001_0505, value, error, 3'd2, 2'b01);
      expect_register(REG_INJECT, 32'h0003_0000, "INJECT after IDLE and BUSY");
      ahb_access(1'b1, REG_INJECT, 32'h0001_0404, value, error, 3'd2, 2'b11);
      if (error)
        fail("SEQ write got ERROR");
      expect_register(REG_INJECT, 32'h0001_0404, "INJECT after SEQ");
      reg_write(REG_INJECT, 32'h0003_0000);

      // Snapshot with clear
      calibrate(line_of(31'h7FFF_0000, 0));
      write_line(line_of(base, 1), random_line_data());
      read_line(line_of(base, 1), util::flip_bit(0, 3));
      read_line(line_of(base, 1), util::flip_bit(6, 3) | util::flip_bit(6, 4));
      wait_quiet("errors for the snapshot");
      reg_write(REG_COMMAND, 32'd3);
      reg_read(REG_CORR_CW, value);
      if (value != 32'd0 && value != 32'd1)
        fail($sformatf("CORR_CW reads %0d right after SNAPSHOT and CLEAR", value));
      wait_command_done("snapshot and clear");
      expect_register(REG_CORR_CW, 32'd1, "CORR_CW copied by SNAPSHOT and CLEAR");
      expect_register(REG_UNCORR_CW, 32'd1, "UNCORR_CW copied by SNAPSHOT and CLEAR");
      expect_register(REG_POISON_READS, 32'd1, "POISON_READS copied by SNAPSHOT and CLEAR");
      clear_counts();
      check_counters("after SNAPSHOT and CLEAR");

      // Snapshot and clear under a stream of errors
      for (int i = 0; i < 64; i++)
        write_line(line_of(base + 1, 0) + line_t'(i), random_line_data());
      wait_quiet("lines for counting under traffic");
      clear_counters();
      for (int w = 0; w < WORDS; w++)
        phy_flip_all[72 * w + 9] = 1'b1;
      for (int i = 0; i < 512; i++)
        read_line(line_of(base + 1, 0) + line_t'(i % 64));
      tick(150);
      reg_write(REG_COMMAND, 32'd3);
      wait_command_done("snapshot and clear under traffic");
      reg_read(REG_CORR_CW, value);
      wait_quiet("errors around a clear");
      phy_flip_all = '0;
      snapshot(counters);
      if (value == 0 || counters.corrected_cw == 0)
        fail("the clear did not fall inside the stream of errors");
      if (value + counters.corrected_cw != count_corrected_cw)
        fail($sformatf("CORR_CW gave %0d before and %0d after a clear, expected %0d in all", value,
                       counters.corrected_cw, count_corrected_cw));
      clear_counters();

      // hclk reset in mid-traffic
      reg_write(REG_INJECT, 32'h0002_0203);
      read_line(line_of(base, 1), util::flip_bit(2, 9));
      wait_quiet("error before the hclk reset");
      snapshot(counters);
      for (int round = 0; round < 2; round++) begin
        longint unsigned epochs_before;
        traffic_burst(base + 8, 600);
        tick(150);
        epochs_before = epochs_reported;
        if (round == 1)
          fork
            begin
              logic [31:0] ignored;
              bit refused;
              ahb_access(1'b0, REG_ID, '0, ignored, refused);
            end
            begin
              htick(1);
              hclk_reset(6);
            end
          join
        else
          hclk_reset(5);
        ahb_access(1'b0, REG_ID, '0, value, error, 3'd2, 2'b10, hreset_h[1] + 1);
        if (error || value !== ID_VALUE)
          fail($sformatf("ID read in cycle H + 1 gave %h", value));
        expect_register(REG_INJECT, 32'd0, "INJECT after the hclk reset");
        read_status(status);
        if (status != 32'h0000_0010)
          fail($sformatf("STATUS reads %h after the hclk reset, expected 00000010", status));
        expect_register(REG_CORR_CW, 32'd0, "CORR_CW before a snapshot after the hclk reset");
        tick(400);
        if (epochs_reported == epochs_before)
          fail("no epoch reported across the hclk reset");
        wait_quiet("traffic across the hclk reset", 60000);
        check_counters("counters kept across the hclk reset");
      end
    endtask

    // Random traffic

    task test_random();
      entry_t pool [24];
      int rounds;

      foreach (pool[i])
        pool[i] = entry_of(random_below(6) * 19, 16'h0B00 + random_below(8));
      calibrate(line_of(31'h7FFF_0000, 0));
      rounds = 10;
      for (int round = 0; round < rounds; round++) begin
        int lines;
        longint unsigned start;
        md_ready_percent = random_below(3) == 0 ? 15 + 30 * random_below(2) : 100;
        read_ready_percent = random_below(3) == 0 ? 50 : 100;
        fill_delay = 2 + random_below(60);
        fill_jitter = random_below(20);
        phy_write_delay = 2 + random_below(12);
        lines = 300 + random_below(300);
        start = cycle;
        for (int i = 0; i < lines; i++) begin
          line_t line;
          codewords_t flip;
          int pick;
          line = line_of(pool[random_below(24)], random_below(8));
          pick = random_below(40);
          flip = '0;
          if (pick < 3)
            flip = util::flip_bit(random_below(8), random_below(72));
          else if (pick == 3)
            flip = util::flip_bit(1, 2) | util::flip_bit(1, 40);
          if (random_below(2) == 0)
            write_line(line, random_line_data(), random_below(6) == 0, random_below(8) == 0, start + random_below(2 * lines));
          else
            read_line(line, flip, start + i);
        end
        if (round % 3 == 1) begin
          tick(100 + random_below(400));
          clk_reset(4 + random_below(8));
          check_phy_release();
        end
        if (round % 3 == 2) begin
          tick(100 + random_below(400));
          hclk_reset(4 + random_below(4));
          htick(4);
        end
        wait_quiet($sformatf("random round %0d", round), 80000);
        check_counters($sformatf("random round %0d", round));
      end
      md_ready_percent = 100;
      read_ready_percent = 100;
      phy_write_delay = 4;
    endtask

  endclass

endpackage
