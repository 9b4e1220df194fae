// Elastic store of one byte lane: 16 bytes for each of its 32 channels, two 64-bit words per channel
// in one register file, with the write pointer, read pointer and J1 tag of every channel in flops.
// A stored byte goes in through the write mask, and the read address takes one cycle from the read
// index to the bank. A channel whose store underflows or overflows is marked as slipped. The fill
// and the mark of the channel on the write-back bus are sampled for the generator, and a recentring
// from the generator with the fill out of range moves that channel's read pointer by the multiple of
// three bytes that brings the fill nearest the nominal fill, so the J1 stays where a pointer can
// reach it. A recentring with the fill in range sets the nominal fill exactly.
// The lane keeps its own copy of the write stream, write-back and read index registers and of the
// core reset, so that no single flop of the partition drives all eight lanes.
module elastic_lane (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       stream_resync,
  input  logic       stream_valid,
  input  logic [4:0] stream_index,
  input  logic [7:0] stream_byte,
  input  logic       stream_j1,

  input  logic       writeback_early_valid,
  input  logic [4:0] writeback_early_index,
  output logic [3:0] sample_fill,
  output logic       sample_slip,
  input  logic       recentre,

  input  logic [4:0] read_early_index,
  input  logic       read_early_row_end,
  input  logic       read_enable,
  output logic [7:0] read_byte,
  output logic       read_j1
);

  localparam logic [3:0] NOMINAL_FILL = 4'd6;
  localparam logic [4:0] NEAREST_FILL_BASE = 5'd5;

  // The generator's range of a working store. A store that slipped and is back inside it stands a
  // whole number of pointer units off the nominal fill, and at a restart or the end of AIS the J1
  // position is new anyway, so inside the range we set the nominal fill exactly.
  localparam logic [3:0] RANGE_LOW = 4'd3;
  localparam logic [3:0] RANGE_HIGH = 4'd9;

  // Local reset, one cycle behind the port's synchronized reset. The lane has no output to a port.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input registers
  logic       resync;
  logic       write_valid;
  logic [4:0] write_index;
  logic [7:0] write_byte;
  logic       write_j1;
  logic       sample_valid;
  logic [4:0] sample_index;
  logic [4:0] read_index;
  logic       read_row_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resync <= 1'b0;
      write_valid <= 1'b0;
      write_j1 <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      resync <= stream_resync;
      write_valid <= stream_valid;
      write_j1 <= stream_valid & stream_j1;
      sample_valid <= writeback_early_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= stream_index;
    write_byte <= stream_byte;
    sample_index <= writeback_early_index;
    read_index <= read_early_index;
    read_row_end <= read_early_row_end;
  end

  // Per-channel pointers, tags and slip marks
  logic [3:0]  write_pointers [32];
  logic [3:0]  read_pointers [32];
  logic [3:0]  tag_positions [32];
  logic [31:0] tag_valid;
  logic [31:0] slip;

  // Write side
  logic [3:0]  write_slot;
  logic [63:0] write_mask;
  logic        tag_overwritten;

  assign write_slot = write_pointers[write_index];
  assign tag_overwritten = tag_valid[write_index] & (tag_positions[write_index] == write_slot);
  assign write_mask = 64'hFF << {write_slot[2:0], 3'b000};

  // Read address, fixed to this cycle
  logic [3:0] read_slot;
  logic       read_tag_hit;

  assign read_slot = read_pointers[read_index];
  assign read_tag_hit = read_enable & tag_valid[read_index] & (tag_positions[read_index] == read_slot);

  // Slip check. Equal pointers mean an empty store or a full one. A full store is legal after an
  // upstream decrement, but only from the end of the read side's overhead to the start of the write
  // side's, and the read side sees the write side's overhead in the last 12 columns of a row. There
  // the fill never rises, and every underflow, and every overflow since the stretch before, leaves
  // the pointers equal at some read, so we check those reads only.
  logic read_slip;

  assign read_slip = read_enable & read_row_end & (write_pointers[read_index] == read_slot);

  // Bank
  logic [63:0] bank_read;

  sram_1r1w_64x64 u_bank (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  ({read_index, read_slot[3]}),
    .read_data     (bank_read),
    .write_enable  (write_valid),
    .write_address ({write_index, write_slot[3]}),
    .write_data    ({8{write_byte}}),
    .write_mask    (write_mask)
  );

  // Fill sample and recentring target
  logic [3:0] sample_write;
  logic [3:0] sample_read;
  logic [3:0] fill;
  logic       fill_in_range;
  logic [4:0] fill_plus_one;
  logic [3:0] nearest_fill;
  logic [4:0] sample_index_1;
  logic [4:0] sample_index_2;
  logic [3:0] target_1;
  logic [3:0] target_2;

  assign sample_write = write_pointers[sample_index];
  assign sample_read = read_pointers[sample_index];
  assign fill = sample_write - sample_read;

  // A fill out of range maps onto 5, 6 or 7 by a whole number of three-byte steps
  assign fill_in_range = (fill >= RANGE_LOW) & (fill <= RANGE_HIGH);
  assign fill_plus_one = {1'b0, fill} + 5'd1;
  assign nearest_fill = fill_in_range ? NOMINAL_FILL : 4'(NEAREST_FILL_BASE + (fill_plus_one % 5'd3));

  always_ff @(posedge clk) begin
    sample_fill <= fill;
    sample_slip <= slip[sample_index];
    target_1 <= sample_write - nearest_fill;
    sample_index_1 <= sample_index;
    target_2 <= target_1;
    sample_index_2 <= sample_index_1;
  end

  logic sample_valid_1;
  logic recentre_allowed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid_1 <= 1'b0;
      recentre_allowed <= 1'b0;
    end else begin
      sample_valid_1 <= sample_valid;
      recentre_allowed <= sample_valid_1;
    end
  end

  // Pointer updates, one channel each per cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 32; i++) begin
        write_pointers[i] <= 4'd0;
      end
    end else if (write_valid) begin
      write_pointers[write_index] <= write_slot + 4'd1;
    end
  end

  // A recentring of the channel being read wins over the read's advance
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 32; i++) begin
        read_pointers[i] <= 4'd0;
      end
    end else begin
      if (read_enable) begin
        read_pointers[read_index] <= read_slot + 4'd1;
      end
      if (recentre && recentre_allowed) begin
        read_pointers[sample_index_2] <= target_2;
      end
    end
  end

  // Slip marks. The generator recentres every channel whose mark it gets, so the recentring clears
  // the mark. The write-back is 16 channels away from the read, so the two never meet on one channel.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slip <= '0;
    end else begin
      if (recentre && recentre_allowed) begin
        slip[sample_index_2] <= 1'b0;
      end
      if (read_slip) begin
        slip[read_index] <= 1'b1;
      end
    end
  end

  // A tag stays valid only while its byte is in the store, so a skipped J1 never matches later.
  // A write to the channel being read wins over the read's clear.
  always_ff @(posedge clk) begin
    if (!reset_n || resync) begin
      tag_valid <= '0;
    end else begin
      if (read_tag_hit) begin
        tag_valid[read_index] <= 1'b0;
      end
      if (write_valid && (write_j1 || tag_overwritten)) begin
        tag_valid[write_index] <= write_j1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_j1) begin
      tag_positions[write_index] <= write_slot;
    end
  end

  // Byte select after the bank read
  logic [2:0] select_slot;
  logic       select_j1;

  always_ff @(posedge clk) begin
    select_slot <= read_slot[2:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_j1 <= 1'b0;
      read_j1 <= 1'b0;
    end else begin
      select_j1 <= read_tag_hit;
      read_j1 <= select_j1;
    end
  end

  always_ff @(posedge clk) begin
    read_byte <= bank_read[8 * select_slot +: 8];
  end

endmodule
