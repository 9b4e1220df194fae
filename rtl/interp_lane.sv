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
  input  logic        restart,

  input  logic        s2_h1,
  input  logic        s2_h2,
  input  logic        s2_h3_first,
  input  logic        s2_h3,
  input  logic        s2_first_three,
  input  logic        s2_payload,
  input  logic [4:0]  s2_previous_index,
  input  logic [7:0]  s2_byte,

  input  logic [11:0] s3_offset,

  input  logic        bank_write,
  input  logic [4:0]  bank_write_index,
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
  localparam int NORMAL_RUN_LSB    = 20;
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

  // Stage 1: local select of the lane's channel
  logic [4:0] s1_index;
  logic       s1_read;

  always_ff @(posedge clk) begin
    s1_index <= align_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_read <= 1'b0;
    end else begin
      s1_read <= align_read;
    end
  end

  // Per-channel flops
  logic [9:0]  pointer_array [32];
  logic [1:0]  state_array [32];
  logic [1:0]  adjust_array [32];
  logic [31:0] fresh;

  logic [9:0]  s2_pointer;
  logic [1:0]  s2_state;
  logic [1:0]  s2_adjust;
  logic        s2_fresh;

  always_ff @(posedge clk) begin
    s2_pointer <= pointer_array[s1_index];
    s2_state <= fresh[s1_index] ? LOP : state_array[s1_index];
    s2_adjust <= fresh[s1_index] ? ADJUST_NONE : adjust_array[s1_index];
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
  logic [3:0] h1_ndf;
  logic       h1_ndf_enabled;
  logic       h1_ndf_normal;
  logic       h1_ss_ok;
  logic       h1_all_ones;

  assign h1_ndf = s2_byte[7:4];
  assign h1_ndf_enabled = ndf_matches(h1_ndf, 4'b1001);
  assign h1_ndf_normal = ndf_matches(h1_ndf, 4'b0110);
  assign h1_ss_ok = (s2_byte[3:2] == 2'b10);
  assign h1_all_ones = &s2_byte;

  logic [31:0] h1_entry;

  assign h1_entry[25:0] = s2_fresh ? 26'd0 : {bank_read[45:42], bank_read[21:0]};
  assign h1_entry[31:26] = {s2_byte[1:0], h1_all_ones, h1_ss_ok, h1_ndf_normal, h1_ndf_enabled};

  // Hold register
  logic        hold_clk;
  logic        hold_shift;
  logic [31:0] hold [32];
  logic        stage0_classified;
  logic [9:0]  stage0_pointer;
  logic [1:0]  stage0_state;
  logic        stage0_equal_candidate;

  assign hold_shift = s2_h1 | s2_h2 | s2_h3_first;

  // The reset term keeps the gate open so that the entry tag clears in reset.
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_shift | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  logic [31:0] head;
  assign head = hold[31];

  // Classify at H2
  logic [9:0] received;
  logic       received_valid;
  logic       ais_indication;
  logic       normal_ndf;
  logic       in_norm;
  logic       equal_pointer;
  logic       equal_candidate;
  logic [4:0] increment_flips;
  logic [4:0] decrement_flips;
  logic       increment_majority;
  logic       decrement_majority;

  assign received = {head[31:30], s2_byte};
  assign received_valid = (received <= POINTER_MAX);
  assign ais_indication = head[FLAGS_LSB + 3] & (&s2_byte);
  assign normal_ndf = head[FLAGS_LSB + 2] & head[FLAGS_LSB + 1];
  assign in_norm = (s2_state == NORM);
  assign equal_pointer = (received == s2_pointer);
  assign equal_candidate = (received == head[CANDIDATE_LSB +: 10]) & (head[CANDIDATE_COUNT_LSB +: 2] != 2'd0);
  assign increment_flips = {received[9], received[7], received[5], received[3], received[1]}
                         ^ {s2_pointer[9], s2_pointer[7], s2_pointer[5], s2_pointer[3], s2_pointer[1]};
  assign decrement_flips = {received[8], received[6], received[4], received[2], received[0]}
                         ^ {s2_pointer[8], s2_pointer[6], s2_pointer[4], s2_pointer[2], s2_pointer[0]};
  assign increment_majority = majority(increment_flips);
  assign decrement_majority = majority(decrement_flips);

  logic class_ais;
  logic class_ndf;
  logic class_norm;
  logic class_inc;
  logic class_dec;
  logic class_new;

  assign class_ais = ais_indication;
  assign class_ndf = head[FLAGS_LSB + 2] & head[FLAGS_LSB] & received_valid & (s2_state != LOP);
  assign class_norm = normal_ndf & in_norm & equal_pointer;
  assign class_inc = normal_ndf & in_norm & !equal_pointer & increment_majority & !decrement_majority;
  assign class_dec = normal_ndf & in_norm & !equal_pointer & decrement_majority & !increment_majority;
  assign class_new = normal_ndf & received_valid & !class_norm & !class_inc & !class_dec;

  logic [31:0] classified_entry;

  assign classified_entry = {class_new, class_dec, class_inc, class_norm, class_ndf, class_ais,
                             head[SPARE_LSB +: 4], head[NORMAL_RUN_LSB +: 2], head[AIS_LSB +: 2],
                             head[NDF_LSB +: 3], head[INVALID_LSB +: 3], head[CANDIDATE_COUNT_LSB +: 2], received};

  // Update one shift later
  logic [31:0] stage0;
  logic [9:0]  offset;
  logic [1:0]  normal_run;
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
  assign normal_run = stage0[NORMAL_RUN_LSB +: 2];
  assign {is_new, is_dec, is_inc, is_norm, is_ndf, is_ais} = stage0[FLAGS_LSB +: 6];

  logic accept;
  logic take_inc;
  logic take_dec;
  logic take_ndf;
  logic take_new;
  logic invalid_like;
  logic to_ais;
  logic to_lop;

  assign accept = (normal_run == 2'd3);
  assign take_inc = is_inc & accept;
  assign take_dec = is_dec & accept;
  assign take_ndf = is_ndf & ((stage0_state == AIS) | ((stage0_state == NORM) & accept));
  assign take_new = is_new & stage0_equal_candidate & (candidate_count == 2'd2);
  assign invalid_like = !(is_ais | is_ndf | is_norm | take_inc | take_dec);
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
    if (take_new || take_ndf) begin
      next_pointer = offset;
    end else if (take_inc) begin
      next_pointer = pointer_up;
    end else if (take_dec) begin
      next_pointer = pointer_down;
    end
  end

  always_comb begin
    next_state = stage0_state;
    if (take_new || take_ndf) begin
      next_state = NORM;
    end else if (to_ais) begin
      next_state = AIS;
    end else if (to_lop) begin
      next_state = LOP;
    end
  end

  assign next_adjust = take_inc ? ADJUST_INC : (take_dec ? ADJUST_DEC : ADJUST_NONE);
  assign state_change = (next_state != stage0_state);
  assign restart_counts = state_change | take_new;

  // Consecutive counters restart on a change of state or a new pointer
  logic [1:0] next_normal_run;
  logic [1:0] next_ais_count;
  logic [2:0] next_ndf_count;
  logic [2:0] next_invalid_count;
  logic [1:0] next_candidate_count;

  assign next_normal_run = (is_norm && !restart_counts) ? ((normal_run == 2'd3) ? 2'd3 : normal_run + 2'd1) : 2'd0;
  assign next_ais_count = (is_ais && !restart_counts && stage0_state != AIS) ? ais_count + 2'd1 : 2'd0;
  assign next_ndf_count = (is_ndf && !restart_counts && stage0_state == NORM) ? ndf_count + 3'd1 : 3'd0;
  assign next_invalid_count = (invalid_like && !restart_counts && stage0_state != LOP) ? invalid_count + 3'd1 : 3'd0;
  assign next_candidate_count = (is_new && !restart_counts)
                              ? (stage0_equal_candidate ? candidate_count + 2'd1 : 2'd1) : 2'd0;

  logic [31:0] updated_entry;

  assign updated_entry = {3'd0, take_ndf, take_dec, take_inc, stage0[SPARE_LSB +: 4],
                          next_normal_run, next_ais_count, next_ndf_count, next_invalid_count,
                          next_candidate_count, offset};

  // Shift
  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      stage0_classified <= 1'b0;
    end else begin
      stage0_classified <= s2_h2;
    end
  end

  always_ff @(posedge hold_clk) begin
    hold[0] <= s2_h2 ? classified_entry : h1_entry;
    stage0_pointer <= s2_pointer;
    stage0_state <= s2_state;
    stage0_equal_candidate <= equal_candidate;
    hold[1] <= stage0_classified ? updated_entry : hold[0];
    for (int i = 2; i < 32; i++) begin
      hold[i] <= hold[i - 1];
    end
  end

  // Per-channel update
  logic update;

  assign update = stage0_classified & (s2_h2 | s2_h3_first);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (update && s2_previous_index == 5'(i)) begin
        pointer_array[i] <= next_pointer;
        state_array[i] <= next_state;
        adjust_array[i] <= next_adjust;
      end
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
    query_pointer <= fresh[query_index] ? 10'd0 : pointer_array[query_index];
    query_state <= fresh[query_index] ? LOP : state_array[query_index];
  end

endmodule
