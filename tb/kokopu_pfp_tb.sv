`timescale 1ns/1ps

// Self-checking top-level testbench of kokopu_pfp
module kokopu_pfp_tb;

  import tb_pkg::*;
  import tb_tests_pkg::*;

  // Ports

  logic         ref_clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;

  logic         host_wr_valid;
  logic         host_wr_ready;
  logic [39:0]  host_wr_addr;
  logic [511:0] host_wr_data;
  logic [7:0]   host_wr_epoch;
  logic         host_wr_poison;
  logic         host_wr_epoch_end;

  logic         host_rd_valid;
  logic         host_rd_ready;
  logic [39:0]  host_rd_addr;
  logic [511:0] host_rd_data;
  logic         host_rd_poison;

  logic         host_epoch_done_valid;
  logic [7:0]   host_epoch_done;

  logic         md_req_valid;
  logic         md_req_ready;
  logic         md_req_write;
  logic [7:0]   md_req_mask;
  logic [30:0]  md_req_addr;
  logic [63:0]  md_req_data;
  logic         md_fill_valid;
  logic         md_fill_ready;
  logic [30:0]  md_fill_addr;
  logic [63:0]  md_fill_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  kokopu_pfp dut (.*);

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Clocks and resets

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    ref_clk = 1'b0;
    forever #(period_ns / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    hclk = 1'b0;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge ref_clk) begin
    cycle <= cycle + 1;
    rst_n <= !(cycle >= clk_reset_from && cycle < clk_reset_until);
  end

  always @(posedge ref_clk)
    -> clk_edge;

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
    hresetn <= !(hcycle >= hclk_reset_from && hcycle < hclk_reset_until);
  end

  always @(posedge hclk)
    -> hclk_edge;

  // Host write driver

  host_write_t offered;
  longint unsigned write_stream;

  always @(posedge ref_clk) begin
    longint unsigned now;
    write_order_t order;
    now = cycle;

    if (offering && host_wr_ready === 1'b1 && checks_on) begin
      offered.taken = now - 1;
      pending_writes.push_back(offered);
      writes_taken++;
      taken_cycles.push_back(now - 1);
      if (offered.epoch_end) begin
        closing_t close;
        close = '{offered.epoch, offered.number, 1'b0, 0, 0, 0, 1'b0, 0, 0};
        closing.push_back(close);
      end
      offering = 1'b0;
    end

    if (!offering && checks_on && write_orders.size() > 0 && write_orders[0].not_before <= now) begin
      order = write_orders.pop_front();
      offered.line = order.line;
      offered.data = order.data;
      offered.poison = order.poison;
      offered.epoch = order.epoch;
      offered.epoch_end = order.epoch_end;
      offered.number = writes_taken + 1;
      offering = 1'b1;
      host_wr_addr <= {order.line, 6'(util::draw(write_stream))};
      host_wr_data <= order.data;
      host_wr_epoch <= order.epoch;
      host_wr_poison <= order.poison;
      host_wr_epoch_end <= order.epoch_end;
    end else if (!offering) begin
      host_wr_addr <= {host_wr_addr[38:0], ~host_wr_addr[39]};
      host_wr_poison <= ~host_wr_poison;
      host_wr_epoch_end <= ~host_wr_epoch_end;
    end
    host_wr_valid <= offering;
  end

  // Host read sink and scoreboard

  bit read_waiting;
  logic [39:0] waiting_addr;
  logic [511:0] waiting_data;
  logic waiting_poison;
  bit head_seen;
  longint unsigned head_first_valid;
  longint unsigned ready_stream;

  function automatic void take_host_read(input longint unsigned c);
    expected_read_t read;
    bit found;
    if (trace)
      $display("%0d: host read %h poison %b", c, host_rd_addr[39:6], host_rd_poison);
    if (host_rd_poison === 1'b1)
      count_poison_reads = counted(count_poison_reads, 1);
    last_host_poison = host_rd_poison;
    found = 1'b0;
    while (expected_reads.size() > 0 && !found) begin
      read = expected_reads.pop_front();
      if (read.line == host_rd_addr[39:6])
        found = 1'b1;
      else if (!fatal_expected)
        break;
    end
    if (!found) begin
      fail($sformatf("host read of line %h matches no line returned by the PHY in order", host_rd_addr[39:6]));
      return;
    end
    reads_delivered++;
    delivered_cycles.push_back(c);
    if (!delivered_lines.exists(read.line))
      delivered_lines[read.line] = 0;
    delivered_lines[read.line]++;
    read_latency_last = int'(head_first_valid - read.crossed);
    if (read_latency_last > read_latency_max)
      read_latency_max = read_latency_last;
    if (host_rd_addr[5:0] !== 6'd0)
      fail($sformatf("host_rd_addr %h is not line aligned", host_rd_addr));
    if (fatal_confirmed) begin
      if (host_rd_poison !== 1'b1)
        fail($sformatf("line %h returned without poison after FATAL", read.line));
      return;
    end
    if (fatal_expected)
      return;
    if (host_rd_poison !== read.poison)
      fail($sformatf("line %h returned with poison %b, expected %b (read at the PHY pins in cycle %0d)",
                     read.line, host_rd_poison, read.poison, read.crossed));
    for (int w = 0; w < WORDS; w++)
      if (host_rd_data[64 * w +: 64] !== read.data[64 * w +: 64])
        fail($sformatf("line %h word %0d returned as %h, expected %h%s", read.line, w,
                       host_rd_data[64 * w +: 64], read.data[64 * w +: 64],
                       read.poisoned[w] ? " (poisoned, raw)" : (read.uncorrectable[w] ? " (uncorrectable, raw)" : "")));
  endfunction

  always @(posedge ref_clk) begin
    longint unsigned c;
    c = cycle - 1;
    if (checks_on && clk_running(c)) begin
      if (read_waiting && (host_rd_valid !== 1'b1 || host_rd_addr !== waiting_addr ||
                           host_rd_data !== waiting_data || host_rd_poison !== waiting_poison))
        fail("host read changed or withdrawn before it was taken");
      if (host_rd_valid === 1'b1 && !head_seen) begin
        head_seen = 1'b1;
        head_first_valid = c;
      end
      if (host_rd_valid === 1'b1 && host_rd_ready) begin
        take_host_read(c);
        head_seen = 1'b0;
      end
      read_waiting = host_rd_valid === 1'b1 && !host_rd_ready;
      waiting_addr = host_rd_addr;
      waiting_data = host_rd_data;
      waiting_poison = host_rd_poison;
    end else begin
      read_waiting = 1'b0;
      head_seen = 1'b0;
    end
    if (cycle < read_stall_until)
      host_rd_ready <= 1'b0;
    else
      host_rd_ready <= util::draw(ready_stream) % 100 < read_ready_percent;
  end

  // Metadata scheduler and epoch reports

  fill_t fill_offer;
  int unsigned starved_cycles;
  bit md_waiting;
  logic [7:0] md_waiting_mask;
  logic [30:0] md_waiting_addr;
  logic [63:0] md_waiting_data;
  logic md_waiting_write;
  longint unsigned last_fill_request_cycle;
  longint unsigned miss_hold_until;
  longint unsigned md_stream;

  function automatic void check_epoch(input logic [7:0] epoch, input longint unsigned p);
    closing_t head;
    change_t change;
    epochs_reported++;
    if (fatal_confirmed) begin
      fail($sformatf("epoch %0d reported after FATAL", epoch));
      return;
    end
    if (closing.size() == 0) begin
      fail($sformatf("epoch %0d reported with no closing write outstanding", epoch));
      return;
    end
    head = closing.pop_front();
    if (head.epoch != epoch)
      fail($sformatf("epoch %0d reported, expected %0d", epoch, head.epoch));
    if (!head.crossed || head.crossed_cycle >= p)
      fail($sformatf("epoch %0d reported before its closing write crossed the PHY pins", epoch));
    else if (!head.freed || head.freed_cycle >= p)
      fail($sformatf("epoch %0d reported before the PHY freed its slot", epoch));
    while (unsettled.size() > 0 && unsettled[0].op <= head.op) begin
      change = unsettled.pop_front();
      if (last_change[change.line] == change.op && store_poison(change.line) != ref_poison[change.line])
        fail($sformatf("epoch %0d reported before the metadata update of line %h was taken", epoch, change.line));
    end
  endfunction

  function automatic void match_update(input line_t line, input bit poison);
    line_op_t item;
    bit found;
    found = 1'b0;
    if (line_ops.exists(line))
      while (line_ops[line].size() > 0 && !found) begin
        item = line_ops[line].pop_front();
        found = item.op >= last_request_op && item.poison == poison;
      end
    if (!found) begin
      fail($sformatf("update of line %h to poison %b matches no op in order", line, poison));
      return;
    end
    last_request_op = item.op;
  endfunction

  function automatic void take_request(input longint unsigned c);
    line_t line;
    int index;
    fill_t fill;
    bit found;
    if (ops_since_reset == 0)
      fail("metadata request before any op since reset");
    if (trace)
      $display("%0d: md request write %b mask %b entry %h data %h", c, md_req_write, md_req_mask, md_req_addr,
               md_req_data);
    if (md_req_write) begin
      updates_taken++;
      if (!$onehot(md_req_mask)) begin
        fail($sformatf("update mask %b has not exactly one bit set", md_req_mask));
        return;
      end
      index = $clog2(md_req_mask);
      for (int i = 0; i < 8; i++)
        if (md_req_data[8 * i +: 8] !== (i == index ? {7'd0, md_req_data[8 * index]} : 8'd0))
          fail($sformatf("update data %h has a bad byte %0d", md_req_data, i));
      line = {md_req_addr, 3'(index)};
      match_update(line, md_req_data[8 * index]);
      if (!md_store.exists(md_req_addr))
        md_store[md_req_addr] = '0;
      md_store[md_req_addr][8 * index +: 8] = {7'd0, md_req_data[8 * index]};
    end else begin
      fill_requests_taken++;
      if (md_req_mask !== 8'd0 || md_req_data !== 64'd0)
        fail("fill request with a mask or data");
      if (fill_outstanding)
        fail("second fill request while one is outstanding");
      found = 1'b0;
      foreach (expected_reads[i])
        if (!found && expected_reads[i].line[33:3] == md_req_addr && expected_reads[i].op >= last_request_op) begin
          found = 1'b1;
          last_request_op = expected_reads[i].op;
        end
      if (!found)
        fail($sformatf("fill request for entry %h that no read waits for", md_req_addr));
      fill.entry = md_req_addr;
      fill.data = md_store.exists(md_req_addr) ? md_store[md_req_addr] : 64'd0;
      // Junk goes into bits 7:1 of each byte, which the block must ignore.
      for (int i = 0; i < 8; i++)
        fill.data[8 * i + 1 +: 7] = 7'(util::draw(md_stream));
      fill.due = c + fill_delay + util::draw(md_stream) % (fill_jitter + 1);
      fills.push_back(fill);
      fill_outstanding = 1'b1;
      fill_outstanding_entry = md_req_addr;
      last_fill_request_cycle = c;
    end
  endfunction

  always @(posedge ref_clk) begin
    longint unsigned now;
    longint unsigned c;
    now = cycle;
    c = now - 1;

    // The epoch report is judged before this edge's update reaches the
    // store, so that an update in the pulse's own cycle does not count.
    if (checks_on && host_epoch_done_valid === 1'b1 && clk_running(c))
      check_epoch(host_epoch_done, c);
    if (checks_on && !fatal_expected && clk_running(c)) begin
      // Deadlines stop while md_req_ready is low or a read miss is open,
      // and for the 7 cycles that a miss may add after its fill.
      if (md_req_ready !== 1'b1 || fill_outstanding || c <= miss_hold_until)
        foreach (closing[i])
          closing[i].deadline++;
      if (closing.size() > 0 && closing[0].freed && c > closing[0].deadline) begin
        fail($sformatf("epoch %0d not reported within %0d cycles of its slot being freed (crossed %0d, freed %0d)",
                       closing[0].epoch, EPOCH_TIMEOUT, closing[0].crossed_cycle, closing[0].freed_cycle));
        closing[0].deadline = c + 1000000;
      end
    end

    // Metadata request
    if (checks_on && clk_running(c)) begin
      if (md_waiting && (md_req_valid !== 1'b1 || md_req_write !== md_waiting_write || md_req_mask !== md_waiting_mask ||
                         md_req_addr !== md_waiting_addr || md_req_data !== md_waiting_data))
        fail("metadata request changed or withdrawn before it was taken");
      if (md_req_valid === 1'b1 && md_req_ready)
        take_request(c);
      md_waiting = md_req_valid === 1'b1 && !md_req_ready;
      md_waiting_write = md_req_write;
      md_waiting_mask = md_req_mask;
      md_waiting_addr = md_req_addr;
      md_waiting_data = md_req_data;
    end else begin
      md_waiting = 1'b0;
    end

    // Fill taken
    if (fill_offering && md_fill_ready === 1'b1 && checks_on) begin
      fill_offering = 1'b0;
      fills_sent++;
      if (trace)
        $display("%0d: fill of entry %h taken", c, fill_offer.entry);
      fill_taken_cycle = c;
      if (fill_outstanding && fill_offer.entry == fill_outstanding_entry) begin
        fill_outstanding = 1'b0;
        miss_hold_until = c + 7;
        fill_latency_last = int'(c - last_fill_request_cycle);
      end else begin
        count_dropped_fills = counted(count_dropped_fills, 1);
      end
    end

    // Fills discarded on rst_n
    if (rst_n !== 1'b1) begin
      if (keep_stale_fills) begin
        foreach (fills[i])
          stale_fills.push_back(fills[i]);
        if (fill_offering)
          stale_fills.push_back(fill_offer);
      end
      fills.delete();
      fill_offering = 1'b0;
      fill_outstanding = 1'b0;
    end

    // Next fill
    if (phy_read_credits == 0 || (read_queue.size() == 0 && timed_reads.size() == 0))
      starved_cycles++;
    else
      starved_cycles = 0;
    if (!fill_offering && rst_n === 1'b1) begin
      if (send_stale_fill && stale_fills.size() > 0) begin
        fill_offer = stale_fills.pop_front();
        fill_offering = 1'b1;
        send_stale_fill = 1'b0;
      end else if (fills.size() > 0 && fills[0].due <= now && (!fill_when_starved || starved_cycles >= 4)) begin
        fill_offer = fills.pop_front();
        fill_offering = 1'b1;
      end
    end
    md_fill_valid <= fill_offering;
    md_fill_addr <= fill_offer.entry;
    md_fill_data <= fill_offer.data;
    md_req_ready <= util::draw(md_stream) % 100 < md_ready_percent;
  end

  // AHB-Lite master

  typedef enum logic [1:0] {
    AHB_IDLE,
    AHB_ADDRESS,
    AHB_DATA
  } ahb_state_e;

  ahb_request_t ahb_current;
  ahb_state_e ahb_state;
  int ahb_waits;
  bit ahb_error_seen;
  longint unsigned ahb_stream;

  assign ahb_hready = ahb_hreadyout;

  always @(posedge hclk) begin
    ahb_response_t response;
    longint unsigned hc;
    bit judged;
    hc = hcycle - 1;

    // Outputs are judged from hclk edge 2, once the first reset has acted
    judged = checks_on && hcycle >= 3;
    if (judged && hclk_quiet(hc) && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0))
      fail("AHB outputs not idle while hclk is in reset");

    case (ahb_state)
      AHB_ADDRESS: begin
        if (judged && !hclk_quiet(hc) && $isunknown(ahb_hrdata))
          fail("ahb_hrdata is unknown in an address phase");
        if (ahb_hready === 1'b1) begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          ahb_haddr <= 12'(util::draw(ahb_stream));
          ahb_hwdata <= ahb_current.write ? ahb_current.data : 32'(util::draw(ahb_stream));
          ahb_waits = 0;
          ahb_error_seen = 1'b0;
          ahb_state = ahb_current.trans[1] ? AHB_DATA : AHB_IDLE;
          if (!ahb_current.trans[1]) begin
            response = '{32'd0, 1'b0, 0};
            ahb_responses.push_back(response);
          end
        end
      end
      AHB_DATA: begin
        if (ahb_hreadyout === 1'b1) begin
          response.data = ahb_hrdata;
          response.error = ahb_hresp === 1'b1;
          response.waits = ahb_waits;
          if (judged && !hclk_quiet(hc)) begin
            if (response.error && !ahb_error_seen)
              fail("AHB ERROR response without its first cycle");
            if ($isunknown({ahb_hrdata, ahb_hresp}))
              fail("ahb_hrdata or ahb_hresp is unknown");
          end
          ahb_responses.push_back(response);
          ahb_state = AHB_IDLE;
        end else begin
          ahb_waits++;
          ahb_error_seen = ahb_hresp === 1'b1;
          if (judged && !hclk_quiet(hc) && $isunknown({ahb_hrdata, ahb_hresp}))
            fail("ahb_hrdata or ahb_hresp is unknown in a wait state");
        end
      end
      default: begin
        if (judged && !hclk_quiet(hc) && $isunknown({ahb_hrdata, ahb_hresp, ahb_hreadyout}))
          fail("an AHB output is unknown");
      end
    endcase

    if (ahb_state == AHB_IDLE && ahb_requests.size() > 0 && ahb_requests[0].not_before <= hcycle) begin
      ahb_current = ahb_requests.pop_front();
      ahb_hsel <= 1'b1;
      ahb_htrans <= ahb_current.trans;
      ahb_haddr <= ahb_current.address;
      ahb_hwrite <= ahb_current.write;
      ahb_hsize <= ahb_current.size;
      ahb_hburst <= 3'd0;
      ahb_hprot <= 4'b0011;
      ahb_state = AHB_ADDRESS;
    end
  end

  // Port checks

  always @(posedge ref_clk) begin
    longint unsigned c;
    c = cycle - 1;
    if (checks_on) begin
      if (clk_quiet(c)) begin
        if (host_wr_ready !== 1'b0 || host_rd_valid !== 1'b0 || host_epoch_done_valid !== 1'b0 ||
            md_req_valid !== 1'b0 || md_fill_ready !== 1'b0)
          fail($sformatf("a port offers or takes a transfer in reset (cycle %0d, reset edges %0d to %0d)",
                         c, reset_a[1], reset_r[1]));
      end else if (clk_running(c)) begin
        if ($isunknown({host_wr_ready, host_rd_valid, host_epoch_done_valid, md_req_valid, md_fill_ready}))
          fail("a control output is unknown");
        if (md_fill_ready !== 1'b1)
          fail("md_fill_ready is 0 while the clk domain runs");
        if (c >= last_release(c) + 4 && host_wr_ready !== 1'b1 && pending_writes.size() < 118 && !fatal_expected)
          fail($sformatf("host_wr_ready is 0 with %0d lines queued", pending_writes.size()));
      end
    end
  end

  // Run

  kokopu_pfp_tests tests;
  string test_name;
  int unsigned seed;
  longint unsigned cycle_limit;

  initial begin
    start_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    write_stream = util::seed_of(seed, 1);
    ready_stream = util::seed_of(seed, 2);
    md_stream = util::seed_of(seed, 3);
    ahb_stream = util::seed_of(seed, 4);
    cycle_limit = 400000;

    read_waiting = 1'b0;
    head_seen = 1'b0;
    starved_cycles = 0;
    miss_hold_until = 0;
    md_waiting = 1'b0;
    ahb_state = AHB_IDLE;
    rst_n = 1'b0;
    hresetn = 1'b0;
    host_wr_valid = 1'b0;
    host_wr_addr = '0;
    host_wr_data = '0;
    host_wr_epoch = '0;
    host_wr_poison = 1'b0;
    host_wr_epoch_end = 1'b0;
    host_rd_ready = 1'b0;
    md_req_ready = 1'b0;
    md_fill_valid = 1'b0;
    md_fill_addr = '0;
    md_fill_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;

    // Netlist runs start from random states, so nothing is judged before
    // the first resets have acted.
    tests = new(seed);
    tests.tick(4);
    checks_on = 1'b1;
    tests.start();
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": tests.test_workload();
      "ecc": tests.test_ecc();
      "control_errors": tests.test_control_errors();
      "poison": tests.test_poison();
      "metadata": tests.test_metadata();
      "backpressure": tests.test_backpressure();
      "clk_reset": tests.test_clk_reset();
      "stale_fill": tests.test_stale_fill();
      "ahb": tests.test_ahb();
      "random": tests.test_random();
      // only with tb/kokopu_pfp_inside.sv compiled in
      "counter_saturation": tests.test_counter_saturation();
      "east_word": tests.test_east_word();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("cycles %0d, writes %0d, reads %0d, epochs %0d, updates %0d, fills %0d", cycle, writes_crossed,
             reads_delivered, epochs_reported, updates_taken, fills_sent);
    if (errors > 0)
      $display("BENCH FAIL %0d errors, first at: %s", errors, first_error);
    else
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  always @(posedge ref_clk)
    if (cycle > cycle_limit || errors >= ERROR_LIMIT) begin
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL %0d errors, first at: %s", errors, first_error);
      $finish;
    end

endmodule
