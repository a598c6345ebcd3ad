`timescale 1ns/1ps

// Testbench state, reference models and scoreboards
package tb_pkg;

  localparam int WORDS = 8;
  localparam int WRITE_SLOTS = 16;
  localparam int READ_CREDITS_MAX = 16;
  localparam int EPOCH_TIMEOUT = 64;
  localparam int TAG_CLEAR_CYCLES = 140;
  localparam int ERROR_LIMIT = 40;

  typedef logic [33:0] line_t;
  typedef logic [30:0] entry_t;
  typedef logic [511:0] line_data_t;
  typedef logic [575:0] codewords_t;

  typedef enum logic [1:0] {
    CLEAN = 2'd0,
    CORRECTED = 2'd1,
    UNCORRECTABLE = 2'd2
  } code_class_e;

  typedef enum logic [1:0] {
    BUS_DATA = 2'd0,
    BUS_WEST = 2'd1,
    BUS_EAST = 2'd2,
    BUS_ADDRESS = 2'd3
  } error_bus_e;

  // Registers

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_INJECT = 12'h00C;
  localparam logic [11:0] REG_CORR_CW = 12'h010;
  localparam logic [11:0] REG_UNCORR_CW = 12'h014;
  localparam logic [11:0] REG_CORR_CTRL = 12'h018;
  localparam logic [11:0] REG_UNCORR_CTRL = 12'h01C;
  localparam logic [11:0] REG_DROPPED_FILLS = 12'h020;
  localparam logic [11:0] REG_POISON_READS = 12'h024;
  localparam logic [11:0] REG_ERR_LINE = 12'h028;
  localparam logic [11:0] REG_ERR_INFO = 12'h02C;
  localparam logic [11:0] REG_UNMAPPED = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h4B50_0108;

  localparam int STATUS_FATAL = 0;
  localparam int STATUS_SNAP_BUSY = 1;
  localparam int STATUS_SNAP_VALID = 2;
  localparam int STATUS_INJ_BUSY = 3;
  localparam int STATUS_CLK_READY = 4;

  localparam int TARGET_WEST = 0;
  localparam int TARGET_EAST = 1;
  localparam int TARGET_ADDRESS = 2;

  // Run state

  // The edge counts advance by nonblocking assignment, so every block
  // reads the same number at an edge.
  longint unsigned cycle;
  longint unsigned hcycle;
  event clk_edge;
  event hclk_edge;
  real period_ns;
  bit checks_on;
  bit trace;
  int unsigned errors;
  string first_error;

  // After an uncorrectable control word the block may drop any transfer.
  // Writes and reads are then matched by searching ahead.
  bit fatal_expected;
  bit fatal_confirmed;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Resets

  // rst_n is driven low at edges clk_reset_from to clk_reset_until - 1.
  // The block then sees A = clk_reset_from + 1 and R = clk_reset_until + 1.
  longint unsigned clk_reset_from;
  longint unsigned clk_reset_until;
  longint unsigned hclk_reset_from;
  longint unsigned hclk_reset_until;

  // Latest two reset windows
  longint unsigned reset_a [2];
  longint unsigned reset_r [2];
  longint unsigned hreset_a [2];
  longint unsigned hreset_h [2];

  function automatic bit clk_quiet(input longint unsigned c);
    return (c >= reset_a[0] + 2 && c <= reset_r[0] + 1) || (c >= reset_a[1] + 2 && c <= reset_r[1] + 1);
  endfunction

  function automatic bit clk_running(input longint unsigned c);
    return !clk_quiet(c) && c >= reset_r[0] + 2;
  endfunction

  // Latest release by cycle c
  function automatic longint unsigned last_release(input longint unsigned c);
    return reset_r[1] <= c ? reset_r[1] : reset_r[0];
  endfunction

  function automatic bit hclk_quiet(input longint unsigned c);
    return (c >= hreset_a[0] + 2 && c <= hreset_h[0] + 1) || (c >= hreset_a[1] + 2 && c <= hreset_h[1] + 1);
  endfunction

  // Stimulus and code helpers

  // Static class methods, because package functions are inlined at every
  // call in Verilator and the test code then takes minutes to compile.
  class util;

    // xorshift64* keeps the stimulus of a seed the same in every simulator
    static function longint unsigned seed_of(input int unsigned seed, input int unsigned stream);
      longint unsigned state;
      state = 64'h9E37_79B9_7F4A_7C15 ^ {stream, seed};
      return state == 0 ? 64'd1 : state;
    endfunction

    static function int unsigned draw(inout longint unsigned state);
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    static function line_data_t draw_line(inout longint unsigned state);
      line_data_t data;
      for (int i = 0; i < 16; i++)
        data[32 * i +: 32] = draw(state);
      return data;
    endfunction

    // A host-poisoned line is written with every check byte inverted
    static function logic [71:0] encode_word(input logic [63:0] data, input bit poison = 1'b0);
      return {hsiao_pkg::check_bits(data) ^ {8{poison}}, data};
    endfunction

    static function codewords_t encode_line(input line_data_t data, input bit poison = 1'b0);
      codewords_t codewords;
      for (int w = 0; w < WORDS; w++)
        codewords[72 * w +: 72] = encode_word(data[64 * w +: 64], poison);
      return codewords;
    endfunction

    static function logic [7:0] syndrome_of(input logic [71:0] codeword);
      return hsiao_pkg::check_bits(codeword[63:0]) ^ codeword[71:64];
    endfunction

    // Single flip syndrome
    static function logic [7:0] flip_syndrome(input int position);
      if (position < 64)
        return hsiao_pkg::COLUMN[position];
      return 8'(1 << (position - 64));
    endfunction

    static function code_class_e decode_word(input logic [71:0] codeword, output logic [63:0] data);
      logic [7:0] syndrome;
      syndrome = syndrome_of(codeword);
      data = codeword[63:0];
      if (syndrome == 8'h00)
        return CLEAN;
      for (int j = 0; j < 64; j++)
        if (hsiao_pkg::COLUMN[j] == syndrome) begin
          data[j] = ~data[j];
          return CORRECTED;
        end
      if ($countones(syndrome) == 1)
        return CORRECTED;
      return UNCORRECTABLE;
    endfunction

    static function codewords_t flip_bit(input int lane, input int position);
      codewords_t flip;
      flip = '0;
      flip[72 * lane + position] = 1'b1;
      return flip;
    endfunction

  endclass

  function automatic line_t line_of(input entry_t entry, input int index);
    return {entry, 3'(index)};
  endfunction

  // Entry from set and tag
  function automatic entry_t entry_of(input int set, input int tag);
    return {24'(tag), 7'(set)};
  endfunction

  // PHY model settings

  int unsigned phy_write_delay;      // cycles from the write pins to memory
  int unsigned phy_credit_delay;     // cycles after the PHY reset before its first wr_credit
  codewords_t phy_flip_all;          // inverted in every line returned
  codewords_t phy_stuck_mask;        // forced to phy_stuck_value in every line returned
  codewords_t phy_stuck_value;

  typedef struct {
    line_t line;
    codewords_t flip;
    longint unsigned not_before;     // earliest cycle with rd_valid at the pins
  } read_request_t;

  // Reads in order, against credits
  read_request_t read_queue[$];
  // Reads in an exact cycle
  read_request_t timed_reads[$];

  // PHY model state

  bit phy_in_reset;
  int unsigned phy_resets;
  longint unsigned phy_release_cycle;      // first cycle with rst_n = 1 at the PHY
  int unsigned phy_read_credits;
  longint unsigned phy_writes;             // writes since the PHY reset
  longint unsigned phy_slots_freed;        // freeing wr_credit pulses since the PHY reset
  int unsigned phy_writes_lost;
  int unsigned late_timed_reads;
  codewords_t memory [line_t];             // lines that have reached memory

  // In-design access

  // Served by tb/kokopu_pfp_inside.sv, which only the in-design runs compile. A request is pending
  // while its count is ahead of the count served, and each side writes only its own count.
  bit inside_bound;
  int unsigned count_load_requests;
  int unsigned count_loads;
  int unsigned count_load_index;
  logic [31:0] count_load_value;
  int unsigned east_flip_requests;
  int unsigned east_flips;
  line_t east_flip_line;                   // W event whose eastbound word 1 is hit
  logic [43:0] east_flip_mask;             // {check[7:0], data[35:0]} of that word

  // Host write driver

  typedef struct {
    line_t line;
    line_data_t data;
    bit poison;
    logic [7:0] epoch;
    bit epoch_end;
    longint unsigned taken;        // transfer cycle
    longint unsigned number;
  } host_write_t;

  typedef struct {
    line_t line;
    line_data_t data;
    bit poison;
    logic [7:0] epoch;
    bit epoch_end;
    longint unsigned not_before;
  } write_order_t;

  write_order_t write_orders[$];
  bit offering;
  longint unsigned writes_ordered;
  longint unsigned writes_taken;
  longint unsigned taken_cycles[$];
  logic [7:0] next_epoch;

  // Taken, not yet at the pins
  host_write_t pending_writes[$];
  longint unsigned writes_crossed;
  int write_latency_last;
  int write_latency_max;

  // Host read sink

  int unsigned read_ready_percent;
  longint unsigned read_stall_until;
  longint unsigned reads_delivered;
  longint unsigned delivered_cycles[$];
  int unsigned delivered_lines [line_t];
  logic last_host_poison;
  int read_latency_last;
  int read_latency_max;

  // Metadata scheduler

  typedef struct {
    entry_t entry;
    logic [63:0] data;
    longint unsigned due;
  } fill_t;

  fill_t fills[$];
  fill_t stale_fills[$];
  bit fill_offering;
  int unsigned fill_delay;
  int unsigned fill_jitter;
  int unsigned md_ready_percent;
  bit fill_when_starved;
  bit keep_stale_fills;
  bit send_stale_fill;
  bit fill_outstanding;
  entry_t fill_outstanding_entry;
  longint unsigned updates_taken;
  longint unsigned fill_requests_taken;
  longint unsigned fills_sent;
  longint unsigned fill_taken_cycle;
  int unsigned fill_latency_last;
  longint unsigned epochs_reported;

  // AHB-Lite master

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    logic [1:0] trans;
    longint unsigned not_before;
  } ahb_request_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    int waits;
  } ahb_response_t;

  ahb_request_t ahb_requests[$];
  ahb_response_t ahb_responses[$];

  // Poison reference in PHY pin order

  logic [63:0] md_store [entry_t];          // scheduler's metadata store
  bit ref_poison [line_t];                  // lines whose poison an op set since reset
  longint unsigned op_count;
  longint unsigned ops_since_reset;

  typedef struct {
    longint unsigned op;
    bit poison;
  } line_op_t;

  // Update candidates per line
  line_op_t line_ops [line_t][$];
  longint unsigned last_request_op;

  typedef struct {
    line_t line;
    longint unsigned op;
  } change_t;

  // Changes awaiting an epoch report
  change_t unsettled[$];
  longint unsigned last_change [line_t];

  function automatic bit store_poison(input line_t line);
    if (!md_store.exists(line[33:3]))
      return 1'b0;
    return md_store[line[33:3]][8 * line[2:0]];
  endfunction

  function automatic bit poison_of(input line_t line);
    if (ref_poison.exists(line))
      return ref_poison[line];
    return store_poison(line);
  endfunction

  function automatic void record_op(input line_t line, input bit poison, input bit may_change);
    line_op_t item;
    change_t change;
    op_count++;
    ops_since_reset++;
    if (!may_change)
      return;
    ref_poison[line] = poison;
    item.op = op_count;
    item.poison = poison;
    line_ops[line].push_back(item);
    if (line_ops[line].size() > 64)
      void'(line_ops[line].pop_front());
    change.line = line;
    change.op = op_count;
    unsettled.push_back(change);
    last_change[line] = op_count;
  endfunction

  // Expected host reads

  typedef struct {
    line_t line;
    line_data_t data;
    bit poison;
    longint unsigned crossed;      // cycle with rd_valid at the pins
    longint unsigned op;
    logic [WORDS-1:0] corrected;
    logic [WORDS-1:0] uncorrectable;
    logic [WORDS-1:0] poisoned;
  } expected_read_t;

  expected_read_t expected_reads[$];

  // Expected counters and capture

  int unsigned count_corrected_cw;
  int unsigned count_uncorrectable_cw;
  int unsigned count_corrected_ctrl;
  int unsigned count_uncorrectable_ctrl;
  int unsigned count_dropped_fills;
  int unsigned count_poison_reads;

  // The block's counters stop at 0xFFFF_FFFF, and so do these.
  function automatic int unsigned counted(input int unsigned count, input int unsigned events);
    return count > 32'hFFFF_FFFF - events ? 32'hFFFF_FFFF : count + events;
  endfunction

  typedef struct {
    code_class_e klass;
    error_bus_e bus;
    int lane;
    logic [7:0] syndrome;
    line_t line;
    bit replaced;
  } capture_t;

  capture_t capture;

  function automatic void clear_counts();
    count_corrected_cw = 0;
    count_uncorrectable_cw = 0;
    count_corrected_ctrl = 0;
    count_uncorrectable_ctrl = 0;
    count_dropped_fills = 0;
    count_poison_reads = 0;
    capture.klass = CLEAN;
    capture.bus = BUS_DATA;
    capture.lane = 0;
    capture.syndrome = 8'h00;
    capture.line = '0;
    capture.replaced = 1'b0;
  endfunction

  function automatic void capture_error(input code_class_e klass, input error_bus_e bus, input int lane,
                                        input logic [7:0] syndrome, input line_t line);
    if (capture.klass == CLEAN || (capture.klass == CORRECTED && klass == UNCORRECTABLE && !capture.replaced)) begin
      capture.replaced = capture.klass == CORRECTED;
      capture.klass = klass;
      capture.bus = bus;
      capture.lane = lane;
      capture.syndrome = syndrome;
      capture.line = line;
    end
  endfunction

  // Epoch reports

  typedef struct {
    logic [7:0] epoch;
    longint unsigned number;       // host write number of the closing write
    bit crossed;
    longint unsigned crossed_cycle;
    longint unsigned op;
    longint unsigned phy_index;    // k-th write since the PHY reset
    bit freed;
    longint unsigned freed_cycle;
    longint unsigned deadline;
  } closing_t;

  closing_t closing[$];

  // Ordering coverage

  longint unsigned last_write_cycle [line_t];
  longint unsigned crossed_by_number [longint unsigned];
  longint unsigned last_read_cycle [line_t];
  int unsigned spacing_seen [6];

  // Write at the PHY pins
  function automatic void pin_write(input line_t line, input codewords_t data, input longint unsigned crossed);
    host_write_t write;
    codewords_t expected;
    bit found;
    found = 1'b0;
    while (pending_writes.size() > 0 && !found) begin
      write = pending_writes.pop_front();
      if (write.line == line)
        found = 1'b1;
      else if (!fatal_expected)
        break;
    end
    if (!found) begin
      fail($sformatf("write of line %h at the PHY pins matches no host write in order", line));
      return;
    end
    expected = util::encode_line(write.data, write.poison);
    if (data !== expected)
      for (int w = 0; w < WORDS; w++)
        if (data[72 * w +: 72] !== expected[72 * w +: 72])
          fail($sformatf("line %h lane %0d at the PHY write pins is %h, expected %h", line, w,
                         data[72 * w +: 72], expected[72 * w +: 72]));
    writes_crossed++;
    if (trace)
      $display("%0d: write %h crossed, poison %b", crossed, line, write.poison);
    write_latency_last = int'(crossed - write.taken) - 3;
    if (write_latency_last > write_latency_max)
      write_latency_max = write_latency_last;

    if (last_read_cycle.exists(line) && last_read_cycle[line] == crossed)
      spacing_seen[0]++;
    last_write_cycle[line] = crossed;
    crossed_by_number[write.number] = crossed;

    record_op(line, write.poison, 1'b1);
    if (write.epoch_end)
      foreach (closing[i])
        if (closing[i].number == write.number) begin
          closing[i].crossed = 1'b1;
          closing[i].crossed_cycle = crossed;
          closing[i].op = op_count;
          closing[i].phy_index = phy_writes;
        end
  endfunction

  // Read at the PHY pins
  function automatic void pin_read(input line_t line, input codewords_t data, input longint unsigned crossed);
    expected_read_t read;
    code_class_e klass;
    logic [63:0] word;
    read.line = line;
    read.crossed = crossed;
    read.corrected = '0;
    read.uncorrectable = '0;
    read.poisoned = '0;
    // Syndrome 8'hFF is the host's poison pattern. It poisons the line but is
    // neither counted nor captured.
    for (int w = 0; w < WORDS; w++) begin
      klass = util::decode_word(data[72 * w +: 72], word);
      read.data[64 * w +: 64] = word;
      read.corrected[w] = klass == CORRECTED;
      read.poisoned[w] = klass == UNCORRECTABLE && util::syndrome_of(data[72 * w +: 72]) == 8'hFF;
      read.uncorrectable[w] = klass == UNCORRECTABLE && !read.poisoned[w];
    end
    count_corrected_cw = counted(count_corrected_cw, $countones(read.corrected));
    count_uncorrectable_cw = counted(count_uncorrectable_cw, $countones(read.uncorrectable));
    for (int w = 0; w < WORDS; w++)
      if (read.uncorrectable[w]) begin
        capture_error(UNCORRECTABLE, BUS_DATA, w, util::syndrome_of(data[72 * w +: 72]), line);
        break;
      end
    for (int w = 0; w < WORDS; w++)
      if (read.corrected[w]) begin
        capture_error(CORRECTED, BUS_DATA, w, util::syndrome_of(data[72 * w +: 72]), line);
        break;
      end

    read.poison = poison_of(line) | (|read.uncorrectable) | (|read.poisoned);
    if (trace)
      $display("%0d: read %h crossed, poison %b, lanes corrected %b uncorrectable %b poisoned %b", crossed, line,
               read.poison, read.corrected, read.uncorrectable, read.poisoned);
    record_op(line, 1'b1, (|read.uncorrectable) | (|read.poisoned));
    read.op = op_count;
    expected_reads.push_back(read);

    if (last_write_cycle.exists(line) && crossed - last_write_cycle[line] <= 5)
      spacing_seen[crossed - last_write_cycle[line]]++;
    last_read_cycle[line] = crossed;
  endfunction

  // Slot freed for a write
  function automatic void pin_slot_freed(input longint unsigned index, input longint unsigned launched);
    foreach (closing[i])
      if (closing[i].crossed && closing[i].phy_index == index) begin
        closing[i].freed = 1'b1;
        closing[i].freed_cycle = launched;
        closing[i].deadline = launched + EPOCH_TIMEOUT;
        // Ops wait while the cache clears its tags after a reset, which the
        // time-out does not cover.
        if (closing[i].deadline < last_release(launched) + 2 + TAG_CLEAR_CYCLES + EPOCH_TIMEOUT)
          closing[i].deadline = last_release(launched) + 2 + TAG_CLEAR_CYCLES + EPOCH_TIMEOUT;
      end
  endfunction

  // State lost in a clk reset
  function automatic void clk_domain_lost();
    pending_writes.delete();
    expected_reads.delete();
    timed_reads.delete();
    closing.delete();
    unsettled.delete();
    line_ops.delete();
    ref_poison.delete();
    last_change.delete();
    ops_since_reset = 0;
    last_request_op = op_count;
    clear_counts();
    fatal_expected = 1'b0;
    fatal_confirmed = 1'b0;
  endfunction

  // Run start
  function automatic void start_state();
    cycle = 0;
    hcycle = 0;
    checks_on = 1'b0;
    trace = 1'b0;
    errors = 0;
    first_error = "";
    fatal_expected = 1'b0;
    fatal_confirmed = 1'b0;
    clk_reset_from = 0;
    clk_reset_until = 12;
    hclk_reset_from = 0;
    hclk_reset_until = 8;
    reset_a = '{0, 0};
    reset_r = '{13, 13};
    hreset_a = '{0, 0};
    hreset_h = '{9, 9};

    phy_write_delay = 4;
    phy_credit_delay = 0;
    phy_flip_all = '0;
    phy_stuck_mask = '0;
    phy_stuck_value = '0;
    phy_in_reset = 1'b1;
    phy_resets = 0;
    phy_release_cycle = 0;
    phy_read_credits = 0;
    phy_writes = 0;
    phy_slots_freed = 0;
    phy_writes_lost = 0;
    late_timed_reads = 0;

    offering = 1'b0;
    writes_ordered = 0;
    writes_taken = 0;
    next_epoch = 8'd1;
    writes_crossed = 0;
    write_latency_last = 0;
    write_latency_max = 0;

    read_ready_percent = 100;
    read_stall_until = 0;
    reads_delivered = 0;
    last_host_poison = 1'b0;
    read_latency_last = 0;
    read_latency_max = 0;

    fill_offering = 1'b0;
    fill_delay = 10;
    fill_jitter = 0;
    md_ready_percent = 100;
    fill_when_starved = 1'b0;
    keep_stale_fills = 1'b0;
    send_stale_fill = 1'b0;
    fill_outstanding = 1'b0;
    fill_outstanding_entry = '0;
    updates_taken = 0;
    fill_requests_taken = 0;
    fills_sent = 0;
    fill_taken_cycle = 0;
    fill_latency_last = 0;
    epochs_reported = 0;

    op_count = 0;
    ops_since_reset = 0;
    last_request_op = 0;
    foreach (spacing_seen[i])
      spacing_seen[i] = 0;
    clear_counts();
  endfunction

endpackage
