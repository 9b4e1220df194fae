// AMP mapper of one port: places the outgoing STM-256 into OPU3 frames in the framer's timing.
// Each request takes the next OPU3 word, whose overhead and stuff bytes come from a table of gap
// words and whose data bytes come from a byte window of the word buffer. The JC of each frame is
// decided from the mean buffer fill over the frame before, which keeps the fill centred. We pace the
// generator's read side at 1,888 words per OPU3 frame while it free-runs, and hold the fill at the
// same centre by moving the requests that make no word.
module amp_mapper #(
  parameter int BUFFER_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_loaded,
  input  logic        read_locked,
  input  logic [7:0]  payload_type,

  input  logic        odu_req,
  input  logic        odu_sof,
  input  logic [7:0]  odu_mfas,

  input  logic        stm_valid,
  input  logic        stm_valid_next,
  input  logic [63:0] stm_data,

  output logic [63:0] line_data,
  output logic        line_valid,
  output logic        line_sof,

  output logic        free_run_demand,
  output logic [1:0]  frame_jc
);

  // BUFFER_DEPTH words hold the mapping's own swing and the client band. Four more hold a word
  // either side of the centre for the framer's deviation of one request, and another for the move
  // of the fill when the read side locks and its words change from our timing to the client's.
  localparam int SLOTS = BUFFER_DEPTH + 4;
  localparam int POINTER_WIDTH = $clog2(SLOTS);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 2;
  localparam int FILL_WIDTH = COUNT_WIDTH + 3;

  // A request may take bytes of words that arrive in the next two cycles, so the word count and
  // the fill can dip below zero for a moment. Both are held with a bias of two words.
  localparam int COUNT_BIAS = 2;
  localparam int FILL_BIAS = 8 * COUNT_BIAS;

  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(SLOTS - 1);
  localparam logic [COUNT_WIDTH-1:0]   FULL_COUNT = COUNT_WIDTH'(SLOTS + COUNT_BIAS);

  // Fill targets in bytes. The fill swings about 36 bytes in a frame (a stuff block, a word
  // written and a word read at once), and the mean that centres this swing in the buffer lies two
  // bytes below its middle. JC follows the mean over a frame, with half a byte either side, because
  // the fill at any one word jumps by the 8 bytes of a write.
  localparam int                    FILL_TARGET = 4 * SLOTS - 2 + FILL_BIAS;
  localparam logic [FILL_WIDTH-1:0] FILL_PRIMED = FILL_WIDTH'(FILL_TARGET - 8);
  localparam int                    SUM_WIDTH = FILL_WIDTH + 11;
  localparam logic [SUM_WIDTH-1:0]  SUM_HIGH = SUM_WIDTH'(FILL_TARGET * 1905 + 952);
  localparam logic [SUM_WIDTH-1:0]  SUM_LOW = SUM_WIDTH'(FILL_TARGET * 1905 - 952);

  localparam logic [10:0] LAST_WORD = 11'd1904;

  localparam logic [1:0] JC_NORMAL = 2'b00;
  localparam logic [1:0] JC_NEGATIVE = 2'b01;
  localparam logic [1:0] JC_POSITIVE = 2'b11;

  // Overhead of a gap word
  localparam logic [1:0] GAP_STUFF = 2'd0;
  localparam logic [1:0] GAP_JC    = 2'd1;
  localparam logic [1:0] GAP_PSI   = 2'd2;
  localparam logic [1:0] GAP_PJO   = 2'd3;

  // Input registers
  logic       request;
  logic       request_sof;
  logic [7:0] request_mfas;
  logic       locked_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_sof <= 1'b0;
      locked_held <= 1'b0;
    end else begin
      request <= odu_req;
      request_sof <= odu_req & odu_sof;
      locked_held <= read_locked;
    end
  end

  always_ff @(posedge clk) begin
    request_mfas <= odu_mfas;
  end

  logic running;
  logic active;

  assign running = rst_n & config_loaded;
  assign active = request & config_loaded;

  // Gap words of the OPU3 frame, each entry {word, first gap lane, lane after the gap, kind,
  // client bytes}. A row is 3,810 bytes, so rows start at lane 0, 2, 4 and 6 of a word. Words
  // 1,428 and 1,429 hold PSI, NJO and PJO, and the entries give them for JC 00.
  localparam int GAP_ENTRIES = 27;
  localparam logic [4:0] LAST_GAP = 5'(GAP_ENTRIES - 1);

  typedef struct packed {
    logic [3:0] start;
    logic [3:0] stop;
    logic [1:0] kind;
    logic [3:0] bytes;
  } layout_t;

  typedef struct packed {
    logic [10:0] word;
    layout_t     layout;
  } gap_entry_t;

  localparam gap_entry_t GAP_TABLE [GAP_ENTRIES] = '{
    '{11'd0, '{4'd0, 4'd2, GAP_JC, 4'd6}},
    '{11'd156, '{4'd2, 4'd8, GAP_STUFF, 4'd2}},
    '{11'd157, '{4'd0, 4'd8, GAP_STUFF, 4'd0}},
    '{11'd158, '{4'd0, 4'd2, GAP_STUFF, 4'd6}},
    '{11'd316, '{4'd2, 4'd8, GAP_STUFF, 4'd2}},
    '{11'd317, '{4'd0, 4'd8, GAP_STUFF, 4'd0}},
    '{11'd318, '{4'd0, 4'd2, GAP_STUFF, 4'd6}},
    '{11'd476, '{4'd2, 4'd4, GAP_JC, 4'd6}},
    '{11'd632, '{4'd4, 4'd8, GAP_STUFF, 4'd4}},
    '{11'd633, '{4'd0, 4'd8, GAP_STUFF, 4'd0}},
    '{11'd634, '{4'd0, 4'd4, GAP_STUFF, 4'd4}},
    '{11'd792, '{4'd4, 4'd8, GAP_STUFF, 4'd4}},
    '{11'd793, '{4'd0, 4'd8, GAP_STUFF, 4'd0}},
    '{11'd794, '{4'd0, 4'd4, GAP_STUFF, 4'd4}},
    '{11'd952, '{4'd4, 4'd6, GAP_JC, 4'd6}},
    '{11'd1108, '{4'd6, 4'd8, GAP_STUFF, 4'd6}},
    '{11'd1109, '{4'd0, 4'd8, GAP_STUFF, 4'd0}},
    '{11'd1110, '{4'd0, 4'd6, GAP_STUFF, 4'd2}},
    '{11'd1268, '{4'd6, 4'd8, GAP_STUFF, 4'd6}},
    '{11'd1269, '{4'd0, 4'd8, GAP_STUFF, 4'd0}},
    '{11'd1270, '{4'd0, 4'd6, GAP_STUFF, 4'd2}},
    '{11'd1428, '{4'd6, 4'd8, GAP_PSI, 4'd6}},
    '{11'd1429, '{4'd0, 4'd0, GAP_PJO, 4'd8}},
    '{11'd1585, '{4'd0, 4'd8, GAP_STUFF, 4'd0}},
    '{11'd1586, '{4'd0, 4'd8, GAP_STUFF, 4'd0}},
    '{11'd1745, '{4'd0, 4'd8, GAP_STUFF, 4'd0}},
    '{11'd1746, '{4'd0, 4'd8, GAP_STUFF, 4'd0}}
  };

  localparam layout_t PLAIN_WORD = '{4'd0, 4'd0, GAP_STUFF, 4'd8};

  // Frame position. We hold the layout of the next word to answer and the next gap entry, so a
  // request only compares the number of the word after it with that entry's word.
  logic [10:0] following_word;
  gap_entry_t  gap_entry;
  logic [4:0]  gap_following_index;
  layout_t     word_layout;
  logic        word_layout_first;
  logic [1:0]  jc;

  logic    following_hit;
  layout_t following_layout;

  assign following_hit = (following_word == gap_entry.word);

  always_comb begin
    following_layout = following_hit ? gap_entry.layout : PLAIN_WORD;
    if ((following_layout.kind == GAP_PSI) && (jc == JC_NEGATIVE)) begin
      following_layout.stop = 4'd7;
      following_layout.bytes = 4'd7;
    end
    if ((following_layout.kind == GAP_PJO) && (jc == JC_POSITIVE)) begin
      following_layout.stop = 4'd1;
      following_layout.bytes = 4'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      following_word <= 11'd1;
      gap_entry <= GAP_TABLE[1];
      gap_following_index <= 5'd2;
      word_layout <= GAP_TABLE[0].layout;
      word_layout_first <= 1'b1;
    end else if (request_sof) begin
      following_word <= 11'd2;
      gap_entry <= GAP_TABLE[1];
      gap_following_index <= 5'd2;
      word_layout <= PLAIN_WORD;
      word_layout_first <= 1'b0;
    end else if (active) begin
      following_word <= (following_word == LAST_WORD) ? 11'd0 : following_word + 11'd1;
      word_layout <= following_layout;
      word_layout_first <= (following_word == 11'd0);
      if (following_hit) begin
        gap_entry <= GAP_TABLE[gap_following_index];
        gap_following_index <= (gap_following_index == LAST_GAP) ? 5'd0 : gap_following_index + 5'd1;
      end
    end
  end

  // Layout of the requested word
  layout_t request_layout;
  logic    word_first;

  assign request_layout = request_sof ? GAP_TABLE[0].layout : word_layout;
  assign word_first = active & (request_sof | word_layout_first);

  // Word buffer, with its fill in bytes
  logic [63:0]              buffer [SLOTS];
  logic [POINTER_WIDTH-1:0] write_slot;
  logic [POINTER_WIDTH-1:0] read_slot;
  logic [POINTER_WIDTH-1:0] read_slot_next;
  logic [COUNT_WIDTH-1:0]   word_count;
  logic [2:0]               read_offset;
  logic                     priming;

  logic                   write_accept;
  logic [COUNT_WIDTH-1:0] count_written;
  logic [FILL_WIDTH-1:0]  fill;
  logic [FILL_WIDTH-1:0]  fill_written;
  logic [FILL_WIDTH-1:0]  fill_visible;
  logic                   enough;
  logic                   consume;
  logic [3:0]             offset_sum;
  logic                   pop;

  assign write_accept = running & stm_valid & (word_count != FULL_COUNT);
  assign count_written = word_count + COUNT_WIDTH'(write_accept);
  assign fill_written = write_accept ? fill + FILL_WIDTH'(8) : fill;

  // The buffer is read at the end of the next cycle, so a word written now or in the next cycle
  // (through the bypass below) already counts for this request.
  assign fill_visible = stm_valid_next ? fill_written + FILL_WIDTH'(8) : fill_written;
  assign enough = (fill_visible >= FILL_WIDTH'(request_layout.bytes) + FILL_WIDTH'(FILL_BIAS));
  assign consume = active & !priming & enough;
  assign offset_sum = {1'b0, read_offset} + request_layout.bytes;
  assign pop = consume & offset_sum[3];

  always_ff @(posedge clk) begin
    if (write_accept) begin
      buffer[write_slot] <= stm_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      write_slot <= '0;
      read_slot <= '0;
      read_slot_next <= POINTER_WIDTH'(1);
      word_count <= COUNT_WIDTH'(COUNT_BIAS);
      read_offset <= 3'd0;
      fill <= FILL_WIDTH'(FILL_BIAS);
    end else begin
      if (write_accept) begin
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
      end
      if (pop) begin
        read_slot <= read_slot_next;
        read_slot_next <= (read_slot_next == LAST_SLOT) ? '0 : read_slot_next + 1'b1;
      end
      if (consume) begin
        read_offset <= offset_sum[2:0];
      end
      word_count <= word_count + COUNT_WIDTH'(write_accept) - COUNT_WIDTH'(pop);
      fill <= consume ? fill_written - FILL_WIDTH'(request_layout.bytes) : fill_written;
    end
  end

  // We stop taking bytes after an underflow until the fill is a word below the target, so a short
  // client outage costs one gap in the stream rather than a stream of stale words. The words on
  // their way from the read side then bring the fill to the target.
  always_ff @(posedge clk) begin
    if (!running) begin
      priming <= 1'b1;
    end else if (priming) begin
      priming <= (fill < FILL_PRIMED);
    end else if (active && !enough) begin
      priming <= 1'b1;
    end
  end

  // JC decision. The fill is summed over the requests of a frame, valid once a whole frame has
  // been summed in use.
  // While the read side free-runs it makes exactly 1,888 words a frame, so JC stays 00 then. We
  // follow the read side's lock rather than the aligner, because the read side keeps free-running
  // from the aligner's return to frame until the write stream restarts.
  logic [SUM_WIDTH-1:0] fill_sum;
  logic                 fill_sum_full;

  always_ff @(posedge clk) begin
    if (!running || priming) begin
      fill_sum <= '0;
      fill_sum_full <= 1'b0;
    end else if (word_first) begin
      fill_sum <= SUM_WIDTH'(fill);
      fill_sum_full <= 1'b1;
    end else if (active) begin
      fill_sum <= fill_sum + SUM_WIDTH'(fill);
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      jc <= JC_NORMAL;
    end else if (word_first) begin
      if (priming || !fill_sum_full || !locked_held) begin
        jc <= JC_NORMAL;
      end else if (fill_sum > SUM_HIGH) begin
        jc <= JC_NEGATIVE;
      end else if (fill_sum < SUM_LOW) begin
        jc <= JC_POSITIVE;
      end else begin
        jc <= JC_NORMAL;
      end
    end
  end

  assign frame_jc = jc;

  // PSI. The frame's MFAS is taken at its first request, and the payload type when the PSI word
  // is built, so an AMP_CTRL write shows in the next PSI that is sent.
  logic psi_frame;

  always_ff @(posedge clk) begin
    if (!running) begin
      psi_frame <= 1'b0;
    end else if (request_sof) begin
      psi_frame <= (request_mfas == 8'd0);
    end
  end

  // Stage 2: buffer read
  logic                     s2_valid;
  logic                     s2_sof;
  logic                     s2_starved;
  logic                     s2_forward;
  logic                     s2_forward_next;
  logic [2:0]               s2_offset;
  logic [POINTER_WIDTH-1:0] s2_slot;
  logic [POINTER_WIDTH-1:0] s2_slot_next;
  logic [3:0]               s2_start;
  logic [3:0]               s2_end;
  logic [1:0]               s2_kind;

  always_ff @(posedge clk) begin
    if (!running) begin
      s2_valid <= 1'b0;
      s2_sof <= 1'b0;
    end else begin
      s2_valid <= active;
      s2_sof <= request_sof;
    end
  end

  // A word that the request counted but that is written only in the read's cycle comes from the
  // write port. We decide this from the word count here rather than from the slots at the read,
  // because a full buffer writes the slot being read in that cycle, and the read needs its old word.
  always_ff @(posedge clk) begin
    s2_starved <= !consume;
    s2_forward <= (count_written <= COUNT_WIDTH'(COUNT_BIAS));
    s2_forward_next <= (count_written <= COUNT_WIDTH'(COUNT_BIAS + 1));
    s2_offset <= read_offset;
    s2_slot <= read_slot;
    s2_slot_next <= read_slot_next;
    s2_start <= request_layout.start;
    s2_end <= request_layout.stop;
    s2_kind <= request_layout.kind;
  end

  logic [3:0] s2_gap;
  logic [3:0] s2_source [8];
  logic [7:0] s2_overhead [8];
  logic [7:0] s2_mask;

  assign s2_gap = s2_end - s2_start;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      s2_source[lane] = {1'b0, s2_offset} + 4'(lane);
      if (4'(lane) >= s2_end) begin
        s2_source[lane] = {1'b0, s2_offset} + 4'(lane) - s2_gap;
      end
      s2_mask[lane] = s2_starved | ((4'(lane) >= s2_start) & (4'(lane) < s2_end));
      s2_overhead[lane] = 8'd0;
      if ((s2_kind == GAP_JC) && (4'(lane) == s2_end - 4'd1)) begin
        s2_overhead[lane] = {6'd0, jc};
      end
      if ((s2_kind == GAP_PSI) && (4'(lane) == s2_start) && psi_frame) begin
        s2_overhead[lane] = payload_type;
      end
    end
  end

  // Stage 3: byte window
  logic         s3_valid;
  logic         s3_sof;
  logic [127:0] s3_window;
  logic [3:0]   s3_source [8];
  logic [7:0]   s3_overhead [8];
  logic [7:0]   s3_mask;

  always_ff @(posedge clk) begin
    if (!running) begin
      s3_valid <= 1'b0;
      s3_sof <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_sof <= s2_sof;
    end
  end

  // Buffer read, with the word written in this cycle taken from the write port
  logic [63:0] s2_word;
  logic [63:0] s2_word_next;

  assign s2_word = s2_forward ? stm_data : buffer[s2_slot];
  assign s2_word_next = s2_forward_next ? stm_data : buffer[s2_slot_next];

  always_ff @(posedge clk) begin
    s3_window <= {s2_word, s2_word_next};
    s3_source <= s2_source;
    s3_overhead <= s2_overhead;
    s3_mask <= s2_mask;
  end

  // Output rotator
  logic [63:0] line_word;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      line_word[63 - 8 * lane -: 8] = s3_mask[lane] ? s3_overhead[lane] : s3_window[127 - 8 * s3_source[lane] -: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      line_valid <= 1'b0;
      line_sof <= 1'b0;
      line_data <= 64'd0;
    end else begin
      line_valid <= s3_valid;
      line_sof <= s3_sof;
      line_data <= s3_valid ? line_word : 64'd0;
    end
  end

  // Free-run demand. The read side makes one word at each of 1,888 evenly spread requests of a
  // frame, so the fill takes the same course through a frame as with an even client in frame, and
  // JC 00 takes exactly those words. Nothing else moves the fill then, so we steer its frame mean to
  // the JC target by moving the phase of the skipped requests. A step of 238 moves the mean by one
  // byte and a step of a whole frame (1,905) by one word, which we use when the mean is more than
  // half a word off. The read side then locks again with the fill where JC holds it in frame.
  // The demand goes out in frame as well. The generator takes it from the cycle after the last word
  // of the write stream, so no word is made twice at the loss of frame.
  localparam logic [SUM_WIDTH-1:0] WORD_SUM_HIGH = SUM_WIDTH'((FILL_TARGET + 4) * 1905);
  localparam logic [SUM_WIDTH-1:0] WORD_SUM_LOW = SUM_WIDTH'((FILL_TARGET - 4) * 1905);
  localparam int                   PHASE_WIDTH = 13;
  localparam logic signed [PHASE_WIDTH-1:0] FRAME_PHASE = PHASE_WIDTH'(1905);
  localparam logic signed [PHASE_WIDTH-1:0] SKIP_STEP = PHASE_WIDTH'(17);
  localparam logic signed [PHASE_WIDTH-1:0] BYTE_STEP = PHASE_WIDTH'(238);

  logic signed [PHASE_WIDTH-1:0] demand_phase;
  logic signed [PHASE_WIDTH-1:0] demand_step;
  logic signed [PHASE_WIDTH-1:0] demand_phase_sum;
  logic                          demand_skip;

  always_comb begin
    demand_step = SKIP_STEP;
    if (word_first && !locked_held && fill_sum_full && !priming) begin
      if (fill_sum > WORD_SUM_HIGH) begin
        demand_step = SKIP_STEP + FRAME_PHASE;
      end else if (fill_sum > SUM_HIGH) begin
        demand_step = SKIP_STEP + BYTE_STEP;
      end else if (fill_sum < WORD_SUM_LOW) begin
        demand_step = SKIP_STEP - FRAME_PHASE;
      end else if (fill_sum < SUM_LOW) begin
        demand_step = SKIP_STEP - BYTE_STEP;
      end
    end
  end

  assign demand_phase_sum = demand_phase + demand_step;
  assign demand_skip = (demand_phase_sum >= FRAME_PHASE);

  // A phase below zero only puts the next skip off, and one above a frame skips the next requests
  always_ff @(posedge clk) begin
    if (!running) begin
      demand_phase <= '0;
      free_run_demand <= 1'b0;
    end else begin
      free_run_demand <= 1'b0;
      if (active) begin
        demand_phase <= demand_skip ? demand_phase_sum - FRAME_PHASE : demand_phase_sum;
        free_run_demand <= !demand_skip;
      end
    end
  end

endmodule
