`timescale 1ns/1ps

// No control output of kokopu_pfp is unknown once its reset has ended
module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CLK_CHECKED = 300;
  localparam int HCLK_CHECKED = 120;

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

  // Idle inputs

  assign host_wr_valid = 1'b0;
  assign host_wr_addr = '0;
  assign host_wr_data = '0;
  assign host_wr_epoch = '0;
  assign host_wr_poison = 1'b0;
  assign host_wr_epoch_end = 1'b0;
  assign host_rd_ready = 1'b1;
  assign md_req_ready = 1'b1;
  assign md_fill_valid = 1'b0;
  assign md_fill_addr = '0;
  assign md_fill_data = '0;
  assign ahb_hsel = 1'b0;
  assign ahb_haddr = '0;
  assign ahb_htrans = 2'b00;
  assign ahb_hwrite = 1'b0;
  assign ahb_hsize = 3'd2;
  assign ahb_hburst = '0;
  assign ahb_hprot = '0;
  assign ahb_hwdata = '0;
  assign ahb_hready = 1'b1;
  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Clocks

  initial begin
    ref_clk = 1'b0;
    forever #0.4444 ref_clk = ~ref_clk;
  end

  initial begin
    hclk = 1'b0;
    forever #1.25 hclk = ~hclk;
  end

  // Checks

  int unsigned unknowns = 0;
  bit reported[string];

  // Only the first unknown of each output is printed.
  task automatic expect_known(input string name, input logic [31:0] value, input int cycle);
    if ($isunknown(value)) begin
      unknowns++;
      if (!reported.exists(name))
        $error("UNKNOWN %s in cycle %0d after the reset ended (%h)", name, cycle, value);
      reported[name] = 1'b1;
    end
  endtask

  // SRAM port clock gates, in releases that have them: each gate's enable and the
  // macro clock pin that it drives
  bit clk_checking = 1'b0;
  int clk_cycle = 0;

`ifdef RESET_X_SRAM_GATES
  // A gate whose enable was low through the clock's low phase must leave its macro clock low
  // at the next rising edge, so a gate held open (its test enable stuck at 1) shows too.
  int unsigned moves = 0;
  bit gate_closed[string];

  task automatic expect_gate_known(input string name, input logic enable, input logic macro_clk);
    if (clk_checking) begin
      expect_known({name, " enable"}, {31'b0, enable}, clk_cycle);
      expect_known({name, " macro clock"}, {31'b0, macro_clk}, clk_cycle);
      if (ref_clk === 1'b0) begin
        gate_closed[name] = (enable === 1'b0) && (scan_en === 1'b0);
      end else if (gate_closed.exists(name) && gate_closed[name]) begin
        #0.1;
        if (macro_clk !== 1'b0) begin
          moves++;
          if (!reported.exists({name, " moves"}))
            $error("MOVES %s macro clock in cycle %0d with its enable low", name, clk_cycle);
          reported[{name, " moves"}] = 1'b1;
        end
      end
    end
  endtask

  for (genvar w = 0; w < 8; w++) begin : g_queue
    always @(negedge ref_clk or posedge ref_clk) begin
      expect_gate_known($sformatf("u_write_queue.g_data[%0d] read gate", w),
                        dut.u_write_queue.g_data[w].u_data.u_read_gate.enable,
                        dut.u_write_queue.g_data[w].u_data.u_macro.rclk);
      expect_gate_known($sformatf("u_write_queue.g_data[%0d] write gate", w),
                        dut.u_write_queue.g_data[w].u_data.u_write_gate.enable,
                        dut.u_write_queue.g_data[w].u_data.u_macro.wclk);
    end
  end

  always @(negedge ref_clk or posedge ref_clk) begin
    expect_gate_known("u_write_queue.u_address read gate", dut.u_write_queue.u_address.u_read_gate.enable,
                      dut.u_write_queue.u_address.u_macro.rclk);
    expect_gate_known("u_write_queue.u_address write gate", dut.u_write_queue.u_address.u_write_gate.enable,
                      dut.u_write_queue.u_address.u_macro.wclk);
  end

`ifdef RESET_X_SRAM_BANKS
  for (genvar way = 0; way < 4; way++) begin : g_cache
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      always @(negedge ref_clk or posedge ref_clk) begin
        expect_gate_known($sformatf("u_metadata_cache.g_way[%0d].g_bank[%0d].u_tag read gate", way, bank),
                          dut.u_metadata_cache.g_way[way].g_bank[bank].u_tag.u_read_gate.enable,
                          dut.u_metadata_cache.g_way[way].g_bank[bank].u_tag.u_macro.rclk);
        expect_gate_known($sformatf("u_metadata_cache.g_way[%0d].g_bank[%0d].u_tag write gate", way, bank),
                          dut.u_metadata_cache.g_way[way].g_bank[bank].u_tag.u_write_gate.enable,
                          dut.u_metadata_cache.g_way[way].g_bank[bank].u_tag.u_macro.wclk);
        expect_gate_known($sformatf("u_metadata_cache.g_way[%0d].g_bank[%0d].u_data read gate", way, bank),
                          dut.u_metadata_cache.g_way[way].g_bank[bank].u_data.u_read_gate.enable,
                          dut.u_metadata_cache.g_way[way].g_bank[bank].u_data.u_macro.rclk);
        expect_gate_known($sformatf("u_metadata_cache.g_way[%0d].g_bank[%0d].u_data write gate", way, bank),
                          dut.u_metadata_cache.g_way[way].g_bank[bank].u_data.u_write_gate.enable,
                          dut.u_metadata_cache.g_way[way].g_bank[bank].u_data.u_macro.wclk);
      end
    end
  end
`else
  for (genvar way = 0; way < 4; way++) begin : g_cache
    always @(negedge ref_clk or posedge ref_clk) begin
      expect_gate_known($sformatf("u_metadata_cache.g_way[%0d].u_tag read gate", way),
                        dut.u_metadata_cache.g_way[way].u_tag.u_read_gate.enable,
                        dut.u_metadata_cache.g_way[way].u_tag.u_macro.rclk);
      expect_gate_known($sformatf("u_metadata_cache.g_way[%0d].u_tag write gate", way),
                        dut.u_metadata_cache.g_way[way].u_tag.u_write_gate.enable,
                        dut.u_metadata_cache.g_way[way].u_tag.u_macro.wclk);
      expect_gate_known($sformatf("u_metadata_cache.g_way[%0d].u_data read gate", way),
                        dut.u_metadata_cache.g_way[way].u_data.u_read_gate.enable,
                        dut.u_metadata_cache.g_way[way].u_data.u_macro.rclk);
      expect_gate_known($sformatf("u_metadata_cache.g_way[%0d].u_data write gate", way),
                        dut.u_metadata_cache.g_way[way].u_data.u_write_gate.enable,
                        dut.u_metadata_cache.g_way[way].u_data.u_macro.wclk);
    end
  end
`endif
`endif

  // Each domain runs from edge R + 2, where R is the first edge with its reset pin high.
  task automatic check_clk_domain();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ref_clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge ref_clk);
    clk_checking = 1'b1;
    for (int cycle = 0; cycle < CLK_CHECKED; cycle++) begin
      clk_cycle = cycle;
      @(negedge ref_clk);
      expect_known("host_wr_ready", host_wr_ready, cycle);
      expect_known("host_rd_valid", host_rd_valid, cycle);
      expect_known("host_rd_poison", host_rd_poison, cycle);
      expect_known("host_epoch_done_valid", host_epoch_done_valid, cycle);
      expect_known("md_req_valid", md_req_valid, cycle);
      expect_known("md_req_write", md_req_write, cycle);
      expect_known("md_fill_ready", md_fill_ready, cycle);
      @(posedge ref_clk);
    end
    clk_checking = 1'b0;
  endtask

  task automatic check_hclk_domain();
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (3) @(posedge hclk);
    for (int cycle = 0; cycle < HCLK_CHECKED; cycle++) begin
      @(negedge hclk);
      expect_known("ahb_hreadyout", ahb_hreadyout, cycle);
      expect_known("ahb_hresp", ahb_hresp, cycle);
      expect_known("ahb_hrdata", ahb_hrdata, cycle);
      @(posedge hclk);
    end
  endtask

  initial begin
    fork
      check_clk_domain();
      check_hclk_domain();
    join
`ifdef RESET_X_SRAM_GATES
    $display("RESET X %s, %0d unknown values, %0d macro clocks moved behind a closed gate",
             unknowns == 0 && moves == 0 ? "PASS" : "FAIL", unknowns, moves);
`else
    $display("RESET X %s, %0d unknown values", unknowns == 0 ? "PASS" : "FAIL", unknowns);
`endif
    $finish;
  end

endmodule
