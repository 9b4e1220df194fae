// Elastic store of one port, eight lanes of 32 channels
module elastic_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic [4:0]  write_index,
  input  logic [7:0]  write_enable,
  input  logic [7:0]  write_j1,
  input  logic        write_resync,

  input  logic        writeback_early_valid,
  input  logic [4:0]  writeback_early_index,
  output logic [31:0] store_fill,
  output logic [7:0]  store_slip,
  input  logic [7:0]  store_recentre,

  input  logic [4:0]  read_early_index,
  input  logic        read_early_row_end,
  input  logic [7:0]  read_enable,
  output logic [63:0] read_byte,
  output logic [7:0]  read_j1
);

  // Each lane registers its own part of the write stream
  logic [7:0] stream_valid;

  assign stream_valid = write_valid ? write_enable : 8'd0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    elastic_lane u_lane (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .stream_resync         (write_resync),
      .stream_valid          (stream_valid[lane]),
      .stream_index          (write_index),
      .stream_byte           (write_data[63 - 8 * lane -: 8]),
      .stream_j1             (write_j1[lane]),
      .writeback_early_valid (writeback_early_valid),
      .writeback_early_index (writeback_early_index),
      .sample_fill           (store_fill[4 * lane +: 4]),
      .sample_slip           (store_slip[lane]),
      .recentre              (store_recentre[lane]),
      .read_early_index      (read_early_index),
      .read_early_row_end    (read_early_row_end),
      .read_enable           (read_enable[lane]),
      .read_byte             (read_byte[8 * lane +: 8]),
      .read_j1               (read_j1[lane])
    );
  end

endmodule
