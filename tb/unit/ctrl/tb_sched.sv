// Scheduler testbench with a cycle model of the pipeline
module tb_sched;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int FETCH_MIN       = 16;
  localparam int FORWARD_LATENCY = 55;
  localparam int WIENER_START    = 24;
  localparam int INVERSE_TAIL    = 70;
  localparam int RASTER_CYCLES   = 300;
  localparam int LATENCY_LIMIT   = 4800;
  localparam int MAX_TILES       = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  // Scheduler ports
  logic        stripe_start = 1'b0;
  logic [15:0] cfg_rows = 16'd48;
  logic        pix_hold = 1'b0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_ready = 1'b0;
  logic [10:0] pix_tiles = '0;
  logic        pix_allow;
  logic        traj_hold = 1'b0;
  logic        traj_valid = 1'b0;
  logic        traj_ready = 1'b0;
  logic [7:0]  traj_rows = '0;
  logic        traj_allow;
  logic [10:0] kernels_built = '0;
  logic        tile_go;
  logic [7:0]  tile_band;
  logic [2:0]  tile_index;
  logic [1:0]  tile_kslot;
  logic        spec_done = 1'b0;
  logic        spec_done_half = 1'b0;
  logic        wiener_go;
  logic        wiener_half;
  logic        inv_en = 1'b1;
  logic        inv_in_valid = 1'b0;
  logic        inv_in_first = 1'b0;
  logic        tile_done = 1'b0;
  logic        stripe_out_done = 1'b0;
  logic        busy;
  logic        done;
  logic        traj_order;
  logic        epoch;
  logic [15:0] tiles_done;
  logic [31:0] cycle_count;
  logic [31:0] last_tile_cycle;
  logic [23:0] max_tile_latency;

  dbe_sched u_sched (
    .clk              (clk),
    .rst              (rst),
    .stripe_start     (stripe_start),
    .cfg_rows         (cfg_rows),
    .pix_tile_accepted (pix_hold & pix_in_valid & pix_in_ready),
    .pix_tiles        (pix_tiles),
    .pix_allow        (pix_allow),
    .traj_row_accepted (traj_hold & traj_valid & traj_ready),
    .traj_rows        (traj_rows),
    .traj_order_error (1'b0),
    .traj_allow       (traj_allow),
    .kernels_built    (kernels_built),
    .tile_go          (tile_go),
    .tile_band        (tile_band),
    .tile_index       (tile_index),
    .tile_kslot       (tile_kslot),
    .spec_done        (spec_done),
    .spec_done_half   (spec_done_half),
    .wiener_go        (wiener_go),
    .wiener_half      (wiener_half),
    .inv_en           (inv_en),
    .inv_in_valid     (inv_in_valid),
    .inv_in_first     (inv_in_first),
    .tile_done        (tile_done),
    .stripe_out_done  (stripe_out_done),
    .busy             (busy),
    .done             (done),
    .traj_order       (traj_order),
    .epoch            (epoch),
    .tiles_done       (tiles_done),
    .cycle_count      (cycle_count),
    .last_tile_cycle  (last_tile_cycle),
    .max_tile_latency (max_tile_latency)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("  FAIL %s (t=%0t)", what, $time);
    end
  endtask

  // ------------------------------------------------------------------
  // Pipeline model, one step per edge
  // ------------------------------------------------------------------

  // Scenario
  int    tiles_total;
  int    bands_total;
  int    pixel_band_gap;
  int    traj_delay;
  int    stall_start;
  int    stall_length;
  bit    running = 1'b0;

  // Per-tile record, in edges
  int    pix_edge    [MAX_TILES];
  int    traj_edge   [MAX_TILES];
  int    go_edge     [MAX_TILES];
  int    first_edge  [MAX_TILES];
  int    done_edge   [MAX_TILES];
  int    kernel_edge [MAX_TILES];
  int    stall_seen  [MAX_TILES];

  int    edge_count;
  int    pix_next;
  int    pix_avail;
  int    traj_next;
  int    traj_avail;
  int    go_count;
  int    last_go;
  int    fetch_queue [$];
  int    fetched;
  int    kernels;
  int    kernel_busy_until;
  int    spec_queue [$];
  int    wiener_queue [$];
  int    inverse_left;
  int    inverse_tile;
  int    inverse_phase;
  int    tail_queue [$];
  int    tail_tile [$];
  int    done_count;
  int    min_go_gap;
  logic [31:0] cycle_at_done;

  task automatic reset_model;
    edge_count = 0;
    pix_next = 0;
    traj_next = 0;
    go_count = 0;
    last_go = -100000;
    fetch_queue = {};
    fetched = 0;
    kernels = 0;
    kernel_busy_until = 0;
    spec_queue = {};
    wiener_queue = {};
    inverse_left = 0;
    inverse_tile = 0;
    tail_queue = {};
    tail_tile = {};
    done_count = 0;
    min_go_gap = 1 << 30;
    for (int k = 0; k < MAX_TILES; k++) begin
      pix_edge[k] = -1;
      traj_edge[k] = -1;
      go_edge[k] = -1;
      done_edge[k] = -1;
      stall_seen[k] = 0;
      kernel_edge[k] = -1;
    end
  endtask

  always @(posedge clk) begin
    int now;
    bit inverse_enabled;
    edge_count++;
    now = edge_count;
    if (running) begin
      // Transfers at this edge
      if (pix_hold && pix_in_valid && pix_in_ready) begin
        pix_edge[pix_next] = now;
        pix_next++;
        pix_avail = (pix_next % 7 == 0) ? now + pixel_band_gap : now + 4;
      end
      if (traj_hold && traj_valid && traj_ready) begin
        traj_edge[traj_next] = now;
        traj_next++;
        traj_avail = now + 16;
      end

      // Tile start as the fetch sees it
      if (tile_go) begin
        int first;
        go_edge[go_count] = now;
        check(int'(tile_band) == (go_count / 7) % 256 && int'(tile_index) == go_count % 7
              && int'(tile_kslot) == go_count % 4, $sformatf("tile %0d identity at tile_go", go_count));
        check(pix_edge[go_count] >= 0 && kernel_edge[go_count] >= 0 && kernel_edge[go_count] < now,
              $sformatf("tile %0d started with its pixels and kernel in", go_count));
        if (go_count > 0 && now - last_go < min_go_gap) min_go_gap = now - last_go;
        last_go = now;
        first = now + FETCH_MIN;
        while (first % 32 != 0) first++;
        first_edge[go_count] = first;
        fetch_queue.push_back(first + 1024);
        spec_queue.push_back(first + 2047 + FORWARD_LATENCY);
        go_count++;
      end
      if (fetch_queue.size() > 0 && fetch_queue[0] <= now) begin
        void'(fetch_queue.pop_front());
        fetched++;
      end

      // Rasterizer: one kernel at a time, once the band's samples are in
      if (kernels < tiles_total && kernel_busy_until <= now && traj_next > kernels / 7 && kernels - fetched < 4) begin
        kernel_busy_until = now + RASTER_CYCLES;
        kernel_edge[kernels] = now + RASTER_CYCLES;
        kernels++;
      end
      kernels_built <= 11'(kernels_ready(now));
      pix_tiles <= 11'(pix_tiles_ready(now));
      traj_rows <= 8'(traj_next);

      // Forward engine end
      spec_done <= 1'b0;
      if (spec_queue.size() > 0 && spec_queue[0] == now + 1) begin
        void'(spec_queue.pop_front());
        spec_done      <= 1'b1;
        spec_done_half <= ~spec_done_half;
      end
      if (wiener_go) begin
        wiener_queue.push_back(now + WIENER_START);
      end

      // Inverse path for the coming cycle
      inverse_enabled = !(now >= stall_start && now < stall_start + stall_length);
      inv_en       <= inverse_enabled;
      inv_in_valid <= 1'b0;
      inv_in_first <= 1'b0;
      tile_done    <= 1'b0;
      if (!inverse_enabled) begin
        for (int k = done_count; k < go_count + 1 && k < tiles_total; k++) begin
          if (pix_edge[k] >= 0) stall_seen[k]++;
        end
      end
      if (inverse_enabled) begin
        if (inverse_left == 0 && wiener_queue.size() > 0 && wiener_queue[0] <= now && inverse_phase == 0) begin
          void'(wiener_queue.pop_front());
          inv_in_valid <= 1'b1;
          inv_in_first <= 1'b1;
          inverse_left = 2048;
          tail_queue.push_back(2048 + INVERSE_TAIL);
          tail_tile.push_back(inverse_tile);
          inverse_tile++;
        end
        if (inverse_left > 0) inverse_left--;
        inverse_phase = (inverse_phase + 1) % 32;
        foreach (tail_queue[i]) tail_queue[i]--;
        if (tail_queue.size() > 0 && tail_queue[0] == 0) begin
          void'(tail_queue.pop_front());
          done_edge[tail_tile.pop_front()] = now + 1;
          done_count++;
          tile_done <= 1'b1;
        end
      end

      // Sources for the coming cycle
      pix_hold     <= (pix_next < tiles_total) && now >= pix_avail;
      pix_in_valid <= (pix_next < tiles_total) && now >= pix_avail;
      pix_in_ready <= pix_allow;
      traj_hold    <= (traj_next < bands_total) && now >= traj_avail;
      traj_valid   <= (traj_next < bands_total) && now >= traj_avail;
      traj_ready   <= traj_allow;
    end
  end

  function automatic int kernels_ready(input int now);
    int n;
    n = 0;
    while (n < kernels && kernel_edge[n] <= now) n++;
    return n;
  endfunction

  function automatic int pix_tiles_ready(input int now);
    int n;
    n = 0;
    while (n < pix_next && pix_edge[n] + 3 <= now) n++;
    return n;
  endfunction

  // Sample the cycle counter at each tile's last write
  always @(posedge clk) begin
    if (tile_done) cycle_at_done <= cycle_count;
  end

  // ------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------

  task automatic run_stripe(input int rows, input int band_gap, input int traj_wait,
                            input int stall_at, input int stall_cycles, input string name);
    int worst;
    int latency;
    int start;
    int limit;
    $display("tb_sched: %s (%0d rows)", name, rows);
    reset_model();
    bands_total    = rows / 16 - 1;
    tiles_total    = 7 * bands_total;
    pixel_band_gap = band_gap;
    traj_delay     = traj_wait;
    stall_start    = stall_at;
    stall_length   = stall_cycles;
    pix_avail      = 31 * 32 + 8;
    traj_avail     = traj_wait;
    inverse_phase  = 0;
    @(posedge clk);
    #100;
    cfg_rows      = 16'(rows);
    pix_tiles     = '0;
    kernels_built = '0;
    traj_rows     = '0;
    stripe_start  = 1'b1;
    @(posedge clk);
    #100;
    stripe_start = 1'b0;
    running      = 1'b1;
    check(busy && !done, "BUSY after stripe start");
    while (done_count < tiles_total && edge_count < 64 * 4096) @(posedge clk);
    check(done_count == tiles_total, $sformatf("all %0d tiles done (%0d)", tiles_total, done_count));
    repeat (2) @(posedge clk);
    #100 stripe_out_done = 1'b1;
    @(posedge clk);
    #100 stripe_out_done = 1'b0;
    running = 1'b0;
    @(posedge clk);
    #100;
    check(!busy && done, "DONE after stripe_out_done");

    // Latency of every tile, from the later input to the last write
    worst = 0;
    for (int k = 0; k < tiles_total; k++) begin
      start   = (pix_edge[k] > traj_edge[k / 7]) ? pix_edge[k] : traj_edge[k / 7];
      latency = done_edge[k] - start;
      limit   = LATENCY_LIMIT + stall_seen[k];
      check(latency <= limit, $sformatf("tile %0d latency %0d within %0d", k, latency, limit));
      if (latency > worst) worst = latency;
    end
    check(int'(max_tile_latency) == worst,
          $sformatf("MAX_TILE_LATENCY %0d equals the measured %0d", max_tile_latency, worst));
    check(int'(tiles_done) == tiles_total, "TILES_DONE counts every tile");
    check(last_tile_cycle == cycle_at_done, "LAST_TILE_CYCLE is the cycle of the last write");
    check(min_go_gap >= 2048, $sformatf("tile_go at least 2,048 cycles apart (%0d)", min_go_gap));
    $display("  tiles %0d, mean period %0d/%0d cycles, largest latency %0d",
             tiles_total, go_edge[tiles_total - 1] - go_edge[0], tiles_total - 1, worst);
    if (band_gap <= 500 && traj_wait == 0 && stall_cycles == 0) begin
      check(go_edge[tiles_total - 1] - go_edge[0] == 2048 * (tiles_total - 1), "one tile every 2,048 cycles");
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #100 rst = 1'b0;
    repeat (4) @(posedge clk);
    check(cycle_count > 0 && !busy && !done, "idle after reset");

    run_stripe(32, 488, 0, 1 << 30, 0, "single-band stripe");
    run_stripe(128, 488, 0, 1 << 30, 0, "fast sources");
    run_stripe(96, 1500, 0, 1 << 30, 0, "slow pixel source");
    run_stripe(96, 488, 3000, 1 << 30, 0, "late trajectory");
    run_stripe(128, 488, 0, 9000, 7000, "output stall in mid-stripe");
    run_stripe(128, 488, 0, 3000, 20000, "long output stall");

    $display("tb_sched: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS tb_sched");
    else $display("FAIL tb_sched");
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("FAIL tb_sched: time-out");
    $finish;
  end

endmodule
