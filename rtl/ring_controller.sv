// Register ring controller of the top, hop 0, with the top's registers and their crossings.
// Bytes pass with one ring clock of delay, the hop count decremented and the check updated by
// the CRC-6 of our changes, and we act on a frame that arrives with hop 0. TICK_PERIOD goes to
// the core by a four-phase handshake of the whole set, SECOND_COUNT comes back the same way, and
// a counter read runs as a third handshake between COUNTER_SELECT and the result registers.
module ring_controller (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_sync,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_sync,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_pin_n,
  output logic        config_loaded,
  output logic [31:0] tick_period,
  input  logic [31:0] second_count,
  output logic        counter_query_valid,
  output logic [10:0] counter_query_select,
  input  logic        counter_reply_valid,
  input  logic [63:0] counter_reply_data
);

  // Register map
  localparam logic [15:0] ADDRESS_TOP_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_TICK_PERIOD    = 16'h0001;
  localparam logic [15:0] ADDRESS_SECOND_COUNT   = 16'h0010;
  localparam logic [15:0] ADDRESS_COUNTER_SELECT = 16'h0020;
  localparam logic [15:0] ADDRESS_COUNTER_LOW    = 16'h0021;
  localparam logic [15:0] ADDRESS_COUNTER_HIGH   = 16'h0022;

  localparam logic [31:0] TOP_ID = 32'h534D0100;
  localparam logic [31:0] TICK_PERIOD_RESET = 32'd1_000_000_000;

  localparam logic [1:0] OPERATION_NONE  = 2'b00;
  localparam logic [1:0] OPERATION_READ  = 2'b01;
  localparam logic [1:0] OPERATION_WRITE = 2'b10;

  localparam logic [1:0] STATUS_OK        = 2'b01;
  localparam logic [1:0] STATUS_NOT_READY = 2'b10;
  localparam logic [1:0] STATUS_ERROR     = 2'b11;

  // Stretch of the ring reset seen by the core, in core cycles
  localparam int RING_QUIET_CYCLES = 63;

  // Ring domain

  // Synchronizers from the core
  logic config_ack;
  logic status_request;
  logic query_ack;

  logic config_ack_ring;
  logic status_request_ring;
  logic query_ack_ring;
  logic core_ready_ring;

  // The acknowledge resets to 1, so after a ring reset no transfer starts before the core is seen
  // to drop an acknowledge that it may still hold from before the reset.
  sync_2ff #(.WIDTH(4), .RESET_VALUE(4'b1000)) core_to_ring_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  ({config_ack, status_request, query_ack, config_loaded}),
    .data_out ({config_ack_ring, status_request_ring, query_ack_ring, core_ready_ring})
  );

  // Byte position in the frame
  logic       frame_open;
  logic [2:0] next_position;
  logic [2:0] position;
  logic       in_frame_byte;

  assign position = ring_in_sync ? 3'd0 : next_position;
  assign in_frame_byte = ring_in_sync | frame_open;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_open <= 1'b0;
      next_position <= 3'd0;
    end else begin
      frame_open <= in_frame_byte & (position != 3'd7);
      next_position <= position + 3'd1;
    end
  end

  logic byte_hop;
  logic byte_address_high;
  logic byte_address_low;
  logic byte_data_first;
  logic byte_data;
  logic byte_status;

  assign byte_hop = in_frame_byte & (position == 3'd0);
  assign byte_address_high = in_frame_byte & (position == 3'd1);
  assign byte_address_low = in_frame_byte & (position == 3'd2);
  assign byte_data_first = in_frame_byte & (position == 3'd3);
  assign byte_data = in_frame_byte & (position >= 3'd3) & (position <= 3'd6);
  assign byte_status = in_frame_byte & (position == 3'd7);

  // Frame header and write data
  logic        acting;
  logic [1:0]  operation;
  logic [15:0] address;
  logic [31:0] write_word;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acting <= 1'b0;
      operation <= OPERATION_NONE;
    end else if (byte_hop) begin
      acting <= (ring_in_data[7:4] == 4'd0);
      operation <= ring_in_data[3:2];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_address_high) begin
      address[15:8] <= ring_in_data;
    end
    if (byte_address_low) begin
      address[7:0] <= ring_in_data;
    end
    if (byte_data) begin
      write_word <= {write_word[23:0], ring_in_data};
    end
  end

  // Registers
  logic [31:0] ring_tick_period;
  logic [31:0] second_copy;
  logic        second_copy_valid;
  logic [10:0] select_value;
  logic        result_ready;
  logic [63:0] result_data;

  // Address decode
  logic address_mapped;
  logic address_writable;
  logic address_readable;
  logic address_core;
  logic address_result;

  assign address_mapped = (address == ADDRESS_TOP_ID)
                        | (address == ADDRESS_TICK_PERIOD)
                        | (address == ADDRESS_SECOND_COUNT)
                        | (address == ADDRESS_COUNTER_SELECT)
                        | (address == ADDRESS_COUNTER_LOW)
                        | (address == ADDRESS_COUNTER_HIGH);
  assign address_writable = (address == ADDRESS_TICK_PERIOD)
                          | (address == ADDRESS_COUNTER_SELECT);
  assign address_readable = (address != ADDRESS_COUNTER_SELECT);
  assign address_result = (address == ADDRESS_COUNTER_LOW)
                        | (address == ADDRESS_COUNTER_HIGH);
  assign address_core = (address == ADDRESS_SECOND_COUNT) | address_result;

  // Read data and its readiness, fixed at the first data byte
  logic [31:0] read_value;
  logic        read_ready;

  always_comb begin
    case (address)
      ADDRESS_TOP_ID:       read_value = TOP_ID;
      ADDRESS_TICK_PERIOD:  read_value = ring_tick_period;
      ADDRESS_SECOND_COUNT: read_value = second_copy;
      ADDRESS_COUNTER_LOW:  read_value = result_data[31:0];
      ADDRESS_COUNTER_HIGH: read_value = result_data[63:32];
      default:              read_value = 32'd0;
    endcase
  end

  assign read_ready = !address_core
                    | (core_ready_ring & (address_result ? result_ready : second_copy_valid));

  logic        reading;
  logic        read_answer_ready;
  logic [31:0] read_word;
  logic [31:0] read_word_next;

  assign reading = acting & (operation == OPERATION_READ);
  assign read_word_next = (read_ready & address_mapped) ? read_value : 32'd0;

  always_ff @(posedge ring_clk) begin
    if (byte_data_first) begin
      read_answer_ready <= read_ready;
      read_word <= {read_word_next[23:0], 8'd0};
    end else if (byte_data) begin
      read_word <= {read_word[23:0], 8'd0};
    end
  end

  // Outgoing byte
  logic [7:0] out_byte;
  logic [1:0] status;
  logic       check_good;
  logic [5:0] received_check;
  logic [5:0] change_check;

  assign check_good = (received_check == ring_in_data[5:0]);

  always_comb begin
    if (!check_good) begin
      status = STATUS_ERROR;
    end else if ((operation != OPERATION_READ) && (operation != OPERATION_WRITE)) begin
      status = STATUS_ERROR;
    end else if (!address_mapped) begin
      status = STATUS_ERROR;
    end else if ((operation == OPERATION_WRITE) && !address_writable) begin
      status = STATUS_ERROR;
    end else if ((operation == OPERATION_READ) && !address_readable) begin
      status = STATUS_ERROR;
    end else if ((operation == OPERATION_READ) && !read_answer_ready) begin
      status = STATUS_NOT_READY;
    end else begin
      status = STATUS_OK;
    end
  end

  always_comb begin
    out_byte = ring_in_data;
    if (byte_hop) begin
      out_byte[7:4] = ring_in_data[7:4] - 4'd1;
    end else if (byte_data_first && reading) begin
      out_byte = read_word_next[31:24];
    end else if (byte_data && reading) begin
      out_byte = read_word[31:24];
    end else if (byte_status) begin
      out_byte[5:0] = ring_in_data[5:0] ^ change_check;
      if (acting && (operation != OPERATION_NONE)) begin
        out_byte[7:6] = status;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_sync <= 1'b0;
    end else begin
      ring_out_data <= out_byte;
      ring_out_sync <= ring_in_sync;
    end
  end

  // Check of the received bytes and of our changes
  logic [5:0] received_check_start;
  logic [5:0] change_check_start;
  logic [5:0] received_check_next;
  logic [5:0] change_check_next;

  assign received_check_start = byte_hop ? 6'd0 : received_check;
  assign change_check_start = byte_hop ? 6'd0 : change_check;

  ring_check received_update (
    .check_in  (received_check_start),
    .data      (ring_in_data),
    .check_out (received_check_next)
  );

  ring_check change_update (
    .check_in  (change_check_start),
    .data      (ring_in_data ^ out_byte),
    .check_out (change_check_next)
  );

  always_ff @(posedge ring_clk) begin
    if (in_frame_byte && !byte_status) begin
      received_check <= received_check_next;
      change_check <= change_check_next;
    end
  end

  // Write commit after a good check
  logic commit;
  logic commit_tick_period;
  logic commit_select;

  assign commit = byte_status & acting & (operation == OPERATION_WRITE) & (status == STATUS_OK);
  assign commit_tick_period = commit & (address == ADDRESS_TICK_PERIOD);
  assign commit_select = commit & (address == ADDRESS_COUNTER_SELECT);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_tick_period <= TICK_PERIOD_RESET;
      select_value <= 11'd0;
    end else begin
      if (commit_tick_period) begin
        ring_tick_period <= write_word;
      end
      if (commit_select) begin
        select_value <= {write_word[12], write_word[9:0]};
      end
    end
  end

  // Configuration crossing, source side. The shadow holds the set steady while the request is up.
  logic        config_request;
  logic        config_dirty;
  logic [31:0] shadow_tick_period;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
      config_dirty <= 1'b1;
      shadow_tick_period <= TICK_PERIOD_RESET;
    end else begin
      if (config_request) begin
        if (config_ack_ring) begin
          config_request <= 1'b0;
        end
      end else if (!config_ack_ring && (config_dirty || !core_ready_ring)) begin
        config_request <= 1'b1;
        config_dirty <= 1'b0;
        shadow_tick_period <= ring_tick_period;
      end
      if (commit_tick_period) begin
        config_dirty <= 1'b1;
      end
    end
  end

  // Status crossing, destination side. The copy is only trusted once it was taken while the core
  // was ready, so a core reset never shows the count from before it.
  logic        status_ack;
  logic [31:0] status_shadow;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
      second_copy <= 32'd0;
      second_copy_valid <= 1'b0;
    end else begin
      if (!status_ack && status_request_ring) begin
        status_ack <= 1'b1;
        second_copy <= status_shadow;
        second_copy_valid <= core_ready_ring;
      end else if (status_ack && !status_request_ring) begin
        status_ack <= 1'b0;
      end
      if (!core_ready_ring) begin
        second_copy_valid <= 1'b0;
      end
    end
  end

  // Counter read, source side. A select write replaces any request in flight, and a core reset
  // (seen as the core not ready) drops it, so only a request still wanted when its answer comes
  // back sets the result.
  logic        query_request;
  logic        query_wanted;
  logic        query_pending;
  logic [10:0] query_select;
  logic [63:0] reply_hold;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      query_request <= 1'b0;
      query_wanted <= 1'b0;
      query_pending <= 1'b0;
      query_select <= 11'd0;
      result_ready <= 1'b0;
      result_data <= 64'd0;
    end else begin
      if (query_request) begin
        if (query_ack_ring) begin
          query_request <= 1'b0;
          query_wanted <= 1'b0;
          if (query_wanted) begin
            result_ready <= 1'b1;
            result_data <= reply_hold;
          end
        end
      end else if (!query_ack_ring && query_pending && core_ready_ring) begin
        query_request <= 1'b1;
        query_wanted <= 1'b1;
        query_pending <= 1'b0;
        query_select <= select_value;
      end
      if (commit_select) begin
        query_pending <= 1'b1;
        query_wanted <= 1'b0;
        result_ready <= 1'b0;
      end
      if (!core_ready_ring) begin
        query_pending <= 1'b0;
        query_wanted <= 1'b0;
        result_ready <= 1'b0;
      end
    end
  end

  // Core domain

  // Synchronizers from the ring
  logic config_request_core;
  logic status_ack_core;
  logic query_request_core;
  logic ring_running_core;

  sync_2ff #(.WIDTH(3)) ring_to_core_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  ({config_request, status_ack, query_request}),
    .data_out ({config_request_core, status_ack_core, query_request_core})
  );

  sync_2ff ring_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (ring_rst_pin_n),
    .data_out (ring_running_core)
  );

  // We ignore the crossings while the ring is in reset and for a while after, because the ring's
  // own reset synchronizer releases its flops some ring cycles after the pin.
  logic [5:0] ring_quiet_count;
  logic       ring_settled;

  assign ring_settled = (ring_quiet_count == 6'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !ring_running_core) begin
      ring_quiet_count <= 6'(RING_QUIET_CYCLES);
    end else if (!ring_settled) begin
      ring_quiet_count <= ring_quiet_count - 6'd1;
    end
  end

  // Configuration crossing, destination side
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      config_loaded <= 1'b0;
      tick_period <= TICK_PERIOD_RESET;
    end else if (ring_settled) begin
      if (!config_ack && config_request_core) begin
        config_ack <= 1'b1;
        config_loaded <= 1'b1;
        tick_period <= shadow_tick_period;
      end else if (config_ack && !config_request_core) begin
        config_ack <= 1'b0;
      end
    end
  end

  // Status crossing, source side, refreshed as fast as the handshake runs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (status_request) begin
      if (status_ack_core) begin
        status_request <= 1'b0;
      end
    end else if (!status_ack_core) begin
      status_request <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!status_request && !status_ack_core) begin
      status_shadow <= second_count;
    end
  end

  // Counter read, destination side
  logic query_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      query_ack <= 1'b0;
      query_busy <= 1'b0;
      counter_query_valid <= 1'b0;
      counter_query_select <= 11'd0;
    end else begin
      counter_query_valid <= 1'b0;
      if (!query_ack && !query_busy && query_request_core && ring_settled) begin
        counter_query_valid <= 1'b1;
        counter_query_select <= query_select;
        query_busy <= 1'b1;
      end
      if (query_busy && counter_reply_valid) begin
        query_busy <= 1'b0;
        query_ack <= 1'b1;
      end
      if (query_ack && !query_request_core) begin
        query_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (query_busy && counter_reply_valid) begin
      reply_hold <= counter_reply_data;
    end
  end

endmodule
