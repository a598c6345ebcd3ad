// Metadata scheduler port: in-order request queue and fill input registers
module metadata_port #(
  parameter int INDEX_BITS = 3
) (
  input  logic         clk,
  input  logic         reset,

  // requests from the metadata cache (M4)
  input  logic         req_push,
  input  logic         req_send,
  input  logic         req_w_op,
  input  logic         req_write,
  input  logic [7:0]   req_mask,
  input  logic [30:0]  req_addr,
  input  logic         req_poison,
  output logic [3:0]   req_free,

  // fills to the metadata cache
  output logic         fill_valid,
  output logic [30:0]  fill_addr,
  output logic [63:0]  fill_data,

  // W op retirement, to the drain's epoch tracking
  output logic         w_op_retired,

  // scheduler ports
  output logic         md_req_valid,
  input  logic         md_req_ready,
  output logic         md_req_write,
  output logic [7:0]   md_req_mask,
  output logic [30:0]  md_req_addr,
  output logic [63:0]  md_req_data,
  input  logic         md_fill_valid,
  output logic         md_fill_ready,
  input  logic [30:0]  md_fill_addr,
  input  logic [63:0]  md_fill_data
);

  localparam int DEPTH = 1 << INDEX_BITS;

  // An entry is either a request or only the retirement mark of a W op that needed none.
  logic        queue_send [DEPTH];
  logic        queue_w_op [DEPTH];
  logic        queue_write [DEPTH];
  logic [7:0]  queue_mask [DEPTH];
  logic [30:0] queue_addr [DEPTH];
  logic        queue_poison [DEPTH];

  logic [INDEX_BITS-1:0] read_pointer;
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS:0]   count;
  logic                  queue_empty;
  logic                  pop;
  logic                  bypass;
  logic                  enqueue;

  // output stage
  logic out_present;
  logic out_send;
  logic out_w_op;
  logic out_done;
  logic out_load;
  logic load_send;
  logic load_w_op;
  logic load_write;
  logic [7:0] load_mask;
  logic [30:0] load_addr;
  logic load_poison;
  logic [7:0] out_poison;

  assign queue_empty = (count == '0);
  assign out_done = out_present & (~out_send | md_req_ready);
  assign out_load = ~out_present | out_done;
  assign pop = out_load & ~queue_empty;
  assign bypass = out_load & queue_empty & req_push;
  assign enqueue = req_push & ~bypass;

  // Queue. A push is written at the write pointer even when it goes straight to the output registers,
  // so md_req_ready reaches only the pointers and the output registers.
  always_ff @(posedge clk) begin
    if (req_push) begin
      queue_send[write_pointer] <= req_send;
      queue_w_op[write_pointer] <= req_w_op;
      queue_write[write_pointer] <= req_write;
      queue_mask[write_pointer] <= req_mask;
      queue_addr[write_pointer] <= req_addr;
      queue_poison[write_pointer] <= req_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      req_free <= 4'(DEPTH);
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (INDEX_BITS + 1)'(enqueue) - (INDEX_BITS + 1)'(pop);
      req_free <= req_free - 4'(enqueue) + 4'(pop);
    end
  end

  // output registers, loaded from the queue head or from a push into an empty queue
  always_comb begin
    if (queue_empty) begin
      load_send = req_send;
      load_w_op = req_w_op;
      load_write = req_write;
      load_mask = req_mask;
      load_addr = req_addr;
      load_poison = req_poison;
    end else begin
      load_send = queue_send[read_pointer];
      load_w_op = queue_w_op[read_pointer];
      load_write = queue_write[read_pointer];
      load_mask = queue_mask[read_pointer];
      load_addr = queue_addr[read_pointer];
      load_poison = queue_poison[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_present <= 1'b0;
      out_send <= 1'b0;
      out_w_op <= 1'b0;
      md_req_valid <= 1'b0;
      w_op_retired <= 1'b0;
    end else begin
      w_op_retired <= out_done & out_w_op;
      if (out_load) begin
        out_present <= pop | bypass;
        out_send <= (pop | bypass) & load_send;
        out_w_op <= (pop | bypass) & load_w_op;
        md_req_valid <= (pop | bypass) & load_send;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      md_req_write <= load_write;
      md_req_mask <= load_mask;
      md_req_addr <= load_addr;
      out_poison <= {8{load_poison}} & load_mask;
    end
  end

  // bits 7:1 of every byte are zero
  always_comb begin
    for (int line = 0; line < 8; line++) begin
      md_req_data[8*line +: 8] = {7'd0, out_poison[line]};
    end
  end

  // fills
  always_ff @(posedge clk) begin
    if (reset) begin
      md_fill_ready <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      md_fill_ready <= 1'b1;
      fill_valid <= md_fill_valid & md_fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    fill_addr <= md_fill_addr;
    fill_data <= md_fill_data;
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

  no_overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_done) enqueue |-> (count < (INDEX_BITS + 1)'(DEPTH)));
  // synthesis translate_on

endmodule
