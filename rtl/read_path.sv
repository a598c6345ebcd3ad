// Read path beside the host port. It checks the eastbound control words, turns their events into
// metadata ops in PHY pin order, decodes the codewords into the return buffer, and grants read credits
// only with an op slot and a return buffer entry behind each. With LANES=4 a line decodes in two
// cycles from a small line queue, and the number of lines not yet decoded caps the read credits.
module read_path #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               fatal,

  // from the transport registers
  input  logic [575:0]       east_data,
  input  logic [87:0]        east_control,

  // drain
  output logic               op_slot_grant,
  output logic               rd_credit_send,
  output logic               wr_credit_return,

  // op issue to the metadata cache (M0)
  output logic               op_issue,
  output logic               op_write,
  output logic               op_error,
  output logic [33:0]        op_line,
  output logic               op_poison,
  output logic [3:0]         op_entry,
  output logic               op_read_enable,
  output logic [6:0]         op_read_set,
  output logic               op_replay,
  input  logic               md_issue_ready,
  input  logic               op_retire,
  input  logic               op_rewind,

  // return buffer flags and poison results
  output logic [15:0]        line_uncorrectable,
  input  logic               md_poison_valid,
  input  logic [3:0]         md_poison_entry,
  input  logic               md_poison,

  // host read port
  output logic               host_rd_valid,
  input  logic               host_rd_ready,
  output logic [39:0]        host_rd_addr,
  output logic [511:0]       host_rd_data,
  output logic               host_rd_poison,

  // error events
  output logic [LANES-1:0]   code_corrected,
  output logic [LANES-1:0]   code_uncorrectable,
  output logic [8*LANES-1:0] code_syndrome,
  output logic [2:0]         code_first_lane,
  output logic [33:0]        code_line,
  output logic [1:0]         east_ctrl_corrected,
  output logic [1:0]         east_ctrl_uncorrectable,
  output logic [15:0]        east_ctrl_syndrome,
  output logic [67:0]        east_ctrl_line,
  output logic               host_read_poisoned
);

  localparam int PARTS = 8 / LANES;
  localparam int LINE_QUEUE_BITS = 3;
  localparam int LINE_QUEUE_DEPTH = 1 << LINE_QUEUE_BITS;

  // control word check
  logic [35:0] control_data [2];
  logic [7:0]  control_syndrome [2];
  logic [35:0] control_fixed [2];
  logic [1:0]  control_bad;
  logic [1:0]  control_corrected;
  logic [1:0]  control_set_fixed;

  logic        read_valid;
  logic [33:0] read_line;
  logic        credit_in;
  logic        write_valid;
  logic [33:0] write_line;
  logic        write_poison;
  logic [3:0]  read_entry;

  // credits
  logic        credit_seen;
  logic        entry_available;
  logic        line_room;
  logic        grant_read;

  // decode
  logic [71:0]      decode_codeword [LANES];
  logic [1:0]       decode_class [LANES];
  logic [63:0]      decode_corrected [LANES];
  logic [7:0]       decode_syndrome [LANES];
  logic             feed_valid;
  logic [3:0]       feed_entry;
  logic [33:0]      feed_line;
  logic             decode_valid;
  logic [3:0]       decode_entry;
  logic [33:0]      decode_line;
  logic             decode_part;
  logic [LANES-1:0] lane_uncorrectable;
  logic [LANES-1:0] lane_corrected;
  logic [LANES-1:0] lane_poisons_line;
  logic [64*LANES-1:0] decode_data;
  logic [15:0]      entry_checked;
  logic [15:0]      entry_ready;

  // Control words are {check[7:0], data[35:0]}, shortened Hsiao. A data syndrome beyond bit 35 is
  // uncorrectable here because those positions are never sent.
  always_comb begin
    for (int word = 0; word < 2; word++) begin
      control_data[word] = east_control[44*word +: 36];
      control_syndrome[word] = hsiao_pkg::check_bits({28'd0, control_data[word]}) ^ east_control[44*word+36 +: 8];
      control_fixed[word] = control_data[word];
      control_corrected[word] = 1'b0;
      control_set_fixed[word] = 1'b0;
      for (int bit_index = 0; bit_index < 36; bit_index++) begin
        if (control_syndrome[word] == hsiao_pkg::COLUMN[bit_index]) begin
          control_fixed[word][bit_index] = ~control_data[word][bit_index];
          control_corrected[word] = 1'b1;
          if (((bit_index >= 3) & (bit_index <= 9)) | (bit_index == 34)) begin
            control_set_fixed[word] = 1'b1;
          end
        end
      end
      if ((control_syndrome[word] != 8'd0) & ((control_syndrome[word] & (control_syndrome[word] - 8'd1)) == 8'd0)) begin
        control_corrected[word] = 1'b1;
      end
      control_bad[word] = (control_syndrome[word] != 8'd0) & ~control_corrected[word];
    end
  end

  // Events. An uncorrectable word drops its read and credit. Its write becomes an op that changes
  // nothing, which gives the drain its slot back.
  assign read_line = control_fixed[0][33:0];
  assign read_valid = control_fixed[0][34] & ~control_bad[0];
  assign credit_in = control_fixed[0][35] & ~control_bad[0];
  assign write_line = control_fixed[1][33:0];
  assign write_valid = control_fixed[1][34];
  assign write_poison = control_fixed[1][35];

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_credit_return <= 1'b0;
      east_ctrl_corrected <= '0;
      east_ctrl_uncorrectable <= '0;
    end else begin
      wr_credit_return <= credit_in;
      east_ctrl_corrected <= control_corrected;
      east_ctrl_uncorrectable <= control_bad;
    end
  end

  always_ff @(posedge clk) begin
    east_ctrl_syndrome <= {control_syndrome[1], control_syndrome[0]};
    east_ctrl_line <= {write_line, read_line};
  end

  // op queue
  assign entry_ready = (PARTS == 1) ? 16'hffff : entry_checked;

  op_queue u_op_queue (
    .clk             (clk),
    .reset           (reset),
    .read_valid      (read_valid),
    .read_line       (read_line),
    .read_entry      (read_entry),
    .write_valid     (write_valid),
    .write_error     (control_bad[1]),
    .write_line      (write_line),
    .write_poison    (write_poison),
    .read_valid_raw  (control_data[0][34]),
    .read_set_raw    (control_data[0][9:3]),
    .read_set_fixed  (control_set_fixed[0]),
    .write_valid_raw (control_data[1][34]),
    .write_set_raw   (control_data[1][9:3]),
    .write_set_fixed (control_set_fixed[1]),
    .entry_ready     (entry_ready),
    .op_slot_grant   (op_slot_grant),
    .op_issue        (op_issue),
    .op_write        (op_write),
    .op_error        (op_error),
    .op_line         (op_line),
    .op_poison       (op_poison),
    .op_entry        (op_entry),
    .op_read_enable  (op_read_enable),
    .op_read_set     (op_read_set),
    .op_replay       (op_replay),
    .md_issue_ready  (md_issue_ready),
    .op_retire       (op_retire),
    .op_rewind       (op_rewind)
  );

  // Read credits start with the first write credit, so that none reaches a PHY still in reset.
  assign grant_read = credit_seen & entry_available & line_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_seen <= 1'b0;
      rd_credit_send <= 1'b0;
    end else begin
      rd_credit_send <= grant_read;
      if (credit_in) begin
        credit_seen <= 1'b1;
      end
    end
  end

  // decoders, fed a whole line or half a line a cycle
  if (PARTS == 1) begin : g_full
    assign line_room = 1'b1;
    assign feed_valid = read_valid;
    assign feed_entry = read_entry;
    assign feed_line = read_line;
    assign decode_part = 1'b0;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        decode_codeword[lane] = east_data[72*lane +: 72];
      end
    end
  end else begin : g_half
    logic [575:0]               queue_data [LINE_QUEUE_DEPTH];
    logic [3:0]                 queue_entry [LINE_QUEUE_DEPTH];
    logic [33:0]                queue_line [LINE_QUEUE_DEPTH];
    logic [LINE_QUEUE_BITS-1:0] queue_head;
    logic [LINE_QUEUE_BITS-1:0] queue_tail;
    logic [LINE_QUEUE_BITS:0]   queue_count;
    logic [LINE_QUEUE_BITS:0]   lines_owed;
    logic                       part;
    logic                       pop;

    // lines granted and not yet fed to the decoders
    assign line_room = (lines_owed != (LINE_QUEUE_BITS + 1)'(LINE_QUEUE_DEPTH));
    assign feed_valid = (queue_count != '0);
    assign feed_entry = queue_entry[queue_head];
    assign feed_line = queue_line[queue_head];
    assign pop = feed_valid & part;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        decode_codeword[lane] = queue_data[queue_head][72*(LANES*32'(part) + lane) +: 72];
      end
    end

    always_ff @(posedge clk) begin
      decode_part <= part;
    end

    always_ff @(posedge clk) begin
      if (read_valid) begin
        queue_data[queue_tail] <= east_data;
        queue_entry[queue_tail] <= read_entry;
        queue_line[queue_tail] <= read_line;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_head <= '0;
        queue_tail <= '0;
        queue_count <= '0;
        lines_owed <= '0;
        part <= 1'b0;
      end else begin
        if (read_valid) begin
          queue_tail <= queue_tail + 1'b1;
        end
        if (pop) begin
          queue_head <= queue_head + 1'b1;
        end
        if (feed_valid) begin
          part <= ~part;
        end
        queue_count <= queue_count + (LINE_QUEUE_BITS + 1)'(read_valid) - (LINE_QUEUE_BITS + 1)'(pop);
        lines_owed <= lines_owed + (LINE_QUEUE_BITS + 1)'(grant_read) - (LINE_QUEUE_BITS + 1)'(pop);
      end
    end

    // synthesis translate_off
    // From a random start the reset synchronizer can read 0 before rst_n has reached it. The
    // assertion is held off until the edge after the first one that sees the reset, because
    // disable iff reads the flag after that edge while the property samples the state before it.
    logic reset_seen = 1'b0;
    logic reset_done = 1'b0;

    always @(posedge clk) begin
      reset_done <= reset_seen;
      if (reset === 1'b1) begin
        reset_seen <= 1'b1;
      end
    end

    no_line_overrun : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_done) read_valid |-> (queue_count < (LINE_QUEUE_BITS + 1)'(LINE_QUEUE_DEPTH)));
    // synthesis translate_on
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ecc_decoder u_decoder (
      .clk        (clk),
      .codeword   (decode_codeword[lane]),
      .syndrome   (decode_syndrome[lane]),
      .data_class (decode_class[lane]),
      .corrected  (decode_corrected[lane])
    );

    // A poisoned codeword (class 3) poisons its line like an uncorrectable one, but is
    // neither counted nor captured, because it is the host's poison and not an error.
    assign lane_corrected[lane] = decode_valid & (decode_class[lane] == 2'd1);
    assign lane_uncorrectable[lane] = decode_valid & (decode_class[lane] == 2'd2);
    assign lane_poisons_line[lane] = decode_valid & decode_class[lane][1];
    assign decode_data[64*lane +: 64] = decode_corrected[lane];
    assign code_syndrome[8*lane +: 8] = decode_syndrome[lane];
  end

  // syndrome stage beside the decoders' own registers
  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_entry <= feed_entry;
    decode_line <= feed_line;
  end

  assign code_corrected = lane_corrected;
  assign code_uncorrectable = lane_uncorrectable;
  assign code_first_lane = decode_part ? 3'(LANES) : 3'd0;
  assign code_line = decode_line;

  // return buffer and host read registers
  return_buffer #(
    .LANES (LANES)
  ) u_return_buffer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .fatal               (fatal),
    .reserve             (grant_read),
    .entry_available     (entry_available),
    .allocate            (read_valid),
    .allocate_entry      (read_entry),
    .write_valid         (decode_valid),
    .write_entry         (decode_entry),
    .write_part          (decode_part),
    .write_last          (decode_part == 1'(PARTS - 1)),
    .write_data          (decode_data),
    .write_line          (decode_line),
    .write_uncorrectable (|lane_poisons_line),
    .entry_checked       (entry_checked),
    .line_uncorrectable  (line_uncorrectable),
    .md_poison_valid     (md_poison_valid),
    .md_poison_entry     (md_poison_entry),
    .md_poison           (md_poison),
    .host_rd_valid       (host_rd_valid),
    .host_rd_ready       (host_rd_ready),
    .host_rd_addr        (host_rd_addr),
    .host_rd_data        (host_rd_data),
    .host_rd_poison      (host_rd_poison),
    .host_read_poisoned  (host_read_poisoned)
  );

endmodule
