// AU-4 pointer interpreter of one port, eight lanes of 32 channels each.
// We decode the word's place in the frame once, pipeline it beside the data, and let every lane
// interpret its channel's pointer and mark the VC-4 bytes and the J1 of the word. The stream leaves
// four cycles after it arrives, and the write-back bus runs beside it in the first H3 column.
module pointer_interpreter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        align_valid,
  input  logic [63:0] align_data,
  input  logic [3:0]  align_row,
  input  logic [13:0] align_word,
  input  logic        align_frame_start,
  input  logic        in_frame,

  output logic        write_valid,
  output logic [63:0] write_data,
  output logic [3:0]  write_row,
  output logic [13:0] write_word,
  output logic        write_frame_start,
  output logic [7:0]  write_enable,
  output logic [7:0]  write_j1,
  output logic        write_resync,

  output logic        writeback_early_valid,
  output logic [4:0]  writeback_early_index,
  output logic [4:0]  writeback_index,
  output logic [15:0] writeback_state,
  output logic [79:0] writeback_pointer,
  output logic [31:0] writeback_event,
  output logic [31:0] writeback_spare,
  input  logic [31:0] writeback_spare_next,

  input  logic [7:0]  query_index,
  output logic [9:0]  query_pointer,
  output logic [1:0]  query_state
);

  // Place in the frame
  logic [8:0]  align_column;
  logic        align_row3;
  logic [11:0] align_base;

  assign align_column = align_word[13:5];
  assign align_row3 = (align_row == 4'd3);

  // Payload offset of column 9 in each row, less 9, modulo 4096
  always_comb begin
    case (align_row)
      4'd0:    align_base = 12'd1557;
      4'd1:    align_base = 12'd1818;
      4'd2:    align_base = 12'd2079;
      4'd3:    align_base = 12'd4087;
      4'd4:    align_base = 12'd252;
      4'd5:    align_base = 12'd513;
      4'd6:    align_base = 12'd774;
      4'd7:    align_base = 12'd1035;
      default: align_base = 12'd1296;
    endcase
  end

  logic align_h1;

  assign align_h1 = align_valid & align_row3 & (align_column == 9'd0);

  // Stage 1
  logic        s1_valid;
  logic        s1_in_frame;
  logic [63:0] s1_data;
  logic [3:0]  s1_row;
  logic [13:0] s1_word;
  logic        s1_frame_start;
  logic        s1_h1;
  logic        s1_h2;
  logic        s1_h3_first;
  logic        s1_h3;
  logic        s1_first_three;
  logic        s1_payload;
  logic [11:0] s1_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_in_frame <= 1'b0;
      s1_h1 <= 1'b0;
      s1_h2 <= 1'b0;
      s1_h3_first <= 1'b0;
    end else begin
      s1_valid <= align_valid;
      s1_in_frame <= in_frame;
      s1_h1 <= align_h1;
      s1_h2 <= align_valid & align_row3 & (align_column == 9'd3);
      s1_h3_first <= align_valid & align_row3 & (align_column == 9'd6);
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= align_data;
    s1_row <= align_row;
    s1_word <= align_word;
    s1_frame_start <= align_frame_start;
    s1_h3 <= align_valid & align_row3 & (align_column >= 9'd6) & (align_column <= 9'd8);
    s1_first_three <= align_row3 & (align_column >= 9'd9) & (align_column <= 9'd11);
    s1_payload <= align_valid & (align_column >= 9'd9);
    s1_base <= align_base;
  end

  // Stage 2
  logic        s2_valid;
  logic        s2_in_frame;
  logic [63:0] s2_data;
  logic [3:0]  s2_row;
  logic [13:0] s2_word;
  logic        s2_frame_start;
  logic        s2_hold_shift;
  logic        s2_h2;
  logic        s2_h3_first;
  logic        s2_h3;
  logic        s2_first_three;
  logic        s2_payload;
  logic [11:0] s2_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_in_frame <= 1'b0;
      s2_h2 <= 1'b0;
      s2_h3_first <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_in_frame <= s1_in_frame;
      s2_h2 <= s1_h2;
      s2_h3_first <= s1_h3_first;
    end
  end

  // The lanes' hold registers shift in the H1, H2 and first H3 windows. This flop alone drives
  // their clock gates, so simulation evaluates no other logic ahead of the gated clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_hold_shift <= 1'b0;
    end else begin
      s2_hold_shift <= s1_h1 | s1_h2 | s1_h3_first;
    end
  end

  always_ff @(posedge clk) begin
    s2_data <= s1_data;
    s2_row <= s1_row;
    s2_word <= s1_word;
    s2_frame_start <= s1_frame_start;
    s2_h3 <= s1_h3;
    s2_first_three <= s1_first_three;
    s2_payload <= s1_payload;
    s2_base <= s1_base;
  end

  // Stage 3
  logic        s3_valid;
  logic [63:0] s3_data;
  logic [3:0]  s3_row;
  logic [13:0] s3_word;
  logic        s3_frame_start;
  logic [11:0] s3_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_data <= s2_data;
    s3_row <= s2_row;
    s3_word <= s2_word;
    s3_frame_start <= s2_frame_start;
    s3_offset <= s2_base + {3'd0, s2_word[13:5]};
  end

  // Stage 4, the store write stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_resync <= 1'b0;
    end else begin
      write_valid <= s3_valid;
      write_resync <= s1_in_frame & !s2_in_frame;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= s3_data;
    write_row <= s3_row;
    write_word <= s3_word;
    write_frame_start <= s3_frame_start;
  end

  // Write-back timing, common to all lanes. The write-back valid and index also leave a cycle early,
  // so that the store, the generator lanes and the event reporter each register their own copy.
  logic       writeback_valid;
  logic       bank_wait;
  logic [4:0] bank_wait_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      bank_wait <= 1'b0;
    end else begin
      writeback_valid <= s2_h3_first;
      bank_wait <= writeback_valid;
    end
  end

  assign writeback_early_valid = s2_h3_first;
  assign writeback_early_index = s2_word[4:0];

  always_ff @(posedge clk) begin
    writeback_index <= s2_word[4:0];
    bank_wait_index <= writeback_index;
  end

  // Channel query
  logic [7:0] query_select;
  logic [2:0] query_lane;

  always_ff @(posedge clk) begin
    query_select <= query_index;
    query_lane <= query_select[2:0];
  end

  // Lanes
  logic [9:0] lane_query_pointer [8];
  logic [1:0] lane_query_state [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    interp_lane u_lane (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .align_index          (align_word[4:0]),
      .align_read           (align_h1),
      .in_frame             (in_frame),
      .hold_shift           (s2_hold_shift),
      .s2_h2                (s2_h2),
      .s2_h3_first          (s2_h3_first),
      .s2_h3                (s2_h3),
      .s2_first_three       (s2_first_three),
      .s2_payload           (s2_payload),
      .s2_byte              (s2_data[63 - 8 * lane -: 8]),
      .s3_offset            (s3_offset),
      .bank_wait            (bank_wait),
      .bank_wait_index      (bank_wait_index),
      .writeback_spare_next (writeback_spare_next[4 * lane +: 4]),
      .writeback_state      (writeback_state[2 * lane +: 2]),
      .writeback_pointer    (writeback_pointer[10 * lane +: 10]),
      .writeback_event      (writeback_event[4 * lane +: 4]),
      .writeback_spare      (writeback_spare[4 * lane +: 4]),
      .store_enable         (write_enable[lane]),
      .store_j1             (write_j1[lane]),
      .query_index          (query_select[7:3]),
      .query_pointer        (lane_query_pointer[lane]),
      .query_state          (lane_query_state[lane])
    );
  end

  always_ff @(posedge clk) begin
    query_pointer <= lane_query_pointer[query_lane];
    query_state <= lane_query_state[query_lane];
  end

endmodule
