// Pointer interpreter for the 32 channels of one byte lane.
// A channel's counters are read from the lane's state bank at H1 and pass through a 32-stage hold
// register that moves only in the H1, H2 and first H3 windows. At H2 the head entry is classified at the
// tail of the register and updated one shift later, when the new pointer, state and adjustment go to the
// per-channel flops. At the first H3 byte the head goes out on the write-back bus and back to the bank.
module interp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [4:0]  align_index,
  input  logic        align_read,
  input  logic        in_frame,

  input  logic        hold_shift,
  input  logic        s2_h2,
  input  logic        s2_h3_first,
  input  logic        s2_h3,
  input  logic        s2_first_three,
  input  logic        s2_payload,
  input  logic [7:0]  s2_byte,

  input  logic [11:0] s3_offset,

  input  logic        bank_wait,
  input  logic [4:0]  bank_wait_index,
  input  logic [3:0]  writeback_spare_next,
  output logic [1:0]  writeback_state,
  output logic [9:0]  writeback_pointer,
  output logic [3:0]  writeback_event,
  output logic [3:0]  writeback_spare,

  output logic        store_enable,
  output logic        store_j1,

  input  logic [4:0]  query_index,
  output logic [9:0]  query_pointer,
  output logic [1:0]  query_state
);

  /* verilator inline_module */

  localparam logic [1:0] NORM = 2'd0;
  localparam logic [1:0] AIS  = 2'd1;
  localparam logic [1:0] LOP  = 2'd2;

  localparam logic [1:0] ADJUST_NONE = 2'd0;
  localparam logic [1:0] ADJUST_INC  = 2'd1;
  localparam logic [1:0] ADJUST_DEC  = 2'd2;

  localparam logic [9:0] POINTER_MAX = 10'd782;

  // Hold entry fields. Bits 21:0 are the state word's counters as stored, 25:22 its spare bits.
  // Bits 31:26 carry the H1 summary before H2 and the events after it.
  localparam int CANDIDATE_LSB   = 0;
  localparam int CANDIDATE_COUNT_LSB  = 10;
  localparam int INVALID_LSB    = 12;
  localparam int NDF_LSB    = 15;
  localparam int AIS_LSB    = 18;
  localparam int WAIT_LSB   = 20;
  localparam int SPARE_LSB  = 22;
  localparam int FLAGS_LSB  = 26;

  function automatic logic ndf_matches(input logic [3:0] value, input logic [3:0] pattern);
    logic [3:0] diff;
    diff = value ^ pattern;
    return !((diff[0] & diff[1]) | (diff[0] & diff[2]) | (diff[0] & diff[3])
           | (diff[1] & diff[2]) | (diff[1] & diff[3]) | (diff[2] & diff[3]));
  endfunction

  function automatic logic majority(input logic [4:0] bits);
    return (bits[0] & bits[1] & bits[2]) | (bits[0] & bits[1] & bits[3]) | (bits[0] & bits[1] & bits[4])
         | (bits[0] & bits[2] & bits[3]) | (bits[0] & bits[2] & bits[4]) | (bits[0] & bits[3] & bits[4])
         | (bits[1] & bits[2] & bits[3]) | (bits[1] & bits[2] & bits[4]) | (bits[1] & bits[3] & bits[4])
         | (bits[2] & bits[3] & bits[4]);
  endfunction

  // Stage 1: local select of the lane's channel. The lane keeps its own copies of the channel
  // indices, the bank write and the restart, so that no single flop drives all eight lanes.
  logic [4:0] s1_index;
  logic [4:0] s2_previous_index;
  logic       s1_read;
  logic       restart;
  logic       bank_write;
  logic [4:0] bank_write_index;

  always_ff @(posedge clk) begin
    s1_index <= align_index;
    s2_previous_index <= s1_index - 5'd1;
    bank_write_index <= bank_wait_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_read <= 1'b0;
      restart <= 1'b1;
      bank_write <= 1'b0;
    end else begin
      s1_read <= align_read;
      restart <= !in_frame;
      bank_write <= bank_wait;
    end
  end

  // Per-channel flops
  logic [9:0]  pointers [32];
  logic [1:0]  states [32];
  logic [1:0]  adjusts [32];
  logic [31:0] fresh;

  logic [9:0]  s2_pointer;
  logic [1:0]  s2_state;
  logic [1:0]  s2_adjust;
  logic        s2_fresh;

  always_ff @(posedge clk) begin
    s2_pointer <= pointers[s1_index];
    s2_state <= fresh[s1_index] ? LOP : states[s1_index];
    s2_adjust <= fresh[s1_index] ? ADJUST_NONE : adjusts[s1_index];
    s2_fresh <= fresh[s1_index];
  end

  // State bank
  // Bits 41:22 of the state word are unused and always written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] bank_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [45:0] bank_write_data;
  logic [21:0] bank_write_counters;

  assign bank_write_data = {writeback_spare_next, 20'd0, bank_write_counters};

  sram_sp_32x46 u_bank (
    .clk        (clk),
    .enable     (s1_read | bank_write),
    .write      (bank_write),
    .address    (bank_write ? bank_write_index : s1_index),
    .write_data (bank_write_data),
    .read_data  (bank_read)
  );

  // H1 summary
  function automatic logic [31:0] summarize(input logic [7:0] h1, input logic fresh_channel,
                                            input logic [25:0] stored);
    logic        ndf_enabled;
    logic        ndf_normal;
    logic        ss_ok;
    logic        all_ones;
    logic [25:0] counters;

    ndf_enabled = ndf_matches(h1[7:4], 4'b1001);
    ndf_normal = ndf_matches(h1[7:4], 4'b0110);
    ss_ok = (h1[3:2] == 2'b10);
    all_ones = &h1;
    counters = fresh_channel ? 26'd0 : stored;
    return {h1[1:0], all_ones, ss_ok, ndf_normal, ndf_enabled, counters};
  endfunction

  // Classify at H2
  function automatic logic [31:0] classify(input logic [31:0] entry, input logic [7:0] h2,
                                           input logic [9:0] pointer, input logic [1:0] state);
    logic [9:0] received;
    logic       received_valid;
    logic       normal_ndf;
    logic       in_norm;
    logic       equal_pointer;
    logic       increment_majority;
    logic       decrement_majority;
    logic       class_ais;
    logic       class_ndf;
    logic       class_norm;
    logic       class_inc;
    logic       class_dec;
    logic       class_new;

    received = {entry[31:30], h2};
    received_valid = (received <= POINTER_MAX);
    normal_ndf = entry[FLAGS_LSB + 2] & entry[FLAGS_LSB + 1];
    in_norm = (state == NORM);
    equal_pointer = (received == pointer);
    increment_majority = majority({received[9], received[7], received[5], received[3], received[1]}
                                ^ {pointer[9], pointer[7], pointer[5], pointer[3], pointer[1]});
    decrement_majority = majority({received[8], received[6], received[4], received[2], received[0]}
                                ^ {pointer[8], pointer[6], pointer[4], pointer[2], pointer[0]});

    class_ais = entry[FLAGS_LSB + 3] & (&h2);
    class_ndf = entry[FLAGS_LSB + 2] & entry[FLAGS_LSB] & received_valid & (state != LOP);
    class_norm = normal_ndf & in_norm & equal_pointer;
    class_inc = normal_ndf & in_norm & !equal_pointer & increment_majority & !decrement_majority;
    class_dec = normal_ndf & in_norm & !equal_pointer & decrement_majority & !increment_majority;
    class_new = normal_ndf & received_valid & !class_norm & !class_inc & !class_dec;

    return {class_new, class_dec, class_inc, class_norm, class_ndf, class_ais,
            entry[SPARE_LSB +: 4], entry[WAIT_LSB +: 2], entry[AIS_LSB +: 2],
            entry[NDF_LSB +: 3], entry[INVALID_LSB +: 3], entry[CANDIDATE_COUNT_LSB +: 2], received};
  endfunction

  // Hold register, entry 0 at the tail and entry 31 at the head
  logic              hold_clk;
  logic [31:0][31:0] hold;
  logic              stage0_classified;
  logic [9:0]        stage0_pointer;
  logic [1:0]        stage0_state;
  logic              stage0_equal_candidate;

  // The enable comes straight from a flop, so the gate sees no logic of this lane.
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_shift),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  logic [31:0] head;
  assign head = hold[31];

  // Update one shift later. Everything here depends on the gated flops alone, so simulation
  // evaluates it only in the cycles the hold register shifts.
  logic [31:0] stage0;
  logic [9:0]  offset;
  logic [1:0]  adjustment_wait;
  logic [1:0]  ais_count;
  logic [2:0]  ndf_count;
  logic [2:0]  invalid_count;
  logic [1:0]  candidate_count;
  logic        is_ais;
  logic        is_ndf;
  logic        is_norm;
  logic        is_inc;
  logic        is_dec;
  logic        is_new;

  assign stage0 = hold[0];
  assign offset = stage0[CANDIDATE_LSB +: 10];
  assign candidate_count = stage0[CANDIDATE_COUNT_LSB +: 2];
  assign invalid_count = stage0[INVALID_LSB +: 3];
  assign ndf_count = stage0[NDF_LSB +: 3];
  assign ais_count = stage0[AIS_LSB +: 2];
  assign adjustment_wait = stage0[WAIT_LSB +: 2];
  assign {is_new, is_dec, is_inc, is_norm, is_ndf, is_ais} = stage0[FLAGS_LSB +: 6];

  logic accept;
  logic take_inc;
  logic take_dec;
  logic take_new;
  logic invalid_like;
  logic to_ais;
  logic to_lop;

  // An NDF is taken in any frame outside LOP, which the classification has checked already. An
  // increment or decrement that comes too soon counts as invalid, and a new candidate does not.
  assign accept = (adjustment_wait == 2'd0);
  assign take_inc = is_inc & accept;
  assign take_dec = is_dec & accept;
  assign take_new = is_new & stage0_equal_candidate & (candidate_count == 2'd2);
  assign invalid_like = !(is_ais | is_ndf | is_norm | take_inc | take_dec | is_new);
  assign to_ais = is_ais & (ais_count == 2'd2) & (stage0_state != AIS);
  assign to_lop = (invalid_like & (invalid_count == 3'd7) & (stage0_state != LOP))
                | (is_ndf & (ndf_count == 3'd7) & (stage0_state == NORM));

  logic [9:0] pointer_up;
  logic [9:0] pointer_down;
  logic [9:0] next_pointer;
  logic [1:0] next_state;
  logic [1:0] next_adjust;
  logic       state_change;
  logic       restart_counts;

  assign pointer_up = (stage0_pointer == POINTER_MAX) ? 10'd0 : stage0_pointer + 10'd1;
  assign pointer_down = (stage0_pointer == 10'd0) ? POINTER_MAX : stage0_pointer - 10'd1;

  always_comb begin
    next_pointer = stage0_pointer;
    if (take_new || is_ndf) begin
      next_pointer = offset;
    end else if (take_inc) begin
      next_pointer = pointer_up;
    end else if (take_dec) begin
      next_pointer = pointer_down;
    end
  end

  // The eighth NDF in a row is taken as well, but leaves the channel in LOP
  always_comb begin
    next_state = stage0_state;
    if (to_lop) begin
      next_state = LOP;
    end else if (take_new || is_ndf) begin
      next_state = NORM;
    end else if (to_ais) begin
      next_state = AIS;
    end
  end

  assign next_adjust = take_inc ? ADJUST_INC : (take_dec ? ADJUST_DEC : ADJUST_NONE);
  assign state_change = (next_state != stage0_state);
  assign restart_counts = state_change | take_new;

  // Consecutive counters restart on a change of state or a new pointer, and every NDF counts
  // toward the eight that give LOP. The wait runs down over the three frames after each NDF,
  // increment or decrement that is taken.
  logic [1:0] next_adjustment_wait;
  logic [1:0] next_ais_count;
  logic [2:0] next_ndf_count;
  logic [2:0] next_invalid_count;
  logic [1:0] next_candidate_count;

  always_comb begin
    if (is_ndf || take_inc || take_dec) begin
      next_adjustment_wait = 2'd3;
    end else if (adjustment_wait != 2'd0) begin
      next_adjustment_wait = adjustment_wait - 2'd1;
    end else begin
      next_adjustment_wait = 2'd0;
    end
  end

  assign next_ais_count = (is_ais && !restart_counts && stage0_state != AIS) ? ais_count + 2'd1 : 2'd0;
  assign next_ndf_count = is_ndf ? ndf_count + 3'd1 : 3'd0;
  assign next_invalid_count = (invalid_like && !restart_counts && stage0_state != LOP) ? invalid_count + 3'd1 : 3'd0;
  assign next_candidate_count = (is_new && !restart_counts)
                              ? (stage0_equal_candidate ? candidate_count + 2'd1 : 2'd1) : 2'd0;

  logic [31:0] updated_entry;

  assign updated_entry = {3'd0, is_ndf, take_dec, take_inc, stage0[SPARE_LSB +: 4],
                          next_adjustment_wait, next_ais_count, next_ndf_count, next_invalid_count,
                          next_candidate_count, offset};

  // Shift. The summary and the classification sit inside the gated block, so simulation evaluates
  // them only in the cycles the hold register shifts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_classified <= 1'b0;
    end else if (hold_shift) begin
      stage0_classified <= s2_h2;
    end
  end

  always_ff @(posedge hold_clk) begin
    hold[0] <= s2_h2 ? classify(head, s2_byte, s2_pointer, s2_state)
                     : summarize(s2_byte, s2_fresh, {bank_read[45:42], bank_read[21:0]});
    stage0_pointer <= s2_pointer;
    stage0_state <= s2_state;
    stage0_equal_candidate <= ({head[31:30], s2_byte} == head[CANDIDATE_LSB +: 10])
                            & (head[CANDIDATE_COUNT_LSB +: 2] != 2'd0);
    hold[1] <= stage0_classified ? updated_entry : hold[0];
    hold[31:2] <= hold[30:1];
  end

  // Per-channel update
  logic update;

  assign update = stage0_classified & (s2_h2 | s2_h3_first);

  always_ff @(posedge clk) begin
    if (update) begin
      pointers[s2_previous_index] <= next_pointer;
      states[s2_previous_index] <= next_state;
      adjusts[s2_previous_index] <= next_adjust;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '1;
    end else if (restart) begin
      fresh <= '1;
    end else if (update) begin
      fresh[s2_previous_index] <= 1'b0;
    end
  end

  // Write-back
  logic [21:0] writeback_counters;
  logic [21:0] waiting_counters;

  always_ff @(posedge clk) begin
    if (s2_h3_first) begin
      writeback_state <= s2_state;
      writeback_pointer <= s2_pointer;
      writeback_event <= {s2_state != NORM, head[FLAGS_LSB +: 3]};
      writeback_spare <= head[SPARE_LSB +: 4];
      writeback_counters <= head[21:0];
    end
  end

  always_ff @(posedge clk) begin
    waiting_counters <= writeback_counters;
    bank_write_counters <= waiting_counters;
  end

  // Store enables and J1
  logic        s3_enable;
  logic        s3_j1_allowed;
  logic        s3_j1_in_h3;
  logic [11:0] s3_three_pointer;

  always_ff @(posedge clk) begin
    s3_enable <= (s2_payload & !(s2_first_three & (s2_adjust == ADJUST_INC)))
               | (s2_h3 & (s2_adjust == ADJUST_DEC));
    s3_j1_allowed <= s2_payload & (s2_state == NORM) & !(s2_first_three & (s2_adjust == ADJUST_INC));
    s3_j1_in_h3 <= s2_h3_first & (s2_adjust == ADJUST_DEC) & (s2_pointer == POINTER_MAX);
    s3_three_pointer <= {2'd0, s2_pointer} + {1'b0, s2_pointer, 1'b0};
  end

  always_ff @(posedge clk) begin
    store_enable <= s3_enable;
    store_j1 <= (s3_j1_allowed & (s3_offset == s3_three_pointer)) | s3_j1_in_h3;
  end

  // Channel query
  always_ff @(posedge clk) begin
    query_pointer <= fresh[query_index] ? 10'd0 : pointers[query_index];
    query_state <= fresh[query_index] ? LOP : states[query_index];
  end

endmodule
