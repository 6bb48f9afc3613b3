// Mesite-DBE top-level testbench
`timescale 1ns/1ps

module mesite_dbe_tb;

  localparam logic [7:0] NODE_ID = 8'h05;

  localparam logic [7:0] REG_ID               = 8'h00;
  localparam logic [7:0] REG_CTRL             = 8'h01;
  localparam logic [7:0] REG_STATUS           = 8'h02;
  localparam logic [7:0] REG_STRIPE_ROWS      = 8'h03;
  localparam logic [7:0] REG_STRIPE_X0        = 8'h04;
  localparam logic [7:0] REG_STRIPE_Y0        = 8'h05;
  localparam logic [7:0] REG_FOCAL            = 8'h06;
  localparam logic [7:0] REG_CENTER_X         = 8'h07;
  localparam logic [7:0] REG_CENTER_Y         = 8'h08;
  localparam logic [7:0] REG_WIENER_K         = 8'h09;
  localparam logic [7:0] REG_TILES_DONE       = 8'h0A;
  localparam logic [7:0] REG_CYCLE_COUNT      = 8'h0B;
  localparam logic [7:0] REG_LAST_TILE_CYCLE  = 8'h0C;
  localparam logic [7:0] REG_MAX_TILE_LATENCY = 8'h0D;

  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_DONE          = 1;
  localparam int STATUS_TRAJ_ORDER    = 2;
  localparam int STATUS_START_IGNORED = 3;
  localparam int STATUS_NOT_VALID     = 7;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int LATENCY_LIMIT     = 4800;
  localparam real SNAPSHOT_AGE_NS  = 60.0;
  localparam int START_ROUNDS      = 16;

  localparam int MAX_BEATS   = 40960;
  localparam int MAX_SAMPLES = 2048;
  localparam int MAX_STRIPES = 16;
  localparam int MAX_TILES   = 512;
  localparam int RING_SLOTS  = 16;

  // Design under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [39:0] pix_in_data = '0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_ready;
  logic [39:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_ready = 1'b0;
  logic [63:0] traj_data = '0;
  logic        traj_valid = 1'b0;
  logic        traj_ready;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  mesite_dbe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_in_data    (pix_in_data),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .traj_data      (traj_data),
    .traj_valid     (traj_valid),
    .traj_ready     (traj_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Run selection and random numbers
  string       test_name = "";
  string       case_root = "tests/cases/bench";
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  real         period_ns = 0.943;
  int          failures = 0;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, seed %0d, time %0t)", message, test_name, seed, $time);
    failures++;
    $finish;
  endfunction

  // Core clock from +period_ns
  initial begin
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.1 || period_ns > 100.0)
      fail($sformatf("clock period %f ns out of range", period_ns));
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Ring clock, 5.0 ns at a random phase
  real ring_phase_ns = 0.0;
  initial begin
    wait (ring_phase_ns > 0.0);
    #(ring_phase_ns);
    forever begin
      #2.5 ring_clk = 1'b1;
      #2.5 ring_clk = 1'b0;
    end
  end

  // Core cycle count
  // edge_count is the index of the current clk edge in every posedge block.
  // origin_edge is the first edge after rst_n rose; the design counts the
  // cycle ending at edge e as CYCLE_COUNT e - origin_edge - 2.
  longint edge_count = 0;
  longint origin_edge = 0;
  longint deadline_edge = 64'd400000;

  real    last_edge_time = 0.0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    last_edge_time <= $realtime;
  end

  function automatic longint core_cycle();
    return edge_count - origin_edge - 2;
  endfunction

  always @(posedge clk)
    if (edge_count > deadline_edge)
      fail($sformatf("watchdog: time-out at edge %0d", edge_count));

  task automatic set_watchdog(longint cycles);
    deadline_edge = edge_count + cycles;
  endtask

  // Reset models
  // Both resets pass two synchronizer stages in the design, so a domain is
  // in reset from the second edge after its pin falls to the second edge
  // after it rises.
  // The design's state is unknown until the pins' reset has passed its
  // synchronizer, so the output checks start only after that.
  // In test mode the design takes each reset straight from its pin.
  logic [1:0] core_reset_sync = 2'b00;
  logic [1:0] ring_reset_sync = 2'b00;
  logic       core_in_reset;
  logic       ring_in_reset;
  bit         core_judged = 1'b0;
  bit         ring_judged = 1'b0;

  assign core_in_reset = test_mode ? ~rst_n : core_reset_sync[1];
  assign ring_in_reset = test_mode ? ~ring_rst_n : ring_reset_sync[1];

  always @(posedge clk) begin
    core_reset_sync <= {core_reset_sync[0], ~rst_n};
    if (core_reset_sync[1])
      core_judged <= 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_reset_sync <= {ring_reset_sync[0], ~ring_rst_n};
    if (ring_reset_sync[1])
      ring_judged <= 1'b1;
    ring_edge_count <= ring_edge_count + 1;
  end

  // Case data
  // Each word has a spare top bit that $readmemh leaves set when the file
  // is missing or short.
  logic [40:0] pix_mem  [0:MAX_BEATS-1];
  logic [40:0] out_mem  [0:MAX_BEATS-1];
  logic [64:0] traj_mem [0:MAX_SAMPLES-1];
  logic [32:0] cfg_mem  [0:8*MAX_STRIPES];

  int          stripe_total = 0;
  int          stripe_rows   [0:MAX_STRIPES-1];
  logic [31:0] stripe_cfg    [0:MAX_STRIPES-1][0:6];
  int          stripe_pix    [0:MAX_STRIPES-1];
  int          stripe_traj   [0:MAX_STRIPES-1];
  int          stripe_tolerance [0:MAX_STRIPES-1];
  string       stripe_case   [0:MAX_STRIPES-1];
  int          pix_total = 0;
  int          traj_total = 0;

  initial begin
    foreach (pix_mem[i]) pix_mem[i] = {1'b1, 40'h0};
    foreach (out_mem[i]) out_mem[i] = {1'b1, 40'h0};
    foreach (traj_mem[i]) traj_mem[i] = {1'b1, 64'h0};
  end

  task automatic load_case(string name, output int first);
    string folder;
    int    count;
    int    pix_words;
    int    traj_words;
    folder = {case_root, "/", name};
    first = stripe_total;
    foreach (cfg_mem[i]) cfg_mem[i] = {1'b1, 32'h0};
    $readmemh({folder, "/cfg.hex"}, cfg_mem);
    if (cfg_mem[0][32])
      fail({"cannot read ", folder, "/cfg.hex"});
    count = int'(cfg_mem[0][31:0]);
    if (count < 1 || stripe_total + count > MAX_STRIPES)
      fail($sformatf("%s: bad stripe count %0d", name, count));
    pix_words = 0;
    traj_words = 0;
    for (int s = 0; s < count; s++) begin
      int rows;
      if (cfg_mem[1 + 8 * s + 7][32])
        fail($sformatf("%s/cfg.hex: short file", folder));
      rows = int'(cfg_mem[1 + 8 * s][31:0]);
      if (rows < 32 || rows % 16 != 0)
        fail($sformatf("%s: stripe %0d has %0d rows", name, s, rows));
      stripe_rows[stripe_total + s] = rows;
      for (int r = 0; r < 7; r++)
        stripe_cfg[stripe_total + s][r] = cfg_mem[1 + 8 * s + r][31:0];
      stripe_pix[stripe_total + s] = pix_total + pix_words;
      stripe_traj[stripe_total + s] = traj_total + traj_words;
      stripe_tolerance[stripe_total + s] = -1;
      stripe_case[stripe_total + s] = name;
      pix_words += rows * 32;
      traj_words += (rows / 16 - 1) * 16;
    end
    if (pix_total + pix_words >= MAX_BEATS || traj_total + traj_words >= MAX_SAMPLES)
      fail($sformatf("%s: case too large for the bench", name));
    $readmemh({folder, "/pix.hex"}, pix_mem, pix_total);
    $readmemh({folder, "/out.hex"}, out_mem, pix_total);
    $readmemh({folder, "/traj.hex"}, traj_mem, traj_total);
    for (int i = pix_total; i < pix_total + pix_words; i++) begin
      if (pix_mem[i][40])
        fail($sformatf("%s/pix.hex: missing or short (word %0d)", folder, i - pix_total));
      if (out_mem[i][40])
        fail($sformatf("%s/out.hex: missing or short (word %0d)", folder, i - pix_total));
    end
    if (!pix_mem[pix_total + pix_words][40] || !out_mem[pix_total + pix_words][40])
      fail($sformatf("%s: pix.hex or out.hex longer than cfg.hex says", folder));
    for (int i = traj_total; i < traj_total + traj_words; i++)
      if (traj_mem[i][64])
        fail($sformatf("%s/traj.hex: missing or short (word %0d)", folder, i - traj_total));
    if (!traj_mem[traj_total + traj_words][64])
      fail($sformatf("%s/traj.hex: longer than cfg.hex says", folder));
    stripe_total += count;
    pix_total += pix_words;
    traj_total += traj_words;
    $display("case %s: %0d stripes, %0d pixel beats, %0d samples", name, count, pix_words, traj_words);
  endtask

  // Stream bookkeeping
  // The sources walk the case data as one stream; *_allowed is the first
  // index that the design may not accept yet, raised by each START.
  longint pix_accept_cycle  [0:MAX_BEATS-1];
  longint out_accept_cycle  [0:MAX_BEATS-1];
  longint traj_accept_cycle [0:MAX_SAMPLES-1];

  int pix_next = 0;
  int pix_limit = 0;
  int pix_allowed = 0;
  int traj_next = 0;
  int traj_limit = 0;
  int traj_allowed = 0;
  int out_next = 0;
  int out_allowed = 0;

  bit pix_enable = 1'b0;
  bit pix_streak = 1'b0;
  int pix_gap_pct = 0;
  int pix_gap_max = 1;
  int pix_pause [0:MAX_BEATS-1];
  int pix_wait = 0;

  bit traj_enable = 1'b0;
  int traj_gap_pct = 0;
  int traj_gap_max = 1;
  int traj_wait = 0;

  initial begin
    foreach (pix_pause[i]) pix_pause[i] = 0;
    foreach (pix_accept_cycle[i]) pix_accept_cycle[i] = -1;
    foreach (out_accept_cycle[i]) out_accept_cycle[i] = -1;
    foreach (traj_accept_cycle[i]) traj_accept_cycle[i] = -1;
  end

  // Note the core edge at which an input ready last rose
  longint ready_rise_edge = -1;
  bit     ready_before = 1'b0;

  always @(posedge clk) begin
    if ((pix_in_ready || traj_ready) && !ready_before)
      ready_rise_edge = edge_count;
    ready_before = pix_in_ready || traj_ready;
  end

  // Check port state in reset
  always @(posedge clk)
    if (core_in_reset) begin
      if (pix_in_ready)
        fail("pix_in_ready high while the core is in reset");
      if (traj_ready)
        fail("traj_ready high while the core is in reset");
      if (pix_out_valid)
        fail("pix_out_valid high while the core is in reset");
    end

  // Pixel source and checker
  // Every START comes with the engine idle, so no fetch competes with the
  // write queue: once a stripe's first beat is in, a source without gaps
  // must see ready high up to row 30, ahead of the first completing beat.
  always @(posedge clk) begin
    if (pix_in_valid && !pix_in_ready && pix_streak && rst_n && pix_next < pix_allowed) begin
      int k;
      k = pix_next - stripe_pix[stripe_of_beat(pix_next)];
      if (k > 0 && k < 31 * 32)
        fail($sformatf("pix_in_ready low at row %0d beat %0d of a stripe fed at full rate", k / 32, k % 32));
    end

    if (pix_in_valid && pix_in_ready) begin
      if (core_in_reset)
        fail($sformatf("pixel beat %0d accepted in reset", pix_next));
      if (pix_next >= pix_allowed)
        fail($sformatf("pixel beat %0d accepted before START or beyond the stripe", pix_next));
      if (pix_next == stripe_pix[stripe_of_beat(pix_next)])
        pix_streak = 1'b1;
      pix_accept_cycle[pix_next] = core_cycle();
      pix_next++;
      pix_wait = (random_range(0, 99) < pix_gap_pct) ? random_range(1, pix_gap_max) : 0;
    end
    if (!pix_in_valid || !rst_n)
      pix_streak = 1'b0;

    if (!pix_enable || !(pix_in_valid && !pix_in_ready)) begin
      if (pix_wait == 0 && pix_next < pix_limit && pix_pause[pix_next] > 0) begin
        pix_wait = pix_pause[pix_next];
        pix_pause[pix_next] = 0;
      end
      if (pix_enable && pix_wait == 0 && pix_next < pix_limit) begin
        pix_in_valid <= 1'b1;
        pix_in_data <= pix_mem[pix_next][39:0];
      end else begin
        pix_in_valid <= 1'b0;
        if (pix_wait > 0)
          pix_wait--;
      end
    end
  end

  // Trajectory source and checker
  always @(posedge clk) begin
    if (traj_valid && traj_ready) begin
      if (core_in_reset)
        fail($sformatf("trajectory sample %0d accepted in reset", traj_next));
      if (traj_next >= traj_allowed)
        fail($sformatf("trajectory sample %0d accepted before START or beyond the stripe", traj_next));
      traj_accept_cycle[traj_next] = core_cycle();
      traj_next++;
      traj_wait = (random_range(0, 99) < traj_gap_pct) ? random_range(1, traj_gap_max) : 0;
    end

    if (!traj_enable || !(traj_valid && !traj_ready)) begin
      if (traj_enable && traj_wait == 0 && traj_next < traj_limit) begin
        traj_valid <= 1'b1;
        traj_data <= traj_mem[traj_next][63:0];
      end else begin
        traj_valid <= 1'b0;
        if (traj_wait > 0)
          traj_wait--;
      end
    end
  end

  // Output consumer and checker
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_THIRD  = 2;
  localparam int READY_NEVER  = 3;
  localparam int READY_SPARSE = 4;

  localparam int SPARSE_PERIOD = 21;

  event        output_event;
  int          ready_mode = READY_ALWAYS;
  int          ready_pct = 50;
  bit          out_held = 1'b0;
  logic [39:0] out_held_data = '0;

  always @(posedge clk) begin
    if (out_held && core_judged && !core_in_reset && rst_n) begin
      if (!pix_out_valid)
        fail($sformatf("pix_out_valid dropped without a transfer at output beat %0d", out_next));
      else if (pix_out_data !== out_held_data)
        fail($sformatf("pix_out_data changed while stalled at output beat %0d", out_next));
    end

    if (pix_out_valid && pix_out_ready && core_judged) begin
      int s;
      int k;
      if (core_in_reset)
        fail("output beat sent in reset");
      if (out_next >= out_allowed)
        fail($sformatf("extra output beat %h (output index %0d)", pix_out_data, out_next));
      s = stripe_of_beat(out_next);
      k = out_next - stripe_pix[s];
      if (pix_out_data !== out_mem[out_next][39:0])
        fail($sformatf("output mismatch, case %s stripe %0d row %0d beat %0d: got %h, expected %h",
                       stripe_case[s], s, k / 32, k % 32, pix_out_data, out_mem[out_next][39:0]));
      if (stripe_tolerance[s] >= 0)
        for (int p = 0; p < 4; p++) begin
          int got;
          int given;
          got = int'(pix_out_data[10*p +: 10]);
          given = int'(pix_mem[out_next][10*p +: 10]);
          if (got > given + stripe_tolerance[s] || got < given - stripe_tolerance[s])
            fail($sformatf("stripe %0d row %0d beat %0d pixel %0d is %0d, input %0d, more than %0d apart",
                           s, k / 32, k % 32, p, got, given, stripe_tolerance[s]));
        end
      out_accept_cycle[out_next] = core_cycle();
      out_next++;
      -> output_event;
    end

    out_held = pix_out_valid && !pix_out_ready;
    out_held_data = pix_out_data;

    case (ready_mode)
      READY_ALWAYS: pix_out_ready <= 1'b1;
      READY_RANDOM: pix_out_ready <= random_range(0, 99) < ready_pct;
      READY_THIRD:  pix_out_ready <= (edge_count % 3) == 2;
      READY_SPARSE: pix_out_ready <= (edge_count % SPARSE_PERIOD) == 0;
      default:      pix_out_ready <= 1'b0;
    endcase
  end

  function automatic int stripe_of_beat(int index);
    for (int s = stripe_total - 1; s > 0; s--)
      if (index >= stripe_pix[s])
        return s;
    return 0;
  endfunction

  // Ring master
  // Requests queue up in slots; the transmitter sends one packet at a time
  // with one idle cycle after it, and the receiver checks each byte that
  // returns one ring cycle after the design took it.
  // Slot RING_SLOTS is kept for a packet sent at a chosen edge while the
  // queue is held around a ring reset.
  logic [7:0] request_byte [0:RING_SLOTS][0:6];
  int         request_length [0:RING_SLOTS];
  bit         request_arm [0:RING_SLOTS];
  logic [7:0] reply_byte [0:RING_SLOTS][0:6];
  bit         reply_done [0:RING_SLOTS];
  bit         reply_lost [0:RING_SLOTS];
  longint     byte_edge [0:RING_SLOTS][0:6];
  real        byte_offset [0:RING_SLOTS][0:6];
  bit         forced_pending = 1'b0;
  longint     forced_edge = 0;
  longint     ring_edge_count = 0;
  longint     ring_origin_edge = 0;
  int         request_tail = 0;
  int         request_head = 0;

  bit         ring_hold = 1'b0;
  bit         tx_active = 1'b0;
  int         tx_slot = 0;
  int         tx_index = 0;
  bit         tx_tainted = 1'b0;

  bit         sent_valid = 1'b0;
  logic [7:0] sent_data = '0;
  int         sent_slot = 0;
  int         sent_index = 0;
  bit         sent_tainted = 1'b0;
  int         start_arm_stripe = -1;

  function automatic bit known_address(logic [7:0] address);
    return address <= REG_MAX_TILE_LATENCY;
  endfunction

  always @(posedge ring_clk) begin
    // Check the byte that the design took at the previous edge
    // A reset that reached the node since then blanks the byte and the rest
    // of its packet.
    if (sent_valid && ring_in_reset) begin
      sent_tainted = 1'b1;
      if (tx_active && tx_slot == sent_slot)
        tx_tainted = 1'b1;
    end
    if (!sent_valid || sent_tainted) begin
      if (ring_out_valid && ring_judged)
        fail($sformatf("ring_out_valid high where no byte is due (slot %0d byte %0d)", sent_slot, sent_index));
    end else if (request_length[sent_slot] < 7) begin
      if (sent_index == request_length[sent_slot] - 1) begin
        reply_done[sent_slot] = 1'b1;
        reply_lost[sent_slot] = 1'b1;
      end
    end else begin
      logic [7:0] expected;
      bit         own;
      bit         data_free;
      own = request_byte[sent_slot][0] == NODE_ID;
      expected = sent_data;
      data_free = 1'b0;
      if (own && sent_index == 2)
        expected = sent_data | 8'h80 | (known_address(request_byte[sent_slot][1]) ? 8'h00 : 8'h40);
      if (own && sent_index >= 3 && !request_byte[sent_slot][2][0])
        data_free = 1'b1;
      if (!ring_out_valid && ring_judged)
        fail($sformatf("ring byte %0d of packet to node %h address %h not passed on",
                       sent_index, request_byte[sent_slot][0], request_byte[sent_slot][1]));
      if (!data_free && ring_out_data !== expected && ring_judged)
        fail($sformatf("ring byte %0d of packet to node %h address %h returned %h, expected %h",
                       sent_index, request_byte[sent_slot][0], request_byte[sent_slot][1],
                       ring_out_data, expected));
      reply_byte[sent_slot][sent_index] = ring_out_data;
      if (sent_index == 6) begin
        reply_done[sent_slot] = 1'b1;
        reply_lost[sent_slot] = 1'b0;
      end
    end
    if (sent_valid && sent_tainted && sent_index == request_length[sent_slot] - 1) begin
      reply_done[sent_slot] = 1'b1;
      reply_lost[sent_slot] = 1'b1;
    end

    -> reply_event;

    // Record the byte that the design takes at this edge
    sent_valid = ring_in_valid;
    sent_data = ring_in_data;
    if (ring_in_valid) begin
      sent_slot = tx_slot;
      sent_index = tx_index - 1;
      if (ring_in_reset)
        tx_tainted = 1'b1;
      sent_tainted = tx_tainted;
      byte_edge[tx_slot][sent_index] = edge_count;
      byte_offset[tx_slot][sent_index] = $realtime - last_edge_time;
      if (sent_index == 6 && request_arm[tx_slot] && !tx_tainted) begin
        arm_stripe();
        -> start_taken;
      end
    end

    // Drive the next byte
    if (tx_active && tx_index < request_length[tx_slot]) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= request_byte[tx_slot][tx_index];
      tx_index++;
    end else if (tx_active) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
      tx_active = 1'b0;
    end else if (forced_pending && ring_edge_count >= forced_edge) begin
      tx_slot = RING_SLOTS;
      forced_pending = 1'b0;
      tx_active = 1'b1;
      tx_tainted = 1'b0;
      ring_in_valid <= 1'b1;
      ring_in_data <= request_byte[tx_slot][0];
      tx_index = 1;
    end else if (request_head != request_tail && !ring_hold) begin
      tx_slot = request_head % RING_SLOTS;
      request_head++;
      tx_active = 1'b1;
      tx_tainted = 1'b0;
      ring_in_valid <= 1'b1;
      ring_in_data <= request_byte[tx_slot][0];
      tx_index = 1;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // Wait on one shared event; a wait on the array itself would be
  // re-evaluated at every call site in every time step.
  event reply_event;
  event start_taken;

  task automatic wait_reply(int slot);
    while (!reply_done[slot])
      @(reply_event);
  endtask

  task automatic ring_send(logic [7:0] node, logic [7:0] address, logic [7:0] command,
                           logic [31:0] data, int length, bit arm, bit forced,
                           output int slot);
    if (forced)
      slot = RING_SLOTS;
    else begin
      wait (request_tail - request_head < RING_SLOTS - 1);
      slot = request_tail % RING_SLOTS;
    end
    request_byte[slot][0] = node;
    request_byte[slot][1] = address;
    request_byte[slot][2] = command;
    for (int i = 0; i < 4; i++)
      request_byte[slot][3 + i] = data[8*i +: 8];
    request_length[slot] = length;
    request_arm[slot] = arm;
    reply_done[slot] = 1'b0;
    reply_lost[slot] = 1'b0;
    if (forced)
      forced_pending = 1'b1;
    else
      request_tail++;
  endtask

  task automatic ring_access(logic [7:0] node, logic [7:0] address, bit write, logic [31:0] data,
                             output logic [7:0] command, output logic [31:0] value, output bit lost);
    int slot;
    ring_send(node, address, {7'b0, write}, data, 7, 1'b0, 1'b0, slot);
    wait_reply(slot);
    command = reply_byte[slot][2];
    value = {reply_byte[slot][6], reply_byte[slot][5], reply_byte[slot][4], reply_byte[slot][3]};
    lost = reply_lost[slot];
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] value);
    logic [7:0] command;
    bit         lost;
    ring_access(NODE_ID, address, 1'b0, 32'h0, command, value, lost);
    if (lost)
      fail($sformatf("read of register %h got no answer", address));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    logic [7:0]  command;
    logic [31:0] echo;
    bit          lost;
    ring_access(NODE_ID, address, 1'b1, value, command, echo, lost);
    if (lost)
      fail($sformatf("write of register %h got no answer", address));
  endtask

  // Read a register with byte 0 at the first ring edge out of reset
  task automatic read_after_ring_reset(logic [7:0] address, output int slot, output logic [31:0] value);
    forced_edge = ring_origin_edge + 1;
    ring_send(NODE_ID, address, 8'h00, 32'h0, 7, 1'b0, 1'b1, slot);
    wait_reply(slot);
    if (reply_lost[slot])
      fail($sformatf("read of register %h in the first cycle after the ring reset got no answer", address));
    value = {reply_byte[slot][6], reply_byte[slot][5], reply_byte[slot][4], reply_byte[slot][3]};
  endtask

  // Write START and raise the acceptance limits when its last byte lands
  task automatic write_start(int stripe);
    int slot;
    start_arm_stripe = stripe;
    ring_send(NODE_ID, REG_CTRL, 8'h01, 32'h1, 7, 1'b1, 1'b0, slot);
    wait_reply(slot);
    if (reply_lost[slot])
      fail("START got no answer");
  endtask

  // Tile completions over the ring
  longint tile_done_cycle [0:MAX_STRIPES-1][0:MAX_TILES-1];
  int     tiles_seen [0:MAX_STRIPES-1];
  int     current_stripe = -1;
  bit     poll_enable = 1'b0;
  logic [31:0] poll_last = '0;

  function automatic void arm_stripe();
    int s;
    s = start_arm_stripe;
    if (s < 0)
      return;
    pix_allowed = stripe_pix[s] + stripe_rows[s] * 32;
    traj_allowed = stripe_traj[s] + (stripe_rows[s] / 16 - 1) * 16;
    out_allowed = stripe_pix[s] + stripe_rows[s] * 32;
    if (pix_next != stripe_pix[s] || traj_next != stripe_traj[s] || out_next != stripe_pix[s])
      fail($sformatf("START of stripe %0d with sources not at its first beat", s));
    tiles_seen[s] = 0;
    current_stripe = s;
    start_arm_stripe = -1;
  endfunction

  initial begin : poller
    logic [31:0] value;
    logic [7:0]  command;
    bit          lost;
    forever begin
      wait (poll_enable && !ring_hold);
      ring_access(NODE_ID, REG_LAST_TILE_CYCLE, 1'b0, 32'h0, command, value, lost);
      if (!lost && value != 0 && value != poll_last && current_stripe >= 0) begin
        int s;
        s = current_stripe;
        if (tiles_seen[s] >= 7 * (stripe_rows[s] / 16 - 1))
          fail($sformatf("more tile completions than tiles in stripe %0d (LAST_TILE_CYCLE %0d)", s, value));
        if (tiles_seen[s] > 0 && longint'(value) <= tile_done_cycle[s][tiles_seen[s] - 1])
          fail($sformatf("LAST_TILE_CYCLE went back from %0d to %0d", tile_done_cycle[s][tiles_seen[s] - 1], value));
        tile_done_cycle[s][tiles_seen[s]] = longint'(value);
        tiles_seen[s]++;
        poll_last = value;
      end
    end
  end

  // Resets
  task automatic wait_ring_idle();
    ring_hold = 1'b1;
    wait (!tx_active);
    @(posedge ring_clk);
  endtask

  task automatic assert_core_reset();
    #(real'(random_range(1, 999)) * period_ns / 1000.0);
    rst_n = 1'b0;
  endtask

  // Release between edges, never close to one, and note the new origin
  task automatic release_core_reset(int cycles);
    repeat (cycles) @(posedge clk);
    #(real'(random_range(100, 900)) * period_ns / 1000.0);
    rst_n = 1'b1;
    origin_edge = edge_count;
  endtask

  task automatic assert_ring_reset();
    #(real'(random_range(100, 4900)) / 1000.0);
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_reset(int cycles);
    repeat (cycles) @(posedge ring_clk);
    #(real'(random_range(500, 4500)) / 1000.0);
    ring_rst_n = 1'b1;
    ring_origin_edge = ring_edge_count;
  endtask

  // Leave the ring domain: the node answers from the second edge on
  task automatic wait_ring_out_of_reset();
    wait (!ring_in_reset);
  endtask

  // Stripe steps
  task automatic write_config(int s);
    reg_write(REG_STRIPE_ROWS, stripe_cfg[s][0]);
    reg_write(REG_STRIPE_X0, stripe_cfg[s][1]);
    reg_write(REG_STRIPE_Y0, stripe_cfg[s][2]);
    reg_write(REG_FOCAL, stripe_cfg[s][3]);
    reg_write(REG_CENTER_X, stripe_cfg[s][4]);
    reg_write(REG_CENTER_Y, stripe_cfg[s][5]);
    reg_write(REG_WIENER_K, stripe_cfg[s][6]);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do
      read_status(status);
    while (status[STATUS_BUSY] || status[STATUS_NOT_VALID]);
  endtask

  // Write START and check that STATUS reads busy at once
  task automatic start_stripe(int s);
    logic [31:0] status;
    $display("stripe %0d (%s, %0d rows) START at core cycle %0d", s, stripe_case[s], stripe_rows[s], core_cycle());
    write_start(s);
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE])
      fail($sformatf("STATUS right after START reads %h, expected BUSY and not DONE", status));
  endtask

  // Wait for the last output beat, DONE and every tile completion
  task automatic finish_stripe(int s);
    logic [31:0] status;
    logic [31:0] tiles;
    int          tile_count;
    int          last;
    tile_count = 7 * (stripe_rows[s] / 16 - 1);
    last = stripe_pix[s] + stripe_rows[s] * 32;
    while (out_next != last)
      @(output_event);
    if (pix_next != last)
      fail($sformatf("stripe %0d: %0d pixel beats accepted, expected %0d", s, pix_next - stripe_pix[s], last - stripe_pix[s]));
    if (traj_next != stripe_traj[s] + (stripe_rows[s] / 16 - 1) * 16)
      fail($sformatf("stripe %0d: %0d samples accepted, expected %0d", s, traj_next - stripe_traj[s], (stripe_rows[s] / 16 - 1) * 16));
    do
      read_status(status);
    while (!status[STATUS_DONE] || status[STATUS_BUSY] || status[STATUS_NOT_VALID]);
    if (poll_enable)
      while (tiles_seen[s] != tile_count)
        @(posedge ring_clk);
    reg_read(REG_TILES_DONE, tiles);
    if (tiles != tile_count)
      fail($sformatf("stripe %0d: TILES_DONE reads %0d, expected %0d", s, tiles, tile_count));
    $display("stripe %0d done: %0d output beats checked at core cycle %0d", s, stripe_rows[s] * 32, core_cycle());
  endtask

  // Tile latency from the bench's records and the ring's completion cycles
  longint max_latency = 0;

  task automatic check_latency(int s, longint bound_from, bit check_register);
    int          bands;
    longint      stripe_max;
    logic [31:0] reported;
    int          bounded;
    bands = stripe_rows[s] / 16 - 1;
    stripe_max = 0;
    bounded = 0;
    for (int n = 0; n < 7 * bands; n++) begin
      int     b;
      int     t;
      longint ready;
      longint latency;
      b = n / 7;
      t = n % 7;
      ready = pix_accept_cycle[stripe_pix[s] + (16 * b + 31) * 32 + 4 * t + 7];
      if (traj_accept_cycle[stripe_traj[s] + 16 * b + 15] > ready)
        ready = traj_accept_cycle[stripe_traj[s] + 16 * b + 15];
      latency = tile_done_cycle[s][n] - ready;
      if (latency <= 0)
        fail($sformatf("stripe %0d tile (%0d,%0d) completes at %0d before its inputs at %0d",
                       s, b, t, tile_done_cycle[s][n], ready));
      if (ready >= bound_from)
        bounded++;
      if (ready >= bound_from && latency > LATENCY_LIMIT)
        fail($sformatf("stripe %0d tile (%0d,%0d) latency %0d over %0d", s, b, t, latency, LATENCY_LIMIT));
      if (latency > stripe_max)
        stripe_max = latency;
    end
    for (int b = 0; b < bands; b++) begin
      longint first_out;
      first_out = out_accept_cycle[stripe_pix[s] + 16 * b * 32];
      if (tile_done_cycle[s][7 * b + 6] >= first_out)
        fail($sformatf("stripe %0d band %0d: output at %0d before its last tile completes at %0d",
                       s, b, first_out, tile_done_cycle[s][7 * b + 6]));
    end
    if (check_register) begin
      reg_read(REG_MAX_TILE_LATENCY, reported);
      if (longint'(reported) > stripe_max + 2 || longint'(reported) + 2 < stripe_max)
        fail($sformatf("stripe %0d: MAX_TILE_LATENCY reads %0d, bench measures %0d", s, reported, stripe_max));
    end
    if (stripe_max > max_latency)
      max_latency = stripe_max;
    $display("stripe %0d: largest tile latency %0d cycles, %0d of %0d tiles held to %0d",
             s, stripe_max, bounded, 7 * bands, LATENCY_LIMIT);
  endtask

  // Run stripes back to back, each next configuration written mid-stripe;
  // stripes up to bound_last are held to the latency bound
  task automatic run_stripes(int first, int last, int bound_last);
    longint budget;
    write_config(first);
    for (int s = first; s <= last; s++) begin
      budget = 60000 + 3 * 7 * (stripe_rows[s] / 16 - 1) * 2048;
      set_watchdog(budget);
      wait_idle();
      start_stripe(s);
      if (s < last)
        write_config(s + 1);
      finish_stripe(s);
      check_latency(s, s <= bound_last ? 0 : 64'h7fff_ffff_ffff, 1'b1);
    end
  endtask

  // Return the sources and the consumer to their defaults
  task automatic plain_stimulus();
    pix_gap_pct = 0;
    traj_gap_pct = 0;
    ready_mode = READY_ALWAYS;
  endtask

  // Open the sources at stripe s and START it from an idle engine
  task automatic begin_stripe(int s, longint budget);
    open_sources(s);
    poll_enable = 1'b1;
    set_watchdog(budget);
    write_config(s);
    wait_idle();
    start_stripe(s);
  endtask

  task automatic open_sources(int last_stripe);
    pix_limit = stripe_pix[last_stripe] + stripe_rows[last_stripe] * 32;
    traj_limit = stripe_traj[last_stripe] + (stripe_rows[last_stripe] / 16 - 1) * 16;
    pix_enable = 1'b1;
    traj_enable = 1'b1;
  endtask

  // Move both sources and the consumer to the start of stripe s
  task automatic restart_sources(int s);
    pix_enable = 1'b0;
    traj_enable = 1'b0;
    @(posedge clk);
    pix_next = stripe_pix[s];
    traj_next = stripe_traj[s];
    out_next = stripe_pix[s];
    pix_allowed = pix_next;
    traj_allowed = traj_next;
    out_allowed = out_next;
    pix_wait = 0;
    traj_wait = 0;
    current_stripe = -1;
    open_sources(s);
  endtask

  // Initial reset
  task automatic power_on();
    ring_phase_ns = real'(random_range(1, 4999)) / 1000.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      release_core_reset(CORE_RESET_CYCLES + random_range(0, 4));
      begin
        wait (ring_clk);
        release_ring_reset(RING_RESET_CYCLES + random_range(0, 2));
      end
    join
    wait_ring_out_of_reset();
    repeat (4) @(posedge ring_clk);
    ring_hold = 1'b0;
  endtask

  // Runs

  // R10: sustained full-rate workload, throughput and latency figures
  task automatic run_workload();
    int     s;
    int     bands;
    longint span;
    load_case("workload", s);
    open_sources(s);
    poll_enable = 1'b1;
    run_stripes(s, s, s);
    bands = stripe_rows[s] / 16 - 1;
    if (bands < 2)
      fail("workload stripe has fewer than two bands");
    span = out_accept_cycle[stripe_pix[s] + 16 * (bands - 1) * 32] - out_accept_cycle[stripe_pix[s]];
    $display("FIGURE tile_cycles %0d", (span + 7 * (bands - 1) - 1) / (7 * (bands - 1)));
    $display("FIGURE tile_latency %0d", max_latency);
  endtask

  // R6, S3: back-pressure, a long stall, then the consumer's minimum rate
  task automatic run_stalls();
    int     s;
    int     last;
    longint stall_end;
    load_case("stalls", s);
    pix_gap_pct = 30;
    pix_gap_max = 3;
    traj_gap_pct = 30;
    traj_gap_max = 20;
    ready_mode = READY_RANDOM;
    ready_pct = 50;
    begin_stripe(s, 400000);
    last = stripe_pix[s] + stripe_rows[s] * 32;

    while (out_next < stripe_pix[s] + 100)
      @(output_event);
    $display("output stall of 6000 cycles from output beat %0d", out_next - stripe_pix[s]);
    ready_mode = READY_NEVER;
    repeat (6000) @(posedge clk);
    stall_end = core_cycle();
    ready_mode = READY_THIRD;

    while (out_next < last - 200)
      @(output_event);
    ready_mode = READY_NEVER;
    repeat (3000) @(posedge clk);
    ready_mode = READY_RANDOM;
    ready_pct = 20;
    finish_stripe(s);
    check_latency(s, stall_end, 1'b0);
    if (pix_accept_cycle[stripe_pix[s] + (16 * (stripe_rows[s] / 16 - 2) + 31) * 32 + 6 * 4 + 7] < stall_end)
      fail("no tile was accepted after the output stall, so the latency bound went unchecked");
  endtask

  // Append a stripe of the given rows that repeats the content, samples
  // and expected output of a flat stripe already loaded
  // The model gives the same constant output for a flat stripe at zero
  // motion at every length, so the words of the loaded stripe serve.
  task automatic append_flat_stripe(int flat, int rows);
    int s;
    int samples;
    s = stripe_total;
    samples = (rows / 16 - 1) * 16;
    if (s >= MAX_STRIPES || pix_total + rows * 32 >= MAX_BEATS || traj_total + samples >= MAX_SAMPLES)
      fail($sformatf("no room for a flat stripe of %0d rows", rows));
    stripe_rows[s] = rows;
    stripe_cfg[s] = stripe_cfg[flat];
    stripe_cfg[s][0] = rows;
    stripe_pix[s] = pix_total;
    stripe_traj[s] = traj_total;
    stripe_tolerance[s] = stripe_tolerance[flat];
    stripe_case[s] = {stripe_case[flat], " long"};
    for (int i = 0; i < rows * 32; i++) begin
      pix_mem[pix_total + i] = pix_mem[stripe_pix[flat] + i % (stripe_rows[flat] * 32)];
      out_mem[pix_total + i] = out_mem[stripe_pix[flat] + i % (stripe_rows[flat] * 32)];
    end
    for (int i = 0; i < samples; i++)
      traj_mem[traj_total + i] = traj_mem[stripe_traj[flat] + i % 16];
    pix_total += rows * 32;
    traj_total += samples;
    stripe_total++;
    $display("flat stripe of %0d rows appended, %0d pixel beats, %0d samples", rows, rows * 32, samples);
  endtask

  // R1: a flat stripe comes out within one step of its input, a ramp
  // within the specification's pass-through bound at the default width
  task automatic run_flat_ramp();
    int s;
    load_case("flat_ramp", s);
    if (stripe_total - s != 2)
      fail("case flat_ramp must hold a flat and a ramp stripe");
    stripe_tolerance[s] = 1;
    stripe_tolerance[s + 1] = 9;

    // Run 66 bands of rows, so that the center-row count passes 64 and the
    // trajectory input waits for kernels from row 8 on. A short stripe
    // follows, so a sample or beat taken beyond the long stripe is caught.
    append_flat_stripe(s, 1072);
    append_flat_stripe(s, 32);
    open_sources(stripe_total - 1);
    poll_enable = 1'b1;
    run_stripes(s, stripe_total - 1, stripe_total - 1);
  endtask

  // R2: zero motion
  task automatic run_zero_motion();
    int s;
    load_case("zero_motion", s);
    open_sources(s);
    poll_enable = 1'b1;
    run_stripes(s, s, s);
  endtask

  // R3, R4: pauses at every word phase and at the two-group words
  task automatic run_pauses();
    int s;
    int w;
    load_case("random_bins", s);
    load_case("workload", w);

    // Pause after beats of all three word phases, then long pauses at the
    // group boundaries so that the fetch reads around a partial word.
    for (int k = 1; k < stripe_rows[s] * 32; k += 7)
      pix_pause[stripe_pix[s] + k] = random_range(1, 12);
    pix_pause[stripe_pix[s] + 511] = 1500;
    pix_pause[stripe_pix[s] + 512] = 1500;
    pix_pause[stripe_pix[s] + 513] = 1500;
    pix_pause[stripe_pix[s] + 1024] = 1500;
    pix_pause[stripe_pix[s] + 1535] = 1500;

    // Second lap of the stripe ring: words 341 and 682 again, and the wrap
    pix_pause[stripe_pix[w] + 1536] = 1500;
    pix_pause[stripe_pix[w] + 2048] = 2500;
    pix_pause[stripe_pix[w] + 2049] = 1500;
    pix_pause[stripe_pix[w] + 2560] = 2500;
    pix_pause[stripe_pix[w] + 3071] = 1500;
    traj_gap_pct = 10;
    traj_gap_max = 50;
    open_sources(w);
    poll_enable = 1'b1;
    run_stripes(s, w, -1);
  endtask

  // R11: checkerboard, impulse and largest motion
  task automatic run_worst();
    int s;
    load_case("worst", s);
    open_sources(stripe_total - 1);
    poll_enable = 1'b1;
    run_stripes(s, stripe_total - 1, stripe_total - 1);
  endtask

  // R7, R8: a stripe alone, then stripes back to back
  task automatic run_short();
    int s;
    load_case("short", s);
    if (stripe_total - s != 3)
      fail("case short must hold three stripes");
    poll_enable = 1'b1;
    open_sources(s);
    run_stripes(s, s, s);
    repeat (500) @(posedge clk);
    if (pix_in_valid || out_next != pix_next)
      fail("stream left over after the single stripe");

    // Feed the last stripe slower than the engine over its final rows
    for (int k = stripe_rows[s + 2] * 32 - 160; k < stripe_rows[s + 2] * 32; k++)
      pix_pause[stripe_pix[s + 2] + k] = 40;
    open_sources(s + 2);
    run_stripes(s + 1, s + 2, s + 1);
  endtask

  // R9, S1, S5: core reset alone mid-stripe, then a clean restart
  task automatic run_core_reset();
    int          s;
    int          delay;
    logic [31:0] status;
    load_case("restart", s);
    if (stripe_total - s != 2)
      fail("case restart must hold two stripes");
    begin_stripe(s, 300000);
    write_config(s + 1);
    delay = random_range(2000, 16000);
    repeat (delay) @(posedge clk);

    // Reset while the pixel port is taking beats
    do
      @(posedge clk);
    while (!(pix_in_valid && pix_in_ready));
    $display("core reset alone at core cycle %0d, %0d pixel beats in", core_cycle(), pix_next - stripe_pix[s]);

    assert_core_reset();
    @(posedge clk);
    @(posedge clk);
    restart_sources(s + 1);

    // A START written before the release is cancelled
    reg_write(REG_CTRL, 32'h1);
    release_core_reset(CORE_RESET_CYCLES);

    // Keep both sources valid from the first cycle out of reset: nothing may be taken
    repeat (3000) @(posedge clk);
    if (pix_next != stripe_pix[s + 1] || traj_next != stripe_traj[s + 1])
      fail("transfer accepted after a core reset without a new START");
    do
      read_status(status);
    while (status[STATUS_BUSY] || status[STATUS_NOT_VALID]);
    if (status[STATUS_DONE])
      fail($sformatf("STATUS after a core reset reads %h, DONE set", status));

    set_watchdog(200000);
    start_stripe(s + 1);
    finish_stripe(s + 1);
    check_latency(s + 1, 0, 1'b1);
  endtask

  // L1, S4: ring reset alone mid-stripe
  task automatic run_ring_reset();
    int          s;
    int          slot;
    logic [31:0] status;
    logic [31:0] value;
    load_case("random_bins", s);
    begin_stripe(s, 300000);
    repeat (random_range(1500, 5000)) @(posedge clk);

    // Reset, then read STATUS in the first cycle out of reset
    $display("ring reset alone at core cycle %0d", core_cycle());
    wait_ring_idle();
    assert_ring_reset();
    release_ring_reset(RING_RESET_CYCLES);
    read_after_ring_reset(REG_STATUS, slot, status);
    $display("STATUS right after the ring reset: %h", status);
    if (!status[STATUS_NOT_VALID] && !status[STATUS_BUSY])
      fail($sformatf("STATUS after a ring reset mid-stripe reads %h: neither NOT_VALID nor BUSY", status));
    ring_hold = 1'b0;
    do
      read_status(status);
    while (status[STATUS_NOT_VALID]);
    if (!status[STATUS_BUSY])
      fail($sformatf("STATUS reads %h mid-stripe after the ring reset, BUSY clear", status));
    reg_read(REG_WIENER_K, value);
    if (value != 1024)
      fail($sformatf("WIENER_K reads %0d after a ring reset, expected the default 1024", value));

    // A write in progress at the release is neither answered nor passed on
    repeat (random_range(200, 2000)) @(posedge clk);
    wait_ring_idle();
    assert_ring_reset();
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    forced_edge = 0;
    ring_send(NODE_ID, REG_WIENER_K, 8'h01, 32'h0000_1234, 7, 1'b0, 1'b1, slot);
    wait (tx_active && tx_slot == slot && tx_index == 2);
    #(real'(random_range(500, 4500)) / 1000.0);
    ring_rst_n = 1'b1;
    wait_reply(slot);
    if (!reply_lost[slot])
      fail("packet in progress at the ring reset release was answered");
    if (ring_in_reset)
      fail("packet straddling the release ended inside the reset");
    ring_hold = 1'b0;
    reg_read(REG_WIENER_K, value);
    if (value != 1024)
      fail($sformatf("write in progress at the ring reset release took effect: WIENER_K %h", value));

    finish_stripe(s);
    check_latency(s, 0, 1'b1);
  endtask

  // S1, S5: both resets together at their minimum lengths
  task automatic run_both_resets();
    int          s;
    int          slot;
    logic [31:0] identity;
    load_case("regs", s);
    begin_stripe(s, 300000);
    repeat (random_range(200, 12000)) @(posedge clk);
    $display("both resets at core cycle %0d, %0d pixel beats in", core_cycle(), pix_next - stripe_pix[s]);

    ring_hold = 1'b1;
    fork
      begin
        assert_core_reset();
        @(posedge clk);
        @(posedge clk);
        restart_sources(s);
        release_core_reset(CORE_RESET_CYCLES);
      end
      begin
        assert_ring_reset();
        wait (!tx_active);
        release_ring_reset(RING_RESET_CYCLES);
        read_after_ring_reset(REG_ID, slot, identity);
        if (identity != 32'h4442_4501)
          fail("ID read after the ring reset is wrong");
      end
    join
    ring_hold = 1'b0;
    $display("both resets released at core cycle %0d", core_cycle());

    repeat (1000) @(posedge clk);
    if (pix_next != stripe_pix[s] || traj_next != stripe_traj[s])
      fail("transfer accepted after both resets without a new START");
    set_watchdog(200000);
    write_config(s);
    wait_idle();
    start_stripe(s);
    finish_stripe(s);
    check_latency(s, 0, 1'b1);

    // Apply both resets again in test mode, where each follows its pin
    // The core then leaves reset as rst_n rises, two edges before the
    // synchronized release, so the origin of CYCLE_COUNT moves back by two.
    $display("both resets in test mode at core cycle %0d", core_cycle());
    wait_ring_idle();
    test_mode = 1'b1;
    repeat (4) @(posedge ring_clk);
    restart_sources(s);
    fork
      begin
        assert_core_reset();
        #(period_ns / 4.0);
        if (pix_in_ready || traj_ready || pix_out_valid)
          fail("core ports not refused at once by rst_n in test mode");
        release_core_reset(CORE_RESET_CYCLES);
        origin_edge = edge_count - 2;
      end
      begin
        assert_ring_reset();
        #1.0;
        if (ring_out_valid)
          fail("ring_out_valid not low at once by ring_rst_n in test mode");
        release_ring_reset(RING_RESET_CYCLES);
      end
    join
    ring_hold = 1'b0;

    // Wait for the first snapshot, then run the stripe again
    begin
      logic [31:0] status;
      int          reads;
      reads = 0;
      do begin
        read_status(status);
        reads++;
      end while (status[STATUS_NOT_VALID] && reads < 50);
      if (status[STATUS_NOT_VALID])
        fail("NOT_VALID still set 50 reads after both resets in test mode");
    end
    set_watchdog(200000);
    write_config(s);
    wait_idle();
    start_stripe(s);
    finish_stripe(s);
    check_latency(s, 0, 1'b1);
    test_mode = 1'b0;
  endtask

  // S2: trajectory order, START while busy, a write mid-stripe
  task automatic run_traj_order();
    int          s;
    int          r;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] garbage [0:6];
    load_case("traj_order", s);
    load_case("regs", r);
    open_sources(r);
    poll_enable = 1'b1;
    set_watchdog(400000);
    write_config(s);
    wait_idle();
    start_stripe(s);

    repeat (2000) @(posedge clk);
    garbage[0] = 32;
    for (int i = 1; i < 7; i++)
      garbage[i] = random_word();
    reg_write(REG_STRIPE_ROWS, garbage[0]);
    reg_write(REG_STRIPE_X0, garbage[1]);
    reg_write(REG_STRIPE_Y0, garbage[2]);
    reg_write(REG_FOCAL, garbage[3]);
    reg_write(REG_CENTER_X, garbage[4]);
    reg_write(REG_CENTER_Y, garbage[5]);
    reg_write(REG_WIENER_K, garbage[6]);
    reg_write(REG_CTRL, 32'h1);
    repeat (200) @(posedge clk);
    read_status(status);
    if (!status[STATUS_START_IGNORED] || !status[STATUS_BUSY])
      fail($sformatf("STATUS after START while busy reads %h, expected BUSY and START_IGNORED", status));

    finish_stripe(s);
    check_latency(s, 0, 1'b1);
    read_status(status);
    if (!status[STATUS_TRAJ_ORDER] || !status[STATUS_START_IGNORED])
      fail($sformatf("STATUS after the stripe reads %h, expected TRAJ_ORDER and START_IGNORED", status));
    for (int i = 0; i < 7; i++) begin
      reg_read(REG_STRIPE_ROWS + 8'(i), value);
      if (value[15:0] != garbage[i][15:0])
        fail($sformatf("register %h reads %h after a write mid-stripe of %h", REG_STRIPE_ROWS + 8'(i), value, garbage[i]));
    end

    run_stripes(r, r, r);
    read_status(status);
    if (status[STATUS_TRAJ_ORDER] || status[STATUS_START_IGNORED])
      fail($sformatf("error bits still set after the next START: STATUS %h", status));
  endtask

  // S2: every register over the ring, STATUS after START
  task automatic run_regs();
    int          s;
    int          slot;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] pattern;
    logic [31:0] status;
    logic [7:0]  command;
    bit          lost;
    logic [31:0] defaults [0:13];
    logic [7:0]  unknown [0:5];
    unknown = '{8'h0E, 8'h0F, 8'h10, 8'h3C, 8'h80, 8'hFF};
    defaults = '{32'h4442_4501, 0, 32'h80, 48, 0, 0, 3000, 2000, 1500, 1024, 0, 0, 0, 0};
    load_case("regs", s);

    // Reset values
    for (int a = 0; a < 14; a++) begin
      if (a == REG_CTRL || a == REG_CYCLE_COUNT)
        continue;
      reg_read(8'(a), value);
      if (a == REG_STATUS) begin
        if (value != 32'h80 && value != 32'h0)
          fail($sformatf("STATUS after reset reads %h", value));
      end else if (value != defaults[a])
        fail($sformatf("register %h reads %h after reset, expected %h", a, value, defaults[a]));
    end

    // Write and read back the 16-bit fields
    for (int a = REG_STRIPE_ROWS; a <= REG_WIENER_K; a++)
      for (int i = 0; i < 3; i++) begin
        pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0 : random_word();
        reg_write(8'(a), pattern);
        reg_read(8'(a), value);
        if (value[15:0] != pattern[15:0])
          fail($sformatf("register %h reads %h after writing %h", a, value, pattern));
      end

    // Read-only registers ignore writes
    foreach (defaults[a]) begin
      if (a != REG_ID && a != REG_TILES_DONE && a != REG_LAST_TILE_CYCLE && a != REG_MAX_TILE_LATENCY)
        continue;
      reg_read(8'(a), previous);
      ring_access(NODE_ID, 8'(a), 1'b1, ~previous, command, value, lost);
      if (lost || !command[7])
        fail($sformatf("write to read-only register %h not acknowledged", a));
      reg_read(8'(a), value);
      if (value != previous)
        fail($sformatf("read-only register %h changed from %h to %h on a write", a, previous, value));
    end

    // Unknown addresses answer ERROR (checked by the receiver)
    foreach (unknown[i]) begin
      logic [7:0] address;
      address = unknown[i];
      ring_access(NODE_ID, address, 1'b0, 32'h0, command, value, lost);
      ring_access(NODE_ID, address, 1'b1, 32'hA5A5_5A5A, command, value, lost);
    end

    // Packets for other nodes pass unchanged (checked by the receiver)
    for (int i = 0; i < 8; i++) begin
      logic [7:0] node;
      node = 8'(random_word());
      if (node == NODE_ID)
        node = ~NODE_ID;
      ring_access(node, 8'(random_word()), random_word() & 1, random_word(), command, value, lost);
    end

    // A packet whose valid falls early has no effect
    reg_write(REG_WIENER_K, 32'd64);
    ring_send(NODE_ID, REG_WIENER_K, 8'h01, 32'h0000_7777, 5, 1'b0, 1'b0, slot);
    wait_reply(slot);
    reg_read(REG_WIENER_K, value);
    if (value != 64)
      fail($sformatf("aborted write changed WIENER_K to %h", value));

    // CYCLE_COUNT runs from the reset release and never ahead of the bench
    reg_read(REG_CYCLE_COUNT, previous);
    reg_read(REG_CYCLE_COUNT, value);
    if (value <= previous)
      fail($sformatf("CYCLE_COUNT did not advance: %0d then %0d", previous, value));
    if (longint'(value) > core_cycle() + 2)
      fail($sformatf("CYCLE_COUNT %0d ahead of the bench count %0d", value, core_cycle()));
    if (longint'(value) + 1000 < core_cycle())
      fail($sformatf("CYCLE_COUNT %0d far behind the bench count %0d", value, core_cycle()));

    // A stripe, with STATUS busy right after START
    open_sources(s);
    poll_enable = 1'b1;
    run_stripes(s, s, s);
    read_status(status);
    if (status != 32'h2)
      fail($sformatf("STATUS after the stripe reads %h, expected DONE alone", status));
  endtask

  // S3: one output beat in 21 cycles, sources never idle
  task automatic run_slow_consumer();
    int s;
    load_case("slow_consumer", s);
    if (stripe_total - s != 2)
      fail("case slow_consumer must hold two stripes");
    ready_mode = READY_SPARSE;
    $display("consumer takes one beat in %0d cycles", SPARSE_PERIOD);
    open_sources(s + 1);
    poll_enable = 1'b1;
    run_stripes(s, s + 1, -1);
  endtask

  // L1: a ring reset just after each START
  task automatic run_ring_reset_start();
    int          s;
    int          slot;
    int          taken;
    int          gap;
    real         delay;
    bit          started;
    logic [31:0] status;
    load_case("regs", s);
    open_sources(s);
    poll_enable = 1'b1;
    taken = 0;
    for (int round = 0; round < START_ROUNDS; round++) begin
      set_watchdog(100000);
      write_config(s);
      wait_idle();

      // Send START after a random idle gap
      // The gap moves byte 6 against the free-running snapshot handshake,
      // which the ports do not show. Only some of its phases let a stale
      // snapshot through, so the rounds must not all meet the same one.
      gap = random_range(0, 7);
      delay = (real'(random_range(100, 600)) + 550.0 * round) / 1000.0;
      $display("round %0d: START at core cycle %0d after %0d idle ring cycles, ring reset %0.3f ns after byte 6",
               round, core_cycle(), gap, delay);
      wait_ring_idle();
      start_arm_stripe = s;
      forced_edge = ring_edge_count + gap;
      ring_send(NODE_ID, REG_CTRL, 8'h01, 32'h1, 7, 1'b1, 1'b1, slot);

      // Assert ring_rst_n 0 to 9 ns after the edge that takes byte 6
      @(start_taken);
      #(delay);
      ring_rst_n = 1'b0;
      wait_reply(slot);
      if (reply_lost[slot])
        fail("START got no answer");
      release_ring_reset(RING_RESET_CYCLES + 1);

      // Read STATUS from the first edge out of reset until NOT_VALID clears
      read_after_ring_reset(REG_STATUS, slot, status);
      ring_hold = 1'b0;
      while (status[STATUS_NOT_VALID])
        read_status(status);

      // Judge STATUS by whether the core has taken beats
      repeat (500) @(posedge clk);
      started = pix_next > stripe_pix[s];
      $display("round %0d: first STATUS with NOT_VALID clear %h, %0d pixel beats taken",
               round, status, pix_next - stripe_pix[s]);
      if (started && (!status[STATUS_BUSY] || status[STATUS_DONE]))
        fail($sformatf("STATUS reads %h once NOT_VALID clears, but the core took the START", status));
      if (!started && status[STATUS_BUSY])
        fail($sformatf("STATUS reads %h once NOT_VALID clears, but the core took no START", status));
      if (started)
        taken++;

      // Abandon the stripe by a core reset, except in the last round
      if (round < START_ROUNDS - 1) begin
        assert_core_reset();
        @(posedge clk);
        @(posedge clk);
        restart_sources(s);
        release_core_reset(CORE_RESET_CYCLES);
      end else if (!started) begin
        write_config(s);
        wait_idle();
        start_stripe(s);
      end
    end
    if (taken == 0)
      fail("the core took none of the STARTs, so no snapshot after them was checked");
    $display("the core took %0d of %0d STARTs", taken, START_ROUNDS);

    set_watchdog(100000);
    finish_stripe(s);
    check_latency(s, 0, 1'b1);
  endtask

  // Judge a CYCLE_COUNT read by its age at byte 2
  // The value k-2 is present up to core edge k, so a snapshot holding it
  // was taken at edge k or before. The age counts from that edge.
  task automatic check_count_age(int slot, bit zero_allowed);
    logic [31:0] value;
    longint      edges;
    real         age;
    if (reply_lost[slot])
      fail("CYCLE_COUNT read got no answer");
    value = {reply_byte[slot][6], reply_byte[slot][5], reply_byte[slot][4], reply_byte[slot][3]};
    if (value == 0) begin
      if (!zero_allowed)
        fail("CYCLE_COUNT reads 0: no snapshot since the ring reset");
      $display("CYCLE_COUNT reads 0, no snapshot yet");
      return;
    end
    edges = byte_edge[slot][2] - 1 - origin_edge - (longint'(value) + 2);
    age = byte_offset[slot][2] + real'(edges) * period_ns;
    $display("CYCLE_COUNT %0d, %0.2f ns old at byte 2", value, age);
    if (age <= 0.0)
      fail($sformatf("CYCLE_COUNT %0d is ahead of the core", value));
    if (age > SNAPSHOT_AGE_NS)
      fail($sformatf("CYCLE_COUNT %0d is %0.2f ns old at byte 2 of its read, over %0.1f ns", value, age, SNAPSHOT_AGE_NS));
  endtask

  // L1: CYCLE_COUNT after long ring resets mid-stripe
  task automatic run_snapshot_age();
    int          s;
    int          slot;
    int          cycles;
    logic [31:0] value;
    load_case("regs", s);
    begin_stripe(s, 200000);
    for (int round = 0; round < 3; round++) begin
      repeat (random_range(1000, 3000)) @(posedge clk);
      cycles = random_range(24, 48);
      $display("ring reset of %0d cycles at core cycle %0d", cycles, core_cycle());
      wait_ring_idle();
      assert_ring_reset();
      release_ring_reset(cycles);

      // Read CYCLE_COUNT from the first edge out of reset on
      read_after_ring_reset(REG_CYCLE_COUNT, slot, value);
      check_count_age(slot, 1'b1);
      ring_hold = 1'b0;
      for (int i = 0; i < 3; i++) begin
        ring_send(NODE_ID, REG_CYCLE_COUNT, 8'h00, 32'h0, 7, 1'b0, 1'b0, slot);
        wait_reply(slot);
        check_count_age(slot, 1'b0);
      end
    end
    finish_stripe(s);
    check_latency(s, 0, 1'b1);
  endtask

  // Write START and return the core edge count at its byte 6
  task automatic write_ctrl(output longint byte6_edge);
    int slot;
    ring_send(NODE_ID, REG_CTRL, 8'h01, 32'h1, 7, 1'b0, 1'b0, slot);
    wait_reply(slot);
    if (reply_lost[slot])
      fail("START got no answer");
    byte6_edge = byte_edge[slot][6];
  endtask

  // START with STRIPE_ROWS above 4,096 ignored
  task automatic run_rows_limit();
    int          rows [0:2] = '{4112, 8192, 65520};
    longint      byte6_edge;
    logic [31:0] status;
    logic [31:0] value;
    int          s;
    poll_enable = 1'b1;
    set_watchdog(100000);
    wait_idle();

    // Accept 4,096 rows, then abandon that stripe by a core reset
    reg_write(REG_STRIPE_ROWS, 32'd4096);
    write_ctrl(byte6_edge);
    repeat (2000) @(posedge clk);
    if (ready_rise_edge < byte6_edge)
      fail("START with STRIPE_ROWS 4096 raised no ready within 2000 cycles");
    $display("START with STRIPE_ROWS 4096: ready rose %0d cycles after byte 6, core reset at core cycle %0d",
             ready_rise_edge - byte6_edge, core_cycle());
    assert_core_reset();
    release_core_reset(CORE_RESET_CYCLES);
    do
      read_status(status);
    while (status[STATUS_BUSY] || status[STATUS_NOT_VALID]);
    if (status != 32'h0)
      fail($sformatf("STATUS after the core reset reads %h, expected 0", status));

    // Write START with each count above the limit
    foreach (rows[i]) begin
      reg_write(REG_STRIPE_ROWS, rows[i]);
      write_ctrl(byte6_edge);
      repeat (2000) @(posedge clk);
      if (ready_rise_edge >= byte6_edge)
        fail($sformatf("START with STRIPE_ROWS %0d opened a stripe: ready rose %0d cycles after byte 6",
                       rows[i], ready_rise_edge - byte6_edge));
      read_status(status);
      $display("START with STRIPE_ROWS %0d: STATUS %h", rows[i], status);
      if (status != 32'h8)
        fail($sformatf("STATUS after START with STRIPE_ROWS %0d reads %h, expected START_IGNORED alone", rows[i], status));
      reg_read(REG_STRIPE_ROWS, value);
      if (value != rows[i])
        fail($sformatf("STRIPE_ROWS reads %0d after writing %0d", value, rows[i]));
    end

    // Run a stripe, which clears START_IGNORED
    load_case("regs", s);
    open_sources(s);
    run_stripes(s, s, s);
    read_status(status);
    if (status != 32'h2)
      fail($sformatf("STATUS after the stripe reads %h, expected DONE alone", status));
  endtask

  task automatic run_test(string name);
    if (name == "workload")
      run_workload();
    else if (name == "stalls")
      run_stalls();
    else if (name == "flat_ramp")
      run_flat_ramp();
    else if (name == "zero_motion")
      run_zero_motion();
    else if (name == "pauses")
      run_pauses();
    else if (name == "worst")
      run_worst();
    else if (name == "short")
      run_short();
    else if (name == "core_reset")
      run_core_reset();
    else if (name == "ring_reset")
      run_ring_reset();
    else if (name == "both_resets")
      run_both_resets();
    else if (name == "traj_order")
      run_traj_order();
    else if (name == "regs")
      run_regs();
    else if (name == "slow_consumer")
      run_slow_consumer();
    else if (name == "ring_reset_start")
      run_ring_reset_start();
    else if (name == "snapshot_age")
      run_snapshot_age();
    else if (name == "rows_limit")
      run_rows_limit();
    else
      fail({"unknown test ", name});
  endtask

  // Main sequence
  // +test= may name several tests, separated by commas, which run one
  // after the other. The default seed comes from the first name alone,
  // so a test keeps its random choices when another is added behind it.
  initial begin
    string names;
    string tests [$];
    int    first;
    if (!$value$plusargs("test=%s", names))
      names = "workload";
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    test_name = tests[0];
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++)
        seed = seed * 31 + int'(test_name[i]);
    end
    rng_state = seed | 32'h1;
    void'(random_word());
    $display("test %s, seed %0d", test_name, seed);

    power_on();
    $display("out of reset at core cycle %0d", core_cycle());

    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) begin
        $display("test %s follows at core cycle %0d", test_name, core_cycle());
        plain_stimulus();
      end
      run_test(test_name);
    end

    poll_enable = 1'b0;
    repeat (200) @(posedge clk);
    if (out_next != out_allowed || pix_next != pix_allowed)
      fail("streams not at the end of the last stripe");
    if (failures == 0) begin
      $display("core cycles %0d", core_cycle());
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
