// STM-256 client source with one AU-4 pointer scenario per channel
`timescale 1ns / 1ps
module stm_source #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic [31:0] rate,
  input  logic        stop,
  input  logic        corrupt_framing,
  input  logic        worst_client,
  input  int          deviation,
  input  int          worst_period,
  input  int          base_frame,
  input  int          end_advance,
  input  logic        decided_events,
  input  longint      cycle,
  output logic [63:0] data,
  output logic [255:0] expect_ais,
  output logic        valid,
  output logic        sof,
  output logic [63:0] stream_bytes,
  output logic [15:0] stream_marks,
  output logic [7:0]  stream_channel
);

  localparam int ROW_BYTES = 69120;
  localparam int FRAME_BYTES = 9 * ROW_BYTES;

  // Scenario kinds, one per channel
  localparam int STEADY = 0;
  localparam int INCREMENTS = 1;
  localparam int DECREMENTS = 2;
  localparam int NEW_DATA_FLAG = 3;
  localparam int PATH_AIS = 4;
  localparam int LOSS_OF_POINTER = 5;
  localparam int OPPOSITE = 6;
  localparam int POINTER_JUMP = 7;

  // Frames after the first written frame: the fresh LOP ends at NORM_FRAME, adjustments start at
  // FIRST_EVENT (three normal frames later) and repeat at the four-frame limit.
  localparam int NORM_FRAME = 2;
  localparam int FIRST_EVENT = 5;
  localparam int SECOND_EVENT = 9;
  localparam int EARLY_EVENT = 7;
  localparam int AIS_FIRST = 3;
  localparam int AIS_LAST = 8;
  localparam int INVALID_FIRST = 3;
  localparam int LOP_FRAME = INVALID_FIRST + 7;

  // Channels 128 to 191 of the increment, decrement, opposite and NDF kinds carry events closer
  // together than three normal frames, which G.707 Annex C takes: an NDF two frames after an
  // increment, an NDF three frames after a decrement, two NDFs two frames apart, and an increment
  // just after an offset above 782. Channels 192 to 255 of the increment and decrement kinds take an
  // NDF to offset 781 or 782 in place of their first adjustment, and adjust four frames later, as
  // soon as G.707 allows, so that the outgoing adjustment is due exactly one spacing after the
  // outgoing NDF. The bench can move both of them end_advance frames earlier on one port, at the
  // earliest to the frame after the channels leave LOP, so that the adjustment goes out before that
  // port loses its frame.
  localparam int CLOSE_FIRST = 128;
  localparam int END_FIRST = 192;
  localparam int CLOSE_NDF_AFTER_INCREMENT = FIRST_EVENT + 2;
  localparam int CLOSE_NDF_AFTER_DECREMENT = FIRST_EVENT + 3;
  localparam int CLOSE_SECOND_NDF = FIRST_EVENT + 2;
  localparam int CLOSE_BAD_OFFSET = SECOND_EVENT - 1;
  int end_adjust = FIRST_EVENT + 4;

  // With decided_events set, channels 96 to 127 of the increment and decrement kinds take upstream
  // events that meet a generated adjustment. A decrement channel takes a decrement two frames after
  // the restart NDF and an NDF to offset 782 in the next frame, so the J1 of that frame leaves the
  // store in the H3 bytes of the generated decrement. An increment channel takes an increment one
  // frame after the restart NDF, an NDF to offset 0 or 1 in the frame of the generated increment,
  // and a second increment four frames after the NDF. At offset 0 the J1 leaves the store after the
  // write-back that decides the increment and before its stuff bytes.
  localparam int DECIDED_FIRST = 96;
  localparam int DECIDED_LAST = 127;
  localparam int DECIDED_INCREMENT = NORM_FRAME + 1;
  localparam int DECIDED_DECREMENT = NORM_FRAME + 2;
  localparam int DECIDED_LATE_NDF = NORM_FRAME + 3;
  localparam int DECIDED_EARLY_NDF = NORM_FRAME + 4;
  localparam int DECIDED_SECOND_INCREMENT = NORM_FRAME + 8;
  localparam int DECIDED_OUT_ADJUST = NORM_FRAME + 4;

  // With decided_events set, channels 64 to 95 of the increment kind take an increment one frame
  // after the restart NDF, an NDF to offset 781 or 782 two frames later and an NDF to offset 0 in
  // the next frame, the frame of the first generated increment. The store still holds the upstream
  // increment, so both J1 bytes leave in one outgoing window, the second at offset 782. At offset
  // 781 the first J1 leaves before the write-back and its NDF holds back the generated increment,
  // so the outgoing NDF must carry the offset of the second J1. At offset 782 both leave after the
  // write-back that decides the increment, and neither is compared.
  localparam int DOUBLE_FIRST = 64;
  localparam int DOUBLE_LAST = 95;
  localparam int DOUBLE_INCREMENT = NORM_FRAME + 1;
  localparam int DOUBLE_FAR_NDF = NORM_FRAME + 3;
  localparam int DOUBLE_ZERO_NDF = NORM_FRAME + 4;

  // Action codes of one frame
  localparam int SEND_NORMAL = 0;
  localparam int SEND_INCREMENT = 1;
  localparam int SEND_DECREMENT = 2;
  localparam int SEND_NDF = 3;
  localparam int SEND_AIS = 4;
  localparam int SEND_INVALID = 5;
  localparam int SEND_JUMP = 6;
  localparam int SEND_EARLY = 7;
  localparam int SEND_BAD_OFFSET = 8;

  int frame_number = -1;
  int training_frames = 1;
  int error_byte = -1;
  logic [7:0] error_a1 = 8'hF6;
  longint words_sent = 0;
  longint h3_cycle [64];

  // Byte position, kept as counters to avoid divisions per byte. The first frame starts after the
  // lead bytes of the first word, set at time 0.
  int lead;
  int byte_index;
  int row = 8;
  int column;
  int slot = 269;
  int channel;
  logic [6:0] scrambler;

  logic [32:0] phase = '0;
  longint ideal_words = 0;
  bit worst_late = 1;
  int worst_timer = 0;
  bit previous_start = 0;

  int pointer [256];
  int restart_pointer [256];
  int action [256];
  logic [15:0] pointer_word [256];

  // received events per channel, as the interpreter must count them
  int expected_increments [256];
  int expected_decrements [256];
  int expected_ndf [256];

  function automatic int scenario_of(int c);
    return (c + c / 8 + PORT) % 8;
  endfunction

  function automatic logic [7:0] content(int c, int byte_number);
    return 8'(byte_number + (byte_number >> 8) * 31 + c * 7);
  endfunction

  function automatic int wrap(int value, int modulus);
    int result;
    result = value % modulus;
    if (result < 0) result += modulus;
    return result;
  endfunction

  // interpreter state expected after the write-back of frame f (0 NORM, 1 AIS, 2 LOP)
  function automatic int expected_state(int c, int f);
    int relative;
    relative = f - base_frame;
    if (relative < 0) return -1;
    if (relative < NORM_FRAME) return 2;
    case (scenario_of(c))
      PATH_AIS: if (relative >= AIS_FIRST + 2 && relative <= AIS_LAST) return 1;
      LOSS_OF_POINTER: if (relative >= LOP_FRAME) return 2;
      default: ;
    endcase
    return 0;
  endfunction

  function automatic bit close_events(int c);
    return c >= CLOSE_FIRST && c < END_FIRST;
  endfunction

  function automatic bit end_offset(int c);
    return c >= END_FIRST && (scenario_of(c) == INCREMENTS || scenario_of(c) == DECREMENTS);
  endfunction

  function automatic bit decided(int c);
    return decided_events && c >= DECIDED_FIRST && c <= DECIDED_LAST && (scenario_of(c) == INCREMENTS || scenario_of(c) == DECREMENTS);
  endfunction

  function automatic bit double_ndf(int c);
    return decided_events && c >= DOUBLE_FIRST && c <= DOUBLE_LAST && scenario_of(c) == INCREMENTS;
  endfunction

  function automatic int double_far_offset(int c);
    return 781 + (c / 8) % 2;
  endfunction

  // Outgoing NDF and generated increment of a double-NDF channel. At offset 781 the NDF goes out in
  // the frame of the second upstream NDF, and the increment one spacing after it. At offset 782 the
  // increment goes out in that frame, and the next J1, at offset 0, gives the NDF two frames later.
  function automatic int double_ndf_frame(int c);
    return (double_far_offset(c) == 781) ? DOUBLE_ZERO_NDF : DOUBLE_ZERO_NDF + 2;
  endfunction

  function automatic int double_increment_frame(int c);
    return (double_far_offset(c) == 781) ? DOUBLE_ZERO_NDF + 4 : DOUBLE_ZERO_NDF;
  endfunction

  // Outgoing pointer word of a double-NDF channel in frame f, from the restart NDF on. The J1 at
  // offset 0 leaves at offset 782 of the window before while the store holds the upstream increment.
  function automatic logic [15:0] double_ndf_word(int c, int f);
    int offset;
    logic [15:0] word;
    offset = restart_pointer[c];
    word = {4'b1001, 2'b10, 10'(offset)};
    for (int relative = NORM_FRAME + 1; relative <= f - base_frame; relative++) begin
      if (relative == double_ndf_frame(c)) begin
        offset = (double_far_offset(c) == 781) ? 782 : 0;
        word = {4'b1001, 2'b10, 10'(offset)};
      end else if (relative == double_increment_frame(c)) begin
        word = {4'b0110, 2'b10, 10'(offset) ^ 10'h2AA};
        offset = (offset + 1) % 783;
      end else begin
        word = {4'b0110, 2'b10, 10'(offset)};
      end
    end
    return word;
  endfunction

  // Outgoing NDF after the decided adjustment. The J1 at offset 0 leaves before the stuff bytes and
  // is not compared, so the NDF comes a frame after the next J1. The one at offset 1 leaves after them.
  function automatic int decided_ndf_frame(int c);
    if (scenario_of(c) == DECREMENTS) return DECIDED_OUT_ADJUST + 1;
    return DECIDED_OUT_ADJUST + 2 - (c / 8) % 2;
  endfunction

  // second generated increment, one spacing after that NDF at the earliest
  function automatic int decided_second_frame(int c);
    return (DECIDED_SECOND_INCREMENT + 1 > decided_ndf_frame(c) + 4) ? DECIDED_SECOND_INCREMENT + 1 : decided_ndf_frame(c) + 4;
  endfunction

  // frames of the NDF to offset 781 or 782 and of the adjustment after it
  function automatic int end_ndf_frame();
    return FIRST_EVENT - end_advance;
  endfunction

  function automatic int end_adjust_frame();
    return end_adjust - end_advance;
  endfunction

  // outgoing adjustments expected up to frame f: the generator follows one frame late
  function automatic int expected_out_adjust(int c, int f, bit increment);
    int relative;
    int count;
    relative = f - base_frame;
    count = 0;
    if (double_ndf(c)) return int'(increment && relative >= double_increment_frame(c));
    case (scenario_of(c))
      INCREMENTS: begin
        if (decided(c)) count = increment ? int'(relative >= DECIDED_OUT_ADJUST) + int'(relative >= decided_second_frame(c)) : 0;
        else if (increment && end_offset(c)) count = int'(relative >= end_adjust_frame() + 1);
        else if (increment) count = int'(relative >= FIRST_EVENT + 1) + int'(relative >= SECOND_EVENT + 1);
      end
      DECREMENTS: begin
        if (decided(c)) count = increment ? 0 : int'(relative >= DECIDED_OUT_ADJUST);
        else if (!increment && end_offset(c)) count = int'(relative >= end_adjust_frame() + 1);
        else if (!increment) count = int'(relative >= FIRST_EVENT + 1) + int'(!close_events(c) && relative >= SECOND_EVENT + 1);
      end
      OPPOSITE: count = increment ? int'(relative >= FIRST_EVENT + 1) : int'(!close_events(c) && relative >= SECOND_EVENT + 1);
      default: ;
    endcase
    return count;
  endfunction

  // outgoing NDF-enabled pointers expected up to frame f, the one of the restart included
  function automatic int expected_out_ndf(int c, int f);
    int relative;
    int count;
    relative = f - base_frame;
    count = int'(relative >= NORM_FRAME);
    if (decided(c)) return count + int'(relative >= decided_ndf_frame(c));
    if (double_ndf(c)) return count + int'(relative >= double_ndf_frame(c));
    case (scenario_of(c))
      INCREMENTS: if (end_offset(c)) count += int'(relative >= end_ndf_frame() + 1);
      DECREMENTS: begin
        if (end_offset(c)) count += int'(relative >= end_ndf_frame() + 1);
        else if (close_events(c)) count += int'(relative >= CLOSE_NDF_AFTER_DECREMENT + 1);
      end
      NEW_DATA_FLAG: count += int'(relative >= FIRST_EVENT + 1) + int'(close_events(c) && relative >= CLOSE_SECOND_NDF + 1);
      OPPOSITE: if (close_events(c)) count += int'(relative >= CLOSE_NDF_AFTER_INCREMENT + 1);
      default: ;
    endcase
    return count;
  endfunction

  // upstream events of a channel, for messages
  function automatic string event_text(int c);
    int first;
    first = base_frame + FIRST_EVENT;
    if (decided(c) && scenario_of(c) == INCREMENTS)
      return $sformatf("increment in frame %0d, NDF to offset %0d in frame %0d, increment in frame %0d", base_frame + DECIDED_INCREMENT,
                       (c / 8) % 2, base_frame + DECIDED_EARLY_NDF, base_frame + DECIDED_SECOND_INCREMENT);
    if (decided(c)) return $sformatf("decrement in frame %0d, NDF to offset 782 in frame %0d", base_frame + DECIDED_DECREMENT, base_frame + DECIDED_LATE_NDF);
    if (double_ndf(c))
      return $sformatf("increment in frame %0d, NDF to offset %0d in frame %0d, NDF to offset 0 in frame %0d", base_frame + DOUBLE_INCREMENT,
                       double_far_offset(c), base_frame + DOUBLE_FAR_NDF, base_frame + DOUBLE_ZERO_NDF);
    case (scenario_of(c))
      INCREMENTS: begin
        if (end_offset(c)) return $sformatf("NDF to offset %0d in frame %0d, increment in frame %0d", 781 + (c / 8) % 2, base_frame + end_ndf_frame(), base_frame + end_adjust_frame());
        if (close_events(c)) return $sformatf("increments in frames %0d and %0d, offset above 782 in frame %0d", first, base_frame + SECOND_EVENT, base_frame + CLOSE_BAD_OFFSET);
        return $sformatf("increments in frames %0d and %0d", first, base_frame + SECOND_EVENT);
      end
      DECREMENTS: begin
        if (end_offset(c)) return $sformatf("NDF to offset %0d in frame %0d, decrement in frame %0d", 781 + (c / 8) % 2, base_frame + end_ndf_frame(), base_frame + end_adjust_frame());
        if (close_events(c)) return $sformatf("decrement in frame %0d, NDF in frame %0d", first, base_frame + CLOSE_NDF_AFTER_DECREMENT);
        return $sformatf("decrements in frames %0d and %0d", first, base_frame + SECOND_EVENT);
      end
      NEW_DATA_FLAG: begin
        if (close_events(c)) return $sformatf("NDFs in frames %0d and %0d", first, base_frame + CLOSE_SECOND_NDF);
        return $sformatf("NDF in frame %0d, early increment in frame %0d", first, base_frame + EARLY_EVENT);
      end
      OPPOSITE: begin
        if (close_events(c)) return $sformatf("increment in frame %0d, NDF in frame %0d", first, base_frame + CLOSE_NDF_AFTER_INCREMENT);
        return $sformatf("increment in frame %0d, decrement in frame %0d", first, base_frame + SECOND_EVENT);
      end
      default: return "no event";
    endcase
  endfunction

  initial begin
    int shift;
    // The frame's byte offset in the word differs between ports and between runs, so the aligner
    // sees all eight offsets: 1, 4, 7, 2 in the workload run, 8, 3, 6, 1 in the jitter run and
    // 5, 8, 3, 6 in the resets run for ports 0 to 3. A lead of 8 starts the frame at byte 0, and
    // +frame_shift=N gives every port the lead (3 PORT + N) mod 8 + 1 instead.
    shift = 0;
    if ($test$plusargs("test=jitter")) shift = 7;
    else if ($test$plusargs("test=resets")) shift = 4;
    void'($value$plusargs("frame_shift=%d", shift));
    lead = (PORT * 3 + shift) % 8 + 1;

    // In the workload and jitter runs the ports' words are a quarter of a word period apart, so
    // each port meets the framer's requests at another phase.
    if ($test$plusargs("test=workload") || $test$plusargs("test=jitter")) phase = {1'b0, 32'(PORT) << 30};
    byte_index = FRAME_BYTES - lead;
    column = ROW_BYTES - lead;
    channel = 256 - lead;

    // In the resets run frame 1 has one bit wrong in one of the last eight A1 bytes, so it carries no
    // framing pattern. For ports 0 to 3 the wrong byte is in byte lane 5, 4, 6 or 7 of the word, with
    // bit 2, 1, 4 or 5 cleared, so a compare bit of the aligner stuck at 1 in any of these four places
    // is caught. The find in frame 0 is not confirmed, frame 2 is the next find and frame 3 the
    // confirming one. Frames 1 and 2 are sent at once as well. Where the eight A1 bytes span two
    // client words (all ports but port 1), the wrong byte is in the earlier word, so a search that
    // forgets that word is caught.
    if ($test$plusargs("test=resets")) begin
      int bits [4] = '{2, 1, 4, 5};
      int lanes [4] = '{5, 4, 6, 7};
      error_byte = 760 + (lanes[PORT] - lead % 8 + 8) % 8;
      error_a1 = 8'hF6 ^ (8'h01 << bits[PORT]);
      training_frames = 3;
    end

    for (int f = 0; f < 64; f++) h3_cycle[f] = 0;
    for (int c = 0; c < 256; c++) begin
      pointer[c] = (c * 37 + PORT * 11) % 783;
      // In every lane the first increment channel starts at offset 782 and the first decrement
      // channel at offset 0, so the outgoing pointer wraps at both ends in every generator lane.
      if (c < 64 && scenario_of(c) == INCREMENTS) pointer[c] = 782;
      if (c < 64 && scenario_of(c) == DECREMENTS) pointer[c] = 0;
      // The decided-event channels start clear of both ends, so the J1 moves that they make are
      // never shorter than the store.
      if (c >= DECIDED_FIRST && c <= DECIDED_LAST && (scenario_of(c) == INCREMENTS || scenario_of(c) == DECREMENTS))
        pointer[c] = 1 + (c * 37 + PORT * 11) % 700;
      action[c] = SEND_NORMAL;
      expected_increments[c] = 0;
      expected_decrements[c] = 0;
      expected_ndf[c] = 0;
    end
  end

  // A new offset without NDF that no majority vote reads as an increment or decrement
  function automatic int jump_target(int from);
    int target;
    logic [9:0] change;
    int inverted_i;
    int inverted_d;
    target = (from + 200) % 783;
    forever begin
      change = 10'(from) ^ 10'(target);
      inverted_i = int'(change[9]) + int'(change[7]) + int'(change[5]) + int'(change[3]) + int'(change[1]);
      inverted_d = int'(change[8]) + int'(change[6]) + int'(change[4]) + int'(change[2]) + int'(change[0]);
      if (inverted_i < 3 && inverted_d < 3) return target;
      target = (target + 1) % 783;
    end
  endfunction

  // An offset above 782 that no majority vote reads as an increment or decrement
  function automatic int bad_offset(int from);
    logic [9:0] change;
    int inverted_i;
    int inverted_d;
    for (int target = 783; target < 1024; target++) begin
      change = 10'(from) ^ 10'(target);
      inverted_i = int'(change[9]) + int'(change[7]) + int'(change[5]) + int'(change[3]) + int'(change[1]);
      inverted_d = int'(change[8]) + int'(change[6]) + int'(change[4]) + int'(change[2]) + int'(change[0]);
      if (inverted_i < 3 && inverted_d < 3) return target;
    end
    return 1023;
  endfunction

  // pointer action at H1
  function automatic void decide(int c);
    int relative;
    relative = frame_number - base_frame;
    action[c] = SEND_NORMAL;
    if (base_frame >= 0 && relative == NORM_FRAME) restart_pointer[c] = pointer[c];
    if (base_frame >= 0 && relative >= 0) begin
      case (scenario_of(c))
        INCREMENTS: begin
          if (decided(c)) begin
            if (relative == DECIDED_INCREMENT || relative == DECIDED_SECOND_INCREMENT) action[c] = SEND_INCREMENT;
            else if (relative == DECIDED_EARLY_NDF) action[c] = SEND_NDF;
          end else if (double_ndf(c)) begin
            if (relative == DOUBLE_INCREMENT) action[c] = SEND_INCREMENT;
            else if (relative == DOUBLE_FAR_NDF || relative == DOUBLE_ZERO_NDF) action[c] = SEND_NDF;
          end else if (end_offset(c)) begin
            if (relative == end_ndf_frame()) action[c] = SEND_NDF;
            else if (relative == end_adjust_frame()) action[c] = SEND_INCREMENT;
          end else begin
            if (relative == FIRST_EVENT || relative == SECOND_EVENT) action[c] = SEND_INCREMENT;
            else if (close_events(c) && relative == CLOSE_BAD_OFFSET) action[c] = SEND_BAD_OFFSET;
          end
        end
        DECREMENTS: begin
          if (decided(c)) begin
            if (relative == DECIDED_DECREMENT) action[c] = SEND_DECREMENT;
            else if (relative == DECIDED_LATE_NDF) action[c] = SEND_NDF;
          end else if (end_offset(c)) begin
            if (relative == end_ndf_frame()) action[c] = SEND_NDF;
            else if (relative == end_adjust_frame()) action[c] = SEND_DECREMENT;
          end else if (close_events(c)) begin
            if (relative == FIRST_EVENT) action[c] = SEND_DECREMENT;
            else if (relative == CLOSE_NDF_AFTER_DECREMENT) action[c] = SEND_NDF;
          end else begin
            if (relative == FIRST_EVENT || relative == SECOND_EVENT) action[c] = SEND_DECREMENT;
          end
        end
        NEW_DATA_FLAG: begin
          if (relative == FIRST_EVENT) action[c] = SEND_NDF;
          else if (close_events(c) && relative == CLOSE_SECOND_NDF) action[c] = SEND_NDF;
          else if (relative == EARLY_EVENT) action[c] = SEND_EARLY;
        end
        PATH_AIS: begin
          if (relative >= AIS_FIRST && relative <= AIS_LAST) action[c] = SEND_AIS;
          else if (relative == AIS_LAST + 1) action[c] = SEND_NDF;
        end
        LOSS_OF_POINTER: if (relative >= INVALID_FIRST) action[c] = SEND_INVALID;
        OPPOSITE: begin
          if (relative == FIRST_EVENT) action[c] = SEND_INCREMENT;
          else if (close_events(c) && relative == CLOSE_NDF_AFTER_INCREMENT) action[c] = SEND_NDF;
          else if (!close_events(c) && relative == SECOND_EVENT) action[c] = SEND_DECREMENT;
        end
        POINTER_JUMP: if (relative == FIRST_EVENT) action[c] = SEND_JUMP;
        default: ;
      endcase
    end
    expect_ais[c] = expected_state(c, frame_number) > 0;
    case (action[c])
      SEND_INCREMENT: begin
        pointer_word[c] = {4'b0110, 2'b10, 10'(pointer[c]) ^ 10'h2AA};
        pointer[c] = (pointer[c] + 1) % 783;
        expected_increments[c]++;
      end
      SEND_DECREMENT: begin
        pointer_word[c] = {4'b0110, 2'b10, 10'(pointer[c]) ^ 10'h155};
        pointer[c] = (pointer[c] + 782) % 783;
        expected_decrements[c]++;
      end
      // The NDF flag is decoded with one bit in error, so the NDF scenario sends 1101 first.
      SEND_NDF: begin
        if (decided(c)) pointer[c] = (scenario_of(c) == DECREMENTS) ? 782 : (c / 8) % 2;
        else if (double_ndf(c)) pointer[c] = (relative == DOUBLE_FAR_NDF) ? double_far_offset(c) : 0;
        else pointer[c] = end_offset(c) ? 781 + (c / 8) % 2 : (pointer[c] + 391) % 783;
        pointer_word[c] = {(scenario_of(c) == NEW_DATA_FLAG && relative == FIRST_EVENT) ? 4'b1101 : 4'b1001, 2'b10, 10'(pointer[c])};
        expected_ndf[c]++;
      end
      // An increment two frames after an NDF comes too soon. It must be ignored, so the data is
      // not shifted.
      SEND_EARLY: pointer_word[c] = {4'b0110, 2'b10, 10'(pointer[c]) ^ 10'h2AA};
      SEND_AIS: pointer_word[c] = 16'hFFFF;
      SEND_INVALID: pointer_word[c] = {4'b0110, 2'b01, 10'(pointer[c])};
      SEND_BAD_OFFSET: pointer_word[c] = {4'b0110, 2'b10, 10'(bad_offset(pointer[c]))};
      SEND_JUMP: begin
        pointer[c] = jump_target(pointer[c]);
        pointer_word[c] = {4'b0110, 2'b10, 10'(pointer[c])};
      end
      // The last normal pointer before the first increment has the flag 0111, which still counts
      // as normal, or the increment is refused.
      default: begin
        if (scenario_of(c) == INCREMENTS && relative == FIRST_EVENT - 1 && !decided(c)) pointer_word[c] = {4'b0111, 2'b10, 10'(pointer[c])};
        else pointer_word[c] = {4'b0110, 2'b10, 10'(pointer[c])};
      end
    endcase
  endfunction

  // VC-4 byte of a decided-event or double-NDF channel, for the checker to follow: bit 0 a VC-4
  // byte, bit 1 its J1
  logic [1:0] mark;
  logic [7:0] plain;

  function automatic void mark_byte(int c, int byte_number);
    if ((decided(c) || double_ndf(c)) && base_frame >= 0 && frame_number >= base_frame) mark = {byte_number == 0, 1'b1};
  endfunction

  function automatic logic [7:0] frame_byte();
    // section overhead
    if (slot < 9 && row != 3) begin
      // a broken framing pattern has its last 8 A1 and first 8 A2 bytes cleared
      if (row == 0 && column < 768) begin
        if (corrupt_framing && column >= 760) return 8'h00;
        if (frame_number == 1 && column == error_byte) return error_a1;
        return 8'hF6;
      end
      if (row == 0 && column < 1536) return (corrupt_framing && column < 776) ? 8'h00 : 8'h28;
      if (row == 0 && column == 1536) return 8'h01;
      if (row == 0) return 8'hCC;
      return 8'h00;
    end

    // pointer row
    if (row == 3 && slot < 9) begin
      case (slot)
        0: begin
          decide(channel);
          return pointer_word[channel][15:8];
        end
        1, 2: return action[channel] == SEND_AIS ? 8'hFF : 8'h93;
        3: return pointer_word[channel][7:0];
        4, 5: return 8'hFF;
        default: begin
          if (action[channel] == SEND_AIS) return 8'hFF;
          if (action[channel] == SEND_DECREMENT) begin
            mark_byte(channel, wrap(slot - 9 - 3 * pointer[channel], 2349));
            return content(channel, wrap(slot - 9 - 3 * pointer[channel], 2349));
          end
          return 8'h00;
        end
      endcase
    end

    // payload
    if (action[channel] == SEND_AIS) return 8'hFF;
    if (row == 3 && action[channel] == SEND_INCREMENT && slot < 12) return 8'h00;
    mark_byte(channel, wrap(((row + 6) % 9) * 261 + slot - 9 - 3 * pointer[channel], 2349));
    return content(channel, wrap(((row + 6) % 9) * 261 + slot - 9 - 3 * pointer[channel], 2349));
  endfunction

  function automatic logic [7:0] scramble_byte();
    logic [7:0] result;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      result[bit_index] = scrambler[6];
      scrambler = {scrambler[5:0], scrambler[6] ^ scrambler[5]};
    end
    return result;
  endfunction

  function automatic logic [7:0] next_byte();
    logic [7:0] value;
    mark = 2'b00;
    if (frame_number < 0) begin
      value = 8'h00;
    end else begin
      value = frame_byte();
      plain = value;
      if (byte_index == 2304) scrambler = 7'h7F;
      if (byte_index >= 2304) value = value ^ scramble_byte();
    end
    if (row == 3 && column == 1536 && frame_number >= 0 && frame_number < 64) h3_cycle[frame_number] = cycle;
    byte_index++;
    channel++;
    column++;
    if (channel == 256) begin
      channel = 0;
      slot++;
    end
    if (column == ROW_BYTES) begin
      column = 0;
      slot = 0;
      row++;
    end
    if (byte_index == FRAME_BYTES) begin
      byte_index = 0;
      row = 0;
      frame_number++;
    end
    return value;
  endfunction

  // whether the word driven the given number of falling edges after this one is valid
  function automatic bit sends_ahead(int steps);
    logic [32:0] next_phase;
    longint ideal;
    longint sent;
    bit late;
    int timer;
    bit send;
    next_phase = phase;
    ideal = ideal_words;
    sent = words_sent;
    late = worst_late;
    timer = worst_timer;
    send = 0;
    for (int i = 0; i < steps; i++) begin
      next_phase = {1'b0, next_phase[31:0]} + {1'b0, rate};
      ideal += longint'(next_phase[32]);
      if (worst_client) begin
        timer++;
        if (timer >= worst_period) begin
          timer = 0;
          late = !late;
        end
        send = sent < ideal - (late ? longint'(deviation - 1) : 0);
      end else begin
        send = next_phase[32];
      end
      if (frame_number < training_frames) send = 1;
      if (send) sent++;
    end
    return send && !stop;
  endfunction

  // Word pacing. The frames before the first written one only train the aligner, so they are sent in
  // every cycle to shorten the runs. After it the words follow the phase of the client rate, evenly
  // spread, or for the worst client on time and deviation - 1 words late in turn, worst_period
  // cycles each, so that the words of any window of n cycles stay within r n - deviation and
  // r n + deviation.
  always @(negedge clk) begin
    logic [32:0] next_phase;
    bit send;
    bit word_start;
    next_phase = {1'b0, phase[31:0]} + {1'b0, rate};
    phase <= next_phase;
    ideal_words += longint'(next_phase[32]);
    if (worst_client) begin
      worst_timer++;
      if (worst_timer >= worst_period) begin
        worst_timer = 0;
        worst_late = !worst_late;
      end
      send = words_sent < ideal_words - (worst_late ? longint'(deviation - 1) : 0);
    end else begin
      send = next_phase[32];
    end
    if (frame_number < training_frames) send = 1;
    valid <= 0;
    sof <= 0;
    if (send && !stop) begin
      word_start = (byte_index == 0) || (byte_index > FRAME_BYTES - 8);
      stream_channel <= 8'(channel);
      for (int k = 0; k < 8; k++) begin
        data[63 - 8 * k -: 8] <= next_byte();
        stream_bytes[63 - 8 * k -: 8] <= plain;
        stream_marks[2 * k +: 2] <= mark;
      end
      valid <= 1;
      // The frame hint is held low on port 3 and marks the wrong word on port 2, because the port
      // must not depend on it.
      if (PORT == 3) sof <= 0;
      else if (PORT == 2) sof <= previous_start;
      else sof <= word_start && frame_number >= 0;
      previous_start = word_start && frame_number >= 0;
      words_sent++;
    end
    if (stop || frame_number < training_frames) ideal_words = words_sent;
  end

endmodule
