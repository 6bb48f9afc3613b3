// Tile scheduler
module dbe_sched (
  input  logic        clk,
  input  logic        rst,
  input  logic        stripe_start,
  input  logic [15:0] cfg_rows,

  input  logic        pix_tile_accepted,
  input  logic [10:0] pix_tiles,
  output logic        pix_allow,

  input  logic        traj_row_accepted,
  input  logic [7:0]  traj_rows,
  input  logic        traj_order_error,
  output logic        traj_allow,

  input  logic [10:0] kernels_built,

  output logic        tile_go,
  output logic [7:0]  tile_band,
  output logic [2:0]  tile_index,
  output logic [1:0]  tile_kslot,

  input  logic        spec_done,
  input  logic        spec_done_half,
  output logic        wiener_go,
  output logic        wiener_half,

  input  logic        inv_en,
  input  logic        inv_in_valid,
  input  logic        inv_in_first,

  input  logic        tile_done,
  input  logic        stripe_out_done,

  output logic        busy,
  output logic        done,
  output logic        traj_order,
  output logic        epoch,
  output logic [15:0] tiles_done,
  output logic [31:0] cycle_count,
  output logic [31:0] last_tile_cycle,
  output logic [23:0] max_tile_latency
);

  localparam logic [10:0] SLOT_FULL      = 11'd2047;
  localparam logic [10:0] PIXEL_LEAD     = 11'd64;
  localparam logic [10:0] TRAJ_LEAD      = 11'd384;
  localparam logic [13:0] TILE_WORK      = 14'd2048;
  localparam logic [13:0] OLDER_WORK_MAX = 14'd2176;
  localparam logic [23:0] LATENCY_MAX    = 24'hFFFFFF;

  // Tile order
  logic [11:0] next_band;
  logic [2:0]  next_index;
  logic [15:0] next_tile;
  logic [11:0] last_band;
  logic        all_started;
  logic [10:0] since_go;
  logic        go_now;

  // Start conditions
  logic        slot_free;
  logic        slot_near_pixel;
  logic        slot_near_traj;
  logic        pixels_in;
  logic        kernel_built;
  logic        kernel_coming;
  logic        inverse_free;
  logic        inverse_near_traj;

  // Inverse path work
  logic [13:0] older_work;
  logic [10:0] inverse_left;
  logic        inverse_take;

  // Input events
  logic        pix_fire_q;
  logic        traj_fire_q;
  logic [15:0] pix_count;
  logic [11:0] pix_band;
  logic [2:0]  pix_index;
  logic [11:0] traj_count;
  logic        pix_band_ready;

  // Latency slots, one per kernel slot
  logic [3:0]  slot_run;
  logic [3:0]  slot_wait;
  logic [11:0] slot_band  [4];
  logic [23:0] slot_count [4];
  logic [23:0] done_latency;

  // Cycle counter halves
  logic [15:0] cycle_low;
  logic [15:0] cycle_high;
  logic        cycle_carry;

  // ------------------------------------------------------------------
  // Stripe state
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      traj_order <= 1'b0;
      epoch      <= 1'b0;
      last_band  <= '0;
    end else if (stripe_start) begin
      busy       <= 1'b1;
      done       <= 1'b0;
      traj_order <= 1'b0;
      epoch      <= ~epoch;
      last_band  <= cfg_rows[15:4] - 12'd2;
    end else begin
      if (stripe_out_done && busy) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (traj_order_error && busy) begin
        traj_order <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Input events
  // ------------------------------------------------------------------

  // Register the completing transfers
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_fire_q  <= 1'b0;
      traj_fire_q <= 1'b0;
    end else begin
      pix_fire_q  <= pix_tile_accepted;
      traj_fire_q <= traj_row_accepted;
    end
  end

  // Count completing beats and center rows
  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      pix_count  <= '0;
      pix_band   <= '0;
      pix_index  <= '0;
      traj_count <= '0;
    end else begin
      if (pix_fire_q) begin
        pix_count <= pix_count + 16'd1;
        if (pix_index == 3'd6) begin
          pix_index <= '0;
          pix_band  <= pix_band + 12'd1;
        end else begin
          pix_index <= pix_index + 3'd1;
        end
      end
      if (traj_fire_q) begin
        traj_count <= traj_count + 12'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Inverse path work
  // ------------------------------------------------------------------

  // Count the inverse engine's input cycles still owed to started tiles
  // Every started tile adds 2,048 enabled cycles (both inverse passes),
  // and each enabled cycle of the engine's window removes one, so an
  // output stall holds the count and delays the next start.
  assign inverse_take = inv_en & ((inv_in_valid & inv_in_first) | (inverse_left != 11'd0));

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      inverse_left <= '0;
      older_work   <= '0;
    end else begin
      if (inv_en && inv_in_valid && inv_in_first) begin
        inverse_left <= 11'd2047;
      end else if (inv_en && inverse_left != 11'd0) begin
        inverse_left <= inverse_left - 11'd1;
      end
      if (tile_go) begin
        older_work <= older_work + TILE_WORK - {13'd0, inverse_take};
      end else if (inverse_take && older_work != 14'd0) begin
        older_work <= older_work - 14'd1;
      end
    end
  end

  assign inverse_free      = (older_work <= OLDER_WORK_MAX);
  assign inverse_near_traj = (older_work <= OLDER_WORK_MAX + {3'd0, TRAJ_LEAD});

  // ------------------------------------------------------------------
  // Tile start
  // ------------------------------------------------------------------

  assign slot_free       = (since_go == SLOT_FULL);
  assign slot_near_pixel = (since_go >= SLOT_FULL - PIXEL_LEAD);
  assign slot_near_traj  = (since_go >= SLOT_FULL - TRAJ_LEAD);
  assign pixels_in       = (pix_tiles != next_tile[10:0]);
  assign kernel_built    = (kernels_built != next_tile[10:0]);
  assign kernel_coming   = kernel_built | (traj_rows != next_band[7:0]);

  assign go_now = busy & ~all_started & ~tile_go & pixels_in & kernel_built & slot_free & inverse_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_go <= SLOT_FULL;
    end else if (go_now) begin
      since_go <= '0;
    end else if (since_go != SLOT_FULL) begin
      since_go <= since_go + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_go    <= 1'b0;
      tile_band  <= '0;
      tile_index <= '0;
      tile_kslot <= '0;
    end else begin
      tile_go <= go_now;
      if (go_now) begin
        tile_band  <= next_band[7:0];
        tile_index <= next_index;
        tile_kslot <= next_tile[1:0];
      end
    end
  end

  // Step to the next tile
  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      next_band   <= '0;
      next_index  <= '0;
      next_tile   <= '0;
      all_started <= 1'b0;
    end else if (go_now) begin
      next_tile <= next_tile + 16'd1;
      if (next_index == 3'd6) begin
        next_index <= '0;
        next_band  <= next_band + 12'd1;
        if (next_band == last_band) begin
          all_started <= 1'b1;
        end
      end else begin
        next_index <= next_index + 3'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Just-in-time acceptance
  // ------------------------------------------------------------------

  // Drop an allow in the cycle after its transfer, before the counters
  // have moved on to the next tile or band.
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_allow  <= 1'b0;
      traj_allow <= 1'b0;
    end else begin
      pix_allow  <= busy & ~all_started & ~pix_fire_q & (pix_count == next_tile) & kernel_coming
                    & slot_near_pixel & inverse_free;
      traj_allow <= busy & ~all_started & ~traj_fire_q & (traj_count == next_band) & (next_index == 3'd0)
                    & slot_near_traj & inverse_near_traj;
    end
  end

  // ------------------------------------------------------------------
  // Wiener start
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      wiener_go   <= 1'b0;
      wiener_half <= 1'b0;
    end else begin
      wiener_go <= spec_done;
      if (spec_done) begin
        wiener_half <= spec_done_half;
      end
    end
  end

  // ------------------------------------------------------------------
  // Tile latency
  // ------------------------------------------------------------------

  // Start a slot at the later of its two inputs
  // The counter starts at 2 one edge after the transfer, so that it holds
  // the latency in the cycle of the tile's last accumulator write.
  assign pix_band_ready = (traj_count > pix_band) | (traj_fire_q & (traj_count == pix_band));

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst || stripe_start) begin
        slot_run[slot]   <= 1'b0;
        slot_wait[slot]  <= 1'b0;
        slot_band[slot]  <= '0;
        slot_count[slot] <= '0;
      end else if (pix_fire_q && pix_count[1:0] == 2'(slot)) begin
        slot_band[slot]  <= pix_band;
        slot_run[slot]   <= pix_band_ready;
        slot_wait[slot]  <= ~pix_band_ready;
        slot_count[slot] <= 24'd2;
      end else if (slot_wait[slot] && traj_fire_q && traj_count == slot_band[slot]) begin
        slot_run[slot]   <= 1'b1;
        slot_wait[slot]  <= 1'b0;
        slot_count[slot] <= 24'd2;
      end else if (tile_done && tiles_done[1:0] == 2'(slot)) begin
        slot_run[slot]   <= 1'b0;
        slot_wait[slot]  <= 1'b0;
      end else if (slot_run[slot] && slot_count[slot] != LATENCY_MAX) begin
        slot_count[slot] <= slot_count[slot] + 24'd1;
      end
    end
  end

  assign done_latency = slot_run[tiles_done[1:0]] ? slot_count[tiles_done[1:0]] : 24'd0;

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  // Split the cycle counter in halves
  // The carry into the upper half is decoded a cycle early, so no carry
  // chain is longer than 16 bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_low   <= '0;
      cycle_high  <= '0;
      cycle_carry <= 1'b0;
    end else begin
      cycle_low   <= cycle_low + 16'd1;
      cycle_carry <= (cycle_low == 16'hFFFE);
      if (cycle_carry) begin
        cycle_high <= cycle_high + 16'd1;
      end
    end
  end

  assign cycle_count = {cycle_high, cycle_low};

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      tiles_done       <= '0;
      last_tile_cycle  <= '0;
      max_tile_latency <= '0;
    end else if (tile_done) begin
      tiles_done      <= tiles_done + 16'd1;
      last_tile_cycle <= cycle_count;
      if (done_latency > max_tile_latency) begin
        max_tile_latency <= done_latency;
      end
    end
  end

endmodule
