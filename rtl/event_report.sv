// Event reporter of one port: collects each channel's events of a frame and sends one record per
// channel to the top's counters. Flags are set by the interpreter's write-back, by the generator's
// store recentring and, out of frame, by a defect for every channel at each read-side frame start.
// A sweep takes one row (one channel of every lane) at a time and sends its flagged channels, at most
// one record every two cycles.
module event_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_loaded,
  input  logic        in_frame,

  input  logic        writeback_early_valid,
  input  logic [4:0]  writeback_early_index,
  input  logic [15:0] writeback_state,
  input  logic [31:0] writeback_event,

  input  logic [7:0]  generator_event_valid,
  input  logic [4:0]  generator_event_index,
  input  logic        read_frame_start,

  output logic        event_valid,
  output logic [7:0]  event_channel,
  output logic [3:0]  event_code,

  output logic [15:0] defect_channels
);

  localparam logic [3:0] EVENT_NDF = 4'b0100;
  localparam logic [3:0] EVENT_DEFECT = 4'b1000;

  // Local reset and write-back registers. The flags and the sweep take the reset one cycle behind
  // the port's synchronized reset, which is not seen at the event port: the output registers keep
  // the port's reset, and the port is idle until its configuration is reloaded.
  logic       reset_n;
  logic       writeback_valid;
  logic [4:0] writeback_index;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= writeback_early_valid;
    end
  end

  always_ff @(posedge clk) begin
    writeback_index <= writeback_early_index;
  end

  // Event flags
  // Each lane holds its flags as one vector of channel rows per event bit. A flag is only ever set,
  // except in the row that the sweep loads, which restarts from the flags that arrive with its load,
  // so no row is read to update it. Each lane keeps its own copy of the write-back index next to its
  // flags, so that no one decode drives the flags of all eight lanes; synthesis would merge the equal
  // copies without keep.
  logic [4:0]  sweep_index;
  logic        row_load;
  logic        defect_all;
  logic [31:0] load_rows;
  logic [31:0] generator_rows;
  logic [31:0] sweep_row;

  assign defect_all = read_frame_start & !in_frame & config_loaded;
  assign load_rows = row_load ? (32'd1 << sweep_index) : 32'd0;
  assign generator_rows = 32'd1 << generator_event_index;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [4:0]       writeback_copy;
    logic [31:0]      writeback_rows;
    logic [3:0]       generator_bits;
    logic [3:0]       defect_bits;
    logic [3:0][31:0] flags;

    (* keep *) always_ff @(posedge clk) begin
      writeback_copy <= writeback_early_index;
    end

    assign writeback_rows = writeback_valid ? (32'd1 << writeback_copy) : 32'd0;
    assign generator_bits = generator_event_valid[lane] ? EVENT_NDF : 4'd0;
    assign defect_bits = defect_all ? EVENT_DEFECT : 4'd0;

    for (genvar event_bit = 0; event_bit < 4; event_bit++) begin : g_bit
      logic [31:0] set_rows;

      assign set_rows = {32{defect_bits[event_bit]}}
                      | (writeback_rows & {32{writeback_event[4 * lane + event_bit]}})
                      | (generator_rows & {32{generator_bits[event_bit]}});

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          flags[event_bit] <= 32'd0;
        end else begin
          flags[event_bit] <= (flags[event_bit] & ~load_rows) | set_rows;
        end
      end

      assign sweep_row[4 * lane + event_bit] = flags[event_bit][sweep_index];
    end
  end

  // Row being sent
  logic [31:0] row_flags;
  logic [4:0]  row_index;
  logic [7:0]  row_pending;
  logic        send_wait;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      row_pending[lane] = |row_flags[4 * lane +: 4];
    end
  end

  assign row_load = (row_pending == 8'd0);

  logic [2:0] send_lane;

  always_comb begin
    send_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (row_pending[lane]) begin
        send_lane = 3'(lane);
      end
    end
  end

  logic send;

  assign send = !row_load & !send_wait;

  // The sweep leaves reset one cycle after the rest of the port, so it starts one row on, at the
  // row that the port's own reset would have given it by then.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_index <= 5'd1;
      row_index <= 5'd0;
      row_flags <= 32'd0;
      send_wait <= 1'b0;
    end else begin
      send_wait <= send;
      if (row_load) begin
        row_flags <= sweep_row;
        row_index <= sweep_index;
        sweep_index <= sweep_index + 5'd1;
      end else if (send) begin
        row_flags[4 * send_lane +: 4] <= 4'd0;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_channel <= 8'd0;
      event_code <= 4'd0;
    end else begin
      event_valid <= send;
      if (send) begin
        event_channel <= {row_index, send_lane};
        event_code <= row_flags[4 * send_lane +: 4];
      end
    end
  end

  // Channels in AIS or LOP, counted over each frame's write-back
  logic       count_valid;
  logic       count_first;
  logic       count_last;
  logic [3:0] count_row;
  logic [3:0] row_defects;
  logic [8:0] count_sum;

  always_comb begin
    row_defects = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      row_defects = row_defects + 4'(writeback_state[2 * lane +: 2] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= writeback_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_first <= (writeback_index == 5'd0);
    count_last <= (writeback_index == 5'd31);
    count_row <= row_defects;
  end

  logic [8:0] count_total;

  assign count_total = (count_first ? 9'd0 : count_sum) + {5'd0, count_row};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_sum <= 9'd0;
    end else if (count_valid) begin
      count_sum <= count_total;
    end
  end

  // Out of frame, and so also after a core reset, the interpreter holds every channel in LOP until
  // its first write-back in frame, and the count says so.
  always_ff @(posedge clk) begin
    if (!in_frame) begin
      defect_channels <= 16'd256;
    end else if (count_valid && count_last) begin
      defect_channels <= {7'd0, count_total};
    end
  end

endmodule
