// Metadata op queue. Ops enter in PHY pin order, up to two a cycle (the read before the write), and
// leave only when they have passed M2, so a read miss can rewind the issue pointer to the oldest op.
// Slots are credits: the write side holds at most WRITE_SLOTS of them, and every read has one of the
// 16 return buffer entries reserved before its credit goes to the PHY, so the queue never overflows.
module op_queue #(
  parameter int INDEX_BITS = 5,
  parameter int WRITE_SLOTS = 14
) (
  input  logic        clk,
  input  logic        reset,

  // new ops from the control words
  input  logic        read_valid,
  input  logic [33:0] read_line,
  input  logic [3:0]  read_entry,
  input  logic        write_valid,
  input  logic        write_error,
  input  logic [33:0] write_line,
  input  logic        write_poison,

  // the same new ops before correction, for the macro read address, and whether correction
  // changed their valid bit or set
  input  logic        read_valid_raw,
  input  logic [6:0]  read_set_raw,
  input  logic        read_set_fixed,
  input  logic        write_valid_raw,
  input  logic [6:0]  write_set_raw,
  input  logic        write_set_fixed,

  // reads may issue only when their line has been checked
  input  logic [15:0] entry_ready,

  // write slots for the drain
  output logic        op_slot_grant,

  // issue to the metadata cache
  output logic        op_issue,
  output logic        op_write,
  output logic        op_error,
  output logic [33:0] op_line,
  output logic        op_poison,
  output logic [3:0]  op_entry,
  output logic        op_read_enable,
  output logic [6:0]  op_read_set,
  output logic        op_replay,
  input  logic        md_issue_ready,
  input  logic        op_retire,
  input  logic        op_rewind
);

  localparam int DEPTH = 1 << INDEX_BITS;
  localparam int SLOT_BITS = 6;

  logic              queue_write [DEPTH];
  logic              queue_error [DEPTH];
  logic [33:0]       queue_line [DEPTH];
  logic              queue_poison [DEPTH];
  logic [3:0]        queue_entry [DEPTH];

  logic [INDEX_BITS:0] head;
  logic [INDEX_BITS:0] issue;
  logic [INDEX_BITS:0] tail;
  logic [INDEX_BITS:0] next_tail;
  logic [INDEX_BITS:0] next_issue;
  logic [INDEX_BITS:0] occupancy;
  logic                queued;
  logic                first_write;
  logic                first_error;
  logic [33:0]         first_line;
  logic                first_poison;
  logic [3:0]          first_entry;
  logic                candidate_valid;
  logic                candidate_ready;
  logic                write_retire;

  logic [SLOT_BITS-1:0] write_slots_held;
  logic                 grant_now;

  // The first new op of the cycle: the read if there is one, else the write
  assign first_write = ~read_valid;
  assign first_error = ~read_valid & write_error;
  assign first_line = read_valid ? read_line : write_line;
  assign first_poison = ~read_valid & write_poison;
  assign first_entry = read_valid ? read_entry : 4'd0;

  // Enqueue. The two free slots at the tail are written every cycle and the tail moves past the
  // valid ops only, so the checked valid bits of the control words, which arrive late, steer data
  // and never the load enables. The credits keep two slots free for this.
  assign next_tail = tail + (INDEX_BITS + 1)'(read_valid) + (INDEX_BITS + 1)'(write_valid);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic at_tail;
    logic after_tail;

    assign at_tail = (tail[INDEX_BITS-1:0] == INDEX_BITS'(slot));
    assign after_tail = (tail[INDEX_BITS-1:0] == INDEX_BITS'(slot - 1));

    always_ff @(posedge clk) begin
      if (at_tail) begin
        queue_write[slot] <= first_write;
        queue_error[slot] <= first_error;
        queue_line[slot] <= first_line;
        queue_poison[slot] <= first_poison;
        queue_entry[slot] <= first_entry;
      end else if (after_tail) begin
        queue_write[slot] <= 1'b1;
        queue_error[slot] <= write_error;
        queue_line[slot] <= write_line;
        queue_poison[slot] <= write_poison;
        queue_entry[slot] <= 4'd0;
      end
    end
  end

  // Issue candidate: the oldest unissued op, or a new op straight from the control word when none
  // waits. The queued flag is a register because it steers the macro read address.

  always_comb begin
    if (queued) begin
      op_write = queue_write[issue[INDEX_BITS-1:0]];
      op_error = queue_error[issue[INDEX_BITS-1:0]];
      op_line = queue_line[issue[INDEX_BITS-1:0]];
      op_poison = queue_poison[issue[INDEX_BITS-1:0]];
      op_entry = queue_entry[issue[INDEX_BITS-1:0]];
    end else begin
      op_write = first_write;
      op_error = first_error;
      op_line = first_line;
      op_poison = first_poison;
      op_entry = first_entry;
    end
  end

  assign candidate_valid = queued | read_valid | write_valid;
  assign candidate_ready = op_write | entry_ready[op_entry];
  assign op_issue = candidate_valid & candidate_ready & md_issue_ready;

  // The macros take the new op's set from the control words before correction, which keeps the
  // syndrome out of the path to their address pins. If correction changed a valid bit or a set,
  // the op is marked for replay and the cache sends it round again from the queue.
  always_comb begin
    if (queued) begin
      op_read_enable = md_issue_ready;
      op_read_set = queue_line[issue[INDEX_BITS-1:0]][9:3];
    end else begin
      op_read_enable = md_issue_ready & (read_valid_raw | write_valid_raw);
      op_read_set = read_valid_raw ? read_set_raw : write_set_raw;
    end
  end

  assign op_replay = ~queued & (read_set_fixed | write_set_fixed);

  // pointers
  always_comb begin
    if (op_rewind) begin
      next_issue = head;
    end else begin
      next_issue = issue + (INDEX_BITS + 1)'(op_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      issue <= '0;
      tail <= '0;
      queued <= 1'b0;
    end else begin
      tail <= next_tail;
      issue <= next_issue;
      queued <= (next_issue != next_tail);
      if (op_retire) begin
        head <= head + 1'b1;
      end
    end
  end

  // write slots, handed out one a cycle while the drain holds fewer than WRITE_SLOTS
  assign write_retire = op_retire & queue_write[head[INDEX_BITS-1:0]];
  assign grant_now = (write_slots_held < SLOT_BITS'(WRITE_SLOTS));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slots_held <= '0;
      op_slot_grant <= 1'b0;
    end else begin
      write_slots_held <= write_slots_held + SLOT_BITS'(grant_now) - SLOT_BITS'(write_retire);
      op_slot_grant <= grant_now;
    end
  end

  // the queue never overflows, and two slots stay free for the next cycle's writes
  assign occupancy = next_tail - head;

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

  no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_done) occupancy <= (INDEX_BITS + 1)'(DEPTH - 2));

  retire_in_queue : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_done) op_retire |-> (head != issue));
  // synthesis translate_on

endmodule
