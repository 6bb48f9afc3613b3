// Overlap-add and pixel output unit testbench
module tb_back;

  parameter int W          = 16;
  parameter int Z_FRACTION = W - 16;

  localparam int MAX_TILES   = 4096;
  localparam int MAX_STRIPES = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  // Stimulus and expected beats from the case generator
  logic [31:0]  stripe_rows [MAX_STRIPES];
  logic [31:0]  descriptors [MAX_TILES];
  logic [W-1:0] samples     [MAX_TILES*1024];
  logic [39:0]  expected    [MAX_TILES*512];

  int stripes;
  int tiles;
  int beats;
  int ready_mode;
  int gap_max;
  int bubble_percent;
  int seed;
  int abandon_cycle;
  string directory;

  // Unit ports
  logic         stripe_start;
  logic [15:0]  cfg_rows;
  logic         desc_valid;
  logic [7:0]   desc_band;
  logic [2:0]   desc_index;
  logic [15:0]  desc_mean;
  logic         desc_first_band;
  logic         desc_last_band;
  logic         in_valid;
  logic         in_first;
  logic [W-1:0] in_re;
  logic         inv_en;
  logic         inv_en_next;
  logic         tile_done;
  logic [7:0]   tile_done_band;
  logic [2:0]   tile_done_index;
  logic         band_ready;
  logic [4:0]   band_row;
  logic         band_last;
  logic         acc_rd_req;
  logic [4:0]   out_row;
  logic [4:0]   out_word;
  logic [31:0]  out_pending;
  logic         acc_rd_grant;
  logic [63:0]  acc_rd_data;
  logic [39:0]  pix_out_data;
  logic         pix_out_valid;
  logic         pix_out_ready;
  logic         stripe_out_done;

  dbe_ola #(
    .W          (W),
    .Z_FRACTION (Z_FRACTION)
  ) u_ola (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .desc_valid      (desc_valid),
    .desc_band       (desc_band),
    .desc_index      (desc_index),
    .desc_mean       (desc_mean),
    .desc_first_band (desc_first_band),
    .desc_last_band  (desc_last_band),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_re           (in_re),
    .inv_en          (inv_en),
    .inv_en_next     (inv_en_next),
    .tile_done       (tile_done),
    .tile_done_band  (tile_done_band),
    .tile_done_index (tile_done_index),
    .band_ready      (band_ready),
    .band_row        (band_row),
    .band_last       (band_last),
    .acc_rd_req      (acc_rd_req),
    .out_row         (out_row),
    .out_word        (out_word),
    .out_pending     (out_pending),
    .acc_rd_grant    (acc_rd_grant),
    .acc_rd_data     (acc_rd_data)
  );

  dbe_pix_out u_pix_out (
    .clk             (clk),
    .rst             (rst),
    .stripe_start    (stripe_start),
    .cfg_rows        (cfg_rows),
    .band_ready      (band_ready),
    .band_row        (band_row),
    .band_last       (band_last),
    .acc_rd_req      (acc_rd_req),
    .out_row         (out_row),
    .out_word        (out_word),
    .out_pending     (out_pending),
    .acc_rd_grant    (acc_rd_grant),
    .acc_rd_data     (acc_rd_data),
    .pix_out_data    (pix_out_data),
    .pix_out_valid   (pix_out_valid),
    .pix_out_ready   (pix_out_ready),
    .stripe_out_done (stripe_out_done)
  );

  always #5 clk = ~clk;

  // Progress and result counters
  int cycle;
  int errors;
  int stall_cycles;
  int enable_drops;
  int grants;
  int beat_count;
  int tiles_done;
  int stripe_index;
  int stripe_first_tile [MAX_STRIPES+1];
  int stripe_first_beat [MAX_STRIPES+1];
  bit stripe_started    [MAX_STRIPES];
  int last_activity;
  int base_tile;
  int base_beat;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ------------------------------------------------------------------
  // Load the case
  // ------------------------------------------------------------------

  function automatic void load_case();
    int handle;
    if (!$value$plusargs("case=%s", directory))
      $fatal(1, "no +case=DIR given");
    if (!$value$plusargs("stripes=%d", stripes) || !$value$plusargs("tiles=%d", tiles)
        || !$value$plusargs("beats=%d", beats))
      $fatal(1, "+stripes, +tiles and +beats are required");
    if (!$value$plusargs("ready=%d", ready_mode))
      ready_mode = 0;
    if (!$value$plusargs("gap=%d", gap_max))
      gap_max = 1024;
    if (!$value$plusargs("bubbles=%d", bubble_percent))
      bubble_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("abandon=%d", abandon_cycle))
      abandon_cycle = 0;
    foreach (expected[i])
      expected[i] = 'x;
    foreach (samples[i])
      samples[i] = 'x;
    handle = $fopen({directory, "/expected.hex"}, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s/expected.hex", directory);
    $fclose(handle);
    $readmemh({directory, "/stripes.hex"}, stripe_rows);
    $readmemh({directory, "/descriptors.hex"}, descriptors);
    $readmemh({directory, "/samples.hex"}, samples);
    $readmemh({directory, "/expected.hex"}, expected);
    if ($isunknown(samples[tiles*1024-1]) || $isunknown(expected[beats-1]))
      $fatal(1, "case files are shorter than the given counts");
    void'($urandom(seed));
  endfunction

  // ------------------------------------------------------------------
  // Stripe control and descriptors, as the scheduler and fetch would
  // ------------------------------------------------------------------

  int desc_next;
  int desc_due;
  int sample_tile;
  int gap_left;

  function automatic int tile_stripe(input int n);
    for (int s = 0; s < stripes; s++)
      if (n < stripe_first_tile[s+1])
        return s;
    return stripes;
  endfunction

  always @(posedge clk) begin
    stripe_start <= 1'b0;
    desc_valid   <= 1'b0;
    if (!rst) begin
      // Start the next stripe once the previous one is out
      if (stripe_index < stripes && !stripe_started[stripe_index]
          && (stripe_index == 0 || beat_count == stripe_first_beat[stripe_index])
          && !stripe_start) begin
        stripe_start                 <= 1'b1;
        cfg_rows                     <= stripe_rows[stripe_index][15:0];
        stripe_started[stripe_index] <= 1'b1;
        $display("cycle %0d: stripe %0d start, %0d rows", cycle, stripe_index,
                 stripe_rows[stripe_index]);
      end

      // Push a descriptor ahead of its tile's samples
      if (desc_next < tiles && stripe_started[tile_stripe(desc_next)] && cycle >= desc_due
          && desc_next <= sample_tile + 1) begin
        desc_valid      <= 1'b1;
        desc_mean       <= descriptors[desc_next][15:0];
        desc_index      <= descriptors[desc_next][18:16];
        desc_band       <= descriptors[desc_next][26:19];
        desc_first_band <= descriptors[desc_next][27];
        desc_last_band  <= descriptors[desc_next][28];
        desc_next       <= desc_next + 1;
        desc_due        <= cycle + 1 + $urandom_range(600);
      end
    end
  end

  // ------------------------------------------------------------------
  // Inverse engine model
  // ------------------------------------------------------------------

  // The engine's outputs are registers of the inverse path, so they change
  // only at enabled edges. In a cycle with the enable low the model drives
  // random values instead of the held ones, so any sample taken then is caught.
  logic         real_valid;
  logic         real_first;
  logic [W-1:0] real_re;
  bit           in_tile;
  int           next_sample;
  int           desc_cycle [MAX_TILES];

  always @(posedge clk) begin
    if (desc_valid)
      desc_cycle[desc_next-1] <= cycle;
  end

  always @(posedge clk) begin
    if (rst) begin
      sample_tile <= base_tile;
      next_sample <= 0;
      in_tile     <= 1'b0;
      gap_left    <= 4;
      real_valid  <= 1'b0;
      real_first  <= 1'b0;
    end else if (inv_en) begin
      real_valid <= 1'b0;
      real_first <= 1'b0;
      if (in_tile && next_sample == 1024) begin
        in_tile     <= 1'b0;
        sample_tile <= sample_tile + 1;
        next_sample <= 0;
        gap_left    <= (gap_max == 0) ? 0 : $urandom_range(gap_max);
      end else if (in_tile) begin
        if (bubble_percent == 0 || $urandom_range(99) >= bubble_percent) begin
          real_valid  <= 1'b1;
          real_re     <= samples[sample_tile*1024 + next_sample];
          next_sample <= next_sample + 1;
        end
      end else if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (sample_tile < tiles && desc_next > sample_tile
                   && cycle > desc_cycle[sample_tile] + 1) begin
        in_tile     <= 1'b1;
        real_valid  <= 1'b1;
        real_first  <= 1'b1;
        real_re     <= samples[sample_tile*1024];
        next_sample <= 1;
      end
    end
  end

  logic         poison_valid;
  logic         poison_first;
  logic [W-1:0] poison_re;

  always @(posedge clk) begin
    poison_valid <= 1'($urandom);
    poison_first <= 1'($urandom);
    poison_re    <= W'($urandom);
  end

  always_comb begin
    if (inv_en) begin
      in_valid = real_valid;
      in_first = real_first;
      in_re    = real_re;
    end else begin
      in_valid = poison_valid;
      in_first = poison_first;
      in_re    = poison_re;
    end
  end

  // Count consumed samples and check the enable timing
  int  consumed;
  logic inv_en_next_last;
  int  last_sample_cycle [$];
  int  latency_min;
  int  latency_max;

  always @(posedge clk) begin
    if (rst) begin
      consumed         <= 0;
      inv_en_next_last <= 1'b1;
      last_sample_cycle.delete();
    end else begin
      inv_en_next_last <= inv_en_next;
      if (inv_en != inv_en_next_last)
        fail("inv_en differs from the previous cycle's inv_en_next");
      if (inv_en && in_valid)
        consumed <= consumed + 1;
      if (inv_en && in_valid && consumed % 1024 == 1023)
        last_sample_cycle.push_back(cycle);
      if (tile_done && last_sample_cycle.size() != 0) begin
        latency_min = (cycle - last_sample_cycle[0] < latency_min) ? cycle - last_sample_cycle[0]
                                                                     : latency_min;
        latency_max = (cycle - last_sample_cycle[0] > latency_max) ? cycle - last_sample_cycle[0]
                                                                     : latency_max;
        void'(last_sample_cycle.pop_front());
      end
      if (!inv_en)
        stall_cycles <= stall_cycles + 1;
      if (inv_en && !inv_en_next)
        enable_drops <= enable_drops + 1;
      if (acc_rd_grant)
        grants <= grants + 1;
    end
  end

  // ------------------------------------------------------------------
  // Consumer
  // ------------------------------------------------------------------

  int  hold_left;
  bit  hold_state;

  always @(posedge clk) begin
    if (rst) begin
      pix_out_ready <= 1'b0;
      hold_left     <= 0;
      hold_state    <= 1'b1;
    end else begin
      case (ready_mode)
        0: pix_out_ready <= 1'b1;
        1: pix_out_ready <= $urandom_range(1) == 1;
        2: pix_out_ready <= $urandom_range(9) == 0;
        default: begin
          // Alternate long stalls with random bursts
          if (hold_left == 0) begin
            hold_state <= !hold_state;
            hold_left  <= hold_state ? $urandom_range(3000, 200) : $urandom_range(12000, 1000);
          end else begin
            hold_left <= hold_left - 1;
          end
          pix_out_ready <= !hold_state && $urandom_range(1) == 1;
        end
      endcase
    end
  end

  // Compare every accepted beat and check the handshake
  logic [39:0] data_held;
  bit          valid_held;
  bit          done_due;

  always @(posedge clk) begin
    if (rst) begin
      beat_count <= base_beat;
      valid_held <= 1'b0;
      done_due   <= 1'b0;
      tiles_done <= base_tile;
    end else begin
      if (valid_held && (!pix_out_valid || pix_out_data != data_held))
        fail("pix_out_data changed or valid dropped while not accepted");
      valid_held <= pix_out_valid && !pix_out_ready;
      data_held  <= pix_out_data;

      if (stripe_out_done != done_due)
        fail($sformatf("stripe_out_done is %0d, expected %0d", stripe_out_done, done_due));
      done_due <= 1'b0;

      if (pix_out_valid && pix_out_ready) begin
        if (beat_count >= beats)
          fail("beat beyond the expected count");
        else if (pix_out_data !== expected[beat_count])
          fail($sformatf("beat %0d (stripe %0d row %0d word %0d): got %010h, expected %010h",
                         beat_count, stripe_index, (beat_count - stripe_first_beat[stripe_index]) / 32,
                         beat_count % 32, pix_out_data, expected[beat_count]));
        beat_count    <= beat_count + 1;
        last_activity <= cycle;
        if (beat_count + 1 == stripe_first_beat[stripe_index+1]) begin
          done_due <= 1'b1;
          $display("cycle %0d: stripe %0d out, %0d beats, %0d stall cycles so far", cycle,
                   stripe_index, beat_count + 1 - stripe_first_beat[stripe_index], stall_cycles);
          stripe_index <= stripe_index + 1;
        end
      end

      if (tile_done) begin
        if (tiles_done >= tiles)
          fail("tile_done beyond the expected count");
        else if (tile_done_band != descriptors[tiles_done][26:19]
                 || tile_done_index != descriptors[tiles_done][18:16])
          fail($sformatf("tile_done for band %0d tile %0d, expected band %0d tile %0d",
                         tile_done_band, tile_done_index, descriptors[tiles_done][26:19],
                         descriptors[tiles_done][18:16]));
        tiles_done    <= tiles_done + 1;
        last_activity <= cycle;
        if (tile_done_index == 3'd6)
          $display("cycle %0d: band %0d done (tile %0d of %0d)", cycle, tile_done_band,
                   tiles_done + 1, tiles);
      end
    end
  end

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    int rows;
    load_case();
    stripe_first_tile[0] = 0;
    stripe_first_beat[0] = 0;
    for (int s = 0; s < stripes; s++) begin
      rows = int'(stripe_rows[s]);
      stripe_first_tile[s+1] = stripe_first_tile[s] + 7 * (rows / 16 - 1);
      stripe_first_beat[s+1] = stripe_first_beat[s] + 32 * rows;
    end
    if (stripe_first_tile[stripes] != tiles || stripe_first_beat[stripes] != beats)
      $fatal(1, "stripe list does not match the tile and beat counts");
    $display("case %s: W=%0d, %0d stripes, %0d tiles, %0d beats, ready mode %0d, gap %0d, bubbles %0d%%",
             directory, W, stripes, tiles, beats, ready_mode, gap_max, bubble_percent);

    cycle          = 0;
    errors         = 0;
    stall_cycles   = 0;
    latency_min    = 1 << 30;
    latency_max    = 0;
    enable_drops   = 0;
    grants         = 0;
    stripe_index   = 0;
    desc_next      = 0;
    desc_due       = 0;
    last_activity  = 0;
    stripe_start   = 1'b0;
    desc_valid     = 1'b0;
    cfg_rows       = '0;
    real_re        = '0;
    desc_band      = '0;
    desc_index     = '0;
    desc_mean      = '0;
    desc_first_band = 1'b0;
    desc_last_band = 1'b0;
    base_tile      = 0;
    base_beat      = 0;
    repeat (40) @(posedge clk);
    rst <= 1'b0;

    // Abandon the first stripe with a core reset, then run the rest
    if (abandon_cycle != 0) begin
      repeat (abandon_cycle) @(posedge clk);
      $display("cycle %0d: reset in stripe 0 after %0d beats, %0d tiles done, %0d samples", cycle,
               beat_count, tiles_done, consumed);
      rst <= 1'b1;
      @(posedge clk);
      base_tile    = stripe_first_tile[1];
      base_beat    = stripe_first_beat[1];
      stripe_index = 1;
      desc_next    = base_tile;
      desc_due     = 0;
      repeat (31) @(posedge clk);
      rst <= 1'b0;
      last_activity = cycle;
    end

    while (beat_count < beats && errors < 20) begin
      @(posedge clk);
      if (cycle - last_activity > 40000) begin
        fail("no progress for 40,000 cycles");
        break;
      end
    end
    repeat (4) @(posedge clk);

    if (consumed != (tiles - base_tile) * 1024)
      fail($sformatf("%0d samples consumed, expected %0d", consumed, (tiles - base_tile) * 1024));
    if (tiles_done != tiles)
      fail($sformatf("%0d tiles done, expected %0d", tiles_done, tiles));
    if (beat_count != beats)
      fail($sformatf("%0d beats received, expected %0d", beat_count, beats));
    $display("%0d cycles, %0d stall cycles in %0d stalls, %0d output reads, %0d tiles, %0d beats",
             cycle, stall_cycles, enable_drops, grants, tiles_done, beat_count);
    $display("cycles from a tile's last sample to its last accumulator write: %0d to %0d",
             latency_min, latency_max);
    if (errors == 0)
      $display("PASS %s", directory);
    else
      $display("FAIL %s: %0d errors", directory, errors);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check that nothing leaves the units in reset
  logic rst_last = 1'b0;

  always @(posedge clk) begin
    rst_last <= rst;
    if (rst && rst_last && (pix_out_valid || tile_done || band_ready || stripe_out_done
                            || acc_rd_grant))
      fail("an output is active in reset");
  end

endmodule
