// Front-end unit testbench
module tb_front;

  parameter int W = 16;

  localparam int MAX_STRIPES = 16;
  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_SAMPLES = 1 << 13;
  localparam int MAX_TILES = 1 << 10;
  localparam int MAX_EXPECT = MAX_TILES * 1024;
  localparam longint CYCLE_LIMIT = 4_000_000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Stimulus and expected results
  logic [15:0] config_words [MAX_STRIPES * 6];
  logic [39:0] beats [MAX_BEATS];
  logic [63:0] samples [MAX_SAMPLES];
  logic [63:0] expect_words [MAX_EXPECT];
  logic [31:0] descriptors [MAX_TILES];
  logic [15:0] order_errors [MAX_STRIPES];
  logic [31:0] counts [4];

  // Device under test
  logic         stripe_start;
  logic [15:0]  cfg_rows;
  logic [15:0]  cfg_x0;
  logic [15:0]  cfg_y0;
  logic [15:0]  cfg_focal;
  logic [15:0]  cfg_cx;
  logic [15:0]  cfg_cy;
  logic [39:0]  pix_in_data;
  logic         pix_in_valid;
  logic         pix_in_ready;
  logic         pix_hold;
  logic [10:0]  pix_tiles;
  logic         pix_tile_accepted;
  logic         pix_allow;
  logic         pix_stripe_done;
  logic [63:0]  traj_data;
  logic         traj_valid;
  logic         traj_ready;
  logic         traj_hold;
  logic [7:0]   traj_rows;
  logic         traj_row_accepted;
  logic         traj_allow;
  logic         traj_order_error;
  logic [10:0]  kernels_built;
  logic         tile_go;
  logic [7:0]   tile_band;
  logic [2:0]   tile_index;
  logic [1:0]   tile_kslot;
  logic [4:0]   fwd_phase;
  logic         fetch_valid;
  logic         fetch_first;
  logic [W-1:0] fetch_re;
  logic [W-1:0] fetch_im;
  logic         desc_valid;
  logic [7:0]   desc_band;
  logic [2:0]   desc_index;
  logic [15:0]  desc_mean;
  logic         desc_first_band;
  logic         desc_last_band;
  logic [10:0]  tiles_fetched;
  logic [12:0]  rows_released;

  dbe_front #(
    .W (W)
  ) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .stripe_start      (stripe_start),
    .cfg_rows          (cfg_rows),
    .cfg_x0            (cfg_x0),
    .cfg_y0            (cfg_y0),
    .cfg_focal         (cfg_focal),
    .cfg_cx            (cfg_cx),
    .cfg_cy            (cfg_cy),
    .pix_in_data       (pix_in_data),
    .pix_in_valid      (pix_in_valid),
    .pix_in_ready      (pix_in_ready),
    .pix_hold          (pix_hold),
    .pix_tiles         (pix_tiles),
    .pix_tile_accepted (pix_tile_accepted),
    .pix_allow         (pix_allow),
    .pix_stripe_done   (pix_stripe_done),
    .traj_data         (traj_data),
    .traj_valid        (traj_valid),
    .traj_ready        (traj_ready),
    .traj_hold         (traj_hold),
    .traj_rows         (traj_rows),
    .traj_row_accepted (traj_row_accepted),
    .traj_allow        (traj_allow),
    .traj_order_error  (traj_order_error),
    .kernels_built     (kernels_built),
    .tile_go           (tile_go),
    .tile_band         (tile_band),
    .tile_index        (tile_index),
    .tile_kslot        (tile_kslot),
    .fwd_phase         (fwd_phase),
    .fetch_valid       (fetch_valid),
    .fetch_first       (fetch_first),
    .fetch_re          (fetch_re),
    .fetch_im          (fetch_im),
    .desc_valid        (desc_valid),
    .desc_band         (desc_band),
    .desc_index        (desc_index),
    .desc_mean         (desc_mean),
    .desc_first_band   (desc_first_band),
    .desc_last_band    (desc_last_band),
    .tiles_fetched     (tiles_fetched),
    .rows_released     (rows_released)
  );

  // Run state
  longint cycle = 0;
  int     errors = 0;
  int     stripe_count;
  int     stripe = -1;
  bit     stripe_open = 1'b0;
  int     stripe_beat_base;
  int     stripe_beat_end;
  int     stripe_sample_base;
  int     stripe_sample_end;
  int     stripe_tile_base;
  int     stripe_tiles;
  int     pixel_mode;
  int     traj_mode;
  int     beat_ptr = 0;
  int     sample_ptr = 0;
  int     tiles_started = 0;
  int     tiles_checked = 0;
  longint last_go = -100000;
  int     order_seen = 0;
  int     completing_seen = 0;
  int     rows_seen = 0;

  // Coverage of input pauses
  int pause_phase [3];
  int pause_group = 0;
  int hold_row = 0;
  int hold_complete = 0;
  int tight_starts = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      $display("ERROR cycle limit reached: %0d of %0d tiles checked", tiles_checked, counts[3]);
      $display("state: beats %0d samples %0d pix_tiles %0d traj_rows %0d kernels %0d started %0d fetched %0d released %0d",
               beat_ptr, sample_ptr, pix_tiles, traj_rows, kernels_built, tiles_started, tiles_fetched,
               rows_released);
      $display("FAIL tb_front W=%0d", W);
      $finish;
    end
  end

  // Forward engine frame counter
  always @(posedge clk) begin
    if (rst)
      fwd_phase <= '0;
    else
      fwd_phase <= fwd_phase + 5'd1;
  end

  // Pixel source
  int pixel_gap = 0;

  function automatic int draw_pixel_gap(input int beat);
    int row;
    int column;
    int gap;
    row = beat / 32;
    column = beat % 32;
    gap = 0;
    if (pixel_mode == 0)
      return 0;
    if ($urandom_range(99) < 25)
      gap = $urandom_range(3, 1);
    if ($urandom_range(999) < 15)
      gap = $urandom_range(200, 20);
    // Pause at the row-group seams and at every phase of the word packing
    if ((row % 16 == 15 && column == 31) || (row % 16 == 0 && column == 0) || $urandom_range(99) < 3)
      gap = $urandom_range(40, 4);
    if (gap > 0) begin
      pause_phase[beat % 3]++;
      if ((row % 16 == 15 && column == 31) || (row % 16 == 0 && column == 0))
        pause_group++;
    end
    return gap;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      pix_in_valid <= 1'b0;
      pix_in_data  <= '0;
    end else begin
      logic transfer;
      transfer = pix_in_valid && pix_in_ready;
      if (transfer) begin
        if (!stripe_open || beat_ptr >= stripe_beat_end)
          fail($sformatf("pixel beat %0d accepted outside its stripe", beat_ptr));
        pixel_gap = draw_pixel_gap(beat_ptr - stripe_beat_base);
        beat_ptr++;
      end
      if (pix_in_valid && !dut.u_pix_in.head_row_free && dut.u_pix_in.active)
        hold_row++;
      if (!pix_in_valid || transfer) begin
        if (pixel_gap > 0) begin
          pixel_gap--;
          pix_in_valid <= 1'b0;
        end else if (beat_ptr < counts[1]) begin
          pix_in_valid <= 1'b1;
          pix_in_data  <= beats[beat_ptr];
        end else begin
          pix_in_valid <= 1'b0;
        end
      end
    end
  end

  // Trajectory source
  int traj_gap = 0;

  always @(posedge clk) begin
    if (rst) begin
      traj_valid <= 1'b0;
      traj_data  <= '0;
    end else begin
      logic transfer;
      transfer = traj_valid && traj_ready;
      if (transfer) begin
        if (!stripe_open || sample_ptr >= stripe_sample_end)
          fail($sformatf("trajectory sample %0d accepted outside its stripe", sample_ptr));
        sample_ptr++;
        if (traj_mode != 0 && $urandom_range(99) < 40)
          traj_gap = $urandom_range(traj_mode == 2 ? 300 : 6, 1);
      end
      if (!traj_valid || transfer) begin
        if (traj_gap > 0) begin
          traj_gap--;
          traj_valid <= 1'b0;
        end else if (sample_ptr < counts[2]) begin
          traj_valid <= 1'b1;
          traj_data  <= samples[sample_ptr];
        end else begin
          traj_valid <= 1'b0;
        end
      end
    end
  end

  // Scheduler
  always @(posedge clk) begin
    int next_tile;
    int next_row;
    tile_go <= 1'b0;
    if (rst || !stripe_open) begin
      pix_allow  <= 1'b0;
      traj_allow <= 1'b0;
    end else begin
      next_tile = tiles_started - stripe_tile_base;

      // Completing beats are let in shortly before their tile can start
      if (pixel_mode == 2)
        pix_allow <= 1'b1;
      else
        pix_allow <= (int'(pix_tiles) <= next_tile) && (cycle - last_go >= 2048 - 64 - $urandom_range(64))
                     || (pixel_mode == 1 && $urandom_range(999) < 2);
      if (pix_hold)
        hold_complete++;

      next_row = (sample_ptr - stripe_sample_base) / 16;
      if (traj_mode == 2)
        traj_allow <= 1'b1;
      else
        traj_allow <= (7 * next_row <= next_tile) || (traj_mode == 1 && $urandom_range(9999) < 2);

      // Start a tile in the cycle after its completing beat where possible, the earliest the fetch allows
      if (next_tile < stripe_tiles && int'(kernels_built) > next_tile && cycle - last_go >= 2048
          && ((pix_tile_accepted && int'(pix_tiles) == next_tile)
              || (int'(pix_tiles) > next_tile && $urandom_range(99) < 30))) begin
        if (pix_tile_accepted)
          tight_starts++;
        tile_go    <= 1'b1;
        tile_band  <= 8'(next_tile / 7);
        tile_index <= 3'(next_tile % 7);
        tile_kslot <= 2'(next_tile % 4);
        tiles_started++;
        last_go = cycle;
      end
    end
  end

  // Fetch monitor
  int     sample_index = -1;
  int     check_tile;
  longint go_cycle;

  always @(posedge clk) begin
    if (tile_go)
      go_cycle = cycle;
    if (!rst) begin
      if (desc_valid !== fetch_first)
        fail("descriptor push not aligned with the first sample");
      if (fetch_first) begin
        if (sample_index >= 0)
          fail("first sample inside a tile");
        check_tile = tiles_checked;
        sample_index = 0;
        if (fwd_phase != 5'd0)
          fail($sformatf("first sample at phase %0d", fwd_phase));
        if (cycle - go_cycle < 16 || cycle - go_cycle > 47)
          fail($sformatf("first sample %0d cycles after tile_go", cycle - go_cycle));
        if ({desc_band, 1'b0, desc_index, 2'b00, desc_first_band, desc_last_band, desc_mean}
            !== descriptors[check_tile])
          fail($sformatf("tile %0d descriptor band %0d index %0d mean %0d first %0d last %0d, expected %08x",
                         check_tile, desc_band, desc_index, desc_mean, desc_first_band, desc_last_band,
                         descriptors[check_tile]));
      end
      if (fetch_valid) begin
        logic [63:0] got;
        logic [63:0] want;
        if (sample_index < 0) begin
          fail("sample outside a tile");
        end else begin
          got = {32'($signed(fetch_re)), 32'($signed(fetch_im))};
          want = expect_words[check_tile * 1024 + sample_index];
          if (got !== want)
            fail($sformatf("tile %0d sample (%0d,%0d): re %0d im %0d, expected re %0d im %0d",
                           check_tile, sample_index % 32, sample_index / 32,
                           $signed(got[63:32]), $signed(got[31:0]),
                           $signed(want[63:32]), $signed(want[31:0])));
          sample_index++;
          if (sample_index == 1024) begin
            sample_index = -1;
            tiles_checked++;
            if (tiles_checked % 7 == 0 || tiles_checked == int'(counts[3]))
              $display("cycle %0d: %0d of %0d tiles checked, %0d errors", cycle, tiles_checked, counts[3], errors);
          end
        end
      end else if (sample_index >= 0) begin
        fail("gap inside a tile");
      end
      if (traj_order_error)
        order_seen++;
      if (pix_tile_accepted)
        completing_seen++;
      if (traj_row_accepted)
        rows_seen++;
    end
  end

  // Rasterizer build time
  longint build_start;
  int     build_min = 1 << 30;
  int     build_max = 0;
  logic   raster_busy;

  assign raster_busy = dut.u_raster.busy;

  always @(posedge clk) begin
    logic busy_before;
    if (raster_busy && !busy_before)
      build_start = cycle;
    if (!raster_busy && busy_before && !rst) begin
      if (int'(cycle - build_start) < build_min)
        build_min = int'(cycle - build_start);
      if (int'(cycle - build_start) > build_max)
        build_max = int'(cycle - build_start);
    end
    busy_before = raster_busy;
  end

  // Kernel writes delayed by fetch reads, and build time after a late trajectory
  int     raster_stalls = 0;
  longint row_accepted_cycle [256];
  int     rows_accepted = 0;
  int     late_max = 0;
  logic [10:0] built_before;

  always @(posedge clk) begin
    if (dut.u_raster.row_full && dut.u_raster.kb_rd_en)
      raster_stalls++;
    if (stripe_start) begin
      rows_accepted = 0;
    end else if (traj_row_accepted) begin
      row_accepted_cycle[rows_accepted % 256] = cycle;
      rows_accepted++;
    end
    if (kernels_built != built_before && kernels_built != 0 && (int'(kernels_built) - 1) % 7 == 0) begin
      int band_built;
      band_built = (int'(kernels_built) - 1) / 7;
      if (band_built < rows_accepted && int'(cycle - row_accepted_cycle[band_built % 256]) < 1000
          && int'(cycle - row_accepted_cycle[band_built % 256]) > late_max)
        late_max = int'(cycle - row_accepted_cycle[band_built % 256]);
    end
    built_before = kernels_built;
  end

  // Stripe sequence
  string gold;
  int    seed;

  initial begin
    if (!$value$plusargs("gold=%s", gold)) begin
      $display("ERROR no +gold=<directory>");
      $display("FAIL tb_front W=%0d", W);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 4; i++)
      counts[i] = 'x;
    $readmemh({gold, "/count.hex"}, counts);
    $readmemh({gold, "/config.hex"}, config_words);
    $readmemh({gold, "/pix.hex"}, beats);
    $readmemh({gold, "/traj.hex"}, samples);
    $readmemh({gold, "/expect.hex"}, expect_words);
    $readmemh({gold, "/desc.hex"}, descriptors);
    $readmemh({gold, "/errors.hex"}, order_errors);
    if ($isunknown(counts[3]) || counts[3] == 0) begin
      $display("ERROR expected results missing in %s", gold);
      $display("FAIL tb_front W=%0d", W);
      $finish;
    end
    stripe_count = int'(counts[0]);
    $display("tb_front W=%0d seed %0d: %0d stripes, %0d beats, %0d samples, %0d tiles",
             W, seed, stripe_count, counts[1], counts[2], counts[3]);

    stripe_start = 1'b0;
    tile_go = 1'b0;
    stripe_beat_end = 0;
    stripe_sample_end = 0;
    stripe_tile_base = 0;
    stripe_tiles = 0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);

    for (int s = 0; s < stripe_count; s++) begin
      int rows;
      int expected_order;
      rows = int'(config_words[6*s]);
      stripe = s;
      pixel_mode = s % 3;
      traj_mode = (s + 1) % 3;
      stripe_beat_base = stripe_beat_end;
      stripe_beat_end = stripe_beat_base + rows * 32;
      stripe_sample_base = stripe_sample_end;
      stripe_sample_end = stripe_sample_base + (rows / 16 - 1) * 16;
      stripe_tile_base = stripe_tile_base + stripe_tiles;
      stripe_tiles = (rows / 16 - 1) * 7;
      $display("cycle %0d: stripe %0d, %0d rows, pixel mode %0d, trajectory mode %0d",
               cycle, s, rows, pixel_mode, traj_mode);

      for (int attempt = 0; attempt < 2; attempt++) begin
        order_seen = 0;
        completing_seen = 0;
        rows_seen = 0;

        // Let the sources wait on a closed port first
        // Drive the start on the falling edge, because the rasterizer's gated clock
        // otherwise races with a testbench assignment on the rising edge
        repeat ($urandom_range(60, 5)) @(posedge clk);
        @(negedge clk);
        cfg_rows     = config_words[6*s];
        cfg_x0       = config_words[6*s+1];
        cfg_y0       = config_words[6*s+2];
        cfg_focal    = config_words[6*s+3];
        cfg_cx       = config_words[6*s+4];
        cfg_cy       = config_words[6*s+5];
        stripe_start = 1'b1;
        stripe_open  = 1'b1;
        @(negedge clk);
        stripe_start = 1'b0;

        // Abandon the second stripe once with a reset in mid-traffic, then run it again
        if (s == 1 && attempt == 0) begin
          int delay;
          delay = $urandom_range(rows * 64, 500);
          repeat (delay) @(posedge clk);
          @(negedge clk);
          $display("cycle %0d: reset in stripe %0d after %0d beats and %0d tiles", cycle, s,
                   beat_ptr - stripe_beat_base, tiles_checked - stripe_tile_base);
          rst = 1'b1;
          stripe_open = 1'b0;
          @(negedge clk);
          beat_ptr = stripe_beat_base;
          sample_ptr = stripe_sample_base;
          tiles_started = stripe_tile_base;
          tiles_checked = stripe_tile_base;
          sample_index = -1;
          last_go = -100000;
          repeat (31) begin
            @(negedge clk);
            if (pix_in_ready || traj_ready || fetch_valid)
              fail("port open or fetch running during reset");
          end
          rst = 1'b0;
          continue;
        end

        while (tiles_checked < stripe_tile_base + stripe_tiles)
          @(posedge clk);
        repeat (40) @(posedge clk);
        break;
      end

      if (beat_ptr != stripe_beat_end)
        fail($sformatf("stripe %0d: %0d beats accepted, expected %0d", s, beat_ptr - stripe_beat_base,
                       rows * 32));
      if (!pix_stripe_done)
        fail($sformatf("stripe %0d: pix_stripe_done low", s));
      if (sample_ptr != stripe_sample_end)
        fail($sformatf("stripe %0d: %0d samples accepted", s, sample_ptr - stripe_sample_base));
      expected_order = int'(order_errors[s]);
      if (order_seen != expected_order)
        fail($sformatf("stripe %0d: %0d order errors, expected %0d", s, order_seen, expected_order));
      if (completing_seen != stripe_tiles)
        fail($sformatf("stripe %0d: %0d completing beats", s, completing_seen));
      if (rows_seen != rows / 16 - 1)
        fail($sformatf("stripe %0d: %0d center rows accepted", s, rows_seen));
      if (int'(tiles_fetched) != stripe_tiles || int'(kernels_built) != stripe_tiles)
        fail($sformatf("stripe %0d: tiles_fetched %0d kernels_built %0d", s, tiles_fetched, kernels_built));
      stripe_open = 1'b0;
      $display("cycle %0d: stripe %0d done, %0d errors", cycle, s, errors);
    end

    $display("coverage: pauses after word phase 0/4/8: %0d/%0d/%0d, at row-group seams %0d",
             pause_phase[0], pause_phase[1], pause_phase[2], pause_group);
    $display("coverage: cycles held by row release %0d, completing beats held %0d, tiles started right after their completing beat %0d",
             hold_row, hold_complete, tight_starts);
    $display("rasterizer: %0d to %0d cycles a kernel, %0d write stalls, %0d cycles from a late 16th sample to its kernel",
             build_min, build_max, raster_stalls, late_max);
    if (pause_phase[0] == 0 || pause_phase[1] == 0 || pause_phase[2] == 0 || pause_group == 0 || hold_row == 0
        || tight_starts == 0)
      fail("pause coverage incomplete");
    if (errors == 0)
      $display("PASS tb_front W=%0d: %0d tiles, %0d samples compared", W, tiles_checked, tiles_checked * 1024);
    else
      $display("FAIL tb_front W=%0d: %0d errors", W, errors);
    $finish;
  end

endmodule
