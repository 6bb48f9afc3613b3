// Tile fetch
module dbe_fetch #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stripe_start,
  input  logic [15:0]  cfg_rows,

  input  logic         tile_go,
  input  logic [7:0]   tile_band,
  input  logic [2:0]   tile_index,
  input  logic [1:0]   tile_kslot,
  input  logic [4:0]   fwd_phase,

  output logic         fetch_valid,
  output logic         fetch_first,
  output logic [W-1:0] fetch_re,
  output logic [W-1:0] fetch_im,

  output logic         desc_valid,
  output logic [7:0]   desc_band,
  output logic [2:0]   desc_index,
  output logic [15:0]  desc_mean,
  output logic         desc_first_band,
  output logic         desc_last_band,

  output logic [10:0]  tiles_fetched,
  output logic [12:0]  rows_released,

  output logic         sb_rd_en,
  output logic [9:0]   sb_rd_addr,
  input  logic [63:0]  sb_rd_data,

  output logic         sum_req,
  output logic [7:0]   sum_band,
  output logic [2:0]   sum_index,
  input  logic [19:0]  tile_sum,

  output logic         kb_rd_en,
  output logic [5:0]   kb_rd_addr,
  input  logic [255:0] kb_rd_data
);

  localparam int SHIFT = 33 - W;
  localparam int LATENCY = 8;
  localparam logic [4:0] START_PHASE = 5'(32 - LATENCY - 1);

  // Tile registers
  logic [7:0]  band;
  logic [2:0]  index;
  logic [1:0]  kslot;
  logic        first_band;
  logic        last_band;
  logic [13:0] mean;
  logic        waiting;
  logic [3:0]  tile_age;
  logic        streaming;
  logic        start;

  // Ask for the tile sum once the completing beat has reached the block sums
  assign sum_req = (tile_age == 4'd2);
  assign sum_band = band;
  assign sum_index = index;
  assign start = waiting && (tile_age >= 4'd6) && (fwd_phase == START_PHASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting  <= 1'b0;
      tile_age <= 4'd15;
    end else if (tile_go) begin
      waiting  <= 1'b1;
      tile_age <= '0;
    end else begin
      if (start)
        waiting <= 1'b0;
      if (tile_age != 4'd15)
        tile_age <= tile_age + 4'd1;
    end
  end

  logic tile_clk;

  dbe_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (tile_go),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    band       <= tile_band;
    index      <= tile_index;
    kslot      <= tile_kslot;
    first_band <= (tile_band == 8'd0);
    last_band  <= (tile_band == cfg_rows[11:4] - 8'd2);
  end

  always_ff @(posedge clk) begin
    if (tile_age == 4'd8)
      mean <= 14'((tile_sum + 20'd32) >> 6);
  end

  // First word of the tile
  function automatic logic [1:0] mod3(input logic [7:0] value);
    logic [3:0] digits;
    digits = {2'b00, value[1:0]} + {2'b00, value[3:2]} + {2'b00, value[5:4]} + {2'b00, value[7:6]};
    mod3 = 2'(digits % 4'd3);
  endfunction

  logic [1:0] group;
  logic [9:0] group_word;
  logic [2:0] group_slot;
  logic [9:0] column_word;
  logic [2:0] column_slot;
  logic [3:0] start_slot;
  logic [9:0] tile_word;
  logic [2:0] tile_slot;

  assign group = mod3(band);

  always_comb begin
    case (group)
      2'd1: begin
        group_word = 10'd341;
        group_slot = 3'd2;
      end
      2'd2: begin
        group_word = 10'd682;
        group_slot = 3'd4;
      end
      default: begin
        group_word = 10'd0;
        group_slot = 3'd0;
      end
    endcase
    case (index)
      3'd1: begin
        column_word = 10'd2;
        column_slot = 3'd4;
      end
      3'd2: begin
        column_word = 10'd5;
        column_slot = 3'd2;
      end
      3'd3: begin
        column_word = 10'd8;
        column_slot = 3'd0;
      end
      3'd4: begin
        column_word = 10'd10;
        column_slot = 3'd4;
      end
      3'd5: begin
        column_word = 10'd13;
        column_slot = 3'd2;
      end
      3'd6: begin
        column_word = 10'd16;
        column_slot = 3'd0;
      end
      default: begin
        column_word = 10'd0;
        column_slot = 3'd0;
      end
    endcase
    start_slot = {1'b0, group_slot} + {1'b0, column_slot};
    if (start_slot >= 4'd6) begin
      tile_word = group_word + column_word + 10'd1;
      tile_slot = 3'(start_slot - 4'd6);
    end else begin
      tile_word = group_word + column_word;
      tile_slot = start_slot[2:0];
    end
  end

  // Register the first word, because the band and index settle long before the start
  logic [9:0] first_word;
  logic [2:0] first_slot;

  always_ff @(posedge clk) begin
    first_word <= tile_word;
    first_slot <= tile_slot;
  end

  // Stage 0: read requests
  logic       s0_valid;
  logic       s0_first;
  logic       s0_last;
  logic [4:0] s0_x;
  logic [4:0] s0_y;
  logic [9:0] s0_word;
  logic [2:0] s0_slot;
  logic       s0_read;
  logic       s0_kernel_read;
  logic       s0_kernel_row;
  logic [3:0] s0_krow;

  logic [4:0] next_x;
  logic [4:0] next_y;
  logic [9:0] next_word;
  logic [2:0] next_slot;

  assign next_x = s0_x + 5'd1;
  assign next_y = (s0_x == 5'd31) ? s0_y + 5'd1 : s0_y;

  // A row ends 97 pixels before the next row starts: 16 words and one slot
  always_comb begin
    if (s0_x == 5'd31) begin
      if (s0_slot == 3'd5) begin
        next_word = s0_word + 10'd17;
        next_slot = 3'd0;
      end else begin
        next_word = s0_word + 10'd16;
        next_slot = s0_slot + 3'd1;
      end
    end else if (s0_slot == 3'd5) begin
      next_word = s0_word + 10'd1;
      next_slot = 3'd0;
    end else begin
      next_word = s0_word;
      next_slot = s0_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      streaming <= 1'b0;
      s0_valid  <= 1'b0;
    end else if (start) begin
      streaming <= 1'b1;
      s0_valid  <= 1'b1;
      s0_first  <= 1'b1;
      s0_last   <= 1'b0;
      s0_x      <= '0;
      s0_y      <= '0;
      s0_word   <= first_word;
      s0_slot   <= first_slot;
      s0_read   <= 1'b1;
      s0_kernel_read <= 1'b1;
      s0_kernel_row  <= 1'b1;
      s0_krow        <= 4'd8;
    end else if (streaming) begin
      s0_first <= 1'b0;
      if (s0_last) begin
        streaming <= 1'b0;
        s0_valid  <= 1'b0;
      end
      s0_last <= (next_x == 5'd31) && (next_y == 5'd31);
      s0_x    <= next_x;
      s0_y    <= next_y;
      s0_word <= next_word;
      s0_slot <= next_slot;
      s0_read <= (next_x == 5'd0) || (next_slot == 3'd0);
      s0_kernel_row  <= (next_y < 5'd8) || (next_y >= 5'd24);
      s0_kernel_read <= ((next_y < 5'd8) || (next_y >= 5'd24)) && ((next_x == 5'd0) || (next_x == 5'd24));
      s0_krow        <= 4'(next_y + 5'd8);
    end
  end

  assign sb_rd_en = s0_valid & s0_read;
  assign sb_rd_addr = s0_word;
  assign kb_rd_en = s0_valid & s0_kernel_read;
  assign kb_rd_addr = {kslot, s0_krow};

  // Release rows and kernel slots
  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      tiles_fetched <= '0;
      rows_released <= '0;
    end else if (s0_valid) begin
      if (s0_last)
        tiles_fetched <= tiles_fetched + 11'd1;
      if (index == 3'd6 && s0_x == 5'd31 && (s0_y < 5'd16 || last_band))
        rows_released <= {1'b0, band, 4'd0} + {8'd0, s0_y} + 13'd1;
    end
  end

  // Stage 1: memory data arrives
  logic       s1_valid;
  logic       s1_first;
  logic [4:0] s1_x;
  logic [4:0] s1_y;
  logic [2:0] s1_slot;
  logic       s1_read;
  logic       s1_kernel_read;
  logic       s1_kernel_row;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
    s1_first       <= s0_first;
    s1_x           <= s0_x;
    s1_y           <= s0_y;
    s1_slot        <= s0_slot;
    s1_read        <= s0_valid & s0_read;
    s1_kernel_read <= s0_valid & s0_kernel_read;
    s1_kernel_row  <= s0_kernel_row;
  end

  logic [15:0] rom_x;
  logic [15:0] rom_y;

  dbe_window_rom u_window_x (
    .index  (s1_x),
    .weight (rom_x)
  );

  dbe_window_rom u_window_y (
    .index  (s1_y),
    .weight (rom_y)
  );

  // Stage 2: word, kernel coefficients and window weights
  logic         s2_valid;
  logic         s2_first;
  logic [59:0]  s2_word;
  logic [2:0]   s2_slot;
  logic         s2_kernel;
  logic [127:0] s2_coef;
  logic [15:0]  s2_wx;
  logic [15:0]  s2_wy;

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
    s2_first  <= s1_first;
    s2_slot   <= s1_slot;
    s2_kernel <= s1_kernel_row && ((s1_x < 5'd8) || (s1_x >= 5'd24));

    // Load half a kernel row, then step one coefficient a cycle
    if (s1_kernel_read)
      s2_coef <= (s1_x == 5'd0) ? kb_rd_data[255:128] : kb_rd_data[127:0];
    else
      s2_coef <= {16'd0, s2_coef[127:16]};

    if ((index == 3'd0 && s1_x < 5'd16) || (index == 3'd6 && s1_x >= 5'd16))
      s2_wx <= 16'h8000;
    else
      s2_wx <= rom_x;
    if ((first_band && s1_y < 5'd16) || (last_band && s1_y >= 5'd16))
      s2_wy <= 16'h8000;
    else
      s2_wy <= rom_y;
  end

  logic word_clk;

  dbe_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (s1_read),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    s2_word <= sb_rd_data[59:0];
  end

  // Stage 3: pixel and window partial products
  logic        s3_valid;
  logic        s3_first;
  logic [9:0]  s3_pixel;
  logic [15:0] s3_coef;
  logic [23:0] s3_high;
  logic [23:0] s3_low;

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
    s3_first <= s2_first;
    s3_pixel <= s2_word[10*s2_slot +: 10];
    s3_coef  <= s2_kernel ? s2_coef[15:0] : 16'd0;
    s3_high  <= {16'd0, s2_wx[15:8]} * {8'd0, s2_wy};
    s3_low   <= {16'd0, s2_wx[7:0]} * {8'd0, s2_wy};
  end

  // Stage 4: residual and the low half of the window product
  logic               s4_valid;
  logic               s4_first;
  logic signed [14:0] s4_residual;
  logic [15:0]        s4_coef;
  logic [1:0]         s4_carry;
  logic [16:0]        s4_high;
  logic [8:0]         s4_low;
  logic [16:0]        window_low;

  assign window_low = {2'b00, s3_low[14:0]} + {2'b00, s3_high[6:0], 8'd0} + 17'h04000;

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
    s4_first    <= s3_first;
    s4_residual <= $signed({1'b0, s3_pixel, 4'd0}) - $signed({1'b0, mean});
    s4_coef     <= s3_coef;
    s4_carry    <= window_low[16:15];
    s4_high     <= s3_high[23:7];
    s4_low      <= s3_low[23:15];
  end

  // Stage 5: 2-D window weight
  logic               s5_valid;
  logic               s5_first;
  logic signed [14:0] s5_residual;
  logic [15:0]        s5_coef;
  logic [15:0]        s5_weight;
  logic [16:0]        weight_sum;

  assign weight_sum = s4_high + {8'd0, s4_low} + {15'd0, s4_carry};

  always_ff @(posedge clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
    s5_first    <= s4_first;
    s5_residual <= s4_residual;
    s5_coef     <= s4_coef;
    s5_weight   <= weight_sum[15:0];
  end

  // Stage 6: windowed residual partial products
  logic               s6_valid;
  logic               s6_first;
  logic [15:0]        s6_coef;
  logic signed [23:0] s6_high;
  logic signed [23:0] s6_low;

  always_ff @(posedge clk) begin
    if (rst)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
    s6_first <= s5_first;
    s6_coef  <= s5_coef;
    s6_high  <= s5_residual * $signed({1'b0, s5_weight[15:8]});
    s6_low   <= s5_residual * $signed({1'b0, s5_weight[7:0]});
  end

  // Stage 7: rounding carry from below the output scale
  logic               s7_valid;
  logic               s7_first;
  logic [15:0]        s7_coef;
  logic [1:0]         s7_carry;
  logic signed [23:0] s7_high;
  logic signed [23:0] s7_low;
  logic [SHIFT+1:0]   round_low;

  assign round_low = {2'b00, s6_low[SHIFT-1:0]} + {2'b00, s6_high[SHIFT-9:0], 8'd0}
                   + ((SHIFT+2)'(1) << (SHIFT - 1));

  always_ff @(posedge clk) begin
    if (rst)
      s7_valid <= 1'b0;
    else
      s7_valid <= s6_valid;
    s7_first <= s6_first;
    s7_coef  <= s6_coef;
    s7_carry <= round_low[SHIFT+1:SHIFT];
    s7_high  <= s6_high >>> (SHIFT - 8);
    s7_low   <= s6_low >>> SHIFT;
  end

  // Output
  logic signed [23:0] real_sum;
  logic [31:0]        coef_wide;

  assign real_sum = s7_high + s7_low + $signed({22'd0, s7_carry});
  assign coef_wide = {16'd0, s7_coef};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      desc_valid  <= 1'b0;
    end else begin
      fetch_valid <= s7_valid;
      fetch_first <= s7_valid & s7_first;
      desc_valid  <= s7_valid & s7_first;
    end
    if (real_sum > $signed(24'((1 << (W - 1)) - 1)))
      fetch_re <= W'((1 << (W - 1)) - 1);
    else if (real_sum < -$signed(24'(1 << (W - 1))))
      fetch_re <= W'(1 << (W - 1));
    else
      fetch_re <= real_sum[W-1:0];
    fetch_im <= coef_wide[W-1:0];
  end

  logic desc_clk;

  dbe_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (s7_valid & s7_first),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_band       <= band;
    desc_index      <= index;
    desc_mean       <= {2'b00, mean};
    desc_first_band <= first_band;
    desc_last_band  <= last_band;
  end

endmodule
