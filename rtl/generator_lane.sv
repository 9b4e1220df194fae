// Pointer generator for the 32 channels of one byte lane.
// At each channel's write-back we compare the store fill with the thresholds and decide an increment,
// a decrement or nothing for the outgoing pointer window that follows, or recentre the store with NDF
// after a restart, at the end of AIS, or when the store has slipped since the last write-back or the
// fill is out of range. The spare bits of the channel's state word count the write-backs still to
// wait before the next adjustment. On the read side we select the channel's state for every outgoing
// byte, tell the store whether to read, build H1 to H3 and the stuff bytes, and check that each J1
// leaves the store at the offset of the generated pointer.
module generator_lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write_resync,

  input  logic       writeback_early_valid,
  input  logic [4:0] writeback_early_index,
  input  logic [1:0] writeback_state,
  input  logic [9:0] writeback_pointer,
  input  logic [3:0] writeback_spare,
  input  logic [3:0] spacing_load,
  input  logic [3:0] store_fill,
  input  logic       store_slip,
  output logic [3:0] writeback_spare_next,
  output logic       store_recentre,
  output logic       event_recentre,

  input  logic [4:0] s0_index,
  input  logic       s0_payload_read,
  input  logic       s0_h3_read,
  input  logic       s0_first_three,
  output logic       read_enable,

  input  logic       s1_window,
  input  logic       s1_clear,
  input  logic       s1_h1,
  input  logic       s1_h2,
  input  logic       s1_y,
  input  logic       s1_ones,
  input  logic       s1_channel_data,
  input  logic       s1_force_ais,
  input  logic       s1_free_run,

  input  logic [9:0] s3_unit,
  input  logic [1:0] s3_phase,
  input  logic [7:0] read_byte,
  input  logic       read_j1,
  output logic [7:0] lane_byte,

  input  logic [4:0] query_index,
  output logic [9:0] query_pointer,
  output logic [3:0] query_fill
);

  localparam logic [1:0] ADJUST_NONE = 2'd0;
  localparam logic [1:0] ADJUST_INC  = 2'd1;
  localparam logic [1:0] ADJUST_DEC  = 2'd2;

  localparam logic [9:0] POINTER_MAX = 10'd782;
  localparam logic [9:0] I_BITS = 10'b1010101010;
  localparam logic [9:0] D_BITS = 10'b0101010101;

  // Fill at write-back: 6 nominal, 3 or 9 with one upstream adjustment not yet followed
  localparam logic [3:0] FILL_LOW  = 4'd5;
  localparam logic [3:0] FILL_HIGH = 4'd7;
  localparam logic [3:0] FILL_MIN  = 4'd3;
  localparam logic [3:0] FILL_MAX  = 4'd9;

  // Local reset and copies of the common registers, so that no single flop of the partition drives
  // all eight lanes. The reset is one cycle behind the port's synchronized reset, which no port of
  // the partition can see, because the port is idle until its configuration is reloaded.
  logic       reset_n;
  logic       restart;
  logic       writeback_valid;
  logic [4:0] writeback_index;
  logic [4:0] s1_index;
  logic [4:0] s2_index;
  logic [4:0] s3_index;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      restart <= write_resync;
      writeback_valid <= writeback_early_valid;
    end
  end

  always_ff @(posedge clk) begin
    writeback_index <= writeback_early_index;
    s1_index <= s0_index;
    s2_index <= s1_index;
    s3_index <= s2_index;
  end

  // Per-channel state
  logic [9:0]       pointer [32];
  logic [3:0]       fill [32];
  logic [31:0][1:0] decision;
  logic [31:0]      ndf;
  logic [31:0]      ais;
  logic [31:0]      fresh;

  // The write-back changes a channel's state six slots before its pointer goes out, and
  // force_au_ais may change at any time, so the payload follows the AIS state of the last pointer
  // sent, taken at each H2. Out of frame the store holds no data and every byte is all ones at once.
  logic [31:0]      ais_sent;

  // A J1 that leaves at another offset restarts the channel's spacing. The move comes at any time
  // of the frame and the count lives in the state word, so the move marks the count invalid here,
  // and the next write-back loads it again. A J1 at offset 781 or 782 leaves after the write-back
  // of the outgoing frame that carries its NDF. The NDF flag is clear again at the next write-back,
  // which then loads the count one step on, so the spacing still counts from the NDF's frame.
  logic [31:0]      count_valid;

  // Write-back, first cycle
  logic       wb1_valid;
  logic [4:0] wb1_index;
  logic [1:0] wb1_state;
  logic [9:0] wb1_pointer;
  logic [3:0] wb1_spare;
  logic       wb1_fresh;
  logic       wb1_ais;
  logic       wb1_ndf;
  logic       wb1_count_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wb1_valid <= 1'b0;
    end else begin
      wb1_valid <= writeback_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb1_index <= writeback_index;
    wb1_state <= writeback_state;
    wb1_pointer <= writeback_pointer;
    wb1_spare <= writeback_spare;
    wb1_fresh <= fresh[writeback_index];
    wb1_ais <= ais[writeback_index];
    wb1_ndf <= ndf[writeback_index];
    wb1_count_valid <= count_valid[writeback_index];
  end

  // Write-back decision
  logic       new_ais;
  logic       out_of_range;
  logic       slipped;
  logic       recentre;
  logic       spacing_done;
  logic       adjust_allowed;
  logic [1:0] new_decision;
  logic [3:0] new_spacing;

  assign new_ais = (wb1_state != 2'd0);
  assign out_of_range = (store_fill < FILL_MIN) | (store_fill > FILL_MAX);
  assign slipped = out_of_range | store_slip;
  assign recentre = wb1_fresh | (wb1_ais & !new_ais) | slipped;
  assign adjust_allowed = !recentre & !wb1_ndf & spacing_done;

  always_comb begin
    new_decision = ADJUST_NONE;
    if (adjust_allowed && store_fill < FILL_LOW) begin
      new_decision = ADJUST_INC;
    end else if (adjust_allowed && store_fill > FILL_HIGH) begin
      new_decision = ADJUST_DEC;
    end
  end

  spacing_count u_spacing (
    .count       (wb1_spare),
    .count_valid (wb1_count_valid),
    .ndf_pending (wb1_ndf),
    .reload      (recentre | (new_decision != ADJUST_NONE)),
    .load_value  (spacing_load),
    .done        (spacing_done),
    .next_count  (new_spacing)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_recentre <= 1'b0;
      event_recentre <= 1'b0;
    end else begin
      store_recentre <= wb1_valid & recentre;
      event_recentre <= wb1_valid & slipped & !wb1_fresh;
    end
  end

  always_ff @(posedge clk) begin
    writeback_spare_next <= new_spacing;
  end

  // Read side, stage 0: channel state select and read decision
  logic [9:0] select_pointer;
  logic [1:0] select_decision;

  assign select_pointer = pointer[s0_index];
  assign select_decision = decision[s0_index];

  logic [9:0] s1_pointer;
  logic [1:0] s1_decision;
  logic       s1_ndf;
  logic       s1_ais;
  logic       s1_ais_sent;
  logic       s1_check;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= (s0_payload_read & !(s0_first_three & (select_decision == ADJUST_INC)))
                   | (s0_h3_read & (select_decision == ADJUST_DEC));
    end
  end

  always_ff @(posedge clk) begin
    s1_pointer <= select_pointer;
    s1_decision <= select_decision;
    s1_ndf <= ndf[s0_index];
    s1_ais <= ais[s0_index] | fresh[s0_index];
    s1_ais_sent <= ais_sent[s0_index];
    s1_check <= !fresh[s0_index] & ((select_decision == ADJUST_NONE) | s0_first_three);
  end

  // Stage 1: pointer bytes and the window update
  logic [9:0] inversion;
  logic [9:0] sent_pointer;
  logic [9:0] pointer_up;
  logic [9:0] pointer_down;
  logic [9:0] window_pointer;
  logic       ais_any;
  logic       ais_payload;
  logic [7:0] local_byte;

  assign inversion = (s1_decision == ADJUST_INC) ? I_BITS : ((s1_decision == ADJUST_DEC) ? D_BITS : 10'd0);
  assign sent_pointer = s1_pointer ^ inversion;
  assign pointer_up = (s1_pointer == POINTER_MAX) ? 10'd0 : s1_pointer + 10'd1;
  assign pointer_down = (s1_pointer == 10'd0) ? POINTER_MAX : s1_pointer - 10'd1;
  assign ais_any = s1_ais | s1_force_ais | s1_free_run;
  assign ais_payload = s1_ais_sent | s1_free_run;

  always_comb begin
    case (s1_decision)
      ADJUST_INC: window_pointer = pointer_up;
      ADJUST_DEC: window_pointer = pointer_down;
      default:    window_pointer = s1_pointer;
    endcase
  end

  always_comb begin
    local_byte = 8'h00;
    if (s1_h1) begin
      local_byte = {s1_ndf ? 4'b1001 : 4'b0110, 2'b10, sent_pointer[9:8]};
    end else if (s1_h2) begin
      local_byte = sent_pointer[7:0];
    end else if (s1_y) begin
      local_byte = 8'h93;
    end else if (s1_ones) begin
      local_byte = 8'hFF;
    end
    if (ais_any && (s1_h1 || s1_y || s1_h2)) begin
      local_byte = 8'hFF;
    end
  end

  // Stages 2 and 3
  logic [7:0] s2_local;
  logic       s2_ones;
  logic       s2_use_store;
  logic [9:0] s2_pointer;
  logic       s2_check;
  logic [7:0] s3_local;
  logic       s3_ones;
  logic       s3_use_store;
  logic [9:0] s3_pointer;
  logic       s3_check;

  always_ff @(posedge clk) begin
    s2_local <= local_byte;
    s2_ones <= ais_payload & s1_channel_data;
    s2_use_store <= read_enable;
    s2_pointer <= s1_pointer;
    s2_check <= s1_check;
    s3_local <= s2_local;
    s3_ones <= s2_ones;
    s3_use_store <= s2_use_store;
    s3_pointer <= s2_pointer;
    s3_check <= s2_check;
  end

  always_comb begin
    if (s3_ones) begin
      lane_byte = 8'hFF;
    end else if (s3_use_store) begin
      lane_byte = read_byte;
    end else begin
      lane_byte = s3_local;
    end
  end

  // J1 check. A decided adjustment goes out in full, so we compare no J1 from the write-back to the
  // adjustment's last H3 or stuff byte, and the channel's next J1 meets the adjusted pointer. The
  // decision stays set through the third byte after H3, which a decrement reads under the new
  // pointer, so those three bytes are compared. Stage 0 is 16 channels away from the write-back, so
  // the decision it sees is the one in force for its byte.
  // A J1 is compared also while the channel's NDF waits for its pointer, so that a second move
  // before that pointer sets the offset the NDF carries.
  logic j1_moved;

  assign j1_moved = read_j1 & s3_check & ((s3_phase != 2'd0) | (s3_unit != s3_pointer));

  // Per-channel updates. The three ports never meet on one channel: the read side is 16 channels
  // away from the write-back, and stages 1 and 3 are two words apart. Each port writes its own
  // channel only, and the statements are ordered so that the write-back, then the pointer window,
  // then the J1 check would win on one field.
  always_ff @(posedge clk) begin
    if (j1_moved) begin
      pointer[s3_index] <= s3_unit;
    end
    if (s1_window) begin
      pointer[s1_index] <= window_pointer;
    end
    if (wb1_valid && recentre) begin
      pointer[wb1_index] <= wb1_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (wb1_valid) begin
      fill[wb1_index] <= store_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision <= '0;
      count_valid <= '0;
      ndf <= '0;
      ais <= '1;
      fresh <= '1;
      ais_sent <= '1;
    end else if (restart) begin
      fresh <= '1;
      ais_sent <= '1;
    end else begin
      if (j1_moved) begin
        count_valid[s3_index] <= 1'b0;
        ndf[s3_index] <= 1'b1;
      end
      if (s1_clear) begin
        decision[s1_index] <= ADJUST_NONE;
      end
      if (s1_window) begin
        ndf[s1_index] <= 1'b0;
        ais_sent[s1_index] <= s1_ais | s1_force_ais | s1_free_run;
      end
      if (wb1_valid) begin
        decision[wb1_index] <= new_decision;
        count_valid[wb1_index] <= 1'b1;
        ais[wb1_index] <= new_ais;
        fresh[wb1_index] <= 1'b0;
        if (recentre) begin
          ndf[wb1_index] <= 1'b1;
        end
      end
    end
  end

  // Channel query
  always_ff @(posedge clk) begin
    query_pointer <= pointer[query_index];
    query_fill <= fill[query_index];
  end

endmodule
