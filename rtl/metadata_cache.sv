// Poison cache of 4 ways x 128 sets. Each op reads all eight macros at M0, checks and compares its tag at M2,
// and at M3 takes its entry's poison byte from the four ops ahead when they wrote it, before the masked write at M4.
// The cache is write-through, so a poison change or a W miss becomes a one-byte request and nothing is dirty.
// An R miss, or an op whose macros were read at another set (op_replay), squashes the younger ops and is
// reissued, a miss in the cycle its requested fill is installed.
module metadata_cache (
  input  logic         clk,
  input  logic         reset,

  // op issue from the read path (M0)
  input  logic         op_issue,
  input  logic         op_write,
  input  logic         op_error,
  input  logic [33:0]  op_line,
  input  logic         op_poison,
  input  logic [3:0]   op_entry,
  input  logic         op_read_enable,
  input  logic [6:0]   op_read_set,
  input  logic         op_replay,
  output logic         md_issue_ready,
  output logic         op_retire,
  output logic         op_rewind,

  // return buffer flags and poison results
  input  logic [15:0]  line_uncorrectable,
  output logic         md_poison_valid,
  output logic [3:0]   md_poison_entry,
  output logic         md_poison,

  // request queue in the metadata port
  output logic         req_push,
  output logic         req_send,
  output logic         req_w_op,
  output logic         req_write,
  output logic [7:0]   req_mask,
  output logic [30:0]  req_addr,
  output logic         req_poison,
  input  logic [3:0]   req_free,

  // fills from the metadata port
  input  logic         fill_valid,
  input  logic [30:0]  fill_addr,
  input  logic [63:0]  fill_data,

  // error events
  output logic         tag_error,
  output logic         fill_dropped
);

  localparam int WAYS = 4;

  // macro ports
  logic [63:0] tag_read_data [WAYS];
  logic [63:0] data_read_data [WAYS];
  logic [WAYS-1:0] tag_write_enable;
  logic [6:0]  tag_write_address;
  logic [63:0] tag_write_data;
  logic [WAYS-1:0] data_write_enable;
  logic [6:0]  data_write_address;
  logic [63:0] data_write_data;
  logic [63:0] data_write_mask;

  // tag clear after reset
  logic       clearing;
  logic [6:0] clear_set;

  // miss handling
  logic        miss_wait;
  logic [30:0] miss_entry;
  logic [1:0]  miss_victim;
  logic [1:0]  victim_pointer;
  logic        fill_match;
  logic        install;
  logic [32:0] install_tag_word;
  logic [7:0]  install_poison;

  // M1: op in flight to the macros
  logic        m1_valid;
  logic        m1_write;
  logic        m1_error;
  logic [33:0] m1_line;
  logic        m1_poison;
  logic [3:0]  m1_entry;
  logic        m1_replay;
  logic        m1_install;

  // M2: macro data registered
  logic        m2_valid;
  logic        m2_write;
  logic        m2_error;
  logic [33:0] m2_line;
  logic        m2_poison;
  logic [3:0]  m2_entry;
  logic        m2_replay;
  logic [32:0] m2_tag_word [WAYS];
  logic [7:0]  m2_line_poison [WAYS];

  // M2 logic
  logic [WAYS-1:0] way_clean;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_hit;
  logic            m2_miss;
  logic [1:0]      m2_victim;
  logic [3:0]      m2_near;
  logic            m2_duplicate;

  // M3: tag compare registered
  logic        m3_valid;
  logic        m3_write;
  logic        m3_error;
  logic [33:0] m3_line;
  logic        m3_poison;
  logic [3:0]  m3_entry;
  logic [WAYS-1:0] m3_hit;
  logic [7:0]  m3_way_poison [WAYS];
  logic        m3_uncorrectable;
  logic        m3_miss;
  logic        m3_replay;
  logic [1:0]  m3_victim;
  logic [3:0]  m3_near;

  // M3 logic
  logic m3_any_hit;
  logic [3:0] bypass_select;
  logic [7:0] cache_entry_poison;
  logic [7:0] old_entry_poison;
  logic [7:0] new_entry_poison;
  logic old_poison;
  logic new_poison;
  logic m3_changed;
  logic m3_write_cache;
  logic m3_send;
  logic m3_push;

  // M4: masked write and request, then three cycles of write history for the bypass
  logic            m4_write_cache;
  logic [9:0]      m4_set_line;
  logic [WAYS-1:0] m4_way;
  logic            m4_new_poison;
  logic [7:0]      m4_entry_poison;
  logic            m4_push;
  logic            m4_send;
  logic            m4_w_op;
  logic            m4_request_write;
  logic [30:0]     m4_entry_address;
  logic            history_write [1:3];
  logic [6:0]      history_set [1:3];
  logic [WAYS-1:0] history_way [1:3];
  logic [7:0]      history_poison [1:3];

  // issue and squash
  logic       squash;
  logic       m3_done;
  logic [2:0] ops_in_flight;

  // macros, one tag and one data macro per way
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    sram_2p_128x64 u_tag (
      .clk           (clk),
      .read_enable   (op_read_enable),
      .read_address  (op_read_set),
      .read_data     (tag_read_data[way]),
      .write_enable  (tag_write_enable[way]),
      .write_address (tag_write_address),
      .write_data    (tag_write_data),
      .write_mask    ({64{1'b1}})
    );

    sram_2p_128x64 u_data (
      .clk           (clk),
      .read_enable   (op_read_enable),
      .read_address  (op_read_set),
      .read_data     (data_read_data[way]),
      .write_enable  (data_write_enable[way]),
      .write_address (data_write_address),
      .write_data    (data_write_data),
      .write_mask    (data_write_mask)
    );
  end

  // issue control
  assign squash = m3_valid & (m3_miss | m3_replay);
  assign m3_done = m3_valid & ~m3_miss & ~m3_replay;
  assign op_retire = m3_done;
  assign op_rewind = squash;
  assign ops_in_flight = 3'(m1_valid) + 3'(m2_valid) + 3'(m3_valid) + 3'(m4_push);
  assign md_issue_ready = ~clearing & (~miss_wait | install) & ~squash & ({1'b0, ops_in_flight} < req_free);

  // tag clear, one set per cycle after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clear_set <= clear_set + 7'd1;
      if (clear_set == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // M1
  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= op_issue;
    end
  end

  always_ff @(posedge clk) begin
    m1_write <= op_write;
    m1_error <= op_error;
    m1_line <= op_line;
    m1_poison <= op_poison;
    m1_entry <= op_entry;
    m1_replay <= op_replay;
    m1_install <= install;
  end

  // M2 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    m2_write <= m1_write;
    m2_error <= m1_error;
    m2_line <= m1_line;
    m2_poison <= m1_poison;
    m2_entry <= m1_entry;
    m2_replay <= m1_replay;
    for (int way = 0; way < WAYS; way++) begin
      if (m1_install & (miss_victim == 2'(way))) begin
        m2_tag_word[way] <= install_tag_word;
        m2_line_poison[way] <= install_poison;
      end else begin
        m2_tag_word[way] <= tag_read_data[way][32:0];
        for (int line = 0; line < 8; line++) begin
          m2_line_poison[way][line] <= data_read_data[way][8*line];
        end
      end
    end
  end

  // M2 tag check and compare. A tag word is {check[7:0], valid, tag[23:0]} in its low 33 bits.
  // A word that fails its check bits never hits, so a read refills that way and repairs it.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_clean[way] = (hsiao_pkg::check_bits({39'b0, m2_tag_word[way][24:0]}) == m2_tag_word[way][32:25]);
      way_valid[way] = way_clean[way] & m2_tag_word[way][24];
      way_hit[way] = way_valid[way] & (m2_tag_word[way][23:0] == m2_line[33:10]);
    end
  end

  assign m2_miss = ~m2_replay & ~m2_write & ~(|way_hit);

  // Victim: a way with a bad tag word, else an invalid way, else the round-robin pointer.
  // Entries are never dirty, so a victim is simply overwritten.
  always_comb begin
    m2_victim = victim_pointer;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_clean[way] & ~way_valid[way]) begin
        m2_victim = 2'(way);
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (~way_clean[way]) begin
        m2_victim = 2'(way);
      end
    end
  end

  // Bypass set compare, done a cycle early against the ops that will sit in M4 and the history.
  assign m2_near[0] = (m2_line[9:3] == m3_line[9:3]);
  assign m2_near[1] = (m2_line[9:3] == m4_set_line[9:3]);
  assign m2_near[2] = (m2_line[9:3] == history_set[1]);
  assign m2_near[3] = (m2_line[9:3] == history_set[2]);

  // M3 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      m3_valid <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      m3_valid <= m2_valid & ~squash;
      tag_error <= m2_valid & ~squash & ~m2_replay & ~(&way_clean);
    end
  end

  always_ff @(posedge clk) begin
    m3_write <= m2_write;
    m3_error <= m2_error;
    m3_line <= m2_line;
    m3_poison <= m2_poison;
    m3_entry <= m2_entry;
    m3_hit <= way_hit;
    m3_way_poison <= m2_line_poison;
    m3_uncorrectable <= line_uncorrectable[m2_entry];
    m3_miss <= m2_miss;
    m3_replay <= m2_replay;
    m3_victim <= m2_victim;
    m3_near <= m2_near;
  end

  // M3 modify. The op four ahead wrote on our read edge, which leaves the whole word unknown in
  // the macro model, and the three after it wrote later. So the youngest of them that wrote our
  // set and way gives the entry's eight poison bits in place of the macro data.
  assign m3_any_hit = |m3_hit;
  assign bypass_select[0] = m3_near[0] & m4_write_cache & (|(m4_way & m3_hit));
  assign bypass_select[1] = m3_near[1] & history_write[1] & (|(history_way[1] & m3_hit));
  assign bypass_select[2] = m3_near[2] & history_write[2] & (|(history_way[2] & m3_hit));
  assign bypass_select[3] = m3_near[3] & history_write[3] & (|(history_way[3] & m3_hit));

  always_comb begin
    cache_entry_poison = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (m3_hit[way]) begin
        cache_entry_poison = cache_entry_poison | m3_way_poison[way];
      end
    end
  end

  always_comb begin
    if (bypass_select[0]) begin
      old_entry_poison = m4_entry_poison;
    end else if (bypass_select[1]) begin
      old_entry_poison = history_poison[1];
    end else if (bypass_select[2]) begin
      old_entry_poison = history_poison[2];
    end else if (bypass_select[3]) begin
      old_entry_poison = history_poison[3];
    end else begin
      old_entry_poison = cache_entry_poison;
    end
  end

  assign old_poison = old_entry_poison[m3_line[2:0]];
  assign new_poison = m3_write ? m3_poison : (old_poison | m3_uncorrectable);

  always_comb begin
    new_entry_poison = old_entry_poison;
    new_entry_poison[m3_line[2:0]] = new_poison;
  end
  assign m3_changed = new_poison ^ old_poison;
  assign m3_write_cache = m3_done & ~m3_error & m3_any_hit & m3_changed;
  assign m3_send = m3_valid & ~m3_replay & ~m3_error & (m3_miss | (m3_write & ~m3_any_hit) | (m3_any_hit & m3_changed));
  assign m3_push = m3_send | (m3_done & ~m3_error & m3_write);

  // M4 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      m4_write_cache <= 1'b0;
      m4_push <= 1'b0;
      md_poison_valid <= 1'b0;
    end else begin
      m4_write_cache <= m3_write_cache;
      m4_push <= m3_push;
      md_poison_valid <= m3_done & ~m3_write;
    end
  end

  always_ff @(posedge clk) begin
    m4_set_line <= m3_line[9:0];
    m4_way <= m3_hit;
    m4_new_poison <= new_poison;
    m4_entry_poison <= new_entry_poison;
    m4_send <= m3_send;
    m4_w_op <= m3_write;
    m4_request_write <= ~m3_miss;
    m4_entry_address <= m3_line[33:3];
    md_poison_entry <= m3_entry;
    md_poison <= new_poison;
  end

  // write history
  always_ff @(posedge clk) begin
    if (reset) begin
      history_write[1] <= 1'b0;
      history_write[2] <= 1'b0;
      history_write[3] <= 1'b0;
    end else begin
      history_write[1] <= m4_write_cache;
      history_write[2] <= history_write[1];
      history_write[3] <= history_write[2];
    end
  end

  always_ff @(posedge clk) begin
    history_set[1] <= m4_set_line[9:3];
    history_set[2] <= history_set[1];
    history_set[3] <= history_set[2];
    history_way[1] <= m4_way;
    history_way[2] <= history_way[1];
    history_way[3] <= history_way[2];
    history_poison[1] <= m4_entry_poison;
    history_poison[2] <= history_poison[1];
    history_poison[3] <= history_poison[2];
  end

  // requests, one byte of the entry per update
  assign req_push = m4_push;
  assign req_send = m4_send;
  assign req_w_op = m4_w_op;
  assign req_write = m4_request_write;
  assign req_addr = m4_entry_address;
  assign req_mask = m4_request_write ? (8'd1 << m4_set_line[2:0]) : 8'd0;
  assign req_poison = m4_request_write & m4_new_poison;

  // miss wait and install
  assign fill_match = miss_wait & (fill_addr == miss_entry);
  assign install = fill_valid & fill_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_wait <= 1'b0;
      victim_pointer <= '0;
      fill_dropped <= 1'b0;
    end else begin
      fill_dropped <= fill_valid & ~fill_match;
      if (m3_valid & m3_miss) begin
        miss_wait <= 1'b1;
      end else if (install) begin
        miss_wait <= 1'b0;
      end
      if (install) begin
        victim_pointer <= victim_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m3_valid & m3_miss) begin
      miss_entry <= m3_line[33:3];
      miss_victim <= m3_victim;
    end
  end

  // The missed op issues again in the install cycle and reads its set on the edge that writes the
  // victim way, so it takes that way's words from here instead of the macros.
  assign install_tag_word = {hsiao_pkg::check_bits({39'b0, 1'b1, miss_entry[30:7]}), 1'b1, miss_entry[30:7]};

  always_ff @(posedge clk) begin
    if (install) begin
      for (int line = 0; line < 8; line++) begin
        install_poison[line] <= fill_data[8*line];
      end
    end
  end

  // tag macro writes: clear after reset, install on a matching fill
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_write_enable[way] = clearing | (install & (miss_victim == 2'(way)));
    end
  end

  assign tag_write_address = clearing ? clear_set : miss_entry[6:0];
  assign tag_write_data = clearing ? 64'd0 : {31'd0, install_tag_word};

  // Data macro writes: the M4 byte, or the whole fill word on install. The pipeline is empty while a
  // miss waits, so miss_wait, a register, selects the install words and keeps the fill compare off
  // the wide write buses.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      data_write_enable[way] = (m4_write_cache & m4_way[way]) | (install & (miss_victim == 2'(way)));
    end
  end

  assign data_write_address = miss_wait ? miss_entry[6:0] : m4_set_line[9:3];
  assign data_write_data = miss_wait ? fill_data : {8{7'd0, m4_new_poison}};
  assign data_write_mask = miss_wait ? {64{1'b1}} : (64'hff << {m4_set_line[2:0], 3'b000});

  // no set holds one tag in two valid ways
  always_comb begin
    m2_duplicate = 1'b0;
    for (int first = 0; first < WAYS; first++) begin
      for (int second = first + 1; second < WAYS; second++) begin
        if (way_valid[first] & way_valid[second] & (m2_tag_word[first][23:0] == m2_tag_word[second][23:0])) begin
          m2_duplicate = 1'b1;
        end
      end
    end
  end

  // synthesis translate_off
  // From a random start the reset synchronizer can read 0 before rst_n has reached it. The
  // assertions are held off until the edge after the first one that sees the reset, because
  // disable iff reads the flag after that edge while the property samples the state before it.
  logic reset_seen = 1'b0;
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    reset_done <= reset_seen;
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  duplicate_tag : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_done) m2_valid |-> ~m2_duplicate);

  // the pipeline is empty while a miss waits
  install_alone : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_done) miss_wait |-> ~m4_write_cache);
  // synthesis translate_on

endmodule
