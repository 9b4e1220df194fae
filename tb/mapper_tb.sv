// Self-checking top-level testbench of mapper_top
`timescale 1ns / 1ps

module mapper_tb;

  real core_period = 1.0;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  longint cycle = 0;
  int errors = 0;
  string test = "workload";

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Reset of each domain as its two-stage synchronizer gives it: the flops take the reset from the
  // third edge after the pin falls to the second after it rises, so outputs sampled at the next edge
  // hold reset values.
  logic [1:0] core_sync = '0;
  logic [1:0] ring_sync = '0;
  logic core_domain_reset = 1;
  logic ring_domain_reset = 1;
  always @(posedge core_clk) begin
    core_sync <= {core_sync[0], core_rst_n};
    core_domain_reset <= !core_sync[1];
  end
  always @(posedge ring_clk) begin
    ring_sync <= {ring_sync[0], ring_rst_n};
    ring_domain_reset <= !ring_sync[1];
  end

  // client and line ports
  logic [63:0] client_data [4];
  logic client_valid [4];
  logic client_sof [4];
  logic [63:0] line_data [4];
  logic line_valid [4];
  logic line_sof [4];
  logic line_req = 0;
  logic line_req_sof = 0;
  logic [7:0] line_req_mfas = 0;
  logic [7:0] ring_in_data = 0;
  logic ring_in_sync = 0;
  logic [7:0] ring_out_data;
  logic ring_out_sync;

  logic [31:0] client_rate;
  logic [31:0] line_rate;
  logic worst_client [4] = '{0, 1, 0, 1};
  int deviation = 2;
  int worst_period [4] = '{997, 997, 997, 997};
  logic stop [4] = '{1, 1, 1, 1};
  logic corrupt [4] = '{0, 0, 0, 0};
  int base_frame [4] = '{-1, -1, -1, -1};
  int end_advance [4] = '{0, 0, 0, 0};
  logic decided_events [4] = '{0, 0, 0, 0};
  logic states_checked [4] = '{1, 1, 1, 1};
  logic relock_allowed [4] = '{1, 1, 1, 1};
  logic free_run [4] = '{0, 0, 0, 0};
  logic force_ais [4] = '{0, 0, 0, 0};
  logic strict = 0;
  logic idle_request = 0;
  logic [7:0] payload_type [4] = '{8'h02, 8'h02, 8'h02, 8'h02};
  logic [7:0] payload_type_other [4] = '{8'h02, 8'h02, 8'h02, 8'h02};

  mapper_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(),
    .client0_data(client_data[0]),
    .client0_valid(client_valid[0]),
    .client0_sof(client_sof[0]),
    .client1_data(client_data[1]),
    .client1_valid(client_valid[1]),
    .client1_sof(client_sof[1]),
    .client2_data(client_data[2]),
    .client2_valid(client_valid[2]),
    .client2_sof(client_sof[2]),
    .client3_data(client_data[3]),
    .client3_valid(client_valid[3]),
    .client3_sof(client_sof[3]),
    .line0_data(line_data[0]),
    .line0_valid(line_valid[0]),
    .line0_sof(line_sof[0]),
    .line1_data(line_data[1]),
    .line1_valid(line_valid[1]),
    .line1_sof(line_sof[1]),
    .line2_data(line_data[2]),
    .line2_valid(line_valid[2]),
    .line2_sof(line_sof[2]),
    .line3_data(line_data[3]),
    .line3_valid(line_valid[3]),
    .line3_sof(line_sof[3]),
    .line_req(line_req),
    .line_req_sof(line_req_sof),
    .line_req_mfas(line_req_mfas),
    .ring_in_data(ring_in_data),
    .ring_in_sync(ring_in_sync),
    .ring_out_data(ring_out_data),
    .ring_out_sync(ring_out_sync)
  );

  // sources and checkers per port
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [255:0] expect_ais;
    logic [63:0] stream_bytes;
    logic [15:0] stream_marks;
    logic [7:0] stream_channel;

    stm_source #(.PORT(p)) u_source (
      .clk(core_clk),
      .rate(client_rate),
      .stop(stop[p]),
      .corrupt_framing(corrupt[p]),
      .worst_client(worst_client[p]),
      .deviation(deviation),
      .worst_period(worst_period[p]),
      .base_frame(base_frame[p]),
      .end_advance(end_advance[p]),
      .decided_events(decided_events[p]),
      .cycle(cycle),
      .data(client_data[p]),
      .expect_ais(expect_ais),
      .valid(client_valid[p]),
      .sof(client_sof[p]),
      .stream_bytes(stream_bytes),
      .stream_marks(stream_marks),
      .stream_channel(stream_channel)
    );

    line_check #(.PORT(p)) u_check (
      .clk(core_clk),
      .line_req(line_req),
      .line_req_sof(line_req_sof),
      .line_req_mfas(line_req_mfas),
      .line_data(line_data[p]),
      .line_valid(line_valid[p]),
      .line_sof(line_sof[p]),
      .strict(strict),
      .in_reset(core_domain_reset),
      .idle_request(idle_request),
      .relock_allowed(relock_allowed[p]),
      .free_run(free_run[p]),
      .force_ais(force_ais[p]),
      .expect_valid(states_checked[p] && base_frame[p] >= 0 && u_source.frame_number >= base_frame[p]),
      .expect_ais(expect_ais),
      .payload_type(payload_type[p]),
      .payload_type_other(payload_type_other[p]),
      .stream_valid(client_valid[p]),
      .stream_bytes(stream_bytes),
      .stream_marks(stream_marks),
      .stream_channel(stream_channel),
      .cycle(cycle)
    );
  end

  // rates at +20 ppm
  initial begin
    real client_words;
    real line_words;
    client_words = 39813.12e6 * 1.00002 / 64.0 * core_period * 1.0e-9;
    line_words = 1905.0 * (40319218.983e3 * 1.00002 / 122368.0) * core_period * 1.0e-9;
    client_rate = 32'(longint'(client_words * 4294967296.0));
    line_rate = 32'(longint'(line_words * 4294967296.0));
    // Ports 1 and 3 have the worst client that the interface allows, the others an even one. +client=even
    // and +client=worst set all four ports, and the jitter run takes the worst client on all of them
    // unless it is told otherwise. The worst client is on time and 1 word late in turn (+deviation=2,
    // a band of 1 word), the most that the default BUFFER_DEPTH of 8 takes from the lock on, and
    // tests/bench_run.sh widens the band with +deviation at depth 16.
    void'($value$plusargs("deviation=%d", deviation));
    if ($test$plusargs("client=worst") || ($test$plusargs("test=jitter") && !$test$plusargs("client=even"))) worst_client = '{1, 1, 1, 1};
    else if ($test$plusargs("client=even")) worst_client = '{0, 0, 0, 0};

    // The worst client of the jitter run turns at 997 cycles on port 0 and at longer periods on the
    // others, so that the read side locks while the client lies at either edge of its band.
    if ($test$plusargs("test=jitter")) worst_period = '{997, 3001, 10007, 33013};
  end

  // ODU3 request timing. MFAS steps from 2 back to 255, so PSI[0] is due in every fourth frame and a
  // mapper that counts the MFAS itself is caught.
  logic [32:0] line_phase = '0;
  int request_index = 0;
  logic [7:0] next_mfas = 8'd254;

  // The framer may run up to one request behind its even schedule. +framer=stuff runs one request
  // behind from 2 requests before each fixed-stuff block to 12 after it, where the word buffer is
  // fullest, and +framer=walk draws every 17 cycles whether it is on time or one request behind
  // (+seed=N). The jitter run takes the first unless told otherwise. The other runs keep the even
  // schedule, which the resets run needs to time the end of a core reset from the requests to come.
  localparam int FRAMER_EVEN = 0;
  localparam int FRAMER_WALK = 1;
  localparam int FRAMER_STUFF = 2;

  int framer = FRAMER_EVEN;
  bit framer_late = 0;
  int framer_timer = 0;
  logic [31:0] framer_random = 32'h2545F491;
  bit stuff_window [1905];
  longint requests_due = 0;
  longint requests_made = 0;

  initial begin
    int seed;
    string kind;
    if ($test$plusargs("test=jitter")) framer = FRAMER_STUFF;
    if ($value$plusargs("framer=%s", kind)) framer = (kind == "walk") ? FRAMER_WALK : (kind == "stuff") ? FRAMER_STUFF : FRAMER_EVEN;
    if ($value$plusargs("seed=%d", seed)) framer_random ^= 32'(seed) * 32'h9E3779B9;

    // requests around the two fixed-stuff blocks of each of the four OPU3 rows
    for (int i = 0; i < 1905; i++) stuff_window[i] = 0;
    for (int row = 0; row < 4; row++) begin
      int block_columns [2] = '{1265, 2545};
      foreach (block_columns[b]) begin
        int first_byte;
        first_byte = 3810 * row + block_columns[b] - 15;
        for (int i = first_byte / 8 - 2; i <= (first_byte + 15) / 8 + 12; i++) stuff_window[i] = 1;
      end
    end
  end

  always @(negedge core_clk) begin
    logic [32:0] next_phase;
    bit send;
    next_phase = {1'b0, line_phase[31:0]} + {1'b0, line_rate};
    line_phase <= next_phase;
    requests_due += longint'(next_phase[32]);
    if (framer == FRAMER_WALK) begin
      framer_timer++;
      if (framer_timer == 17) begin
        framer_timer = 0;
        framer_random ^= framer_random << 13;
        framer_random ^= framer_random >> 17;
        framer_random ^= framer_random << 5;
        framer_late = framer_random[0];
      end
    end else begin
      framer_late = (framer == FRAMER_STUFF) && stuff_window[request_index];
    end
    send = requests_made < requests_due - longint'(framer_late);
    if (send) requests_made++;
    line_req <= send;
    line_req_sof <= send && request_index == 0;
    if (send) begin
      if (request_index == 0) begin
        line_req_mfas <= next_mfas;
        next_mfas <= (next_mfas == 8'd2) ? 8'd255 : next_mfas + 8'd1;
      end
      request_index <= (request_index == 1904) ? 0 : request_index + 1;
    end
  end

  // whether the request driven the given number of falling edges after this one is set
  function automatic bit request_ahead(int steps);
    logic [32:0] next_phase;
    next_phase = {1'b0, line_phase[31:0]};
    for (int i = 0; i < steps; i++) next_phase = {1'b0, next_phase[31:0]} + {1'b0, line_rate};
    return next_phase[32];
  endfunction

  // falling edges from this one to the one that drives the next request with line_req_sof
  function automatic int sof_steps();
    logic [32:0] next_phase;
    int index;
    next_phase = {1'b0, line_phase[31:0]};
    index = request_index;
    for (int step = 1; step < 4000; step++) begin
      next_phase = {1'b0, next_phase[31:0]} + {1'b0, line_rate};
      if (next_phase[32]) begin
        if (index == 0) return step;
        index = (index == 1904) ? 0 : index + 1;
      end
    end
    return -1;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  // ring master
  localparam logic [1:0] STATUS_SENT = 2'b00;
  localparam logic [1:0] STATUS_OK = 2'b01;
  localparam logic [1:0] STATUS_NOT_READY = 2'b10;
  localparam logic [1:0] STATUS_ERROR = 2'b11;
  localparam logic [1:0] READ = 2'b01;
  localparam logic [1:0] WRITE = 2'b10;
  localparam int NO_ERROR = -1;

  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TICK_PERIOD = 16'h0001;
  localparam logic [15:0] SECOND_COUNT = 16'h0010;
  localparam logic [15:0] COUNTER_SELECT = 16'h0020;
  localparam logic [15:0] COUNTER_LOW = 16'h0021;
  localparam logic [15:0] COUNTER_HIGH = 16'h0022;
  localparam logic [15:0] PORT_ID = 16'h0000;
  localparam logic [15:0] GEN_CTRL = 16'h0001;
  localparam logic [15:0] AMP_CTRL = 16'h0002;
  localparam logic [15:0] PORT_STATUS = 16'h0010;
  localparam logic [15:0] CHANNEL_SELECT = 16'h0020;
  localparam logic [15:0] CHANNEL_STATUS = 16'h0021;

  logic [63:0] out_queue [$];
  logic [7:0] out_frame [8];
  int out_byte = 8;
  bit ring_busy = 0;

  function automatic logic [5:0] crc6(logic [7:0] frame [8]);
    logic [5:0] crc;
    logic feedback;
    crc = 0;
    for (int i = 0; i < 7; i++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = crc[5] ^ frame[i][b];
        crc = {crc[4:0], 1'b0} ^ (feedback ? 6'b000011 : 6'b000000);
      end
    end
    return crc;
  endfunction

  always @(posedge ring_clk) begin
    if (cycle > 20 && ring_domain_reset && (ring_out_sync || ring_out_data != 0)) fail("ring output active during ring reset");
    if (ring_out_sync) out_byte = 0;
    if (out_byte < 8) begin
      out_frame[out_byte] = ring_out_data;
      out_byte++;
      if (out_byte == 8) out_queue.push_back({out_frame[0], out_frame[1], out_frame[2], out_frame[3], out_frame[4], out_frame[5], out_frame[6], out_frame[7]});
    end
  end

  function automatic void build_frame(int hop, logic [1:0] operation, logic [15:0] address, logic [31:0] write_data,
                                      int error_byte, output logic [7:0] frame [8]);
    frame[0] = {4'(hop), operation, 2'b00};
    frame[1] = address[15:8];
    frame[2] = address[7:0];
    frame[3] = write_data[31:24];
    frame[4] = write_data[23:16];
    frame[5] = write_data[15:8];
    frame[6] = write_data[7:0];
    frame[7] = {2'b00, crc6(frame)};
    // a transmission error in one byte, after the check was computed
    if (error_byte == 0) frame[0][0] = 1'b1;
    else if (error_byte > 0) frame[error_byte] = frame[error_byte] ^ (8'h01 << (error_byte % 6));
  endfunction

  task automatic send_frame(logic [7:0] frame [8]);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_sync = (i == 0);
      ring_in_data = frame[i];
    end
  endtask

  task automatic take_frame(int hop, logic [7:0] sent [8], int error_byte, output logic [1:0] status, output logic [31:0] read_data);
    logic [63:0] word;
    logic [7:0] frame [8];
    int waited;
    waited = 0;
    while (out_queue.size() == 0 && waited < 30) begin
      @(negedge ring_clk);
      waited++;
    end
    if (out_queue.size() == 0) begin
      fail($sformatf("ring frame to hop %0d address %h did not come out", hop, {sent[1], sent[2]}));
      status = STATUS_SENT;
      read_data = 0;
      return;
    end
    word = out_queue.pop_front();
    for (int i = 0; i < 8; i++) frame[i] = word[63 - 8 * i -: 8];
    status = frame[7][7:6];
    read_data = {frame[3], frame[4], frame[5], frame[6]};
    if (frame[0] != {sent[0][7:4] - 4'd5, sent[0][3:0]}) fail($sformatf("ring byte 0 out %h, sent %h", frame[0], sent[0]));
    if (frame[1] != sent[1] || frame[2] != sent[2]) fail("ring address changed");
    if (error_byte == NO_ERROR && crc6(frame) != frame[7][5:0]) fail($sformatf("ring check wrong at ring_out, hop %0d", hop));
    if (error_byte != NO_ERROR && crc6(frame) == frame[7][5:0]) fail($sformatf("ring error in byte %0d to hop %0d was cleared", error_byte, hop));
  endtask

  task automatic ring_lock();
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1;
  endtask

  task automatic ring_access(input int hop, input logic [1:0] operation, input logic [15:0] address,
                             input logic [31:0] write_data, input int error_byte,
                             output logic [1:0] status, output logic [31:0] read_data);
    logic [7:0] frame [8];
    ring_lock();
    out_queue.delete();
    build_frame(hop, operation, address, write_data, error_byte, frame);
    send_frame(frame);
    @(negedge ring_clk);
    ring_in_sync = 0;
    ring_in_data = 0;
    take_frame(hop, frame, error_byte, status, read_data);
    ring_busy = 0;
  endtask

  task automatic expect_read(int hop, logic [15:0] address, logic [1:0] want_status, logic [31:0] want_data);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(hop, READ, address, 0, NO_ERROR, status, value);
    if (status != want_status) fail($sformatf("read hop %0d address %h: status %b, expected %b", hop, address, status, want_status));
    else if (status == STATUS_OK && value != want_data) fail($sformatf("read hop %0d address %h: %h, expected %h", hop, address, value, want_data));
    else if (status == STATUS_NOT_READY && value != 0) fail($sformatf("not-ready read hop %0d address %h returned data %h", hop, address, value));
  endtask

  task automatic expect_write(int hop, logic [15:0] address, logic [31:0] value, logic [1:0] want_status);
    logic [1:0] status;
    logic [31:0] ignored;
    ring_access(hop, WRITE, address, value, NO_ERROR, status, ignored);
    if (status != want_status) fail($sformatf("write hop %0d address %h: status %b, expected %b", hop, address, status, want_status));
  endtask

  task automatic read_value(int hop, logic [15:0] address, output logic [1:0] status, output logic [31:0] value);
    ring_access(hop, READ, address, 0, NO_ERROR, status, value);
  endtask

  // two-step read with polling
  task automatic two_step(int hop, logic [15:0] select_address, logic [31:0] select, logic [15:0] result_address, output logic [31:0] value);
    logic [1:0] status;
    expect_write(hop, select_address, select, STATUS_OK);
    status = STATUS_NOT_READY;
    // the result is due 64 core and 8 ring cycles after the commit, before the second read arrives
    for (int tries = 0; tries < 2 && status == STATUS_NOT_READY; tries++) begin
      read_value(hop, result_address, status, value);
      if (status == STATUS_NOT_READY && value != 0) fail($sformatf("not-ready result at hop %0d returned data %h", hop, value));
    end
    if (status != STATUS_OK) fail($sformatf("two-step read hop %0d address %h: status %b", hop, result_address, status));
  endtask

  task automatic counter_word(int port, int channel, bit bank, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] status;
    two_step(0, COUNTER_SELECT, {19'd0, bank, 2'b00, 2'(port), 8'(channel)}, COUNTER_LOW, low);
    read_value(0, COUNTER_HIGH, status, high);
    if (status != STATUS_OK) fail("COUNTER_HIGH not ready after COUNTER_LOW");
    word = {high, low};
    if (word[63:49] != 0) fail($sformatf("port %0d channel %0d: counter bits 63:49 are %h", port, channel, word[63:49]));
  endtask

  // Long waits sleep instead of waking at every edge, which costs simulation time.
  task automatic core_cycles(int count);
    if (count > 2) #((count - 1.25) * core_period);
    @(negedge core_clk);
  endtask

  task automatic start_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    core_cycles(40);
    ring_rst_n = 1;
    core_cycles(20);
    core_rst_n = 1;
    core_cycles(400);
    strict = 1;
    stop = '{0, 0, 0, 0};
  endtask

  // watchdog
  initial begin
    longint limit = 2500000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle >= limit);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  function automatic int source_frame(int p);
    case (p)
      0: return g_port[0].u_source.frame_number;
      1: return g_port[1].u_source.frame_number;
      2: return g_port[2].u_source.frame_number;
      default: return g_port[3].u_source.frame_number;
    endcase
  endfunction

  function automatic int check_locks(int p);
    case (p)
      0: return g_port[0].u_check.locks;
      1: return g_port[1].u_check.locks;
      2: return g_port[2].u_check.locks;
      default: return g_port[3].u_check.locks;
    endcase
  endfunction

  function automatic int scenario_of(int p, int channel);
    return (channel + channel / 8 + p) % 8;
  endfunction

  task automatic wait_frame(int p, int frame);
    while (source_frame(p) < frame) core_cycles(64);
  endtask

  // Every channel starts in LOP after a core reset and at each return to frame, so PORT_STATUS
  // counts all 256 in AIS or LOP until the first of them leave it, two frames later.
  function automatic void check_restart_count(int p, logic [31:0] value, string when);
    if (value[31:16] != 16'd256)
      fail($sformatf("port %0d PORT_STATUS %h %s: %0d channels in AIS or LOP, all 256 in LOP expected", p, value, when, value[31:16]));
  endfunction

  // In frame and locked: the first written frame is the one whose output the checker locks to
  // after PORT_STATUS shows in frame.
  task automatic wait_locked();
    logic [1:0] status;
    logic [31:0] value;
    int locks_before [4];
    bit pending [4];
    for (int p = 0; p < 4; p++) pending[p] = 1;
    while (pending[0] || pending[1] || pending[2] || pending[3]) begin
      for (int p = 0; p < 4; p++) begin
        if (pending[p]) begin
          read_value(p + 1, PORT_STATUS, status, value);
          if (status == STATUS_OK && value[0]) begin
            pending[p] = 0;
            locks_before[p] = check_locks(p);
            check_restart_count(p, value, "as the port goes in frame after the core reset");
          end
        end
      end
      if (cycle > 600000) begin
        fail("ports not in frame after 600,000 cycles");
        return;
      end
    end
    for (int p = 0; p < 4; p++) pending[p] = 1;
    while (pending[0] || pending[1] || pending[2] || pending[3]) begin
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) begin
        if (pending[p] && check_locks(p) > locks_before[p]) begin
          pending[p] = 0;
          base_frame[p] = source_frame(p);
          $display("port %0d: in frame, first written frame %0d from cycle %0d", p, base_frame[p], cycle);
        end
      end
      if (cycle > 900000) begin
        fail("outgoing frames not locked to the incoming ones after 900,000 cycles");
        return;
      end
    end
  endtask

  task automatic print_cycles();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Counter seconds. TICK_PERIOD is set a little longer than a frame, so a defect that lasts a whole
  // second has a record in it. Ticks are found by polling SECOND_COUNT, each within one poll.
  localparam int TICK_CYCLES = 131072;
  localparam int FRAME_CYCLES = 125003;
  localparam int RECORD_WINDOW = 3000;
  localparam int SAMPLES = 16;

  int sampled [3][SAMPLES];
  int sample_count [3];
  int sum_increments [3][SAMPLES];
  int sum_decrements [3][SAMPLES];
  int sum_ndf [3][SAMPLES];
  int defect_seconds [3][SAMPLES];
  longint tick_low [64];
  longint tick_high [64];
  int ticks = 0;
  bit counting = 0;
  bit counting_done = 0;
  longint stop_start = -1;
  longint stop_end = -1;

  // framing loss of the framing port, and the incoming frame that brings it back in frame
  longint framing_lost = -1;
  int return_frame = -1;

  // In the workload run port 1 has its client stopped and port 3 its framing lost. Counter sample
  // sets 0 and 1 are ports 0 and 2, which stay in frame, and set 2 is port 1.
  localparam int STOPPED_PORT = 1;
  localparam int FRAMING_PORT = 3;

  // the workload's checks of the stopped port, and its framing loss, have ended
  bit stopped_done = 0;
  bit framing_done = 0;

  function automatic int sample_port(int set);
    case (set)
      0: return 0;
      1: return 2;
      default: return STOPPED_PORT;
    endcase
  endfunction

  function automatic void pick_samples();
    int per_kind [8];
    for (int p = 0; p < 2; p++) begin
      sample_count[p] = 0;
      for (int k = 0; k < 8; k++) per_kind[k] = 0;
      for (int c = 0; c < 256; c++) begin
        if (per_kind[scenario_of(sample_port(p), c)] < 2 && (c % 8) == (per_kind[scenario_of(sample_port(p), c)] * 5 + scenario_of(sample_port(p), c)) % 8) begin
          per_kind[scenario_of(sample_port(p), c)]++;
          sampled[p][sample_count[p]] = c;
          sample_count[p]++;
        end
      end
    end
    sample_count[2] = 2;
    sampled[2][0] = 0;
    sampled[2][1] = 131;
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < SAMPLES; i++) begin
        sum_increments[p][i] = 0;
        sum_decrements[p][i] = 0;
        sum_ndf[p][i] = 0;
        defect_seconds[p][i] = 0;
      end
    end
  endfunction

  function automatic int expected_state(int p, int channel, int frame);
    case (p)
      0: return g_port[0].u_source.expected_state(channel, frame);
      1: return g_port[1].u_source.expected_state(channel, frame);
      2: return g_port[2].u_source.expected_state(channel, frame);
      default: return g_port[3].u_source.expected_state(channel, frame);
    endcase
  endfunction

  // received events sent to a channel: 0 increments, 1 decrements, 2 NDF
  function automatic int events_sent(int p, int channel, int kind);
    case (p)
      0: return (kind == 0) ? g_port[0].u_source.expected_increments[channel] : (kind == 1) ? g_port[0].u_source.expected_decrements[channel] : g_port[0].u_source.expected_ndf[channel];
      1: return (kind == 0) ? g_port[1].u_source.expected_increments[channel] : (kind == 1) ? g_port[1].u_source.expected_decrements[channel] : g_port[1].u_source.expected_ndf[channel];
      2: return (kind == 0) ? g_port[2].u_source.expected_increments[channel] : (kind == 1) ? g_port[2].u_source.expected_decrements[channel] : g_port[2].u_source.expected_ndf[channel];
      default: return (kind == 0) ? g_port[3].u_source.expected_increments[channel] : (kind == 1) ? g_port[3].u_source.expected_decrements[channel] : g_port[3].u_source.expected_ndf[channel];
    endcase
  endfunction

  // outgoing adjustments up to a frame, expected and seen
  function automatic int adjusts_expected(int p, int channel, int frame, bit increment);
    case (p)
      0: return g_port[0].u_source.expected_out_adjust(channel, frame, increment);
      1: return g_port[1].u_source.expected_out_adjust(channel, frame, increment);
      2: return g_port[2].u_source.expected_out_adjust(channel, frame, increment);
      default: return g_port[3].u_source.expected_out_adjust(channel, frame, increment);
    endcase
  endfunction

  function automatic int adjusts_seen(int p, int channel, bit increment);
    case (p)
      0: return increment ? g_port[0].u_check.increment_count[channel] : g_port[0].u_check.decrement_count[channel];
      1: return increment ? g_port[1].u_check.increment_count[channel] : g_port[1].u_check.decrement_count[channel];
      2: return increment ? g_port[2].u_check.increment_count[channel] : g_port[2].u_check.decrement_count[channel];
      default: return increment ? g_port[3].u_check.increment_count[channel] : g_port[3].u_check.decrement_count[channel];
    endcase
  endfunction

  function automatic int ndfs_seen(int p, int channel);
    case (p)
      0: return g_port[0].u_check.ndf_count[channel];
      1: return g_port[1].u_check.ndf_count[channel];
      2: return g_port[2].u_check.ndf_count[channel];
      default: return g_port[3].u_check.ndf_count[channel];
    endcase
  endfunction

  function automatic int ndfs_expected(int p, int channel, int frame);
    case (p)
      0: return g_port[0].u_source.expected_out_ndf(channel, frame);
      1: return g_port[1].u_source.expected_out_ndf(channel, frame);
      2: return g_port[2].u_source.expected_out_ndf(channel, frame);
      default: return g_port[3].u_source.expected_out_ndf(channel, frame);
    endcase
  endfunction

  function automatic bit double_ndf(int p, int channel);
    case (p)
      0: return g_port[0].u_source.double_ndf(channel);
      1: return g_port[1].u_source.double_ndf(channel);
      2: return g_port[2].u_source.double_ndf(channel);
      default: return g_port[3].u_source.double_ndf(channel);
    endcase
  endfunction

  // outgoing pointer word of a frame, expected and last seen
  function automatic logic [15:0] word_expected(int p, int channel, int frame);
    case (p)
      0: return g_port[0].u_source.double_ndf_word(channel, frame);
      1: return g_port[1].u_source.double_ndf_word(channel, frame);
      2: return g_port[2].u_source.double_ndf_word(channel, frame);
      default: return g_port[3].u_source.double_ndf_word(channel, frame);
    endcase
  endfunction

  function automatic logic [15:0] word_seen(int p, int channel);
    case (p)
      0: return g_port[0].u_check.last_word[channel];
      1: return g_port[1].u_check.last_word[channel];
      2: return g_port[2].u_check.last_word[channel];
      default: return g_port[3].u_check.last_word[channel];
    endcase
  endfunction

  function automatic string events_of(int p, int channel);
    case (p)
      0: return g_port[0].u_source.event_text(channel);
      1: return g_port[1].u_source.event_text(channel);
      2: return g_port[2].u_source.event_text(channel);
      default: return g_port[3].u_source.event_text(channel);
    endcase
  endfunction

  function automatic int frame_moves(int p);
    case (p)
      0: return g_port[0].u_check.moves;
      1: return g_port[1].u_check.moves;
      2: return g_port[2].u_check.moves;
      default: return g_port[3].u_check.moves;
    endcase
  endfunction

  function automatic longint h3_cycle(int p, int frame);
    if (frame < 0 || frame >= 64) return 0;
    case (p)
      0: return g_port[0].u_source.h3_cycle[frame];
      1: return g_port[1].u_source.h3_cycle[frame];
      2: return g_port[2].u_source.h3_cycle[frame];
      default: return g_port[3].u_source.h3_cycle[frame];
    endcase
  endfunction

  // whether a defect record must or may fall between two ticks, each known within bounds
  task automatic defect_expectation(int p, int channel, longint start_low, longint start_high, longint end_low, longint end_high,
                                    output bit must, output bit may);
    longint first;
    must = 0;
    may = 0;
    if (p == STOPPED_PORT) begin
      must = stop_start >= 0 && start_low > stop_start + 4000 && (stop_end < 0 || end_high < stop_end);
      may = 1;
      return;
    end
    // out of frame until the first written frame, with records at times the bench does not know
    first = h3_cycle(p, base_frame[p]);
    if (first == 0 || start_low < first + RECORD_WINDOW) may = 1;
    for (int f = base_frame[p]; f < 64 && h3_cycle(p, f) > 0; f++) begin
      if (expected_state(p, channel, f) > 0) begin
        if (h3_cycle(p, f) + RECORD_WINDOW > start_low && h3_cycle(p, f) < end_high) may = 1;
        if (h3_cycle(p, f) > start_high && h3_cycle(p, f) + RECORD_WINDOW < end_low) must = 1;
      end
    end
  endtask

  // the second between tick k - 1 and tick k, from the completed bank
  task automatic check_second(int k);
    logic [63:0] word;
    bit must;
    bit may;
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < sample_count[p]; i++) begin
        counter_word(sample_port(p), sampled[p][i], 0, word);
        sum_increments[p][i] += int'(word[15:0]);
        sum_decrements[p][i] += int'(word[31:16]);
        sum_ndf[p][i] += int'(word[47:32]);
        defect_seconds[p][i] += int'(word[48]);
        defect_expectation(sample_port(p), sampled[p][i], tick_low[k - 1], tick_high[k - 1], tick_low[k], tick_high[k], must, may);
        if (must && !word[48]) fail($sformatf("port %0d channel %0d: no defect second in second %0d", sample_port(p), sampled[p][i], k - 1));
        if (!may && word[48]) fail($sformatf("port %0d channel %0d: defect second %0d without a defect", sample_port(p), sampled[p][i], k - 1));
      end
    end

    // the running bank reads as zero from the tick on
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < sample_count[p]; i++) begin
        defect_expectation(sample_port(p), sampled[p][i], tick_low[k], tick_low[k], cycle + 600, cycle + 600, must, may);
        if (!may) begin
          counter_word(sample_port(p), sampled[p][i], 1, word);
          if (word != 0) fail($sformatf("port %0d channel %0d: running bank reads %h after the tick", sample_port(p), sampled[p][i], word));
        end
      end
    end
  endtask

  task automatic count_seconds();
    logic [1:0] status;
    logic [31:0] last;
    logic [31:0] now;
    longint poll_start;
    longint previous_start;
    tick_low[0] = 0;
    tick_high[0] = 0;
    read_value(0, SECOND_COUNT, status, last);
    previous_start = cycle;
    while (counting) begin
      poll_start = cycle;
      read_value(0, SECOND_COUNT, status, now);
      if (status != STATUS_OK) fail($sformatf("SECOND_COUNT status %b", status));
      if (status == STATUS_OK && now != last) begin
        if (now != last + 1) fail($sformatf("SECOND_COUNT went from %0d to %0d within one poll", last, now));
        ticks++;
        tick_low[ticks] = previous_start;
        tick_high[ticks] = cycle;
        last = now;
        check_second(ticks);
      end
      previous_start = poll_start;
      core_cycles(200);
    end

    // the running second, read while no tick comes
    forever begin
      logic [63:0] word;
      logic [31:0] after;
      int running_increments [3][SAMPLES];
      int running_decrements [3][SAMPLES];
      int running_ndf [3][SAMPLES];
      poll_start = cycle;
      read_value(0, SECOND_COUNT, status, now);
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < sample_count[p]; i++) begin
          counter_word(sample_port(p), sampled[p][i], 1, word);
          running_increments[p][i] = int'(word[15:0]);
          running_decrements[p][i] = int'(word[31:16]);
          running_ndf[p][i] = int'(word[47:32]);
        end
      end
      read_value(0, SECOND_COUNT, status, after);
      if (after == now && now == last) begin
        for (int p = 0; p < 3; p++) begin
          for (int i = 0; i < sample_count[p]; i++) begin
            sum_increments[p][i] += running_increments[p][i];
            sum_decrements[p][i] += running_decrements[p][i];
            sum_ndf[p][i] += running_ndf[p][i];
          end
        end
        break;
      end
      ticks++;
      tick_low[ticks] = poll_start;
      tick_high[ticks] = cycle;
      last = after;
      check_second(ticks);
    end
    counting_done = 1;
  endtask

  // Channels in AIS or LOP in PORT_STATUS after the write-back of a frame, against the states that
  // the source's scenario gives every channel then. The count holds until the next frame's
  // write-back, so a read that returns after the source has sent that frame's H3 bytes is too late.
  task automatic check_defect_count(int p, int frame);
    logic [1:0] status;
    logic [31:0] value;
    int expected;
    while (h3_cycle(p, frame) == 0 || cycle < h3_cycle(p, frame) + 2000) core_cycles(500);
    expected = 0;
    for (int c = 0; c < 256; c++) expected += int'(expected_state(p, c, frame) > 0);
    read_value(p + 1, PORT_STATUS, status, value);
    if (h3_cycle(p, frame + 1) != 0)
      fail($sformatf("port %0d: PORT_STATUS read after the write-back of frame %0d, too late for the count of frame %0d", p, frame + 1, frame));
    else if (status != STATUS_OK || !value[0])
      fail($sformatf("port %0d PORT_STATUS %b %h after the write-back of frame %0d, in frame expected", p, status, value, frame));
    else if (int'(value[31:16]) != expected)
      fail($sformatf("port %0d PORT_STATUS %h: %0d channels in AIS or LOP after the write-back of frame %0d, %0d expected",
                     p, value, value[31:16], frame, expected));
    else
      $display("port %0d: %0d channels in AIS or LOP after the write-back of frame %0d", p, expected, frame);
  endtask

  // last frame, counted from the first written one, whose pointers check_port_events checks on each
  // port
  int events_until [4] = '{1000, 1000, 1000, 1000};
  localparam int FOLLOW_CHECKED = 3;

  // channels of a port whose VC-4 bytes the source marks: 8 decided-event and 4 double-NDF channels
  localparam int FOLLOWED_CHANNELS = 12;

  // Outgoing NDF-enabled pointers and adjustments of one port's channels with upstream adjustments or
  // NDFs (kinds 1, 2, 3 and 6), after the pointers of every frame from the restart, two frames after
  // the first written one, to the given one or the port's events_until. A frame's pointers have left
  // RECORD_WINDOW cycles after its incoming H3 bytes, well before the next frame starts. This catches
  // an upstream NDF or adjustment that the interpreter refuses, and an outgoing one a frame late.
  // The double-NDF channels also have every pointer word checked, so an NDF at the offset of the
  // first of two J1 moves is caught in its own frame.
  task automatic check_port_events(int p, int last);
    bit failed [256];
    int channels;
    int doubles;
    if (events_until[p] < last) last = events_until[p];
    for (int c = 0; c < 256; c++) failed[c] = 0;
    for (int relative = 2; relative <= last; relative++) begin
      while (h3_cycle(p, base_frame[p] + relative) == 0 || cycle < h3_cycle(p, base_frame[p] + relative) + RECORD_WINDOW)
        core_cycles(500);
      if (frame_moves(p) > 0) continue;
      for (int c = 0; c < 256; c++) begin
        int increments;
        int decrements;
        int ndfs;
        int want_increments;
        int want_decrements;
        int want_ndfs;
        if (!(scenario_of(p, c) inside {1, 2, 3, 6}) || failed[c]) continue;
        if (double_ndf(p, c)) begin
          logic [15:0] word;
          logic [15:0] want;
          word = word_seen(p, c);
          want = word_expected(p, c, base_frame[p] + relative);
          if (word != want) begin
            failed[c] = 1;
            fail($sformatf("port %0d channel %0d: pointer %h (NDF %b, offset %0d) sent in frame %0d, %h (NDF %b, offset %0d) expected after the upstream %s",
                           p, c, word, word[15:12], word[9:0], base_frame[p] + relative, want, want[15:12], want[9:0], events_of(p, c)));
            continue;
          end
        end
        increments = adjusts_seen(p, c, 1);
        decrements = adjusts_seen(p, c, 0);
        ndfs = ndfs_seen(p, c);
        want_increments = adjusts_expected(p, c, base_frame[p] + relative, 1);
        want_decrements = adjusts_expected(p, c, base_frame[p] + relative, 0);
        want_ndfs = ndfs_expected(p, c, base_frame[p] + relative);
        if (increments != want_increments || decrements != want_decrements || ndfs != want_ndfs) begin
          failed[c] = 1;
          fail($sformatf("port %0d channel %0d: %0d increments, %0d decrements and %0d NDF-enabled pointers sent up to frame %0d, %0d, %0d and %0d expected after the upstream %s",
                         p, c, increments, decrements, ndfs, base_frame[p] + relative, want_increments, want_decrements, want_ndfs, events_of(p, c)));
        end
      end
    end
    channels = 0;
    for (int c = 0; c < 256; c++) channels += int'(scenario_of(p, c) inside {1, 2, 3, 6} && !failed[c]);
    $display("port %0d: outgoing NDFs and adjustments in their frames up to frame %0d on %0d of 128 channels with upstream events",
             p, base_frame[p] + last, channels);
    doubles = 0;
    for (int c = 0; c < 256; c++) doubles += int'(double_ndf(p, c));
    if (doubles > 0) begin
      channels = 0;
      for (int c = 0; c < 256; c++) channels += int'(double_ndf(p, c) && !failed[c]);
      $display("port %0d: pointer words as expected in every frame up to frame %0d on %0d of %0d double-NDF channels", p, base_frame[p] + last, channels, doubles);
    end
  endtask

  // every port but the skipped one, each at its own pace
  task automatic check_event_frames(int last, int skipped);
    fork
      if (skipped != 0) check_port_events(0, last);
      if (skipped != 1) check_port_events(1, last);
      if (skipped != 2) check_port_events(2, last);
      if (skipped != 3) check_port_events(3, last);
    join
  endtask

  // port status at a known frame: the path AIS channels are in AIS
  task automatic check_channels();
    logic [1:0] status;
    logic [31:0] value;
    wait_frame(0, base_frame[0] + 6);
    core_cycles(15000);
    read_value(1, PORT_STATUS, status, value);
    if (status != STATUS_OK || value[1:0] != 2'b01 || value[31:16] != 16'd32 || value[9:8] == 2'b10)
      fail($sformatf("port 0 PORT_STATUS %b %h, in frame with 32 channels in AIS expected", status, value));
    for (int c = 0; c < 16; c++) begin
      int want_pointer;
      int want_state;
      want_pointer = g_port[0].u_source.pointer[c];
      want_state = expected_state(0, c, base_frame[0] + 6);
      two_step(1, CHANNEL_SELECT, c, CHANNEL_STATUS, value);
      if (value[11:10] != 2'(want_state)) fail($sformatf("port 0 channel %0d: state %0d, expected %0d", c, value[11:10], want_state));
      if (want_state == 0 && scenario_of(0, c) != 7 && value[9:0] != 10'(want_pointer)) fail($sformatf("port 0 channel %0d: received pointer %0d, expected %0d", c, value[9:0], want_pointer));
      if (scenario_of(0, c) == 0 && g_port[0].u_check.out_pointer[c] >= 0 && value[25:16] != 10'(g_port[0].u_check.out_pointer[c]))
        fail($sformatf("port 0 channel %0d: generated pointer %0d, %0d sent", c, value[25:16], g_port[0].u_check.out_pointer[c]));
    end

    // a select write that follows a pending one replaces it: channel 4 is in AIS, channel 0 is not
    begin
      logic [7:0] first [8];
      logic [7:0] second [8];
      logic [1:0] second_status;
      ring_lock();
      out_queue.delete();
      build_frame(1, WRITE, CHANNEL_SELECT, 32'd4, NO_ERROR, first);
      build_frame(1, WRITE, CHANNEL_SELECT, 32'd0, NO_ERROR, second);
      send_frame(first);
      send_frame(second);
      @(negedge ring_clk);
      ring_in_sync = 0;
      ring_in_data = 0;
      take_frame(1, first, NO_ERROR, status, value);
      take_frame(1, second, NO_ERROR, second_status, value);
      ring_busy = 0;
      if (status != STATUS_OK || second_status != STATUS_OK) fail("back-to-back CHANNEL_SELECT writes not ok");
      status = STATUS_NOT_READY;
      for (int tries = 0; tries < 2 && status == STATUS_NOT_READY; tries++) read_value(1, CHANNEL_STATUS, status, value);
      if (status != STATUS_OK || value[11:10] != 2'd0 || value[9:0] != 10'(g_port[0].u_source.pointer[0]))
        fail($sformatf("CHANNEL_STATUS %h status %b after a replaced select, channel 0 expected", value, status));
    end
  endtask

  // A client that stops for 60,000 cycles early in the run: timeout, free run with AU-AIS, and its
  // return. The source stands still meanwhile, so its frames fall behind those of the other ports.
  task automatic client_stop(int p);
    logic [1:0] status;
    logic [31:0] value;
    int locks_before;
    core_cycles(5000);
    states_checked[p] = 0;
    relock_allowed[p] = 1;
    stop[p] = 1;
    stop_start = cycle;
    core_cycles(2000);
    free_run[p] = 1;
    read_value(p + 1, PORT_STATUS, status, value);
    if (status != STATUS_OK || value[1:0] != 2'b10) fail($sformatf("port %0d PORT_STATUS %b %h with the client stopped", p, status, value));
    core_cycles(58000);
    free_run[p] = 0;
    stop[p] = 0;
    stop_end = cycle;
    locks_before = check_locks(p);
    // in frame after the next two framing patterns, which come within two frames
    do begin
      core_cycles(2000);
      read_value(p + 1, PORT_STATUS, status, value);
    end while (!(status == STATUS_OK && value[1:0] == 2'b01) && cycle < stop_end + 400000);
    if (!(status == STATUS_OK && value[1:0] == 2'b01)) fail($sformatf("port %0d not in frame after the client returned", p));
    else if (cycle > stop_end + 2 * FRAME_CYCLES + 5000) fail($sformatf("port %0d in frame %0d cycles after the client returned", p, cycle - stop_end));
    else check_restart_count(p, value, "as the port goes in frame after the client returned");

    // the read side locks to the incoming frame within 400 words and stays there
    core_cycles(5000);
    relock_allowed[p] = 0;
    if (check_locks(p) == locks_before) fail($sformatf("port %0d: no outgoing frame found within 5,000 cycles of the return to frame", p));
  endtask

  // forced AU-AIS, then framing lost for four frames from frame `broken` on and found again
  task automatic framing_loss(int p, int broken);
    expect_write(p + 1, GEN_CTRL, 32'h0000_0100, STATUS_OK);
    core_cycles(200);
    force_ais[p] = 1;
    expect_read(p + 1, GEN_CTRL, STATUS_OK, 32'h0000_0100);
    core_cycles(90000);
    force_ais[p] = 0;
    expect_write(p + 1, GEN_CTRL, 32'h0, STATUS_OK);
    wait_frame(p, broken);
    states_checked[p] = 0;
    corrupt[p] = 1;
    // The fourth broken pattern takes the port out of frame just after frame broken + 3 starts, so
    // the checker expects AU-AIS from that start on.
    wait_frame(p, broken + 3);
    free_run[p] = 1;
    core_cycles(5000);
    framing_lost = cycle;
    $display("port %0d: out of frame after the broken framing patterns of frames %0d to %0d, by cycle %0d", p, broken, broken + 3, cycle);
    wait_frame(p, broken + 4);
    corrupt[p] = 0;
    core_cycles(60000);

    // In frame at the confirming pattern, which opens frame broken + 5. The client kept its rate
    // while the framing was lost, so the read side locks again on its free-running frame's own
    // position. The outgoing frame must not move, neither as the port goes out of frame nor as it
    // locks again, and B1 and B2 are checked all the way through.
    wait_frame(p, broken + 5);
    free_run[p] = 0;
    return_frame = broken + 5;
    $display("port %0d: framing pattern back at its place, in frame from cycle %0d", p, cycle);
    fork
      core_cycles(5000);
      check_return_count(p);
    join
  endtask

  // PORT_STATUS from the confirming framing pattern on, well before the frame's write-back
  task automatic check_return_count(int p);
    logic [1:0] status;
    logic [31:0] value;
    longint start;
    start = cycle;
    do read_value(p + 1, PORT_STATUS, status, value);
    while (!(status == STATUS_OK && value[0]) && cycle < start + 4000);
    if (!(status == STATUS_OK && value[0])) fail($sformatf("port %0d PORT_STATUS %b %h 4,000 cycles after the confirming framing pattern", p, status, value));
    else check_restart_count(p, value, "as the port goes in frame after the framing loss");
  endtask

  task automatic workload();
    longint start_cycle;
    longint first_words [4];
    longint first_line [4];
    int frames;
    bit whole_run;
    int framing_break;
    pick_samples();
    // The framing port's forced AU-AIS falls on the decided-event frames, so it keeps the plain sequences
    decided_events = '{1, 1, 1, 0};
    expect_write(0, TICK_PERIOD, TICK_CYCLES, STATUS_OK);
    for (int p = 0; p < 4; p++) begin
      payload_type_other[p] = payload_type[p];
      payload_type[p] = 8'h20 + 8'(p);
      expect_write(p + 1, AMP_CTRL, 32'h20 + p, STATUS_OK);
    end
    core_cycles(200);
    for (int p = 0; p < 4; p++) payload_type_other[p] = payload_type[p];
    counting = 1;
    fork
      count_seconds();
    join_none
    wait_locked();
    for (int p = 0; p < 4; p++) relock_allowed[p] = 0;

    // The last rules (LOP and the second adjustments) show in the pointers of frame base + 10, and
    // pointers leave about 42,300 cycles after a frame starts.
    frames = 11;
    void'($value$plusargs("frames=%d", frames));
    whole_run = frames >= 11;

    // Port 3 gets forced AU-AIS three frames before its framing patterns break, and is checked up to
    // two frames after they break, the last before it goes out of frame. In a whole run they break
    // from base + 6 on, so its forced AU-AIS falls between its restart NDF and its first generated
    // adjustment, and its channels with an NDF to offset 781 or 782 take the NDF two frames early, in
    // base + 3, so that the adjustment one spacing after the outgoing NDF goes out in base + 8. A
    // shorter run breaks them from base + 4 on, so that it can end with port 3 out of frame.
    framing_break = whole_run ? 6 : 4;
    end_advance[FRAMING_PORT] = 2;
    events_until[FRAMING_PORT] = framing_break + 2;

    fork
      check_fill(3);
      check_channels();
      check_event_frames(frames - 1, STOPPED_PORT);

      // Port 1's channels restart in LOP as it comes back in frame after its client stopped, so its
      // scenario starts again from the first frame written after that, two frames after the others'.
      // A whole run checks it up to its own base + 10 and a shorter one up to the others' last frame.
      begin
        int old_base;
        old_base = base_frame[STOPPED_PORT];
        client_stop(STOPPED_PORT);
        base_frame[STOPPED_PORT] = source_frame(STOPPED_PORT);
        states_checked[STOPPED_PORT] = 1;
        $display("port %0d: scenario again from frame %0d, the first written after the return to frame", STOPPED_PORT, base_frame[STOPPED_PORT]);
        events_until[STOPPED_PORT] = whole_run ? frames - 1 : frames - 1 - (base_frame[STOPPED_PORT] - old_base);
        fork
          check_port_events(STOPPED_PORT, frames - 1);
          begin
            int count_frames [3] = '{2, 5, 10};
            foreach (count_frames[i]) begin
              if (count_frames[i] <= events_until[STOPPED_PORT]) check_defect_count(STOPPED_PORT, base_frame[STOPPED_PORT] + count_frames[i]);
            end
          end
        join
        stopped_done = 1;
      end

      begin
        wait_frame(FRAMING_PORT, base_frame[FRAMING_PORT] + framing_break - 3);
        framing_loss(FRAMING_PORT, base_frame[FRAMING_PORT] + framing_break);
        // until the NDF-enabled pointers after the return to frame have gone out
        while (h3_cycle(FRAMING_PORT, return_frame + 2) == 0) core_cycles(500);
        core_cycles(RECORD_WINDOW);
        framing_done = 1;
      end

      // defect counts on the other ports: none, path AIS, then LOP
      begin
        int count_frames [3] = '{2, 5, 10};
        foreach (count_frames[i]) begin
          if (count_frames[i] >= frames) continue;
          for (int p = 0; p < 4; p++) begin
            if (p != STOPPED_PORT && count_frames[i] <= events_until[p]) check_defect_count(p, base_frame[p] + count_frames[i]);
          end
        end
      end
      // throughput over two frames
      begin
        wait_frame(0, base_frame[0] + 2);
        start_cycle = cycle;
        for (int p = 0; p < 4; p++) begin
          first_words[p] = (p == 0) ? g_port[0].u_source.words_sent : (p == 1) ? g_port[1].u_source.words_sent : (p == 2) ? g_port[2].u_source.words_sent : g_port[3].u_source.words_sent;
          first_line[p] = (p == 0) ? g_port[0].u_check.words : (p == 1) ? g_port[1].u_check.words : (p == 2) ? g_port[2].u_check.words : g_port[3].u_check.words;
        end
        wait_frame(0, base_frame[0] + 4);
        begin
          real seconds;
          real stm_lowest;
          real opu_lowest;
          longint sent;
          longint answered;
          seconds = real'(cycle - start_cycle) * core_period * 1.0e-9;
          stm_lowest = 1.0e12;
          opu_lowest = 1.0e12;
          for (int p = 0; p < 4; p++) begin
            sent = ((p == 0) ? g_port[0].u_source.words_sent : (p == 1) ? g_port[1].u_source.words_sent : (p == 2) ? g_port[2].u_source.words_sent : g_port[3].u_source.words_sent) - first_words[p];
            answered = ((p == 0) ? g_port[0].u_check.words : (p == 1) ? g_port[1].u_check.words : (p == 2) ? g_port[2].u_check.words : g_port[3].u_check.words) - first_line[p];
            if (real'(sent) < stm_lowest) stm_lowest = real'(sent);
            if (real'(answered) < opu_lowest) opu_lowest = real'(answered);
          end
          $display("FIGURE stm256_mbps %0.1f", stm_lowest * 64.0 / seconds / 1.0e6);
          $display("FIGURE opu3_mbps %0.1f", opu_lowest * 64.0 / seconds / 1.0e6);
        end
      end
    join_none

    wait_frame(0, base_frame[0] + frames);
    wait_frame(2, base_frame[2] + frames);
    core_cycles(42300 + RECORD_WINDOW);
    // A whole run also waits for the framing port's NDF-enabled pointers after its return to frame.
    wait (stopped_done);
    if (whole_run) wait (framing_done);
    counting = 0;
    wait (counting_done);

    // received events counted, and outgoing adjustments that follow them
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < sample_count[p]; i++) begin
        int c;
        int port;
        c = sampled[p][i];
        port = sample_port(p);
        if (sum_increments[p][i] != events_sent(port, c, 0)) fail($sformatf("port %0d channel %0d: %0d increments counted, %0d sent", port, c, sum_increments[p][i], events_sent(port, c, 0)));
        if (sum_decrements[p][i] != events_sent(port, c, 1)) fail($sformatf("port %0d channel %0d: %0d decrements counted, %0d sent", port, c, sum_decrements[p][i], events_sent(port, c, 1)));
        if (sum_ndf[p][i] != events_sent(port, c, 2)) fail($sformatf("port %0d channel %0d: %0d NDF counted, %0d sent", port, c, sum_ndf[p][i], events_sent(port, c, 2)));
      end
    end
    begin
      int total_defect_seconds;
      total_defect_seconds = 0;
      for (int i = 0; i < sample_count[0]; i++) total_defect_seconds += defect_seconds[0][i];
      $display("counters: %0d seconds read, %0d defect seconds on %0d sampled channels of port 0", ticks, total_defect_seconds, sample_count[0]);
    end
    for (int i = 0; i < sample_count[2]; i++) begin
      if (defect_seconds[2][i] == 0) fail($sformatf("port %0d channel %0d: no defect second while the client stopped", STOPPED_PORT, sampled[2][i]));
    end
    // Generated adjustments on the ports checked up to the last frame. A port whose outgoing frame
    // moved has failed already and restarted its pointer checks. The run waits for the stopped
    // port's pointers only up to its own base + frames - 1.
    for (int p = 0; p < 4; p++) begin
      int last;
      bit partial;
      if (frames - 1 > events_until[p] || frame_moves(p) > 0) continue;
      last = base_frame[p] + frames - int'(p == STOPPED_PORT);
      // Pointers keep coming while the run waits for the other ports, and are counted to its end.
      // A frame whose pointers are still leaving may count either way.
      partial = 0;
      if (p != STOPPED_PORT) begin
        while (h3_cycle(p, last + 1) > 0 && cycle >= h3_cycle(p, last + 1) + RECORD_WINDOW) last++;
        partial = h3_cycle(p, last + 1) > 0 && cycle >= h3_cycle(p, last + 1);
      end
      for (int c = 0; c < 256; c++) begin
        int increments;
        int decrements;
        increments = adjusts_seen(p, c, 1);
        decrements = adjusts_seen(p, c, 0);
        if ((increments != adjusts_expected(p, c, last, 1) || decrements != adjusts_expected(p, c, last, 0)) &&
            !(partial && increments == adjusts_expected(p, c, last + 1, 1) && decrements == adjusts_expected(p, c, last + 1, 0)))
          fail($sformatf("port %0d channel %0d: %0d increments and %0d decrements generated up to frame %0d, %0d and %0d expected", p, c, increments, decrements,
                         last, adjusts_expected(p, c, last, 1), adjusts_expected(p, c, last, 0)));
      end
    end
    $display("VC-4 bytes followed in order to the end of the run on %0d, %0d and %0d of the %0d decided-event and double-NDF channels of ports 0, 1 and 2",
             g_port[0].u_check.followed_channels(), g_port[1].u_check.followed_channels(), g_port[2].u_check.followed_channels(), FOLLOWED_CHANNELS);
    for (int p = 0; p < 3; p++) begin
      int followed;
      // The follow starts at the J1 that the restart NDF of relative frame 2 points at, and the window
      // of that J1 ends in frame 3. A shorter run checks the stopped port only up to frame 2, and
      // ends before that window does, so the port's follow is not judged there.
      if (events_until[p] < FOLLOW_CHECKED) begin
        $display("port %0d: decided-event and double-NDF channels not judged, the run checks the port only up to frame %0d and the follow needs frame %0d",
                 p, events_until[p], FOLLOW_CHECKED);
        continue;
      end
      followed = (p == 0) ? g_port[0].u_check.followed_channels() : (p == 1) ? g_port[1].u_check.followed_channels() : g_port[2].u_check.followed_channels();
      if (followed != FOLLOWED_CHANNELS)
        fail($sformatf("port %0d: VC-4 bytes followed on %0d of %0d decided-event and double-NDF channels", p, followed, FOLLOWED_CHANNELS));
    end
    if (g_port[STOPPED_PORT].u_check.free_run_frames == 0) fail($sformatf("port %0d: no OPU3 frame checked out of frame", STOPPED_PORT));
    if (framing_lost >= 0 && g_port[FRAMING_PORT].u_check.free_run_frames == 0) fail($sformatf("port %0d: no OPU3 frame checked out of frame", FRAMING_PORT));

    // After the framing loss the framing port's channels restart in LOP at the return to frame. They
    // leave it on the third equal normal pointer, in the second frame after the confirming pattern,
    // with an NDF-enabled pointer. A run that ends before that pointer has left the port out of frame
    // or its channels in LOP, so its steady channels must still be sending AU-AIS.
    begin
      longint ndf_h3;
      bit ais_due;
      bit ndf_due;
      ndf_h3 = (return_frame >= 0) ? h3_cycle(FRAMING_PORT, return_frame + 2) : 0;
      ais_due = framing_lost >= 0 && ndf_h3 == 0;
      ndf_due = framing_lost < 0 || (ndf_h3 > 0 && cycle > ndf_h3 + RECORD_WINDOW);
      if (ais_due)
        $display("port %0d: out of frame from cycle %0d, and the run ends before the NDF-enabled pointers after the return to frame, so AU-AIS is checked",
                 FRAMING_PORT, framing_lost);
      for (int c = 0; c < 256; c++) begin
        bit sent_ais;
        bit sent_ndf;
        if (scenario_of(FRAMING_PORT, c) != 0) continue;
        sent_ais = g_port[FRAMING_PORT].u_check.need_ndf[c] && g_port[FRAMING_PORT].u_check.out_ais[c];
        sent_ndf = !g_port[FRAMING_PORT].u_check.need_ndf[c] && g_port[FRAMING_PORT].u_check.out_pointer[c] >= 0;
        if (ais_due && !sent_ais) fail($sformatf("port %0d channel %0d: no AU-AIS at the end of the run, after the framing loss", FRAMING_PORT, c));
        else if (ndf_due && !sent_ndf) fail($sformatf("port %0d channel %0d: no NDF-enabled pointer after the return to frame", FRAMING_PORT, c));
        else if (!sent_ais && !sent_ndf) fail($sformatf("port %0d channel %0d: neither AU-AIS nor an NDF-enabled pointer as the NDF falls due", FRAMING_PORT, c));
      end
    end
  endtask

  // register ring: registers, errors on every byte to every hop, two-step reads, core reset
  task automatic ring_test();
    logic [1:0] status;
    logic [31:0] value;
    logic [7:0] first [8];
    logic [7:0] second [8];
    logic [1:0] second_status;
    logic [31:0] second_value;

    expect_read(0, TOP_ID, STATUS_OK, 32'h534D0100);
    expect_read(0, TICK_PERIOD, STATUS_OK, 32'd1000000000);
    expect_read(0, COUNTER_LOW, STATUS_NOT_READY, 0);
    for (int hop = 1; hop <= 4; hop++) begin
      expect_read(hop, PORT_ID, STATUS_OK, 32'h534D0001);
      expect_read(hop, GEN_CTRL, STATUS_OK, 32'h0);
      expect_read(hop, AMP_CTRL, STATUS_OK, 32'h2);
      expect_read(hop, CHANNEL_STATUS, STATUS_NOT_READY, 0);
    end

    // writes and read-back
    expect_write(0, TICK_PERIOD, 32'd123456789, STATUS_OK);
    expect_read(0, TICK_PERIOD, STATUS_OK, 32'd123456789);
    for (int hop = 1; hop <= 4; hop++) begin
      expect_write(hop, GEN_CTRL, 32'hFFFF_FFFF, STATUS_OK);
      expect_read(hop, GEN_CTRL, STATUS_OK, 32'h0000_0100);
      expect_write(hop, GEN_CTRL, 32'h0, STATUS_OK);
      payload_type_other[hop - 1] = payload_type[hop - 1];
      payload_type[hop - 1] = 8'h40 + 8'(hop);
      expect_write(hop, AMP_CTRL, 32'h0000_0040 + hop, STATUS_OK);
      expect_read(hop, AMP_CTRL, STATUS_OK, 32'h40 + hop);
    end
    core_cycles(100);
    for (int p = 0; p < 4; p++) payload_type_other[p] = payload_type[p];

    // operation and address errors
    for (int hop = 0; hop <= 4; hop++) begin
      expect_write(hop, 16'h0000, 32'h1234, STATUS_ERROR);
      expect_read(hop, 16'h0005, STATUS_ERROR, 0);
      expect_write(hop, 16'h0010, 32'h1, STATUS_ERROR);
      ring_access(hop, 2'b11, 16'h0000, 0, NO_ERROR, status, value);
      if (status != STATUS_ERROR) fail($sformatf("reserved operation at hop %0d: status %b", hop, status));
      ring_access(hop, 2'b00, 16'h0000, 32'hA5A5A5A5, NO_ERROR, status, value);
      if (status != STATUS_SENT || value != 32'hA5A5A5A5) fail($sformatf("operation none at hop %0d changed the frame", hop));
    end

    // An error in any byte on any hop leaves the check wrong: the target refuses the write.
    for (int hop = 0; hop <= 4; hop++) begin
      for (int error_byte = 0; error_byte < 8; error_byte++) begin
        ring_access(hop, WRITE, hop == 0 ? TICK_PERIOD : AMP_CTRL, 32'h77, error_byte, status, value);
        if (status != STATUS_ERROR) fail($sformatf("error in byte %0d to hop %0d: status %b", error_byte, hop, status));
      end
    end
    expect_read(0, TICK_PERIOD, STATUS_OK, 32'd123456789);
    for (int hop = 1; hop <= 4; hop++) expect_read(hop, AMP_CTRL, STATUS_OK, 32'h40 + hop);

    // a frame cut short by a new sync is forwarded and not acted on
    ring_lock();
    out_queue.delete();
    build_frame(2, WRITE, AMP_CTRL, 32'h99, NO_ERROR, first);
    build_frame(2, READ, AMP_CTRL, 0, NO_ERROR, second);
    for (int i = 0; i < 5; i++) begin
      @(negedge ring_clk);
      ring_in_sync = (i == 0);
      ring_in_data = first[i];
    end
    send_frame(second);
    @(negedge ring_clk);
    ring_in_sync = 0;
    ring_in_data = 0;
    take_frame(2, second, NO_ERROR, second_status, second_value);
    ring_busy = 0;
    if (second_status != STATUS_OK || second_value != 32'h42) fail($sformatf("frame after a cut-short write: status %b value %h", second_status, second_value));

    // hop counts past the last segment are forwarded unchanged
    ring_access(9, READ, PORT_ID, 0, NO_ERROR, status, value);
    if (status != STATUS_SENT) fail("frame for no segment was answered");

    // early two-step reads: the result frame follows the select frame at once
    for (int hop = 0; hop <= 4; hop++) begin
      ring_lock();
      out_queue.delete();
      if (hop == 0) begin
        build_frame(0, WRITE, COUNTER_SELECT, 32'h0000_0105, NO_ERROR, first);
        build_frame(0, READ, COUNTER_LOW, 0, NO_ERROR, second);
      end else begin
        build_frame(hop, WRITE, CHANNEL_SELECT, 32'd7, NO_ERROR, first);
        build_frame(hop, READ, CHANNEL_STATUS, 0, NO_ERROR, second);
      end
      send_frame(first);
      send_frame(second);
      @(negedge ring_clk);
      ring_in_sync = 0;
      ring_in_data = 0;
      take_frame(hop, first, NO_ERROR, status, value);
      take_frame(hop, second, NO_ERROR, second_status, second_value);
      ring_busy = 0;
      if (status != STATUS_OK) fail($sformatf("select write at hop %0d: status %b", hop, status));
      if (second_status == STATUS_NOT_READY && second_value != 0) fail($sformatf("early not-ready result at hop %0d carries %h", hop, second_value));
      if (second_status != STATUS_NOT_READY && second_status != STATUS_OK) fail($sformatf("early result at hop %0d: status %b", hop, second_status));
      if (hop == 0) two_step(0, COUNTER_SELECT, 32'h0000_0105, COUNTER_LOW, value);
      else two_step(hop, CHANNEL_SELECT, 32'd7, CHANNEL_STATUS, value);
      expect_read(hop, hop == 0 ? COUNTER_SELECT : CHANNEL_SELECT, STATUS_ERROR, 0);
    end

    // ticks since the core reset at the shortest period
    expect_write(0, TICK_PERIOD, 32'd4096, STATUS_OK);
    core_cycles(5000);
    read_value(0, SECOND_COUNT, status, value);
    core_cycles(8192);
    begin
      logic [31:0] later;
      read_value(0, SECOND_COUNT, status, later);
      if (status != STATUS_OK || later - value < 1 || later - value > 3) fail($sformatf("SECOND_COUNT from %0d to %0d in 8,192 cycles", value, later));
    end

    // core reset alone: ring registers answer, core registers are not ready, requests are dropped
    two_step(1, CHANNEL_SELECT, 32'd3, CHANNEL_STATUS, value);
    strict = 0;
    core_rst_n = 0;
    core_cycles(20);
    expect_read(0, SECOND_COUNT, STATUS_NOT_READY, 0);
    expect_read(0, COUNTER_LOW, STATUS_NOT_READY, 0);
    expect_read(0, TOP_ID, STATUS_OK, 32'h534D0100);
    for (int hop = 1; hop <= 4; hop++) begin
      expect_read(hop, PORT_STATUS, STATUS_NOT_READY, 0);
      expect_read(hop, CHANNEL_STATUS, STATUS_NOT_READY, 0);
      expect_read(hop, AMP_CTRL, STATUS_OK, 32'h40 + hop);
    end
    expect_write(2, CHANNEL_SELECT, 32'd4, STATUS_OK);
    expect_read(2, CHANNEL_STATUS, STATUS_NOT_READY, 0);
    core_rst_n = 1;
    core_cycles(400);
    strict = 1;
    relock_allowed = '{1, 1, 1, 1};
    expect_read(1, CHANNEL_STATUS, STATUS_NOT_READY, 0);
    expect_read(2, CHANNEL_STATUS, STATUS_NOT_READY, 0);
    read_value(0, SECOND_COUNT, status, value);
    if (status != STATUS_OK || value > 1) fail($sformatf("SECOND_COUNT %0d status %b after the core reset", value, status));
    two_step(2, CHANNEL_SELECT, 32'd4, CHANNEL_STATUS, value);
    for (int hop = 1; hop <= 4; hop++) begin
      read_value(hop, PORT_STATUS, status, value);
      if (status != STATUS_OK || value[0]) fail($sformatf("PORT_STATUS %h status %b of hop %0d after the core reset", value, status, hop));
      else check_restart_count(hop - 1, value, "after the core reset");
    end

    // PSI with the written payload types after the reload
    begin
      longint psi_before;
      psi_before = g_port[0].u_check.psi_frames;
      while (g_port[0].u_check.psi_frames < psi_before + 2) core_cycles(1000);
    end

    // Ring resets during the configuration transfer of a write, at the top and then on every port.
    // Each reset returns every port to the payload type 0x02.
    for (int p = 0; p < 4; p++) payload_type_other[p] = 8'h02;
    foreach (TRANSFER_RESET_NS[i]) tick_reset_in_transfer(TRANSFER_RESET_NS[i]);
    for (int p = 0; p < 4; p++) begin
      payload_type[p] = 8'h02;
      payload_type_other[p] = 8'h02;
    end
    for (int p = 0; p < 4; p++) psi_reset_in_transfer(p, TRANSFER_RESET_NS[p % 3]);
  endtask

  // A ring reset during the configuration transfer of a write. The pin falls the given time after
  // the ring edge at which the target segment samples byte 7, so the segment has committed the
  // write and the core may already hold it, and rises four ring cycles later. Nothing is written
  // after it, and the write's answer is lost in the reset.
  localparam real TRANSFER_RESET_NS [3] = '{6.0, 12.0, 18.0};

  task automatic reset_in_transfer(int hop, logic [15:0] address, logic [31:0] value, real delay_ns);
    logic [7:0] frame [8];
    ring_lock();
    build_frame(hop, WRITE, address, value, NO_ERROR, frame);
    send_frame(frame);
    fork
      begin
        @(negedge ring_clk);
        ring_in_sync = 0;
        ring_in_data = 0;
      end
      begin
        repeat (hop + 1) @(posedge ring_clk);
        #(delay_ns);
        ring_rst_n = 0;
      end
    join
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (40) @(negedge ring_clk);
    out_queue.delete();
    ring_busy = 0;
  endtask

  // The core must go back to the reset period of a billion cycles, so SECOND_COUNT stops ticking
  // at the written period of 4,096 once the reload is done.
  task automatic tick_reset_in_transfer(real delay_ns);
    logic [1:0] status;
    logic [31:0] first;
    logic [31:0] last;
    reset_in_transfer(0, TICK_PERIOD, 32'd4096, delay_ns);
    expect_read(0, TICK_PERIOD, STATUS_OK, 32'd1000000000);
    core_cycles(1000);
    read_value(0, SECOND_COUNT, status, first);
    core_cycles(2 * 4096);
    read_value(0, SECOND_COUNT, status, last);
    if (status != STATUS_OK || last != first)
      fail($sformatf("SECOND_COUNT from %0d to %0d in 8,192 cycles after a ring reset %0.1f ns into the transfer of TICK_PERIOD 4,096: the core kept the written period",
                     first, last, delay_ns));
  endtask

  function automatic int checker_errors(int p);
    case (p)
      0: return g_port[0].u_check.errors;
      1: return g_port[1].u_check.errors;
      2: return g_port[2].u_check.errors;
      default: return g_port[3].u_check.errors;
    endcase
  endfunction

  // The core must go back to the reset payload type 0x02 in PSI[0]
  task automatic psi_reset_in_transfer(int p, real delay_ns);
    int errors_before;
    payload_type_other[p] = 8'h60 + 8'(p);
    reset_in_transfer(p + 1, AMP_CTRL, 32'h60 + p, delay_ns);
    expect_read(p + 1, AMP_CTRL, STATUS_OK, 32'h02);
    core_cycles(1000);
    payload_type_other[p] = 8'h02;
    errors_before = checker_errors(p);
    wait_psi(1);
    if (checker_errors(p) != errors_before)
      fail($sformatf("port %0d: PSI[0] not back to the reset payload type after a ring reset %0.1f ns into the transfer of AMP_CTRL %h", p, delay_ns, 8'h60 + 8'(p)));
  endtask

  // Release the core reset so that the first cycle after it, sampled at the third edge, carries a
  // client word on every port and a line request. That request must not be answered. The port
  // cannot place the words it answers before the next OPU3 frame start, so that start is requested
  // 165 to 190 cycles after the first cycle, just after the reload (32 ring cycles, 160 cycles, at
  // most), and the start of the outgoing frame that the reset restarts still shows in the words
  // after it.
  task automatic release_core_reset();
    int steps;
    for (int tries = 0; tries <= 20000; tries++) begin
      @(negedge core_clk);
      #0.1;
      steps = (request_index > 1750) ? sof_steps() : 0;
      if (steps >= 2 + 165 && steps <= 2 + 190 && request_ahead(2) && g_port[0].u_source.sends_ahead(2)
          && g_port[1].u_source.sends_ahead(2) && g_port[2].u_source.sends_ahead(2) && g_port[3].u_source.sends_ahead(2)) break;
      if (tries == 20000) fail("no cycle found to release the core reset");
    end
    core_rst_n = 1;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    #0.1;
    idle_request = 1;
    if (!(line_req && client_valid[0] && client_valid[1] && client_valid[2] && client_valid[3]))
      fail("no client word or line request in the first cycle after the core reset");
    @(posedge core_clk);
    #0.1;
    idle_request = 0;
  endtask

  task automatic wait_psi(int count);
    longint psi_before [4];
    for (int p = 0; p < 4; p++) psi_before[p] = (p == 0) ? g_port[0].u_check.psi_frames : (p == 1) ? g_port[1].u_check.psi_frames : (p == 2) ? g_port[2].u_check.psi_frames : g_port[3].u_check.psi_frames;
    while (g_port[0].u_check.psi_frames < psi_before[0] + count || g_port[1].u_check.psi_frames < psi_before[1] + count
           || g_port[2].u_check.psi_frames < psi_before[2] + count || g_port[3].u_check.psi_frames < psi_before[3] + count) core_cycles(500);
  endtask

  // core reset alone in mid-traffic after the given number of writes to AMP_CTRL of port 0
  task automatic core_reset(int writes);
    logic [1:0] status;
    logic [31:0] value;
    int locks_before [4];
    for (int i = 0; i < writes; i++) expect_write(1, AMP_CTRL, 32'h50 + i, STATUS_OK);
    payload_type_other[0] = payload_type[0];
    payload_type[0] = 8'h50 + 8'(writes - 1);
    core_cycles(100);
    payload_type_other[0] = payload_type[0];
    strict = 0;
    relock_allowed = '{1, 1, 1, 1};
    free_run = '{0, 0, 0, 0};
    states_checked = '{0, 0, 0, 0};
    for (int p = 0; p < 4; p++) locks_before[p] = check_locks(p);
    core_rst_n = 0;
    core_cycles(50);
    expect_read(1, PORT_STATUS, STATUS_NOT_READY, 0);
    expect_read(0, SECOND_COUNT, STATUS_NOT_READY, 0);
    core_cycles(50);
    fork
      release_core_reset();
      begin
        // a ring read that arrives as the reset ends: not ready while the reload runs, or the status
        @(posedge core_rst_n);
        read_value(1, PORT_STATUS, status, value);
        if (status == STATUS_NOT_READY && value != 0) fail("not-ready PORT_STATUS carries data");
        if (status == STATUS_OK && value[0]) fail("PORT_STATUS in frame at the end of a core reset");
        if (status == STATUS_OK) check_restart_count(0, value, "at the end of a core reset");
        if (status != STATUS_NOT_READY && status != STATUS_OK) fail($sformatf("PORT_STATUS status %b after a core reset", status));
      end
    join
    // the reload takes at most 32 ring cycles
    core_cycles(170);
    strict = 1;
    core_cycles(3000);
    free_run = '{1, 1, 1, 1};

    // The read side restarts its frame at the reset and then free-runs, so once the checker has
    // found that frame it must not move until the port is in frame again, at least a frame later.
    begin
      while (check_locks(0) == locks_before[0] || check_locks(1) == locks_before[1] || check_locks(2) == locks_before[2]
             || check_locks(3) == locks_before[3]) begin
        core_cycles(500);
        if (cycle > 900000) break;
      end
      if (cycle > 900000) fail("outgoing frame not found after the core reset");
      relock_allowed = '{0, 0, 0, 0};
    end
    // every PSI since the lock was sent after the reload
    wait_psi(1);
    expect_read(1, AMP_CTRL, STATUS_OK, 32'h50 + writes - 1);
  endtask

  // Ring reset alone, with traffic running, after the given number of writes to AMP_CTRL of port 1. The
  // pin rises between ring edges 0 and 1. A write whose byte 0 arrives at edge 2, the last in reset,
  // is lost, and a read whose byte 0 arrives at edge 3, the first cycle after the reset, is answered.
  task automatic ring_reset(int writes, bit lost_write);
    logic [7:0] frame [8];
    logic [1:0] status;
    logic [31:0] value;
    for (int i = 0; i < writes; i++) expect_write(2, AMP_CTRL, 32'h70 + i, STATUS_OK);
    payload_type_other[1] = payload_type[1];
    payload_type[1] = 8'h70 + 8'(writes - 1);
    core_cycles(100);
    payload_type_other[1] = payload_type[1];

    // The pin falls just before byte 7 of a write to AMP_CTRL of port 0 reaches port 0. The ring
    // domain still commits it, but the core already ignores the crossing, so port 0 keeps its
    // payload type until the reset ends. The answer is lost in the reset.
    ring_lock();
    build_frame(1, WRITE, AMP_CTRL, 32'h30 + writes, NO_ERROR, frame);
    send_frame(frame);
    @(negedge ring_clk);
    ring_in_sync = 0;
    ring_in_data = 0;
    ring_rst_n = 0;
    repeat (10) @(negedge ring_clk);
    wait_psi(1);

    // the configuration of every port returns to its reset values
    out_queue.delete();
    for (int p = 0; p < 4; p++) payload_type_other[p] = 8'h02;
    @(negedge ring_clk);
    ring_rst_n = 1;
    if (lost_write) begin
      build_frame(2, WRITE, AMP_CTRL, 32'h5A, NO_ERROR, frame);
      send_frame(frame);
      @(negedge ring_clk);
      ring_in_sync = 0;
      ring_in_data = 0;
      repeat (30) @(negedge ring_clk);
      if (out_queue.size() != 0) fail("ring frame whose byte 0 arrived in the last ring cycle of the reset was answered");
      ring_busy = 0;
    end else begin
      build_frame(2, READ, AMP_CTRL, 0, NO_ERROR, frame);
      @(negedge ring_clk);
      send_frame(frame);
      @(negedge ring_clk);
      ring_in_sync = 0;
      ring_in_data = 0;
      take_frame(2, frame, NO_ERROR, status, value);
      ring_busy = 0;
      if (status != STATUS_OK || value != 32'h02) fail($sformatf("AMP_CTRL read in the first ring cycle after the reset: status %b value %h", status, value));
    end
    for (int hop = 1; hop <= 4; hop++) expect_read(hop, AMP_CTRL, STATUS_OK, 32'h02);
    core_cycles(200);
    for (int p = 0; p < 4; p++) begin
      payload_type[p] = 8'h02;
      payload_type_other[p] = 8'h02;
    end
    wait_psi(1);
  endtask

  // Store fill of one steady channel per lane on every port, read after the write-back of the given
  // frame. The outgoing frame is the incoming one delayed by a fixed number of words, so channels
  // without adjustments have the same fill.
  task automatic check_fill(int frame);
    logic [31:0] value;
    int first_fill;
    for (int p = 0; p < 4; p++) begin
      while (h3_cycle(p, base_frame[p] + frame) == 0) core_cycles(500);
      core_cycles(2000);
      for (int lane = 0; lane < 8; lane++) begin
        int c;
        c = lane + 8 * ((16 - lane - p) % 8);
        two_step(p + 1, CHANNEL_SELECT, c, CHANNEL_STATUS, value);
        if (lane == 0) first_fill = int'(value[31:28]);
        if (value[31:28] == 0 || int'(value[31:28]) != first_fill)
          fail($sformatf("port %0d channel %0d: store fill %0d, channel %0d has %0d", p, c, value[31:28], 8 * ((16 - p) % 8), first_fill));
      end
      $display("port %0d: store fill %0d on eight steady channels after the write-back of frame %0d", p, first_fill, base_frame[p] + frame);
    end
  endtask

  // Two frames in frame with the client as set: payload continuity, B1, B2 and the restart NDF
  // show whether the word buffer keeps the stream whole.
  task automatic jitter_test();
    // force_au_ais written to port 0 during a ring reset must not stay in the core, or its channels
    // keep sending AU-AIS after they leave LOP
    reset_in_transfer(1, GEN_CTRL, 32'h0000_0100, 12.0);
    expect_read(1, GEN_CTRL, STATUS_OK, 32'h0);
    wait_locked();
    relock_allowed = '{0, 0, 0, 0};
    fork
      begin
        wait_frame(0, base_frame[0] + 2);
        core_cycles(60000);
      end

      // Every channel is still in LOP after the write-back of the frame after the first written one
      // and in NORM after the next, on all four ports, so the count of each lane is seen at both ends.
      for (int frame = 1; frame <= 2; frame++) begin
        for (int p = 0; p < 4; p++) check_defect_count(p, base_frame[p] + frame);
      end
    join
  endtask

  task automatic resets_test();
    logic [1:0] status;
    logic [31:0] value;
    bit in_frame;

    // Frame 1 had one bit wrong in its framing pattern, so the find in frame 0 is not confirmed and
    // no port is in frame before frame 3
    for (int p = 0; p < 4; p++) wait_frame(p, 2);
    core_cycles(2000);
    for (int p = 0; p < 4; p++) begin
      read_value(p + 1, PORT_STATUS, status, value);
      if (status != STATUS_OK || value[0]) fail($sformatf("port %0d PORT_STATUS %b %h in frame 2, after a framing pattern with a bit error in frame 1", p, status, value));
    end
    in_frame = 0;
    while (!in_frame && cycle < 400000) begin
      read_value(1, PORT_STATUS, status, value);
      in_frame = status == STATUS_OK && value[0];
    end
    if (!in_frame) fail("port 0 not in frame");
    wait_locked();
    relock_allowed = '{0, 0, 0, 0};
    core_reset(1);
    core_reset(2);

    // One whole free-running frame after the reset, AU-AIS on every channel. The ring resets run
    // meanwhile and must not disturb it. The port is in frame again only two incoming frames later.
    fork
      begin
        ring_reset(1, 1);
        ring_reset(2, 0);
      end
      begin
        longint frames_before;
        frames_before = g_port[0].u_check.stm_frames;
        while (g_port[0].u_check.stm_frames == frames_before && cycle < 600000) core_cycles(1000);
        if (g_port[0].u_check.stm_frames == frames_before) fail("no whole outgoing frame after the core reset");
        core_cycles(2000);
      end
    join
    relock_allowed = '{1, 1, 1, 1};
    check_restart_fill();
  endtask

  // CHANNEL_STATUS of one channel on every port. The four select writes go out back to back and
  // the four result reads follow them, so each result is due before its read arrives. A result that
  // is not ready yet is read again on its own.
  task automatic channel_status_all(int channel, output logic [31:0] values [4]);
    logic [7:0] selects [4][8];
    logic [7:0] results [4][8];
    logic [7:0] frame [8];
    logic [1:0] status [4];
    logic [31:0] ignored;
    ring_lock();
    out_queue.delete();
    for (int p = 0; p < 4; p++) begin
      build_frame(p + 1, WRITE, CHANNEL_SELECT, 32'(channel), NO_ERROR, frame);
      selects[p] = frame;
      send_frame(frame);
    end
    for (int p = 0; p < 4; p++) begin
      build_frame(p + 1, READ, CHANNEL_STATUS, 0, NO_ERROR, frame);
      results[p] = frame;
      send_frame(frame);
    end
    @(negedge ring_clk);
    ring_in_sync = 0;
    ring_in_data = 0;
    for (int p = 0; p < 4; p++) begin
      frame = selects[p];
      take_frame(p + 1, frame, NO_ERROR, status[p], ignored);
      if (status[p] != STATUS_OK) fail($sformatf("CHANNEL_SELECT write to hop %0d: status %b", p + 1, status[p]));
    end
    for (int p = 0; p < 4; p++) begin
      frame = results[p];
      take_frame(p + 1, frame, NO_ERROR, status[p], values[p]);
    end
    ring_busy = 0;

    for (int p = 0; p < 4; p++) begin
      if (status[p] == STATUS_NOT_READY && values[p] != 0) fail($sformatf("not-ready result at hop %0d returned data %h", p + 1, values[p]));
      if (status[p] == STATUS_NOT_READY) two_step(p + 1, CHANNEL_SELECT, 32'(channel), CHANNEL_STATUS, values[p]);
      else if (status[p] != STATUS_OK) fail($sformatf("CHANNEL_STATUS read at hop %0d: status %b", p + 1, status[p]));
    end
  endtask

  // Store fill of every channel at the first two write-backs after the port is in frame again. A
  // core reset in mid-traffic restarts every channel at once, so channels 0 to 15 show the same
  // fill at the first. All four ports restart from the same reset, and each outgoing frame follows
  // its incoming one by the same number of valid words, so a channel shows the same fill on every
  // port at the first write-back, and again at the second, after the restart has moved its read
  // pointer. The eight channels of one client word are written, read and written back in the same
  // cycles, so they also share their fill at both write-backs. That catches a read pointer of one
  // channel that the reset missed, which the comparison between ports cannot see, because all four
  // ports would miss it alike. Reading all 256 channels of the four ports takes about 90,000 cycles,
  // well inside the frame between two write-backs.
  task automatic check_restart_fill();
    logic [1:0] status;
    logic [31:0] value;
    logic [31:0] values [4];
    int first_fill [4];
    int word_fill [4];
    int frame [4];
    for (int p = 0; p < 4; p++) begin
      do begin
        read_value(p + 1, PORT_STATUS, status, value);
        if (!(status == STATUS_OK && value[0])) core_cycles(2000);
      end while (!(status == STATUS_OK && value[0]) && cycle < 900000);
      if (!(status == STATUS_OK && value[0])) begin
        fail($sformatf("port %0d not in frame after the core reset", p));
        return;
      end
      frame[p] = source_frame(p);
      check_restart_count(p, value, "as the port goes in frame after the core reset");
    end

    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < 4; p++) begin
        while (h3_cycle(p, frame[p] + pass) == 0) core_cycles(500);
      end
      core_cycles(2000);
      for (int c = 0; c < 256; c++) begin
        channel_status_all(c, values);
        for (int p = 0; p < 4; p++) begin
          if (c == 0) first_fill[p] = int'(values[p][31:28]);
          if (pass == 0 && c < 16 && int'(values[p][31:28]) != first_fill[p])
            fail($sformatf("port %0d channel %0d: store fill %0d after the core reset, channel 0 has %0d", p, c, values[p][31:28], first_fill[p]));
          if (c % 8 == 0) word_fill[p] = int'(values[p][31:28]);
          else if (int'(values[p][31:28]) != word_fill[p])
            fail($sformatf("port %0d channel %0d: store fill %0d at write-back %0d after the core reset, channel %0d of the same client word has %0d",
                           p, c, values[p][31:28], pass + 1, c - c % 8, word_fill[p]));
          if (p > 0 && values[p][31:28] != values[0][31:28])
            fail($sformatf("channel %0d: store fill %0d on port %0d at write-back %0d after the core reset, %0d on port 0",
                           c, values[p][31:28], p, pass + 1, values[0][31:28]));
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (h3_cycle(p, frame[p] + pass + 1) != 0) fail($sformatf("port %0d: channel reads ran past the write-back of frame %0d", p, frame[p] + pass + 1));
        $display("port %0d: store fill %0d on channel 0 after the write-back of frame %0d, every channel as on port 0", p, first_fill[p], frame[p] + pass);
      end
    end
  endtask

  initial begin
    int total;
    start_up();

    if (test == "workload") workload();
    else if (test == "ring") ring_test();
    else if (test == "resets") resets_test();
    else if (test == "jitter") jitter_test();
    else fail($sformatf("unknown test %s", test));

    // summary
    print_cycles();
    g_port[0].u_check.finish();
    g_port[1].u_check.finish();
    g_port[2].u_check.finish();
    g_port[3].u_check.finish();
    total = errors + g_port[0].u_check.errors + g_port[1].u_check.errors + g_port[2].u_check.errors + g_port[3].u_check.errors;
    $display("outgoing frame locks per port: %0d %0d %0d %0d, errors set aside in frames cut short: %0d %0d %0d %0d",
             g_port[0].u_check.locks, g_port[1].u_check.locks, g_port[2].u_check.locks, g_port[3].u_check.locks,
             g_port[0].u_check.discarded, g_port[1].u_check.discarded, g_port[2].u_check.discarded, g_port[3].u_check.discarded);
    $display("port 0: %0d STM-256 frames out, %0d OPU3 frames, %0d with PSI[0], %0d B1 and %0d B2 bytes checked",
             g_port[0].u_check.stm_frames, g_port[0].u_check.opu_frames, g_port[0].u_check.psi_frames, g_port[0].u_check.b1_checked, g_port[0].u_check.b2_checked);
    $display("port 1: %0d STM-256 frames out, %0d OPU3 frames, %0d with PSI[0], %0d B1 and %0d B2 bytes checked",
             g_port[1].u_check.stm_frames, g_port[1].u_check.opu_frames, g_port[1].u_check.psi_frames, g_port[1].u_check.b1_checked, g_port[1].u_check.b2_checked);
    $display("port 2: %0d STM-256 frames out, %0d OPU3 frames, %0d with PSI[0], %0d B1 and %0d B2 bytes checked",
             g_port[2].u_check.stm_frames, g_port[2].u_check.opu_frames, g_port[2].u_check.psi_frames, g_port[2].u_check.b1_checked, g_port[2].u_check.b2_checked);
    $display("port 3: %0d STM-256 frames out, %0d OPU3 frames, %0d with PSI[0], %0d B1 and %0d B2 bytes checked",
             g_port[3].u_check.stm_frames, g_port[3].u_check.opu_frames, g_port[3].u_check.psi_frames, g_port[3].u_check.b1_checked, g_port[3].u_check.b2_checked);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total);
    $finish;
  end

endmodule
