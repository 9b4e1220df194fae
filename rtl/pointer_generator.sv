// Read side of one port: the outgoing STM-256 frame, through-timed from the store write stream.
// While in frame the read-side counter makes one word for every written word, 400 words behind it,
// and out of frame it free-runs on the AMP's demand and every channel sends AU-AIS. Each word passes
// the store read (stages 1 and 2), the insertion of the section overhead, pointers, B1 and B2
// (stage 3) and the scrambler (stage 4). B2 accumulates in the 128x64 bank before scrambling and B1
// in flops after it.
module pointer_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_frame,
  input  logic        force_au_ais,
  input  logic        free_run_demand,

  input  logic        write_valid,
  input  logic [3:0]  write_row,
  input  logic [13:0] write_word,
  input  logic        write_resync,

  input  logic        writeback_early_valid,
  input  logic [4:0]  writeback_early_index,
  input  logic [4:0]  writeback_index,
  input  logic [15:0] writeback_state,
  input  logic [79:0] writeback_pointer,
  input  logic [31:0] writeback_spare,
  output logic [31:0] writeback_spare_next,

  input  logic [31:0] store_fill,
  input  logic [7:0]  store_slip,
  output logic [7:0]  store_recentre,
  output logic [4:0]  read_early_index,
  output logic        read_early_row_end,
  output logic [7:0]  read_enable,
  input  logic [63:0] read_byte,
  input  logic [7:0]  read_j1,

  output logic        stm_valid,
  output logic        stm_valid_next,
  output logic [63:0] stm_data,

  output logic [7:0]  generator_event_valid,
  output logic [4:0]  generator_event_index,
  output logic        read_frame_start,
  output logic        read_locked,

  input  logic [7:0]  query_index,
  output logic [9:0]  query_pointer,
  output logic [3:0]  query_fill
);

  localparam logic [13:0] STORE_DELAY = 14'd400;
  localparam logic [13:0] LAST_WORD = 14'd8639;
  localparam logic [13:0] ROW_WORDS = 14'd8640;

  function automatic logic [63:0] scrambler_bits(input logic [6:0] state);
    logic [63:0] bits;
    logic [6:0]  shift;
    shift = state;
    for (int i = 63; i >= 0; i--) begin
      bits[i] = shift[6];
      shift = {shift[5:0], shift[6] ^ shift[5]};
    end
    return bits;
  endfunction

  function automatic logic [6:0] scrambler_advance(input logic [6:0] state);
    logic [6:0] shift;
    shift = state;
    for (int i = 0; i < 64; i++) begin
      shift = {shift[5:0], shift[6] ^ shift[5]};
    end
    return shift;
  endfunction

  function automatic logic [7:0] byte_parity(input logic [63:0] word);
    return word[63:56] ^ word[55:48] ^ word[47:40] ^ word[39:32]
         ^ word[31:24] ^ word[23:16] ^ word[15:8] ^ word[7:0];
  endfunction

  // Read-side place of each written word, STORE_DELAY words behind it
  logic        write_wrap;
  logic [3:0]  behind_row;
  logic [13:0] behind_word;

  assign write_wrap = (write_word < STORE_DELAY);

  always_comb begin
    behind_word = write_wrap ? write_word + (ROW_WORDS - STORE_DELAY) : write_word - STORE_DELAY;
    if (!write_wrap) begin
      behind_row = write_row;
    end else if (write_row == 4'd0) begin
      behind_row = 4'd8;
    end else begin
      behind_row = write_row - 4'd1;
    end
  end

  logic        follow_valid;
  logic [3:0]  follow_next_row;
  logic [13:0] follow_next_word;

  always_ff @(posedge clk) begin
    follow_next_row <= behind_row;
    follow_next_word <= behind_word;
  end

  // Free-running place of the next word
  logic [3:0]  s0_row;
  logic [13:0] s0_word;
  logic [3:0]  free_next_row;
  logic [13:0] free_next_word;

  always_comb begin
    free_next_word = (s0_word == LAST_WORD) ? 14'd0 : s0_word + 14'd1;
    if (s0_word != LAST_WORD) begin
      free_next_row = s0_row;
    end else if (s0_row == 4'd8) begin
      free_next_row = 4'd0;
    end else begin
      free_next_row = s0_row + 4'd1;
    end
  end

  // Lock to the write stream. After the resync we go on free-running until a written word lands
  // where the free-running counter goes next, so that a lock at the frame's unchanged place neither
  // moves the outgoing frame nor changes the word buffer's fill. The two counters make their words
  // at different times, so they can stand a word apart for a few cycles even then. Once 32 written
  // words have passed without that, the read side locks anyway and the frame moves.
  // The write stream trails in_frame by the interpreter's four stages, so at the loss of frame we stay
  // locked until the words already on their way have been made. The AMP's demand takes over in the
  // next cycle, so no word is made twice.
  localparam logic [4:0] LOCK_WAIT_LAST = 5'd31;

  logic       locked;
  logic       locking;
  logic [4:0] locking_words;
  logic [3:0] stream_in_frame;
  logic       follow_here;
  logic       lock_now;
  logic       taking;

  assign follow_here = (follow_next_row == free_next_row) & (follow_next_word == free_next_word);
  assign lock_now = locking & follow_valid & (follow_here | (locking_words == LOCK_WAIT_LAST));
  assign taking = locked | lock_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      locking <= 1'b0;
      locking_words <= 5'd0;
      stream_in_frame <= 4'd0;
      follow_valid <= 1'b0;
    end else begin
      stream_in_frame <= {stream_in_frame[2:0], in_frame};
      follow_valid <= write_valid;
      if (write_resync) begin
        locking <= 1'b1;
        locking_words <= 5'd0;
      end else if (lock_now || !in_frame) begin
        locking <= 1'b0;
      end else if (locking && follow_valid) begin
        locking_words <= locking_words + 5'd1;
      end
      if (lock_now) begin
        locked <= 1'b1;
      end else if (!stream_in_frame[3]) begin
        locked <= 1'b0;
      end
    end
  end

  // Read-side counter
  logic        s0_valid;
  logic        make;
  logic [3:0]  next_row;
  logic [13:0] next_word;

  assign make = taking ? follow_valid : free_run_demand;
  assign next_row = taking ? follow_next_row : free_next_row;
  assign next_word = taking ? follow_next_word : free_next_word;

  // The outgoing frame moves when the read side locks to a frame at another place
  logic read_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_row <= 4'd8;
      s0_word <= LAST_WORD;
      read_moved <= 1'b0;
    end else begin
      s0_valid <= make;
      read_moved <= make & taking & !follow_here;
      if (make) begin
        s0_row <= next_row;
        s0_word <= next_word;
      end
    end
  end

  // Stage 0 decode
  logic [8:0] s0_column;
  logic       s0_overhead;
  logic       s0_row3;
  logic       s0_payload_read;
  logic       s0_h3_read;
  logic       s0_first_three;

  assign s0_column = s0_word[13:5];
  assign s0_overhead = (s0_column < 9'd9);
  assign s0_row3 = (s0_row == 4'd3);
  assign s0_payload_read = s0_valid & locked & !s0_overhead;
  assign s0_h3_read = s0_valid & locked & s0_row3 & (s0_column >= 9'd6) & (s0_column <= 9'd8);
  assign s0_first_three = s0_row3 & (s0_column >= 9'd9) & (s0_column <= 9'd11);

  // Stage 1
  logic        s1_valid;
  logic [3:0]  s1_row;
  logic [13:0] s1_word;
  logic        s1_window;
  logic        s1_clear;
  logic        s1_h1;
  logic        s1_h2;
  logic        s1_y;
  logic        s1_ones;
  logic        s1_channel_data;
  logic        s1_common;
  logic        s1_force_ais;
  logic        s1_free_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_window <= 1'b0;
      s1_clear <= 1'b0;
      read_frame_start <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s1_window <= s0_valid & s0_row3 & (s0_column == 9'd3);
      s1_clear <= s0_valid & s0_row3 & (s0_column == 9'd11);
      read_frame_start <= s0_valid & (s0_row == 4'd0) & (s0_word == 14'd0);
    end
  end

  always_ff @(posedge clk) begin
    s1_row <= s0_row;
    s1_word <= s0_word;
    s1_h1 <= s0_row3 & (s0_column == 9'd0);
    s1_h2 <= s0_row3 & (s0_column == 9'd3);
    s1_y <= s0_row3 & ((s0_column == 9'd1) | (s0_column == 9'd2));
    s1_ones <= s0_row3 & ((s0_column == 9'd4) | (s0_column == 9'd5));
    s1_channel_data <= !s0_overhead | (s0_row3 & (s0_column >= 9'd6));
    s1_common <= !s0_row3 & s0_overhead;
    s1_force_ais <= force_au_ais;
    s1_free_run <= !locked;
  end

  // The store lanes register their own copy of the read index and of the last 12 columns of a row
  assign read_early_index = s0_word[4:0];
  assign read_early_row_end = (s0_column >= 9'd258);

  // Stage 2: offset of the word in pointer units, and the overhead byte kinds
  logic        s2_valid;
  logic [3:0]  s2_row;
  logic [13:0] s2_word;
  logic [6:0]  s2_quotient;
  logic [1:0]  s2_remainder;
  logic        s2_h3;
  logic        s2_common;
  logic        s2_a1;
  logic        s2_a2;
  logic        s2_j0;
  logic        s2_z0;
  logic        s2_b1;
  logic        s2_b2;
  logic [8:0]  s1_column;

  assign s1_column = s1_word[13:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_row <= s1_row;
    s2_word <= s1_word;
    s2_quotient <= 7'(s1_column / 9'd3);
    s2_remainder <= 2'(s1_column % 9'd3);
    s2_h3 <= (s1_row == 4'd3) & (s1_column < 9'd9);
    s2_common <= s1_common;
    s2_a1 <= (s1_row == 4'd0) & (s1_word < 14'd96);
    s2_a2 <= (s1_row == 4'd0) & (s1_word >= 14'd96) & (s1_word < 14'd192);
    s2_j0 <= (s1_row == 4'd0) & (s1_word == 14'd192);
    s2_z0 <= (s1_row == 4'd0) & (s1_word > 14'd192) & (s1_word < 14'd288);
    s2_b1 <= (s1_row == 4'd1) & (s1_word == 14'd0);
    s2_b2 <= (s1_row == 4'd4) & (s1_word < 14'd96);
  end

  // Row 3 is unit 0 at column 9. The H3 bytes count as the end of the frame, which is where a
  // decrement from pointer 0 puts the J1.
  logic [9:0] row_base;

  always_comb begin
    case (s2_row)
      4'd0:    row_base = 10'd519;
      4'd1:    row_base = 10'd606;
      4'd2:    row_base = 10'd693;
      4'd3:    row_base = 10'd1021;
      4'd4:    row_base = 10'd84;
      4'd5:    row_base = 10'd171;
      4'd6:    row_base = 10'd258;
      4'd7:    row_base = 10'd345;
      default: row_base = 10'd432;
    endcase
  end

  // Stage 3
  logic        s3_valid;
  logic [3:0]  s3_row;
  logic [13:0] s3_word;
  logic [9:0]  s3_unit;
  logic [1:0]  s3_phase;
  logic        s3_common;
  logic        s3_a1;
  logic        s3_a2;
  logic        s3_j0;
  logic        s3_z0;
  logic        s3_b1;
  logic        s3_b2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_row <= s2_row;
    s3_word <= s2_word;
    s3_unit <= s2_h3 ? 10'd782 : row_base + {3'd0, s2_quotient};
    s3_phase <= s2_remainder;
    s3_common <= s2_common;
    s3_a1 <= s2_a1;
    s3_a2 <= s2_a2;
    s3_j0 <= s2_j0;
    s3_z0 <= s2_z0;
    s3_b1 <= s2_b1;
    s3_b2 <= s2_b2;
  end

  // Write-back index for the events
  logic [4:0] event_index_1;

  always_ff @(posedge clk) begin
    event_index_1 <= writeback_index;
    generator_event_index <= event_index_1;
  end

  // Channel query
  logic [7:0] query_select;
  logic [2:0] query_lane;

  always_ff @(posedge clk) begin
    query_select <= query_index;
    query_lane <= query_select[2:0];
  end

  // Spacing count load for the fixed spacing of 4 outgoing frames
  logic [3:0] spacing_load;

  assign spacing_load = 4'b1110;

  // Lanes
  logic [7:0] lane_byte [8];
  logic [9:0] lane_query_pointer [8];
  logic [3:0] lane_query_fill [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    generator_lane u_lane (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .write_resync          (write_resync),
      .writeback_early_valid (writeback_early_valid),
      .writeback_early_index (writeback_early_index),
      .writeback_state       (writeback_state[2 * lane +: 2]),
      .writeback_pointer     (writeback_pointer[10 * lane +: 10]),
      .writeback_spare       (writeback_spare[4 * lane +: 4]),
      .spacing_load          (spacing_load),
      .store_fill            (store_fill[4 * lane +: 4]),
      .store_slip            (store_slip[lane]),
      .writeback_spare_next  (writeback_spare_next[4 * lane +: 4]),
      .store_recentre        (store_recentre[lane]),
      .event_recentre        (generator_event_valid[lane]),
      .s0_index              (s0_word[4:0]),
      .s0_payload_read       (s0_payload_read),
      .s0_h3_read            (s0_h3_read),
      .s0_first_three        (s0_first_three),
      .read_enable           (read_enable[lane]),
      .s1_window             (s1_window),
      .s1_clear              (s1_clear),
      .s1_h1                 (s1_h1),
      .s1_h2                 (s1_h2),
      .s1_y                  (s1_y),
      .s1_ones               (s1_ones),
      .s1_channel_data       (s1_channel_data),
      .s1_force_ais          (s1_force_ais),
      .s1_free_run           (s1_free_run),
      .s3_unit               (s3_unit),
      .s3_phase              (s3_phase),
      .read_byte             (read_byte[8 * lane +: 8]),
      .read_j1               (read_j1[lane]),
      .lane_byte             (lane_byte[lane]),
      .query_index           (query_select[7:3]),
      .query_pointer         (lane_query_pointer[lane]),
      .query_fill            (lane_query_fill[lane])
    );
  end

  always_ff @(posedge clk) begin
    query_pointer <= lane_query_pointer[query_lane];
    query_fill <= lane_query_fill[query_lane];
  end

  // B1 and B2 results are sent only once a whole frame has been accumulated since the frame moved
  logic [1:0]  b1_phase;
  logic [7:0]  b1_value;
  logic [1:0]  b2_phase;
  logic [63:0] b2_head;

  // Stage 3: word assembly
  logic [63:0] common_word;
  logic [63:0] channel_word;

  always_comb begin
    common_word = 64'd0;
    if (s3_a1) begin
      common_word = {8{8'hF6}};
    end else if (s3_a2) begin
      common_word = {8{8'h28}};
    end else if (s3_j0) begin
      common_word = {8'h01, {7{8'hCC}}};
    end else if (s3_z0) begin
      common_word = {8{8'hCC}};
    end else if (s3_b1 && b1_phase == 2'd2) begin
      common_word = {b1_value, 56'd0};
    end else if (s3_b2 && b2_phase == 2'd2) begin
      common_word = b2_head;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      channel_word[63 - 8 * lane -: 8] = lane_byte[lane];
    end
  end

  // B2 accumulation, read in stage 3 and written in stage 4
  logic        b2_accumulate;
  logic        b2_copy;
  logic [6:0]  b2_address;
  logic [63:0] b2_read;

  assign b2_accumulate = !((s3_row <= 4'd2) & (s3_word < 14'd288));
  assign b2_copy = (s3_row == 4'd0) & (s3_word < 14'd96);
  assign b2_address = {s3_phase, s3_word[4:0]};

  // Stage 4
  logic        s4_valid;
  logic [63:0] s4_word;
  logic        s4_accumulate;
  logic        s4_copy;
  logic        s4_copy_first;
  logic        s4_copy_last;
  logic [6:0]  s4_address;
  logic        s4_scramble;
  logic [6:0]  s4_key_state;
  logic        s4_frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_accumulate <= 1'b0;
      s4_copy <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_accumulate <= s3_valid & b2_accumulate;
      s4_copy <= s3_valid & b2_copy;
    end
  end

  always_ff @(posedge clk) begin
    s4_word <= s3_common ? common_word : channel_word;
    s4_copy_first <= (s3_word == 14'd0);
    s4_copy_last <= (s3_word == 14'd95);
    s4_address <= b2_address;
    s4_frame_start <= (s3_row == 4'd0) & (s3_word == 14'd0);
  end

  sram_1r1w_128x64 u_b2_bank (
    .clk           (clk),
    .read_enable   (s3_valid & (b2_accumulate | b2_copy)),
    .read_address  (b2_address),
    .read_data     (b2_read),
    .write_enable  (s4_accumulate | s4_copy),
    .write_address (s4_address),
    .write_data    (s4_copy ? 64'd0 : b2_read ^ s4_word),
    .write_mask    ({64{1'b1}})
  );

  // B2 hold register, filled in row 0 and shifted out into row 4. The gate's enable comes straight
  // from a flop, so the gated clock depends on no logic of this cycle.
  logic        hold_shift;
  logic        hold_clk;
  logic [63:0] hold [96];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_shift <= 1'b0;
    end else begin
      hold_shift <= (s3_valid & b2_copy) | (s2_valid & s2_b2);
    end
  end

  assign b2_head = hold[0];

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_shift),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int i = 0; i < 95; i++) begin
      hold[i] <= hold[i + 1];
    end
    hold[95] <= b2_read;
  end

  logic copy_started;

  always_ff @(posedge clk) begin
    if (!rst_n || read_moved) begin
      copy_started <= 1'b0;
      b2_phase <= 2'd0;
    end else if (s4_copy && s4_copy_first) begin
      copy_started <= 1'b1;
    end else if (s4_copy && s4_copy_last && copy_started && b2_phase != 2'd2) begin
      b2_phase <= b2_phase + 2'd1;
    end
  end

  // Scrambler, reset at the first byte after row 0's overhead
  logic [6:0] scrambler_state;
  logic       scramble_first;
  logic       scramble_word;
  logic [6:0] key_state;

  assign scramble_first = (s3_row == 4'd0) & (s3_word == 14'd288);
  assign scramble_word = !((s3_row == 4'd0) & (s3_word < 14'd288));
  assign key_state = scramble_first ? 7'h7F : scrambler_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrambler_state <= 7'h7F;
    end else if (s3_valid && scramble_word) begin
      scrambler_state <= scrambler_advance(key_state);
    end
  end

  always_ff @(posedge clk) begin
    s4_key_state <= key_state;
    s4_scramble <= scramble_word;
  end

  // Stage 4: scramble into the output register
  logic s5_frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stm_valid <= 1'b0;
    end else begin
      stm_valid <= s4_valid;
    end
  end

  assign stm_valid_next = s4_valid;
  assign read_locked = locked;

  always_ff @(posedge clk) begin
    stm_data <= s4_scramble ? s4_word ^ scrambler_bits(s4_key_state) : s4_word;
    s5_frame_start <= s4_frame_start;
  end

  // B1 over the scrambled words
  logic [7:0] b1_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || read_moved) begin
      b1_phase <= 2'd0;
    end else if (stm_valid && s5_frame_start && b1_phase != 2'd2) begin
      b1_phase <= b1_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stm_valid && s5_frame_start) begin
      b1_value <= b1_sum;
      b1_sum <= byte_parity(stm_data);
    end else if (stm_valid) begin
      b1_sum <= b1_sum ^ byte_parity(stm_data);
    end
  end

endmodule
