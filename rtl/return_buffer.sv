// Return buffer of 16 lines and the host read registers. Each line gets an entry when it arrives from
// the PHY and waits there for its poison from M3, so the metadata pipeline never waits on the host.
// The host read registers load from the head. Entries are clock gated because each loads once a visit.
module return_buffer #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               fatal,

  // entries reserved for read credits
  input  logic               reserve,
  output logic               entry_available,

  // entry of each line as it arrives
  input  logic               allocate,
  output logic [3:0]         allocate_entry,

  // checked and corrected words, LANES a cycle
  input  logic               write_valid,
  input  logic [3:0]         write_entry,
  input  logic               write_part,
  input  logic               write_last,
  input  logic [64*LANES-1:0] write_data,
  input  logic [33:0]        write_line,
  input  logic               write_uncorrectable,
  output logic [15:0]        entry_checked,
  output logic [15:0]        line_uncorrectable,

  // poison from M3
  input  logic               md_poison_valid,
  input  logic [3:0]         md_poison_entry,
  input  logic               md_poison,

  // host read port
  output logic               host_rd_valid,
  input  logic               host_rd_ready,
  output logic [39:0]        host_rd_addr,
  output logic [511:0]       host_rd_data,
  output logic               host_rd_poison,
  output logic               host_read_poisoned
);

  localparam int ENTRIES = 16;
  localparam int PARTS = 8 / LANES;
  localparam int PART_BITS = 64 * LANES;

  logic [PART_BITS-1:0] entry_data [ENTRIES][PARTS];
  logic [33:0]          entry_line [ENTRIES];
  logic [ENTRIES-1:0]   poison_ready;
  logic [ENTRIES-1:0]   poison;

  logic [4:0] tail;
  logic [4:0] head;
  logic [4:0] reserved;
  logic       head_ready;
  logic       head_poison;
  logic       load;
  logic [511:0] head_data;
  logic [33:0]  host_line;

  // reservations, released when a line leaves for the host
  assign entry_available = (reserved != 5'(ENTRIES));

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(reserve) - 5'(load);
    end
  end

  // allocation in arrival order
  assign allocate_entry = tail[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
    end else if (allocate) begin
      tail <= tail + 5'd1;
    end
  end

  // data and address, behind one clock gate for each entry and part
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar part = 0; part < PARTS; part++) begin : g_part
      logic part_load;
      logic part_clk;
      logic [PART_BITS-1:0] data;

      assign part_load = write_valid & (write_entry == 4'(entry)) & (write_part == 1'(part));

      clock_gate u_gate (
        .clk       (clk),
        .enable    (part_load),
        .scan_en   (scan_en),
        .gated_clk (part_clk)
      );

      always_ff @(posedge part_clk) begin
        data <= write_data;
      end

      assign entry_data[entry][part] = data;

      if (part == 0) begin : g_line
        logic [33:0] line;

        always_ff @(posedge part_clk) begin
          line <= write_line;
        end

        assign entry_line[entry] = line;
      end
    end
  end

  // per-entry flags
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_checked <= '0;
      line_uncorrectable <= '0;
      poison_ready <= '0;
      poison <= '0;
    end else begin
      if (write_valid) begin
        line_uncorrectable[write_entry] <= write_uncorrectable | (write_part & line_uncorrectable[write_entry]);
        if (write_last) begin
          entry_checked[write_entry] <= 1'b1;
        end
      end
      if (md_poison_valid) begin
        poison_ready[md_poison_entry] <= 1'b1;
        poison[md_poison_entry] <= md_poison;
      end
      // after the poison write, so that a head leaving with its poison in the same cycle is cleared
      if (load) begin
        entry_checked[head[3:0]] <= 1'b0;
        poison_ready[head[3:0]] <= 1'b0;
      end
    end
  end

  // The head can leave in the cycle its poison arrives, which keeps a read at 7 cycles.
  assign head_ready = (head != tail) & (poison_ready[head[3:0]] | (md_poison_valid & (md_poison_entry == head[3:0])));
  assign head_poison = poison_ready[head[3:0]] ? poison[head[3:0]] : md_poison;
  assign load = head_ready & (~host_rd_valid | host_rd_ready);

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      head_data[part*PART_BITS +: PART_BITS] = entry_data[head[3:0]][part];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      host_rd_valid <= 1'b0;
      host_read_poisoned <= 1'b0;
    end else begin
      host_read_poisoned <= host_rd_valid & host_rd_ready & host_rd_poison;
      if (load) begin
        head <= head + 5'd1;
        host_rd_valid <= 1'b1;
      end else if (host_rd_ready) begin
        host_rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      host_rd_data <= head_data;
      host_line <= entry_line[head[3:0]];
    end
  end

  // After a fatal control word error every line leaves poisoned, the one on the port included.
  always_ff @(posedge clk) begin
    if (reset) begin
      host_rd_poison <= 1'b0;
    end else if (load) begin
      host_rd_poison <= head_poison | fatal;
    end else if (fatal) begin
      host_rd_poison <= 1'b1;
    end
  end

  assign host_rd_addr = {host_line, 6'd0};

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

  no_overrun : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_done) allocate |-> ((tail - head) < 5'(ENTRIES)));
  // synthesis translate_on

endmodule
