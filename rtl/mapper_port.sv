// Word buffer depth, 8 unless a build defines another (16 is the other supported depth). Depth 8
// takes a client within one word of an even spread, depth 16 a band of 4 words.
`ifndef MAPPER_BUFFER_DEPTH
`define MAPPER_BUFFER_DEPTH 8
`endif

// Mapper partition of one port: STM-256 client in, OPU3 line out, with its register ring segment
module mapper_port #(
  parameter int BUFFER_DEPTH = `MAPPER_BUFFER_DEPTH,
  parameter int SCAN_CHAINS_PORT = 56
) (
  input  logic                        core_clk,
  input  logic                        ring_clk,
  input  logic                        core_rst_n,
  input  logic                        ring_rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_PORT-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_PORT-1:0] scan_out,

  input  logic [63:0]                 client_data,
  input  logic                        client_valid,
  input  logic                        client_sof,

  output logic [63:0]                 line_data,
  output logic                        line_valid,
  output logic                        line_sof,
  input  logic                        odu_req,
  input  logic                        odu_sof,
  input  logic [7:0]                  odu_mfas,

  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_sync,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_sync,

  output logic                        event_valid,
  output logic [7:0]                  event_channel,
  output logic [3:0]                  event_code
);

  assign scan_out = '0;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Configuration and status
  logic        config_loaded;
  logic        force_au_ais;
  // The spacing field has kept capture flops but no user in this revision
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  spacing_select;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  payload_type;
  logic [31:0] port_status;
  logic        channel_query_valid;
  logic [7:0]  channel_query_index;
  logic        channel_reply_valid;
  logic [31:0] channel_reply_data;

  // Aligned stream
  logic        align_valid;
  logic [63:0] align_data;
  logic [3:0]  align_row;
  logic [13:0] align_word;
  logic        align_frame_start;
  logic        in_frame;
  logic        client_timeout;

  port_aligner u_aligner (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .config_loaded     (config_loaded),
    .client_data       (client_data),
    .client_valid      (client_valid),
    .client_sof        (client_sof),
    .align_valid       (align_valid),
    .align_data        (align_data),
    .align_row         (align_row),
    .align_word        (align_word),
    .align_frame_start (align_frame_start),
    .in_frame          (in_frame),
    .client_timeout    (client_timeout)
  );

  // Store write stream and write-back bus
  logic        write_valid;
  logic [63:0] write_data;
  logic [3:0]  write_row;
  logic [13:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        write_frame_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  write_enable;
  logic [7:0]  write_j1;
  logic        write_resync;

  logic        writeback_early_valid;
  logic [4:0]  writeback_early_index;
  logic [4:0]  writeback_index;
  logic [15:0] writeback_state;
  logic [79:0] writeback_pointer;
  logic [31:0] writeback_event;
  logic [31:0] writeback_spare;
  logic [31:0] writeback_spare_next;

  logic [9:0]  query_received_pointer;
  logic [1:0]  query_received_state;

  pointer_interpreter u_interpreter (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .align_valid           (align_valid),
    .align_data            (align_data),
    .align_row             (align_row),
    .align_word            (align_word),
    .align_frame_start     (align_frame_start),
    .in_frame              (in_frame),
    .write_valid           (write_valid),
    .write_data            (write_data),
    .write_row             (write_row),
    .write_word            (write_word),
    .write_frame_start     (write_frame_start),
    .write_enable          (write_enable),
    .write_j1              (write_j1),
    .write_resync          (write_resync),
    .writeback_early_valid (writeback_early_valid),
    .writeback_early_index (writeback_early_index),
    .writeback_index       (writeback_index),
    .writeback_state       (writeback_state),
    .writeback_pointer     (writeback_pointer),
    .writeback_event       (writeback_event),
    .writeback_spare       (writeback_spare),
    .writeback_spare_next  (writeback_spare_next),
    .query_index           (channel_query_index),
    .query_pointer         (query_received_pointer),
    .query_state           (query_received_state)
  );

  // Elastic store and read side
  logic [31:0] store_fill;
  logic [7:0]  store_slip;
  logic [7:0]  store_recentre;
  logic [4:0]  read_early_index;
  logic        read_early_row_end;
  logic [7:0]  read_enable;
  logic [63:0] read_byte;
  logic [7:0]  read_j1;

  elastic_store u_store (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .write_valid           (write_valid),
    .write_data            (write_data),
    .write_index           (write_word[4:0]),
    .write_enable          (write_enable),
    .write_j1              (write_j1),
    .write_resync          (write_resync),
    .writeback_early_valid (writeback_early_valid),
    .writeback_early_index (writeback_early_index),
    .store_fill            (store_fill),
    .store_slip            (store_slip),
    .store_recentre        (store_recentre),
    .read_early_index      (read_early_index),
    .read_early_row_end    (read_early_row_end),
    .read_enable           (read_enable),
    .read_byte             (read_byte),
    .read_j1               (read_j1)
  );

  logic        stm_valid;
  logic        stm_valid_next;
  logic [63:0] stm_data;
  logic        free_run_demand;
  logic [7:0]  generator_event_valid;
  logic [4:0]  generator_event_index;
  logic        read_frame_start;
  logic        read_locked;
  logic [9:0]  query_generated_pointer;
  logic [3:0]  query_fill;

  pointer_generator u_generator (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .in_frame              (in_frame),
    .force_au_ais          (force_au_ais),
    .free_run_demand       (free_run_demand),
    .write_valid           (write_valid),
    .write_row             (write_row),
    .write_word            (write_word),
    .write_resync          (write_resync),
    .writeback_early_valid (writeback_early_valid),
    .writeback_early_index (writeback_early_index),
    .writeback_index       (writeback_index),
    .writeback_state       (writeback_state),
    .writeback_pointer     (writeback_pointer),
    .writeback_spare       (writeback_spare),
    .writeback_spare_next  (writeback_spare_next),
    .store_fill            (store_fill),
    .store_slip            (store_slip),
    .store_recentre        (store_recentre),
    .read_early_index      (read_early_index),
    .read_early_row_end    (read_early_row_end),
    .read_enable           (read_enable),
    .read_byte             (read_byte),
    .read_j1               (read_j1),
    .stm_valid             (stm_valid),
    .stm_valid_next        (stm_valid_next),
    .stm_data              (stm_data),
    .generator_event_valid (generator_event_valid),
    .generator_event_index (generator_event_index),
    .read_frame_start      (read_frame_start),
    .read_locked           (read_locked),
    .query_index           (channel_query_index),
    .query_pointer         (query_generated_pointer),
    .query_fill            (query_fill)
  );

  // AMP mapper
  logic [1:0] frame_jc;

  amp_mapper #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_amp (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .config_loaded   (config_loaded),
    .read_locked     (read_locked),
    .payload_type    (payload_type),
    .odu_req         (odu_req),
    .odu_sof         (odu_sof),
    .odu_mfas        (odu_mfas),
    .stm_valid       (stm_valid),
    .stm_valid_next  (stm_valid_next),
    .stm_data        (stm_data),
    .line_data       (line_data),
    .line_valid      (line_valid),
    .line_sof        (line_sof),
    .free_run_demand (free_run_demand),
    .frame_jc        (frame_jc)
  );

  // Event records
  logic [15:0] defect_channels;

  event_report u_events (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .config_loaded         (config_loaded),
    .in_frame              (in_frame),
    .writeback_early_valid (writeback_early_valid),
    .writeback_early_index (writeback_early_index),
    .writeback_state       (writeback_state),
    .writeback_event       (writeback_event),
    .generator_event_valid (generator_event_valid),
    .generator_event_index (generator_event_index),
    .read_frame_start      (read_frame_start),
    .event_valid           (event_valid),
    .event_channel         (event_channel),
    .event_code            (event_code),
    .defect_channels       (defect_channels)
  );

  // Status fields
  assign port_status = {defect_channels, 6'd0, frame_jc, 6'd0, client_timeout, in_frame};

  // The interpreter and the generator answer a channel query three cycles after its index, and
  // the index stays steady until the next query, so we take the reply on the fourth cycle.
  logic [3:0] reply_delay;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reply_delay <= 4'd0;
    end else begin
      reply_delay <= {reply_delay[2:0], channel_query_valid};
    end
  end

  assign channel_reply_valid = reply_delay[3];
  assign channel_reply_data = {query_fill, 2'd0, query_generated_pointer, 4'd0, query_received_state, query_received_pointer};

  // Ring segment
  ring_segment u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .ring_in_data        (ring_in_data),
    .ring_in_sync        (ring_in_sync),
    .ring_out_data       (ring_out_data),
    .ring_out_sync       (ring_out_sync),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .ring_rst_pin_n      (ring_rst_n),
    .config_loaded       (config_loaded),
    .force_au_ais        (force_au_ais),
    .spacing_select      (spacing_select),
    .payload_type        (payload_type),
    .port_status         (port_status),
    .channel_query_valid (channel_query_valid),
    .channel_query_index (channel_query_index),
    .channel_reply_valid (channel_reply_valid),
    .channel_reply_data  (channel_reply_data)
  );

endmodule
