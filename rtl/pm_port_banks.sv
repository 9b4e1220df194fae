// Performance counters of one port: two counter banks that alternate at each tick, updated by
// read-modify-write from the port's event records. Records wait in a short queue and take one
// read slot and one write slot of the banks every two cycles, and a counter read takes the next
// read slot ahead of them. A bank that becomes running is cleared through one stale flag per
// channel, so its old words read as zero until each is first written.
module pm_port_banks #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // Tick, one cycle early from the shared timer
  input  logic        tick_early,

  // Event record from the partition's pins
  input  logic        event_valid,
  input  logic [7:0]  event_channel,
  input  logic [3:0]  event_code,

  // Counter read
  input  logic        query_valid,
  input  logic [7:0]  query_channel,
  input  logic        query_running,
  output logic        reply_valid,
  output logic [63:0] reply_data
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // Local tick and running bank
  logic tick;
  logic running_bank;
  logic current_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
      running_bank <= 1'b0;
    end else begin
      tick <= tick_early;
      if (tick) begin
        running_bank <= !running_bank;
      end
    end
  end

  // A record or read in the tick cycle already belongs to the new second
  assign current_bank = running_bank ^ tick;

  // Event register at the pins
  logic       record_valid;
  logic [7:0] record_channel;
  logic [3:0] record_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_channel <= event_channel;
    record_code <= event_code;
  end

  // Record queue, with the bank fixed at acceptance
  logic [12:0]         queue_entry [QUEUE_DEPTH];
  logic [QUEUE_BITS:0] queue_write;
  logic [QUEUE_BITS:0] queue_read;
  logic                queue_empty;
  logic                queue_full;
  logic                queue_push;
  logic                queue_pop;

  assign queue_empty = (queue_write == queue_read);
  assign queue_full = (queue_write == {!queue_read[QUEUE_BITS], queue_read[QUEUE_BITS-1:0]});
  assign queue_push = record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (queue_push && !queue_full) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push && !queue_full) begin
      queue_entry[queue_write[QUEUE_BITS-1:0]] <= {current_bank, record_channel, record_code};
    end
  end

  // The queue's depth covers the read slots that counter reads can take during a burst of records
  // at the full rate, since the ring cannot start reads faster than one per 40 core cycles. Near
  // full, records go first, so a burst beyond that delays a read but never loses a record.
  logic [QUEUE_BITS:0] queue_used;
  logic                queue_crowded;

  assign queue_used = queue_write - queue_read;
  assign queue_crowded = (queue_used >= (QUEUE_BITS+1)'(QUEUE_DEPTH - 2));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_full));
    end
  end

  // Slot phase: a read is picked when read_phase is low and a write set up when it is high
  logic read_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
    end else begin
      read_phase <= !read_phase;
    end
  end

  // Counter read waiting for its slot
  logic       pick_query;
  logic       query_pending;
  logic [7:0] query_pending_channel;
  logic       query_pending_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_pending <= 1'b0;
    end else if (query_valid) begin
      query_pending <= 1'b1;
    end else if (pick_query) begin
      query_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (query_valid) begin
      query_pending_channel <= query_channel;
      query_pending_running <= query_running;
    end
  end

  // Pick the next operation
  logic        query_first;
  logic        pick_record;
  logic        pick_valid;
  logic        pick_bank;
  logic [7:0]  pick_channel;
  logic [12:0] queue_head;

  assign queue_head = queue_entry[queue_read[QUEUE_BITS-1:0]];
  assign query_first = query_pending & !queue_crowded;
  assign pick_query = !read_phase & query_first;
  assign pick_record = !read_phase & !pick_query & !queue_empty;
  assign pick_valid = pick_query | pick_record;
  assign queue_pop = pick_record;

  always_comb begin
    if (query_first) begin
      pick_bank = query_pending_running ? current_bank : !current_bank;
      pick_channel = query_pending_channel;
    end else begin
      pick_bank = queue_head[12];
      pick_channel = queue_head[11:4];
    end
  end

  // Bank pins, set up a cycle ahead so the macros are driven from flops
  logic [1:0]  bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_sp_256x64 u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // Read stage
  logic       read_valid;
  logic       read_query;
  logic       read_bank;
  logic [7:0] read_channel;
  logic [3:0] read_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_query <= query_first;
    read_bank <= pick_bank;
    read_channel <= pick_channel;
    read_code <= queue_head[3:0];
  end

  // Stale flags, one per channel and bank
  logic [1:0][255:0] stale;
  logic [15:0]  stale_group;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      stale_group[group] = stale[read_bank][16 * group + int'(read_channel[3:0])];
    end
  end

  // Fetch stage
  logic        fetch_valid;
  logic        fetch_query;
  logic        fetch_bank;
  logic [7:0]  fetch_channel;
  logic [3:0]  fetch_code;
  logic [15:0] fetch_stale_group;
  logic        fetch_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_query <= read_query;
    fetch_bank <= read_bank;
    fetch_channel <= read_channel;
    fetch_code <= read_code;
    fetch_stale_group <= stale_group;
  end

  // The write of the operation just before this one lands in this cycle, after our read, so we
  // take its word from the pins instead of the bank.
  assign fetch_forward = bank_write & bank_enable[fetch_bank] & (bank_address == fetch_channel);

  // Update stage
  logic        update_valid;
  logic        update_query;
  logic        update_bank;
  logic [7:0]  update_channel;
  logic [3:0]  update_code;
  logic        update_stale;
  logic [63:0] update_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_query <= fetch_query;
    update_bank <= fetch_bank;
    update_channel <= fetch_channel;
    update_code <= fetch_code;
    if (fetch_forward) begin
      update_stale <= 1'b0;
      update_word <= bank_write_data;
    end else begin
      update_stale <= fetch_stale_group[fetch_channel[7:4]];
      update_word <= bank_read_data[fetch_bank];
    end
  end

  // New counter word, each field saturating
  logic [63:0] old_word;
  logic [63:0] new_word;

  assign old_word = update_stale ? 64'd0 : update_word;

  always_comb begin
    new_word = 64'd0;
    for (int field = 0; field < 3; field++) begin
      if (update_code[field] && (old_word[16 * field +: 16] != 16'hFFFF)) begin
        new_word[16 * field +: 16] = old_word[16 * field +: 16] + 16'd1;
      end else begin
        new_word[16 * field +: 16] = old_word[16 * field +: 16];
      end
    end
    new_word[48] = old_word[48] | update_code[3];
  end

  // Bank pins: a read set up at each pick, the write of an update in the cycle after
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 2'b00;
      bank_write <= 1'b0;
    end else if (!read_phase) begin
      bank_enable[0] <= pick_valid & !pick_bank;
      bank_enable[1] <= pick_valid & pick_bank;
      bank_write <= 1'b0;
    end else begin
      bank_enable[0] <= update_valid & !update_query & !update_bank;
      bank_enable[1] <= update_valid & !update_query & update_bank;
      bank_write <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_phase) begin
      bank_address <= pick_channel;
    end else begin
      bank_address <= update_channel;
      bank_write_data <= new_word;
    end
  end

  // Stale flags: all set in the bank that becomes running, one cleared at each write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= '1;
    end else begin
      if (bank_write && bank_enable[0]) begin
        stale[0][bank_address] <= 1'b0;
      end
      if (bank_write && bank_enable[1]) begin
        stale[1][bank_address] <= 1'b0;
      end
      if (tick && running_bank) begin
        stale[0] <= '1;
      end
      if (tick && !running_bank) begin
        stale[1] <= '1;
      end
    end
  end

  // Reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= update_valid & update_query;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && update_query) begin
      reply_data <= old_word;
    end
  end

endmodule
