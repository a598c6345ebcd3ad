`timescale 1ns/1ps

// The bench with a record of every sram_2p_128x64's read and write enable at each rising edge of clk,
// for the derivative whose metadata cache has two banks a way
module sram_access_banks_tb;

  localparam int MACROS = 25;

  kokopu_pfp_tb bench ();

  logic [MACROS-1:0] read_enable;
  logic [MACROS-1:0] write_enable;

  // Bit i of both vectors is macro i of this list, which heads the record.
  string names [MACROS] = '{
    "u_write_queue.g_data[0].u_data",
    "u_write_queue.g_data[1].u_data",
    "u_write_queue.g_data[2].u_data",
    "u_write_queue.g_data[3].u_data",
    "u_write_queue.g_data[4].u_data",
    "u_write_queue.g_data[5].u_data",
    "u_write_queue.g_data[6].u_data",
    "u_write_queue.g_data[7].u_data",
    "u_write_queue.u_address",
    "u_metadata_cache.g_way[0].g_bank[0].u_tag",
    "u_metadata_cache.g_way[1].g_bank[0].u_tag",
    "u_metadata_cache.g_way[2].g_bank[0].u_tag",
    "u_metadata_cache.g_way[3].g_bank[0].u_tag",
    "u_metadata_cache.g_way[0].g_bank[1].u_tag",
    "u_metadata_cache.g_way[1].g_bank[1].u_tag",
    "u_metadata_cache.g_way[2].g_bank[1].u_tag",
    "u_metadata_cache.g_way[3].g_bank[1].u_tag",
    "u_metadata_cache.g_way[0].g_bank[0].u_data",
    "u_metadata_cache.g_way[1].g_bank[0].u_data",
    "u_metadata_cache.g_way[2].g_bank[0].u_data",
    "u_metadata_cache.g_way[3].g_bank[0].u_data",
    "u_metadata_cache.g_way[0].g_bank[1].u_data",
    "u_metadata_cache.g_way[1].g_bank[1].u_data",
    "u_metadata_cache.g_way[2].g_bank[1].u_data",
    "u_metadata_cache.g_way[3].g_bank[1].u_data"
  };

  // Write queue
  assign read_enable[0] = bench.dut.u_write_queue.g_data[0].u_data.read_enable;
  assign write_enable[0] = bench.dut.u_write_queue.g_data[0].u_data.write_enable;
  assign read_enable[1] = bench.dut.u_write_queue.g_data[1].u_data.read_enable;
  assign write_enable[1] = bench.dut.u_write_queue.g_data[1].u_data.write_enable;
  assign read_enable[2] = bench.dut.u_write_queue.g_data[2].u_data.read_enable;
  assign write_enable[2] = bench.dut.u_write_queue.g_data[2].u_data.write_enable;
  assign read_enable[3] = bench.dut.u_write_queue.g_data[3].u_data.read_enable;
  assign write_enable[3] = bench.dut.u_write_queue.g_data[3].u_data.write_enable;
  assign read_enable[4] = bench.dut.u_write_queue.g_data[4].u_data.read_enable;
  assign write_enable[4] = bench.dut.u_write_queue.g_data[4].u_data.write_enable;
  assign read_enable[5] = bench.dut.u_write_queue.g_data[5].u_data.read_enable;
  assign write_enable[5] = bench.dut.u_write_queue.g_data[5].u_data.write_enable;
  assign read_enable[6] = bench.dut.u_write_queue.g_data[6].u_data.read_enable;
  assign write_enable[6] = bench.dut.u_write_queue.g_data[6].u_data.write_enable;
  assign read_enable[7] = bench.dut.u_write_queue.g_data[7].u_data.read_enable;
  assign write_enable[7] = bench.dut.u_write_queue.g_data[7].u_data.write_enable;
  assign read_enable[8] = bench.dut.u_write_queue.u_address.read_enable;
  assign write_enable[8] = bench.dut.u_write_queue.u_address.write_enable;

  // Metadata cache
  assign read_enable[9] = bench.dut.u_metadata_cache.g_way[0].g_bank[0].u_tag.read_enable;
  assign write_enable[9] = bench.dut.u_metadata_cache.g_way[0].g_bank[0].u_tag.write_enable;
  assign read_enable[10] = bench.dut.u_metadata_cache.g_way[1].g_bank[0].u_tag.read_enable;
  assign write_enable[10] = bench.dut.u_metadata_cache.g_way[1].g_bank[0].u_tag.write_enable;
  assign read_enable[11] = bench.dut.u_metadata_cache.g_way[2].g_bank[0].u_tag.read_enable;
  assign write_enable[11] = bench.dut.u_metadata_cache.g_way[2].g_bank[0].u_tag.write_enable;
  assign read_enable[12] = bench.dut.u_metadata_cache.g_way[3].g_bank[0].u_tag.read_enable;
  assign write_enable[12] = bench.dut.u_metadata_cache.g_way[3].g_bank[0].u_tag.write_enable;
  assign read_enable[13] = bench.dut.u_metadata_cache.g_way[0].g_bank[1].u_tag.read_enable;
  assign write_enable[13] = bench.dut.u_metadata_cache.g_way[0].g_bank[1].u_tag.write_enable;
  assign read_enable[14] = bench.dut.u_metadata_cache.g_way[1].g_bank[1].u_tag.read_enable;
  assign write_enable[14] = bench.dut.u_metadata_cache.g_way[1].g_bank[1].u_tag.write_enable;
  assign read_enable[15] = bench.dut.u_metadata_cache.g_way[2].g_bank[1].u_tag.read_enable;
  assign write_enable[15] = bench.dut.u_metadata_cache.g_way[2].g_bank[1].u_tag.write_enable;
  assign read_enable[16] = bench.dut.u_metadata_cache.g_way[3].g_bank[1].u_tag.read_enable;
  assign write_enable[16] = bench.dut.u_metadata_cache.g_way[3].g_bank[1].u_tag.write_enable;
  assign read_enable[17] = bench.dut.u_metadata_cache.g_way[0].g_bank[0].u_data.read_enable;
  assign write_enable[17] = bench.dut.u_metadata_cache.g_way[0].g_bank[0].u_data.write_enable;
  assign read_enable[18] = bench.dut.u_metadata_cache.g_way[1].g_bank[0].u_data.read_enable;
  assign write_enable[18] = bench.dut.u_metadata_cache.g_way[1].g_bank[0].u_data.write_enable;
  assign read_enable[19] = bench.dut.u_metadata_cache.g_way[2].g_bank[0].u_data.read_enable;
  assign write_enable[19] = bench.dut.u_metadata_cache.g_way[2].g_bank[0].u_data.write_enable;
  assign read_enable[20] = bench.dut.u_metadata_cache.g_way[3].g_bank[0].u_data.read_enable;
  assign write_enable[20] = bench.dut.u_metadata_cache.g_way[3].g_bank[0].u_data.write_enable;
  assign read_enable[21] = bench.dut.u_metadata_cache.g_way[0].g_bank[1].u_data.read_enable;
  assign write_enable[21] = bench.dut.u_metadata_cache.g_way[0].g_bank[1].u_data.write_enable;
  assign read_enable[22] = bench.dut.u_metadata_cache.g_way[1].g_bank[1].u_data.read_enable;
  assign write_enable[22] = bench.dut.u_metadata_cache.g_way[1].g_bank[1].u_data.write_enable;
  assign read_enable[23] = bench.dut.u_metadata_cache.g_way[2].g_bank[1].u_data.read_enable;
  assign write_enable[23] = bench.dut.u_metadata_cache.g_way[2].g_bank[1].u_data.write_enable;
  assign read_enable[24] = bench.dut.u_metadata_cache.g_way[3].g_bank[1].u_data.read_enable;
  assign write_enable[24] = bench.dut.u_metadata_cache.g_way[3].g_bank[1].u_data.write_enable;

  // Record
  int record;

  initial begin
    string path;
    if (!$value$plusargs("sram_access_file=%s", path))
      path = "sram_access.txt";
    record = $fopen(path, "w");
    if (record == 0)
      $fatal(1, "cannot open %s", path);
    for (int i = 0; i < MACROS; i++)
      $fdisplay(record, "macro %0d %s", i, names[i]);
  end

  // The macro model samples its enables on this same edge, so the values read here are the ones it acts on.
  always @(posedge bench.dut.clk)
    $fdisplay(record, "%0.3f %b %b", $realtime, read_enable, write_enable);

  final
    $fclose(record);

endmodule
