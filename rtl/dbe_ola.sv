// Overlap-add and accumulator
module dbe_ola #(
  parameter int W          = 16,
  parameter int Z_FRACTION = W - 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic [7:0]   desc_band,
  input  logic [2:0]   desc_index,
  input  logic [15:0]  desc_mean,
  input  logic         desc_first_band,
  input  logic         desc_last_band,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [W-1:0] in_re,

  output logic         inv_en,
  output logic         inv_en_next,

  output logic         tile_done,
  output logic [7:0]   tile_done_band,
  output logic [2:0]   tile_done_index,

  output logic         band_ready,
  output logic [4:0]   band_row,
  output logic         band_last,
  input  logic         acc_rd_req,
  input  logic [4:0]   out_row,
  input  logic [4:0]   out_word,
  input  logic [31:0]  out_pending,
  output logic         acc_rd_grant,
  output logic [63:0]  acc_rd_data
);

  // Align z to four fraction bits: shift left, or round right
  localparam int ZSHIFT   = 4 - Z_FRACTION;
  localparam int ZW       = ZSHIFT >= 0 ? W + ZSHIFT : W + ZSHIFT + 1;
  localparam int VW       = (ZW > 17 ? ZW : 17) + 1;
  localparam int DEPTH    = 4;

  logic gated_clk;

  // Descriptor queue
  logic [7:0]  entry_band       [DEPTH];
  logic [2:0]  entry_index      [DEPTH];
  logic [15:0] entry_mean       [DEPTH];
  logic        entry_first_band [DEPTH];
  logic        entry_last_band  [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  head_pointer;
  logic [2:0]  tail_pointer;

  // Capture
  logic [9:0]    position;
  logic [9:0]    sample_position;
  logic [4:0]    sample_x;
  logic [4:0]    sample_y;
  logic [2:0]    sample_index;
  logic          sample_first_band;
  logic          sample_last_band;
  logic [15:0]   sample_mean;
  logic [2:0]    head_index;
  logic          head_first_band;
  logic          head_last_band;
  logic [15:0]   head_mean;
  logic [2:0]    capture_index;
  logic          capture_first_band;
  logic          capture_last_band;
  logic [15:0]   capture_mean;
  logic          flat_x;
  logic          flat_y;
  logic [15:0]   table_x;
  logic [15:0]   table_y;
  logic          p0_valid;
  logic          p0_start;
  logic [W-1:0]  p0_z;
  logic [15:0]   p0_wx;
  logic [15:0]   p0_wy;
  logic [15:0]   p0_mean;

  // Arithmetic
  logic [16:0]   weight_product;
  logic [15:0]   weight;
  logic [15:0]   weight_delayed;
  logic [15:0]   mean_delayed;
  logic [16:0]   mean_product;
  logic [W-1:0]  z_delayed;
  logic [VW-1:0] z_aligned;
  logic [VW-1:0] v;
  logic [VW-1:0] contribution;
  logic [12:0]   valid_pipe;
  logic          tail_valid;
  logic          tail_start;
  logic          c_valid;

  // Collector
  logic [9:0]    tail_position;
  logic [9:0]    next_position;
  logic [4:0]    next_x;
  logic [4:0]    next_y;
  logic [7:0]    tail_band;
  logic [2:0]    tail_index;
  logic          tail_first_band;
  logic          tail_last_band;
  logic [7:0]    next_band;
  logic [2:0]    next_index;
  logic          next_first_band;
  logic          next_last_band;
  logic [1:0]    c_lane;
  logic [4:0]    c_row;
  logic [4:0]    c_word;
  logic          c_first;
  logic          c_last;
  logic [7:0]    c_band;
  logic [2:0]    c_index;
  logic          c_last_band;
  logic          word_complete;
  logic [16:0]   c_clamped;
  logic [16:0]   gather [3];
  logic          k_valid;
  logic [16:0]   k_lanes [4];
  logic [4:0]    k_row;
  logic [4:0]    k_word;
  logic          k_first;
  logic          k_last;
  logic [7:0]    k_band;
  logic [2:0]    k_index;
  logic          k_last_band;

  // Read-modify-write
  logic          d_valid;
  logic [16:0]   d_lanes [4];
  logic [63:0]   d_old;
  logic [4:0]    d_row;
  logic [4:0]    d_word;
  logic          d_last;
  logic [7:0]    d_band;
  logic [2:0]    d_index;
  logic          d_last_band;
  logic          wr_valid;
  logic [63:0]   wr_word_data;
  logic [4:0]    wr_row;
  logic [4:0]    wr_word;
  logic          wr_last;
  logic [7:0]    wr_band;
  logic [2:0]    wr_index;
  logic          wr_last_band;

  // Enable and memory access
  logic          next_read_valid;
  logic [4:0]    next_read_row;
  logic [4:0]    next_read_word;
  logic          next_read_first;
  logic          next_write_valid;
  logic [4:0]    next_write_row;
  logic [4:0]    next_write_word;
  logic          blocked;
  logic          read_claim;
  logic          ola_read;
  logic          ola_write;
  logic [3:0]    ola_busy;
  logic [1:0]    out_select;
  logic [3:0]    macro_rd_en;
  logic [7:0]    macro_rd_addr [4];
  logic [3:0]    macro_wr_en;
  logic [63:0]   macro_rd_data [4];

  // ------------------------------------------------------------------
  // Enable
  // ------------------------------------------------------------------

  // Hold the path while the word about to be written is still unread. The
  // enable is high in reset, so every gated register of the path is cleared.
  assign next_write_valid = inv_en ? d_valid : wr_valid;
  assign next_write_row   = inv_en ? d_row : wr_row;
  assign next_write_word  = inv_en ? d_word : wr_word;

  assign blocked = next_write_valid
                 && out_pending[next_write_row]
                 && !(next_write_row == out_row && next_write_word < out_word);

  assign inv_en_next = rst || !blocked;

  always_ff @(posedge clk) begin
    inv_en <= inv_en_next;
  end

  dbe_clock_gate u_gate (
    .clk       (clk),
    .enable    (inv_en | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ------------------------------------------------------------------
  // Descriptor queue
  // ------------------------------------------------------------------

  // Push on the core clock, pop at tile start and at the collector
  always_ff @(posedge clk) begin
    if (rst)
      write_pointer <= '0;
    else if (desc_valid)
      write_pointer <= write_pointer + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      entry_band[write_pointer[1:0]]       <= desc_band;
      entry_index[write_pointer[1:0]]      <= desc_index;
      entry_mean[write_pointer[1:0]]       <= desc_mean;
      entry_first_band[write_pointer[1:0]] <= desc_first_band;
      entry_last_band[write_pointer[1:0]]  <= desc_last_band;
    end
  end

  a_queue_overflow: assert property (@(posedge clk) disable iff (rst) !desc_valid || write_pointer - tail_pointer != 3'd4);

  // The enable drops only while D holds a word, and the next word reaches the
  // collector three enabled cycles later at the earliest, so a held collector
  // never claims a macro.
  a_collector_free: assert property (@(posedge clk) disable iff (rst) inv_en || !k_valid);

  a_queue_underflow: assert property (@(posedge clk) disable iff (rst) !(inv_en && in_valid && in_first) || head_pointer != write_pointer);

  // ------------------------------------------------------------------
  // Capture and window
  // ------------------------------------------------------------------

  assign head_index      = entry_index[head_pointer[1:0]];
  assign head_first_band = entry_first_band[head_pointer[1:0]];
  assign head_last_band  = entry_last_band[head_pointer[1:0]];
  assign head_mean       = entry_mean[head_pointer[1:0]];

  // Take the tile fields from the queue head on the tile's first sample
  assign sample_position   = in_first ? 10'd0 : position;
  assign sample_x          = sample_position[4:0];
  assign sample_y          = sample_position[9:5];
  assign sample_index      = in_first ? head_index : capture_index;
  assign sample_first_band = in_first ? head_first_band : capture_first_band;
  assign sample_last_band  = in_first ? head_last_band : capture_last_band;
  assign sample_mean       = in_first ? head_mean : capture_mean;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      position     <= '0;
      head_pointer <= '0;
    end else if (in_valid) begin
      position <= sample_position + 10'd1;
      if (in_first)
        head_pointer <= head_pointer + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid && in_first) begin
      capture_index      <= head_index;
      capture_first_band <= head_first_band;
      capture_last_band  <= head_last_band;
      capture_mean       <= head_mean;
    end
  end

  // Select the flat half on the stripe's edge tiles
  assign flat_x = (sample_index == 3'd0 && !sample_x[4]) || (sample_index == 3'd6 && sample_x[4]);
  assign flat_y = (sample_first_band && !sample_y[4]) || (sample_last_band && sample_y[4]);

  dbe_window_rom u_window_x (
    .index  (sample_x),
    .weight (table_x)
  );

  dbe_window_rom u_window_y (
    .index  (sample_y),
    .weight (table_y)
  );

  always_ff @(posedge gated_clk) begin
    if (rst)
      p0_valid <= 1'b0;
    else
      p0_valid <= in_valid;
  end

  always_ff @(posedge gated_clk) begin
    p0_start <= in_first;
    p0_z     <= in_re;
    p0_wx    <= flat_x ? 16'h8000 : table_x;
    p0_wy    <= flat_y ? 16'h8000 : table_y;
    p0_mean  <= sample_mean;
  end

  // ------------------------------------------------------------------
  // Contribution c = rnd((aligned z + rnd(m4 * w2, 15)) * w2, 15)
  // ------------------------------------------------------------------

  // Form the 2-D weight
  dbe_ola_multiply #(
    .AW (17)
  ) u_weight (
    .clk     (gated_clk),
    .value   ({1'b0, p0_wx}),
    .weight  (p0_wy),
    .product (weight_product)
  );

  assign weight = weight_product[15:0];

  dbe_ola_delay #(
    .WIDTH (16),
    .DEPTH (4)
  ) u_mean_delay (
    .clk      (gated_clk),
    .data_in  (p0_mean),
    .data_out (mean_delayed)
  );

  // Weight the tile mean
  dbe_ola_multiply #(
    .AW (17)
  ) u_mean (
    .clk     (gated_clk),
    .value   ({1'b0, mean_delayed}),
    .weight  (weight),
    .product (mean_product)
  );

  dbe_ola_delay #(
    .WIDTH (W),
    .DEPTH (8)
  ) u_z_delay (
    .clk      (gated_clk),
    .data_in  (p0_z),
    .data_out (z_delayed)
  );

  dbe_ola_delay #(
    .WIDTH (16),
    .DEPTH (5)
  ) u_weight_delay (
    .clk      (gated_clk),
    .data_in  (weight),
    .data_out (weight_delayed)
  );

  // Add the weighted mean to the residual
  if (ZSHIFT >= 0) begin : g_shift_left
    assign z_aligned = VW'($signed(z_delayed)) <<< ZSHIFT;
  end else begin : g_shift_right
    localparam int S = -ZSHIFT;
    logic [W:0] z_sum;
    assign z_sum     = {z_delayed[W-1], z_delayed} + (W+1)'(1 << (S-1));
    assign z_aligned = VW'($signed(z_sum) >>> S);
  end

  always_ff @(posedge gated_clk) begin
    v <= z_aligned + VW'($signed(mean_product));
  end

  // Apply the synthesis window
  dbe_ola_multiply #(
    .AW (VW)
  ) u_contribution (
    .clk     (gated_clk),
    .value   (v),
    .weight  (weight_delayed),
    .product (contribution)
  );

  always_ff @(posedge gated_clk) begin
    if (rst)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[11:0], p0_valid};
  end

  dbe_ola_delay #(
    .WIDTH (1),
    .DEPTH (12)
  ) u_start_delay (
    .clk      (gated_clk),
    .data_in  (p0_start),
    .data_out (tail_start)
  );

  assign tail_valid = valid_pipe[11];
  assign c_valid    = valid_pipe[12];

  // ------------------------------------------------------------------
  // Collector
  // ------------------------------------------------------------------

  // Take the tile fields from the queue tail one stage ahead of c, so that
  // the word's address is a register when its read is issued.
  assign next_position   = tail_start ? 10'd0 : tail_position;
  assign next_x          = next_position[4:0];
  assign next_y          = next_position[9:5];
  assign next_band       = tail_start ? entry_band[tail_pointer[1:0]] : tail_band;
  assign next_index      = tail_start ? entry_index[tail_pointer[1:0]] : tail_index;
  assign next_first_band = tail_start ? entry_first_band[tail_pointer[1:0]] : tail_first_band;
  assign next_last_band  = tail_start ? entry_last_band[tail_pointer[1:0]] : tail_last_band;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      tail_position <= '0;
      tail_pointer  <= '0;
    end else if (tail_valid) begin
      tail_position <= next_position + 10'd1;
      if (tail_start)
        tail_pointer <= tail_pointer + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tail_valid && tail_start) begin
      tail_band       <= next_band;
      tail_index      <= next_index;
      tail_first_band <= next_first_band;
      tail_last_band  <= next_last_band;
    end
  end

  // Map the tile position to the accumulator word
  always_ff @(posedge gated_clk) begin
    c_lane      <= next_x[1:0];
    c_row       <= {next_band[0] ^ next_y[4], next_y[3:0]};
    c_word      <= {next_index, 2'b00} + {2'b00, next_x[4:2]};
    c_first     <= (next_first_band || next_y[4]) && (next_index == 3'd0 || next_x[4]);
    c_last      <= next_position == 10'd1023;
    c_band      <= next_band;
    c_index     <= next_index;
    c_last_band <= next_last_band;
  end

  assign word_complete = c_valid && c_lane == 2'd3;

  // Clamp c to 17 bits, which leaves every saturated sum unchanged because
  // the stored sample has 16 bits.
  always_comb begin
    if (contribution[VW-1:16] == '0 || contribution[VW-1:16] == '1)
      c_clamped = contribution[16:0];
    else if (contribution[VW-1])
      c_clamped = 17'h10000;
    else
      c_clamped = 17'h0ffff;
  end

  always_ff @(posedge gated_clk) begin
    if (c_valid && c_lane != 2'd3)
      gather[c_lane] <= c_clamped;
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      k_valid <= 1'b0;
    else
      k_valid <= word_complete;
  end

  always_ff @(posedge gated_clk) begin
    if (word_complete) begin
      k_lanes[0]  <= gather[0];
      k_lanes[1]  <= gather[1];
      k_lanes[2]  <= gather[2];
      k_lanes[3]  <= c_clamped;
      k_row       <= c_row;
      k_word      <= c_word;
      k_first     <= c_first;
      k_last      <= c_last;
      k_band      <= c_band;
      k_index     <= c_index;
      k_last_band <= c_last_band;
    end
  end

  // ------------------------------------------------------------------
  // Read-modify-write
  // ------------------------------------------------------------------

  // Read for the word that the collector holds in the next cycle, so that
  // the data is taken in the enabled cycle right after the read.
  assign next_read_valid = inv_en ? word_complete : k_valid;
  assign next_read_row   = inv_en ? c_row : k_row;
  assign next_read_word  = inv_en ? c_word : k_word;
  assign next_read_first = inv_en ? c_first : k_first;

  assign read_claim = !rst && next_read_valid && !next_read_first;
  assign ola_read   = read_claim && inv_en_next;
  assign ola_write = !rst && inv_en && wr_valid;

  always_ff @(posedge gated_clk) begin
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= k_valid;
  end

  always_ff @(posedge gated_clk) begin
    d_lanes     <= k_lanes;
    d_old       <= k_first ? 64'd0 : macro_rd_data[k_row[4:3]];
    d_row       <= k_row;
    d_word      <= k_word;
    d_last      <= k_last;
    d_band      <= k_band;
    d_index     <= k_index;
    d_last_band <= k_last_band;
  end

  // Add to the stored samples; the old word reads as zero on the first contribution
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++)
      wr_word_data[16*lane +: 16] <= accumulate(d_lanes[lane], d_old[16*lane +: 16]);
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= d_valid;
  end

  always_ff @(posedge gated_clk) begin
    wr_row       <= d_row;
    wr_word      <= d_word;
    wr_last      <= d_last;
    wr_band      <= d_band;
    wr_index     <= d_index;
    wr_last_band <= d_last_band;
  end

  function automatic logic [15:0] accumulate(
    input logic [16:0] c,
    input logic [15:0] old
  );
    logic [17:0] sum;
    sum = {c[16], c} + {{2{old[15]}}, old};
    if (sum[17:15] == 3'b000 || sum[17:15] == 3'b111)
      return sum[15:0];
    else if (sum[17])
      return 16'h8000;
    else
      return 16'h7fff;
  endfunction

  // ------------------------------------------------------------------
  // Tile and band completion
  // ------------------------------------------------------------------

  assign tile_done       = ola_write && wr_last;
  assign tile_done_band  = wr_band;
  assign tile_done_index = wr_index;

  assign band_ready = tile_done && wr_index == 3'd6;
  assign band_row   = {wr_band[0], 4'b0000};
  assign band_last  = wr_last_band;

  // ------------------------------------------------------------------
  // Accumulator macros
  // ------------------------------------------------------------------

  // Give the pixel output a read where the overlap-add leaves the macro free.
  // The claim does not wait for inv_en_next, to keep the enable off this path.
  always_comb begin
    for (int m = 0; m < 4; m++)
      ola_busy[m] = (read_claim && next_read_row[4:3] == 2'(m)) || (ola_write && wr_row[4:3] == 2'(m));
  end

  assign acc_rd_grant = !rst && acc_rd_req && !ola_busy[out_row[4:3]];

  a_one_reader: assert property (@(posedge clk) disable iff (rst) !(ola_read && acc_rd_grant && next_read_row[4:3] == out_row[4:3]));

  always_ff @(posedge clk) begin
    out_select <= out_row[4:3];
  end

  assign acc_rd_data = macro_rd_data[out_select];

  // Select the address from the claim, so that the enable reaches only rd_en
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_wr_en[m] = ola_write && wr_row[4:3] == 2'(m);
      macro_rd_en[m] = (ola_read && next_read_row[4:3] == 2'(m))
                    || (acc_rd_grant && out_row[4:3] == 2'(m));
      if (read_claim && next_read_row[4:3] == 2'(m))
        macro_rd_addr[m] = {next_read_row[2:0], next_read_word};
      else
        macro_rd_addr[m] = {out_row[2:0], out_word};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    dbe_sram_256x64 u_sram (
      .clk     (clk),
      .rd_en   (macro_rd_en[m]),
      .rd_addr (macro_rd_addr[m]),
      .wr_en   (macro_wr_en[m]),
      .wr_addr ({wr_row[2:0], wr_word}),
      .wr_data (wr_word_data),
      .rd_data (macro_rd_data[m])
    );
  end

endmodule
