// Quad STM-256 to OPU3 mapper: four mapper_port partitions with the shared ODU3 request timing,
// the bus staging, the performance counters and the register ring controller. Client and line
// buses each pass two top flop stages, and the request passes two, so a line word answers
// line_req eight cycles after the pin samples it (four of them inside the partition).
module mapper_top #(
  localparam int SCAN_CHAINS_PORT = 56,
  localparam int SCAN_CHAINS_TOP = 4 * SCAN_CHAINS_PORT + 10
) (
  input  logic                       core_clk,
  input  logic                       ring_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  // The top's own chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS_TOP-1:0] scan_out,

  input  logic [63:0]                client0_data,
  input  logic                       client0_valid,
  input  logic                       client0_sof,
  input  logic [63:0]                client1_data,
  input  logic                       client1_valid,
  input  logic                       client1_sof,
  input  logic [63:0]                client2_data,
  input  logic                       client2_valid,
  input  logic                       client2_sof,
  input  logic [63:0]                client3_data,
  input  logic                       client3_valid,
  input  logic                       client3_sof,

  output logic [63:0]                line0_data,
  output logic                       line0_valid,
  output logic                       line0_sof,
  output logic [63:0]                line1_data,
  output logic                       line1_valid,
  output logic                       line1_sof,
  output logic [63:0]                line2_data,
  output logic                       line2_valid,
  output logic                       line2_sof,
  output logic [63:0]                line3_data,
  output logic                       line3_valid,
  output logic                       line3_sof,

  input  logic                       line_req,
  input  logic                       line_req_sof,
  input  logic [7:0]                 line_req_mfas,

  input  logic [7:0]                 ring_in_data,
  input  logic                       ring_in_sync,
  output logic [7:0]                 ring_out_data,
  output logic                       ring_out_sync
);

  localparam int PORTS = 4;
  localparam int CLIENT_STAGES = 2;
  localparam int LINE_STAGES = 2;

  // Reset synchronizers of the top's own flops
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

  // ODU3 request timing
  logic [PORTS-1:0]   odu_req;
  logic [PORTS-1:0]   odu_sof;
  logic [8*PORTS-1:0] odu_mfas;

  odu_timing #(
    .PORTS (PORTS)
  ) u_odu_timing (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .line_req      (line_req),
    .line_req_sof  (line_req_sof),
    .line_req_mfas (line_req_mfas),
    .odu_req       (odu_req),
    .odu_sof       (odu_sof),
    .odu_mfas      (odu_mfas)
  );

  // Register ring: the controller, then ports 0 to 3
  logic [7:0] ring_data [PORTS+1];
  logic       ring_sync [PORTS+1];

  logic        config_loaded;
  logic [31:0] tick_period;
  logic [31:0] second_count;
  logic        counter_query_valid;
  logic [10:0] counter_query_select;
  logic        counter_reply_valid;
  logic [63:0] counter_reply_data;

  ring_controller u_ring_controller (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_reset_n),
    .ring_in_data         (ring_in_data),
    .ring_in_sync         (ring_in_sync),
    .ring_out_data        (ring_data[0]),
    .ring_out_sync        (ring_sync[0]),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .ring_rst_pin_n       (ring_rst_n),
    .config_loaded        (config_loaded),
    .tick_period          (tick_period),
    .second_count         (second_count),
    .counter_query_valid  (counter_query_valid),
    .counter_query_select (counter_query_select),
    .counter_reply_valid  (counter_reply_valid),
    .counter_reply_data   (counter_reply_data)
  );

  assign ring_out_data = ring_data[PORTS];
  assign ring_out_sync = ring_sync[PORTS];

  // Partitions with their bus stages
  logic [PORTS-1:0]   event_valid;
  logic [8*PORTS-1:0] event_channel;
  logic [4*PORTS-1:0] event_code;

  logic [63:0] port0_client_data;
  logic        port0_client_valid;
  logic        port0_client_sof;
  logic [63:0] port0_line_data;
  logic        port0_line_valid;
  logic        port0_line_sof;
  logic [63:0] port1_client_data;
  logic        port1_client_valid;
  logic        port1_client_sof;
  logic [63:0] port1_line_data;
  logic        port1_line_valid;
  logic        port1_line_sof;
  logic [63:0] port2_client_data;
  logic        port2_client_valid;
  logic        port2_client_sof;
  logic [63:0] port2_line_data;
  logic        port2_line_valid;
  logic        port2_line_sof;
  logic [63:0] port3_client_data;
  logic        port3_client_valid;
  logic        port3_client_sof;
  logic [63:0] port3_line_data;
  logic        port3_line_valid;
  logic        port3_line_sof;


  // Port 0
  bus_stage #(
    .STAGES        (CLIENT_STAGES),
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (64)
  ) u_client_stage0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({client0_valid, client0_sof}),
    .data_in     (client0_data),
    .control_out ({port0_client_valid, port0_client_sof}),
    .data_out    (port0_client_data)
  );

  mapper_port u_port0 (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_CHAINS_PORT * 0 +: SCAN_CHAINS_PORT]),
    .scan_out      (scan_out[SCAN_CHAINS_PORT * 0 +: SCAN_CHAINS_PORT]),
    .client_data   (port0_client_data),
    .client_valid  (port0_client_valid),
    .client_sof    (port0_client_sof),
    .line_data     (port0_line_data),
    .line_valid    (port0_line_valid),
    .line_sof      (port0_line_sof),
    .odu_req       (odu_req[0]),
    .odu_sof       (odu_sof[0]),
    .odu_mfas      (odu_mfas[8 * 0 +: 8]),
    .ring_in_data  (ring_data[0]),
    .ring_in_sync  (ring_sync[0]),
    .ring_out_data (ring_data[1]),
    .ring_out_sync (ring_sync[1]),
    .event_valid   (event_valid[0]),
    .event_channel (event_channel[8 * 0 +: 8]),
    .event_code    (event_code[4 * 0 +: 4])
  );

  bus_stage #(
    .STAGES        (LINE_STAGES),
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (64)
  ) u_line_stage0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({port0_line_valid, port0_line_sof}),
    .data_in     (port0_line_data),
    .control_out ({line0_valid, line0_sof}),
    .data_out    (line0_data)
  );

  // Port 1
  bus_stage #(
    .STAGES        (CLIENT_STAGES),
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (64)
  ) u_client_stage1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({client1_valid, client1_sof}),
    .data_in     (client1_data),
    .control_out ({port1_client_valid, port1_client_sof}),
    .data_out    (port1_client_data)
  );

  mapper_port u_port1 (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_CHAINS_PORT * 1 +: SCAN_CHAINS_PORT]),
    .scan_out      (scan_out[SCAN_CHAINS_PORT * 1 +: SCAN_CHAINS_PORT]),
    .client_data   (port1_client_data),
    .client_valid  (port1_client_valid),
    .client_sof    (port1_client_sof),
    .line_data     (port1_line_data),
    .line_valid    (port1_line_valid),
    .line_sof      (port1_line_sof),
    .odu_req       (odu_req[1]),
    .odu_sof       (odu_sof[1]),
    .odu_mfas      (odu_mfas[8 * 1 +: 8]),
    .ring_in_data  (ring_data[1]),
    .ring_in_sync  (ring_sync[1]),
    .ring_out_data (ring_data[2]),
    .ring_out_sync (ring_sync[2]),
    .event_valid   (event_valid[1]),
    .event_channel (event_channel[8 * 1 +: 8]),
    .event_code    (event_code[4 * 1 +: 4])
  );

  bus_stage #(
    .STAGES        (LINE_STAGES),
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (64)
  ) u_line_stage1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({port1_line_valid, port1_line_sof}),
    .data_in     (port1_line_data),
    .control_out ({line1_valid, line1_sof}),
    .data_out    (line1_data)
  );

  // Port 2
  bus_stage #(
    .STAGES        (CLIENT_STAGES),
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (64)
  ) u_client_stage2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({client2_valid, client2_sof}),
    .data_in     (client2_data),
    .control_out ({port2_client_valid, port2_client_sof}),
    .data_out    (port2_client_data)
  );

  mapper_port u_port2 (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_CHAINS_PORT * 2 +: SCAN_CHAINS_PORT]),
    .scan_out      (scan_out[SCAN_CHAINS_PORT * 2 +: SCAN_CHAINS_PORT]),
    .client_data   (port2_client_data),
    .client_valid  (port2_client_valid),
    .client_sof    (port2_client_sof),
    .line_data     (port2_line_data),
    .line_valid    (port2_line_valid),
    .line_sof      (port2_line_sof),
    .odu_req       (odu_req[2]),
    .odu_sof       (odu_sof[2]),
    .odu_mfas      (odu_mfas[8 * 2 +: 8]),
    .ring_in_data  (ring_data[2]),
    .ring_in_sync  (ring_sync[2]),
    .ring_out_data (ring_data[3]),
    .ring_out_sync (ring_sync[3]),
    .event_valid   (event_valid[2]),
    .event_channel (event_channel[8 * 2 +: 8]),
    .event_code    (event_code[4 * 2 +: 4])
  );

  bus_stage #(
    .STAGES        (LINE_STAGES),
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (64)
  ) u_line_stage2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({port2_line_valid, port2_line_sof}),
    .data_in     (port2_line_data),
    .control_out ({line2_valid, line2_sof}),
    .data_out    (line2_data)
  );

  // Port 3
  bus_stage #(
    .STAGES        (CLIENT_STAGES),
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (64)
  ) u_client_stage3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({client3_valid, client3_sof}),
    .data_in     (client3_data),
    .control_out ({port3_client_valid, port3_client_sof}),
    .data_out    (port3_client_data)
  );

  mapper_port u_port3 (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SCAN_CHAINS_PORT * 3 +: SCAN_CHAINS_PORT]),
    .scan_out      (scan_out[SCAN_CHAINS_PORT * 3 +: SCAN_CHAINS_PORT]),
    .client_data   (port3_client_data),
    .client_valid  (port3_client_valid),
    .client_sof    (port3_client_sof),
    .line_data     (port3_line_data),
    .line_valid    (port3_line_valid),
    .line_sof      (port3_line_sof),
    .odu_req       (odu_req[3]),
    .odu_sof       (odu_sof[3]),
    .odu_mfas      (odu_mfas[8 * 3 +: 8]),
    .ring_in_data  (ring_data[3]),
    .ring_in_sync  (ring_sync[3]),
    .ring_out_data (ring_data[4]),
    .ring_out_sync (ring_sync[4]),
    .event_valid   (event_valid[3]),
    .event_channel (event_channel[8 * 3 +: 8]),
    .event_code    (event_code[4 * 3 +: 4])
  );

  bus_stage #(
    .STAGES        (LINE_STAGES),
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (64)
  ) u_line_stage3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .control_in  ({port3_line_valid, port3_line_sof}),
    .data_in     (port3_line_data),
    .control_out ({line3_valid, line3_sof}),
    .data_out    (line3_data)
  );

  // Performance counters
  pm_counters #(
    .PORTS (PORTS)
  ) u_pm_counters (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .config_loaded (config_loaded),
    .tick_period   (tick_period),
    .event_valid   (event_valid),
    .event_channel (event_channel),
    .event_code    (event_code),
    .query_valid   (counter_query_valid),
    .query_select  (counter_query_select),
    .reply_valid   (counter_reply_valid),
    .reply_data    (counter_reply_data),
    .second_count  (second_count)
  );

  // Top chains tied off until insertion
  assign scan_out[SCAN_CHAINS_TOP-1:PORTS*SCAN_CHAINS_PORT] = '0;

endmodule
