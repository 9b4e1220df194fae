// Line side checker of one port: answer timing, OPU3 demapping, outgoing STM-256
`timescale 1ns / 1ps
module line_check #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         line_req,
  input  logic         line_req_sof,
  input  logic [7:0]   line_req_mfas,
  input  logic [63:0]  line_data,
  input  logic         line_valid,
  input  logic         line_sof,
  input  logic         strict,
  input  logic         in_reset,
  input  logic         idle_request,
  input  logic         relock_allowed,
  input  logic         free_run,
  input  logic         force_ais,
  input  logic         expect_valid,
  input  logic [255:0] expect_ais,
  input  logic [7:0]   payload_type,
  input  logic [7:0]   payload_type_other,
  input  logic         stream_valid,
  input  logic [63:0]  stream_bytes,
  input  logic [15:0]  stream_marks,
  input  logic [7:0]   stream_channel,
  input  longint       cycle
);

  localparam int ROW_BYTES = 69120;
  localparam int FRAME_BYTES = 9 * ROW_BYTES;
  localparam int RESET_SETTLE = 20;
  localparam int INCREMENTS = 1;
  localparam int PATH_AIS = 4;
  localparam int POINTER_JUMP = 7;
  localparam int STEADY = 0;

  int errors = 0;
  longint words = 0;

  // answer timing
  logic [15:0] request_pipe = '0;
  logic [15:0] sof_pipe = '0;
  logic [15:0] idle_pipe = '0;
  logic [7:0] mfas_pipe [16];

  // OPU3 state
  bit opu_locked = 0;
  int word_in_frame;
  logic [7:0] frame_mfas;
  logic [7:0] jc_bytes [3];
  logic [1:0] jc;
  int frame_data_bytes;
  bit frame_free_run;
  longint opu_frames = 0;
  longint psi_frames = 0;

  // Out of frame the read side makes 1,888 words per OPU3 frame. After the JC has settled from
  // the restart, the client bytes of the frames add up to that within two words.
  longint free_run_frames = 0;
  int free_run_run = 0;
  int free_run_drift = 0;

  // STM-256 state
  bit stm_locked = 0;
  int a1_run = 0;
  int position;
  int row;
  int column;
  int slot;
  int channel;
  logic [6:0] scrambler;
  logic [7:0] b1_sum;
  logic [7:0] b1_expected;
  bit b1_ready = 0;
  logic [7:0] b2_sum [768];
  logic [7:0] b2_expected [768];
  bit b2_ready = 0;
  longint stm_frames = 0;
  int locks = 0;
  int relocks = 0;
  int moves = 0;
  int b1_checked = 0;
  int b2_checked = 0;

  // Errors in the outgoing STM-256 are held until the A1 bytes of the next frame have passed,
  // because a frame that the read side cuts short where it may move is not checked.
  int pending = 0;
  string pending_text;
  int discarded = 0;

  // outgoing pointer per channel
  int out_pointer [256];
  bit out_ais [256];
  int out_adjust [256];
  longint last_adjust [256];
  int ndf_count [256];
  int increment_count [256];
  int decrement_count [256];
  int mismatch_age [256];
  bit need_ndf [256];
  bit after_ndf [256];
  logic [7:0] h1_byte [256];
  logic [15:0] y_bytes [256];
  logic [15:0] last_word [256];

  // VC-4 bytes that the source marks, {J1, value} in the order written, followed byte by byte on
  // the line from the J1 that the restart NDF points at. A J1 at window position 2343 or later
  // leaves after the write-back of the next frame, so it waits for that frame's pointer.
  localparam int WRITE_BACK_POSITION = 2343;
  logic [8:0] written [256][$];
  bit follow_due [256];
  bit followed [256];
  int j1_late [256];
  int ndf_due_offset [256];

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

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL port %0d cycle %0d: %s", PORT, cycle, text);
  endfunction

  function automatic void frame_fail(string text);
    if (pending == 0) pending_text = $sformatf("cycle %0d: %s", cycle, text);
    pending++;
  endfunction

  function automatic void commit();
    if (pending > 0) begin
      errors += pending;
      $display("BENCH FAIL port %0d %s (%0d errors in this STM-256 frame)", PORT, pending_text, pending);
    end
    pending = 0;
  endfunction

  function automatic void restart_channels();
    for (int c = 0; c < 256; c++) begin
      out_pointer[c] = -1;
      out_ais[c] = 0;
      out_adjust[c] = 0;
      last_adjust[c] = -100;
      mismatch_age[c] = 0;
      need_ndf[c] = 1;
      after_ndf[c] = 0;
      ndf_count[c] = 0;
      follow_due[c] = 0;
      followed[c] = 0;
      j1_late[c] = -1;
      ndf_due_offset[c] = -1;
    end
  endfunction

  // Outgoing pointers that may pass between the first VC-4 byte out of place and its NDF. A pointer
  // jump waits for the third equal candidate. A double-NDF channel (increment kind, channels 64 to
  // 95, marked bytes) at offset 782 puts bytes out of place one window before its first upstream
  // NDF, and both its J1 moves fall in the generated increment, so the J1 that gives its NDF leaves
  // two windows later.
  function automatic int mismatch_limit(int c);
    if (scenario_of(c) == POINTER_JUMP) return 5;
    if (followed[c] && c >= 64 && c < 96 && scenario_of(c) == INCREMENTS) return 4;
    return 3;
  endfunction

  function automatic int followed_channels();
    int count;
    count = 0;
    for (int c = 0; c < 256; c++) count += int'(followed[c]);
    return count;
  endfunction

  // A J1 that leaves at another offset than the generated pointer makes the next pointer an NDF to
  // its offset
  function automatic void compare_j1(int c, int byte_position, int pointer);
    if (byte_position == 3 * pointer) return;
    if (byte_position % 3 != 0) begin
      frame_fail($sformatf("channel %0d: J1 leaves at position %0d of the window, which no pointer expresses", c, byte_position));
      followed[c] = 0;
    end else begin
      ndf_due_offset[c] = byte_position / 3;
    end
  endfunction

  // One VC-4 byte of a followed channel. A J1 in the H3 bytes of a decrement leaves between the
  // write-back that decided it and its last H3 byte, so it is not compared.
  function automatic void follow(int c, int byte_position, logic [7:0] value);
    logic [8:0] entry;
    if (follow_due[c] && byte_position == 3 * out_pointer[c]) begin
      int newest;
      newest = -1;
      for (int i = written[c].size() - 1; i >= 0 && newest < 0; i--) if (written[c][i][8]) newest = i;
      if (newest >= 0) begin
        for (int i = 0; i < newest; i++) void'(written[c].pop_front());
        follow_due[c] = 0;
        followed[c] = 1;
      end
    end
    if (!followed[c]) return;
    if (written[c].size() == 0) begin
      frame_fail($sformatf("channel %0d: VC-4 byte %h at position %0d of the window, sent before the source wrote the next VC-4 byte, so the store underflowed",
                           c, value, byte_position));
      followed[c] = 0;
      return;
    end
    entry = written[c].pop_front();
    if (entry[7:0] != value) begin
      frame_fail($sformatf("channel %0d: VC-4 byte %h at position %0d of the window, %h written next, so bytes were lost, repeated or read before their write",
                           c, value, byte_position, entry[7:0]));
      followed[c] = 0;
      return;
    end
    if (!entry[8] || byte_position < 0) return;
    if (byte_position >= WRITE_BACK_POSITION) j1_late[c] = byte_position;
    else compare_j1(c, byte_position, out_pointer[c]);
  endfunction

  initial begin
    restart_channels();
    for (int c = 0; c < 256; c++) begin
      increment_count[c] = 0;
      decrement_count[c] = 0;
    end
  end

  // outgoing AU-4 pointer
  function automatic void take_pointer(int c, logic [15:0] word);
    logic [3:0] flag;
    logic [9:0] offset;
    logic [9:0] current;
    flag = word[15:12];
    offset = word[9:0];
    current = 10'(out_pointer[c]);
    last_word[c] = word;
    out_adjust[c] = 0;
    after_ndf[c] = 0;

    // A late J1 is compared unless this pointer is the adjustment that its write-back decided
    if (followed[c]) begin
      bit adjusts;
      adjusts = flag == 4'b0110 && out_pointer[c] >= 0 && (offset == (current ^ 10'h2AA) || offset == (current ^ 10'h155));
      if (j1_late[c] >= 0 && !adjusts) compare_j1(c, j1_late[c], out_pointer[c]);
      j1_late[c] = -1;
      if (ndf_due_offset[c] >= 0 && !(flag == 4'b1001 && offset == 10'(ndf_due_offset[c])))
        frame_fail($sformatf("channel %0d: J1 left at offset %0d in the previous window, pointer %h (NDF %b, offset %0d) carries no NDF to it",
                             c, ndf_due_offset[c], word, flag, offset));
      else if (ndf_due_offset[c] < 0 && flag == 4'b1001)
        frame_fail($sformatf("channel %0d: NDF-enabled pointer %h, and no J1 left at another offset", c, word));
      ndf_due_offset[c] = -1;
    end

    // J1 moved: the NDF is due in the frame after the one in which the moved J1 leaves, or a frame
    // later when that J1 leaves during a decided adjustment, so usually up to three pointers after
    // the first byte out of place
    if (mismatch_age[c] > 0 && !(flag == 4'b1001 || word == 16'hFFFF)) begin
      mismatch_age[c]++;
      if (mismatch_age[c] > mismatch_limit(c)) begin
        frame_fail($sformatf("channel %0d: VC-4 bytes out of place without NDF", c));
        mismatch_age[c] = 0;
      end
    end

    if (word == 16'hFFFF) begin
      if (expect_valid && !expect_ais[c] && !force_ais) frame_fail($sformatf("channel %0d: AU-AIS sent, normal pointer expected", c));
      out_ais[c] = 1;
      out_pointer[c] = -1;
      mismatch_age[c] = 0;
      return;
    end
    out_ais[c] = 0;
    if (free_run) frame_fail($sformatf("channel %0d: pointer %h sent out of frame, AU-AIS expected", c, word));
    if (force_ais) frame_fail($sformatf("channel %0d: pointer %h sent with force_au_ais set", c, word));
    if (expect_valid && expect_ais[c]) frame_fail($sformatf("channel %0d: pointer %h sent, AU-AIS expected", c, word));
    if (word[11:10] != 2'b10) frame_fail($sformatf("channel %0d: SS bits %b", c, word[11:10]));

    // increment and decrement, with the I or D bits inverted
    if (flag == 4'b0110 && out_pointer[c] >= 0 && !need_ndf[c] && (offset == (current ^ 10'h2AA) || offset == (current ^ 10'h155))) begin
      if (stm_frames - last_adjust[c] < 4) frame_fail($sformatf("channel %0d: adjustments %0d frames apart", c, stm_frames - last_adjust[c]));
      last_adjust[c] = stm_frames;
      if (offset == (current ^ 10'h2AA)) begin
        out_adjust[c] = 1;
        out_pointer[c] = (out_pointer[c] + 1) % 783;
        increment_count[c]++;
      end else begin
        out_adjust[c] = 2;
        out_pointer[c] = (out_pointer[c] + 782) % 783;
        decrement_count[c]++;
      end
      return;
    end

    if (offset > 782) begin
      frame_fail($sformatf("channel %0d: pointer offset %0d out of range", c, offset));
      out_pointer[c] = -1;
      return;
    end
    if (flag == 4'b1001) begin
      if (ndf_count[c] == 0 && written[c].size() > 0) follow_due[c] = 1;
      out_pointer[c] = offset;
      ndf_count[c]++;
      need_ndf[c] = 0;
      after_ndf[c] = 1;
      mismatch_age[c] = 0;
      if (scenario_of(c) == STEADY && ndf_count[c] > 1)
        frame_fail($sformatf("channel %0d: NDF on a steady channel (store recentred)", c));
      return;
    end
    if (flag != 4'b0110) begin
      frame_fail($sformatf("channel %0d: NDF bits %b", c, flag));
      return;
    end
    if (need_ndf[c]) begin
      frame_fail($sformatf("channel %0d: first pointer after a restart has no NDF", c));
      need_ndf[c] = 0;
      out_pointer[c] = offset;
      return;
    end
    // after AU-AIS a receiver takes a steady pointer without NDF as well
    if (out_pointer[c] < 0) begin
      out_pointer[c] = offset;
      return;
    end
    if (offset != current) begin
      frame_fail($sformatf("channel %0d: pointer %0d changed to %0d without NDF", c, out_pointer[c], offset));
      out_pointer[c] = offset;
    end
  endfunction

  function automatic void check_payload(int c, int byte_position, logic [7:0] value);
    logic [7:0] expected;
    if (out_ais[c]) begin
      if (value != 8'hFF) frame_fail($sformatf("channel %0d: AU-AIS payload byte %h", c, value));
      return;
    end
    if (out_pointer[c] < 0) return;
    if (scenario_of(c) == PATH_AIS && value == 8'hFF) return;
    expected = content(c, wrap(byte_position - 3 * out_pointer[c], 2349));

    // An NDF-enabled pointer gives the J1 position of its own frame, so the bytes after it must fit
    // at once. Otherwise an NDF in every frame would hide any payload.
    if (value != expected && after_ndf[c]) begin
      frame_fail($sformatf("channel %0d: VC-4 byte %h after an NDF-enabled pointer, %h expected", c, value, expected));
      after_ndf[c] = 0;
    end
    if (value != expected) begin
      if (mismatch_age[c] == 0) mismatch_age[c] = 1;
    end
  endfunction

  function automatic logic [7:0] descramble_step();
    logic [7:0] result;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      result[bit_index] = scrambler[6];
      scrambler = {scrambler[5:0], scrambler[6] ^ scrambler[5]};
    end
    return result;
  endfunction

  function automatic void lock_frame();
    stm_locked = 1;
    position = 768;
    row = 0;
    column = 768;
    slot = 3;
    channel = 0;
    b1_ready = 0;
    b2_ready = 0;
    b1_sum = 0;
    for (int i = 0; i < 768; i++) b2_sum[i] = 0;

    // The read side starts or moves its frame only at a core reset or as it locks at a return to
    // frame. Every channel is in LOP then, and sends AU-AIS while the port free-runs, so every
    // payload byte of the frame found here is all ones up to its pointers.
    for (int c = 0; c < 256; c++) out_ais[c] = 1;
  endfunction

  // one byte of the outgoing STM-256
  function automatic void stm_byte(logic [7:0] received);
    logic [7:0] value;
    bit found;

    // framing search, also while locked, to see the read side lock again
    found = 0;
    if (received == 8'hF6) begin
      a1_run++;
    end else begin
      found = (received == 8'h28) && a1_run >= 16;
      a1_run = 0;
    end
    if (!stm_locked) begin
      if (!found) return;
      locks++;
      lock_frame();
    end else if (found && position != 768) begin
      if (relock_allowed) begin
        discarded += pending;
        pending = 0;
      end else begin
        fail($sformatf("outgoing frame moved by %0d bytes, so STM-256 bytes were lost or repeated", position - 768));
        moves++;
        commit();
      end
      locks++;
      relocks++;
      restart_channels();
      lock_frame();
    end

    if (position == 768) commit();
    if (position == 0) begin
      stm_frames++;
      if (stm_frames > 1) b1_ready = 1;
      b1_expected = b1_sum;
      b1_sum = 0;
      b2_ready = b1_ready;
      for (int i = 0; i < 768; i++) begin
        b2_expected[i] = b2_sum[i];
        b2_sum[i] = 0;
      end
    end
    b1_sum ^= received;
    if (position == 2304) scrambler = 7'h7F;
    value = (position >= 2304) ? (received ^ descramble_step()) : received;
    if (row >= 3 || slot >= 9) b2_sum[column % 768] ^= value;

    if (relock_allowed && row == 0 && column < 768 && value != 8'hF6) begin
      discarded += pending;
      pending = 0;
      stm_locked = 0;
      restart_channels();
      return;
    end

    if (slot < 9) begin
      case (row)
        0: begin
          if (column < 768 && value != 8'hF6) frame_fail($sformatf("A1 byte %h at column %0d", value, column));
          else if (column >= 768 && column < 1536 && value != 8'h28) frame_fail($sformatf("A2 byte %h at column %0d", value, column));
          else if (column == 1536 && value != 8'h01) frame_fail($sformatf("J0 %h", value));
          else if (column > 1536 && value != 8'hCC) frame_fail($sformatf("Z0 %h at column %0d", value, column));
        end
        1: begin
          if (column == 0) begin
            if (b1_ready) begin
              b1_checked++;
              if (value != b1_expected) frame_fail($sformatf("B1 %h, expected %h", value, b1_expected));
            end
          end else if (value != 0) frame_fail($sformatf("row 2 overhead byte %h at column %0d", value, column));
        end
        3: begin
          case (slot)
            0: h1_byte[channel] = value;
            1, 2: y_bytes[channel] = {y_bytes[channel][7:0], value};
            // AU-AIS covers the Y bytes as well
            3: begin
              take_pointer(channel, {h1_byte[channel], value});
              if (out_ais[channel] && y_bytes[channel] != 16'hFFFF) frame_fail($sformatf("channel %0d: Y bytes %h in AU-AIS", channel, y_bytes[channel]));
              if (!out_ais[channel] && y_bytes[channel] != 16'h9393) frame_fail($sformatf("channel %0d: Y bytes %h", channel, y_bytes[channel]));
            end
            4, 5: if (value != 8'hFF) frame_fail($sformatf("channel %0d: pointer all-ones byte %h", channel, value));
            default: begin
              if (out_ais[channel] && value != 8'hFF) frame_fail($sformatf("channel %0d: AU-AIS H3 %h", channel, value));
              if (out_adjust[channel] == 2) begin
                check_payload(channel, slot - 9, value);
                if (!out_ais[channel]) follow(channel, slot - 9, value);
              end
            end
          endcase
        end
        4: begin
          if (column < 768) begin
            if (b2_ready) begin
              b2_checked++;
              if (value != b2_expected[column]) frame_fail($sformatf("B2 byte %0d %h, expected %h", column, value, b2_expected[column]));
            end
          end else if (value != 0) frame_fail($sformatf("row 5 overhead byte %h at column %0d", value, column));
        end
        default: if (value != 0) frame_fail($sformatf("row %0d overhead byte %h at column %0d", row + 1, value, column));
      endcase
    end else begin
      if (row == 3 && out_adjust[channel] == 1 && slot < 12) begin
        if (value != 0) frame_fail($sformatf("channel %0d: increment stuff byte %h", channel, value));
      end else begin
        check_payload(channel, ((row + 6) % 9) * 261 + (slot - 9), value);
        if (!out_ais[channel]) follow(channel, ((row + 6) % 9) * 261 + (slot - 9), value);
      end
    end

    position++;
    column++;
    channel++;
    if (channel == 256) begin
      channel = 0;
      slot++;
    end
    if (column == ROW_BYTES) begin
      column = 0;
      slot = 0;
      row++;
    end
    if (position == FRAME_BYTES) begin
      position = 0;
      row = 0;
    end
  endfunction

  // one byte of the OPU3 frame
  function automatic void opu_byte(int index, logic [7:0] value);
    int opu_row;
    int opu_column;
    opu_row = index / 3810;
    opu_column = 15 + index % 3810;
    if (opu_column == 15) begin
      if (opu_row < 3 && value != 0) fail($sformatf("OPU3 reserved byte %h", value));
      if (opu_row == 3) begin
        if (frame_mfas == 0) psi_frames++;
        if (frame_mfas != 0 && value != 0) fail($sformatf("PSI %h at MFAS %0d", value, frame_mfas));
        if (frame_mfas == 0 && value != payload_type && value != payload_type_other)
          fail($sformatf("PSI[0] %h at MFAS 0, payload type %h expected", value, payload_type));
      end
      return;
    end
    if (opu_column == 16 && opu_row < 3) begin
      jc_bytes[opu_row] = value;
      if (value[7:2] != 0) fail($sformatf("JC byte %h", value));
      if (opu_row == 2) begin
        if (jc_bytes[0] != jc_bytes[1] || jc_bytes[1] != jc_bytes[2]) fail("JC bytes differ");
        jc = value[1:0];
        if (jc == 2'b10) fail("JC 10 sent");
      end
      return;
    end
    if (opu_column == 16) begin
      if (jc == 2'b01) begin
        frame_data_bytes++;
        stm_byte(value);
      end else if (value != 0) fail($sformatf("NJO %h with JC %b", value, jc));
      return;
    end
    if (opu_column == 17 && opu_row == 3) begin
      if (jc != 2'b11) begin
        frame_data_bytes++;
        stm_byte(value);
      end else if (value != 0) fail($sformatf("PJO %h with JC 11", value));
      return;
    end
    if ((opu_column >= 1265 && opu_column <= 1280) || (opu_column >= 2545 && opu_column <= 2560)) begin
      if (value != 0) fail($sformatf("fixed stuff %h at column %0d", value, opu_column));
      return;
    end
    frame_data_bytes++;
    stm_byte(value);
  endfunction

  function automatic void opu_frame_end();
    if (word_in_frame != 1905) fail($sformatf("OPU3 frame of %0d words", word_in_frame));
    opu_frames++;
    if (frame_data_bytes < 15103 || frame_data_bytes > 15105) fail($sformatf("OPU3 frame with %0d client bytes", frame_data_bytes));
    if (!(frame_free_run && free_run)) begin
      free_run_run = 0;
      free_run_drift = 0;
    end else begin
      free_run_frames++;
      free_run_run++;
      if (free_run_run > 8) free_run_drift += frame_data_bytes - 15104;
      if (free_run_drift > 16 || free_run_drift < -16)
        fail($sformatf("out of frame the OPU3 frames carry %0d client bytes more than 1,888 words each", free_run_drift));
    end
  endfunction

  // end of run: errors of the last partial frame count
  function automatic void finish();
    commit();
  endfunction

  // VC-4 bytes as written
  always @(posedge clk) begin
    if (stream_valid) begin
      for (int k = 0; k < 8; k++) begin
        int c;
        c = (int'(stream_channel) + k) % 256;
        if (stream_marks[2 * k]) begin
          written[c].push_back({stream_marks[2 * k + 1], stream_bytes[63 - 8 * k -: 8]});
          if (!followed[c] && written[c].size() > 8000) void'(written[c].pop_front());
        end
      end
    end
  end

  // forced AU-AIS may end within a frame, so the payload after it is not checked until the next pointer
  logic force_ais_seen = 0;
  always @(posedge clk) begin
    if (force_ais) begin
      for (int c = 0; c < 256; c++) need_ndf[c] = 0;
    end
    if (force_ais_seen && !force_ais) begin
      for (int c = 0; c < 256; c++) begin
        out_ais[c] = 0;
        out_pointer[c] = -1;
      end
    end
    force_ais_seen <= force_ais;
  end

  // Out of frame every channel sends AU-AIS, and it restarts with an NDF-enabled pointer, whether or
  // not the outgoing frame moves when the port is in frame again. The AU-AIS starts within the frame
  // that is going out as the frame is lost, so the VC-4 bytes after that frame's NDF-enabled pointers
  // are not held to them.
  logic free_run_seen = 0;
  always @(posedge clk) begin
    if (free_run && !free_run_seen) begin
      for (int c = 0; c < 256; c++) begin
        need_ndf[c] = 1;
        ndf_count[c] = 0;
        after_ndf[c] = 0;
      end
    end
    free_run_seen <= free_run;
  end

  // outputs are judged once the reset has reached them
  always @(posedge clk) begin
    if (cycle < RESET_SETTLE) begin
      request_pipe = '0;
      idle_pipe = '0;
    end else begin
      port_cycle();
    end
  end

  task automatic port_cycle();
    // a core reset restarts the outgoing frame
    if (in_reset) begin
      opu_locked = 0;
      stm_locked = 0;
      a1_run = 0;
      pending = 0;
      restart_channels();
      if (line_valid) fail("line_valid during core reset");
    end

    // answer exactly 8 cycles after the request
    if (line_valid && !request_pipe[7]) fail("line word without a request");
    if (line_valid && idle_pipe[7]) fail("request answered while the port must be idle");
    if (strict && !in_reset && request_pipe[7] && !line_valid) fail("request not answered after 8 cycles");
    if (line_valid && line_sof != sof_pipe[7]) fail($sformatf("line_sof %b, request sof %b", line_sof, sof_pipe[7]));

    if (line_valid) begin
      words++;
      if (line_sof) begin
        if (opu_locked) opu_frame_end();
        opu_locked = 1;
        word_in_frame = 0;
        frame_data_bytes = 0;
        frame_mfas = mfas_pipe[7];
        frame_free_run = free_run;
      end
      if (opu_locked && word_in_frame < 1905) begin
        for (int k = 0; k < 8; k++) opu_byte(word_in_frame * 8 + k, line_data[63 - 8 * k -: 8]);
      end
      if (opu_locked) word_in_frame++;
    end

    request_pipe = {request_pipe[14:0], line_req};
    sof_pipe = {sof_pipe[14:0], line_req && line_req_sof};
    idle_pipe = {idle_pipe[14:0], line_req && idle_request};
    for (int i = 15; i > 0; i--) mfas_pipe[i] = mfas_pipe[i - 1];
    mfas_pipe[0] = line_req_mfas;
  endtask

endmodule
