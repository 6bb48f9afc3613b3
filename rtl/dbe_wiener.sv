// Wiener unit
module dbe_wiener #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         en,
  input  logic         en_next,
  input  logic         go,
  input  logic         go_half,
  input  logic [15:0]  cfg_k,
  input  logic [4:0]   inv_phase,
  input  logic         inv_ready,
  output logic         spec_rd,
  output logic         spec_rd_half,
  output logic [7:0]   spec_rd_addr0,
  output logic [7:0]   spec_rd_addr1,
  input  logic [63:0]  spec_rd_data0,
  input  logic [63:0]  spec_rd_data1,
  output logic         out_valid,
  output logic         out_first,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im,
  output logic         busy
);

  localparam int G = W - 16;
  localparam int SHIFT_UP = G > 0 ? G : 0;
  localparam int SHIFT_DOWN = G < 0 ? -G : 0;
  localparam int E = (W - 2 < 14 ? W - 2 : 14) - 6;
  localparam int WY = W + 1;
  localparam int WN = 2 * W + 3;
  localparam int HL = WY / 2;
  localparam int LH = HL / 2;
  localparam int HH = (WY - HL) / 2;
  localparam int LOW_WIDTH = WY + HL;
  localparam int HIGH_WIDTH = 2 * WY - HL;
  localparam int CL = W + 1;
  localparam int NL = W + 2;
  localparam int PW = WN + 16;
  localparam int QW = PW - 15 + E;
  localparam int STAGES = 21;
  localparam logic [4:0] LAUNCH_PHASE = 5'((32 - STAGES % 32) % 32);
  localparam logic signed [QW-1:0] ROUND_HIGH = QW'(2 ** W - 1);
  localparam logic signed [QW-1:0] ROUND_LOW = QW'(-(2 ** W) - 2);

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Bank and address of the word holding bins (k1, k2) and (k1, k2 + 16)
  function automatic logic [8:0] word_location(input logic [4:0] k1, input logic [3:0] k2);
    if (k1[3:0] != 4'd0)
      return {k1[4], k1[3:0], k2};
    return {k2[3], 4'b0000, k1[4], k2[2:0]};
  endfunction

  function automatic logic signed [W-1:0] from_memory(input logic [15:0] part);
    logic signed [W+16:0] wide;
    wide = (W+17)'($signed(part));
    wide = (wide <<< SHIFT_UP) >>> SHIFT_DOWN;
    return wide[W-1:0];
  endfunction

  // Position of the leading one, as a tree of two-input steps
  function automatic logic [5:0] leading_one(input logic [63:0] value);
    logic [63:0] found;
    logic [5:0]  position [64];
    found = value;
    for (int i = 0; i < 64; i++)
      position[i] = '0;
    for (int level = 0; level < 6; level++) begin
      for (int j = 0; j < (32 >> level); j++) begin
        position[j] = found[2*j+1] ? (position[2*j+1] | 6'(1 << level)) : position[2*j];
        found[j] = found[2*j+1] | found[2*j];
      end
    end
    return position[0];
  endfunction

  function automatic logic [255:0][15:0] seed_table();
    for (int i = 0; i < 256; i++)
      seed_table[i] = 16'((2 ** 26 + 513 + 2 * i) / (1026 + 4 * i));
  endfunction

  localparam logic [255:0][15:0] SEED = seed_table();

  logic gated_clk;
  logic pending;
  logic pending_half;
  logic queued;
  logic queued_half;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;

  // Gate the clock while idle
  assign busy = pending | (|stage_valid);

  dbe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (rst | go | busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Two gos can wait, because a slow consumer stalls the inverse engine
  // while the forward engine completes the next spectrum. The older-work
  // rule of the scheduler keeps a third from coming.
  a_two_waiting: assert property (@(posedge clk) rst || !(go && queued));
  a_queue_order: assert property (@(posedge clk) rst || !queued || pending);

  // Launch at the inverse engine's phase
  logic launch_request;
  logic launch_half;
  logic launch;
  logic [9:0] count;
  logic [9:0] count_next;
  logic       count_valid_next;

  assign launch_request = go | pending;
  assign launch_half = pending ? pending_half : go_half;
  assign launch = en && launch_request && inv_ready && inv_phase == LAUNCH_PHASE && (!stage_valid[0] || count == 10'd1023);

  // Hold gos that cannot launch yet; go is taken whatever the enable.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pending <= 1'b0;
      queued <= 1'b0;
    end else if (launch) begin
      pending <= pending && (queued || go);
      queued <= 1'b0;
    end else begin
      pending <= pending || go;
      queued <= queued || (pending && go);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pending && launch)
      pending_half <= queued ? queued_half : go_half;
    else if (go && !pending)
      pending_half <= go_half;
  end

  always_ff @(posedge gated_clk) begin
    if (go && pending && !launch)
      queued_half <= go_half;
  end

  // Step the sample counter
  always_comb begin
    if (launch) begin
      count_valid_next = 1'b1;
      count_next = '0;
    end else begin
      count_valid_next = stage_valid[0] && count != 10'd1023;
      count_next = count + 10'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else if (en) begin
      stage_valid <= {stage_valid[STAGES-2:0], count_valid_next};
      stage_first <= {stage_first[STAGES-2:0], launch};
    end
  end

  // Locate the word and its partner word
  logic [4:0] next_k1;
  logic [4:0] next_k2_full;
  logic [3:0] next_k2;
  logic [8:0] main_location;
  logic [8:0] partner_location;
  logic       next_same;

  assign next_k1 = bitrev5(count_next[9:5]);
  assign next_k2_full = bitrev5(count_next[4:0]);
  assign next_k2 = next_k2_full[3:0];
  assign main_location = word_location(next_k1, next_k2);
  assign partner_location = word_location(5'd0 - next_k1, 4'd0 - next_k2);
  assign next_same = next_k1[3:0] == 4'd0 && next_k2[2:0] == 3'd0;

  a_partner_bank: assert property (@(posedge clk) !count_valid_next || next_same || main_location[8] != partner_location[8]);

  // Counter stage
  logic       count_half;
  logic       count_read;
  logic       fetch_half;
  logic       fetch_read;
  logic       count_bank;
  logic       count_crossed;
  logic       count_same;
  logic [7:0] count_addr0;
  logic [7:0] count_addr1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_read <= 1'b0;
      count_half <= 1'b0;
      fetch_read <= 1'b0;
      fetch_half <= 1'b0;
    end else if (en) begin
      count_read <= count_valid_next && !count_next[0];
      count_half <= launch ? launch_half : count_half;
      fetch_read <= count_read;
      fetch_half <= count_half;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (en) begin
      count <= count_next;
      count_bank <= main_location[8];
      count_crossed <= next_k2 != 4'd0;
      count_same <= next_same;
      count_addr0 <= main_location[8] ? partner_location[7:0] : main_location[7:0];
      count_addr1 <= main_location[8] ? main_location[7:0] : partner_location[7:0];
    end
  end

  // Fetch stage
  logic       fetch_odd;
  logic       fetch_bank;
  logic       fetch_crossed;
  logic       fetch_same;
  logic [7:0] fetch_addr0;
  logic [7:0] fetch_addr1;

  always_ff @(posedge gated_clk) begin
    if (en) begin
      fetch_odd <= count[0];
      fetch_bank <= count_bank;
      fetch_crossed <= count_crossed;
      fetch_same <= count_same;
      fetch_addr0 <= count_addr0;
      fetch_addr1 <= count_addr1;
    end
  end

  // Issue the read for the fetch stage's data cycle. In an enabled cycle the
  // counter stage moves into the fetch stage, in a held one the fetch stage
  // repeats its own read, so the data always lands in an enabled cycle.
  assign spec_rd = en_next && (en ? count_read : fetch_read);
  assign spec_rd_half = en ? count_half : fetch_half;
  assign spec_rd_addr0 = en ? count_addr0 : fetch_addr0;
  assign spec_rd_addr1 = en ? count_addr1 : fetch_addr1;

  // Word stage: main word and partner samples, partner slots aligned
  logic [63:0] main_word;
  logic [63:0] partner_word;
  logic [31:0] word_main [2];
  logic [31:0] word_partner [2];
  logic        word_odd;

  assign main_word = fetch_bank ? spec_rd_data1 : spec_rd_data0;
  assign partner_word = fetch_same ? main_word : (fetch_bank ? spec_rd_data0 : spec_rd_data1);

  always_ff @(posedge gated_clk) begin
    if (en && fetch_read) begin
      word_main[0] <= main_word[31:0];
      word_main[1] <= main_word[63:32];
      word_partner[0] <= fetch_crossed ? partner_word[63:32] : partner_word[31:0];
      word_partner[1] <= fetch_crossed ? partner_word[31:0] : partner_word[63:32];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (en)
      word_odd <= fetch_odd;
  end

  // Separate Y2 and H2
  logic [31:0]          main_slot;
  logic [31:0]          partner_slot;
  logic signed [W-1:0]  bin_re;
  logic signed [W-1:0]  bin_im;
  logic signed [W-1:0]  partner_re;
  logic signed [W-1:0]  partner_im;
  logic signed [WY-1:0] y2_re;
  logic signed [WY-1:0] y2_im;
  logic signed [WY-1:0] h2_re;
  logic signed [WY-1:0] h2_im;
  logic signed [WY:0]   y2_sum;
  logic signed [WY:0]   h2_sum_neg;
  logic signed [WY:0]   h2_difference;

  assign main_slot = word_main[word_odd];
  assign partner_slot = word_partner[word_odd];
  assign bin_re = from_memory(main_slot[15:0]);
  assign bin_im = from_memory(main_slot[31:16]);
  assign partner_re = from_memory(partner_slot[15:0]);
  assign partner_im = from_memory(partner_slot[31:16]);

  always_ff @(posedge gated_clk) begin
    if (en) begin
      y2_re <= WY'(bin_re) + WY'(partner_re);
      y2_im <= WY'(bin_im) - WY'(partner_im);
      h2_re <= WY'(bin_im) + WY'(partner_im);
      h2_im <= WY'(partner_re) - WY'(bin_re);
      y2_sum <= (WY+1)'(bin_re) + (WY+1)'(partner_re) + (WY+1)'(bin_im) - (WY+1)'(partner_im);
      h2_sum_neg <= (WY+1)'(bin_re) - (WY+1)'(partner_re) - (WY+1)'(bin_im) - (WY+1)'(partner_im);
      h2_difference <= (WY+1)'(partner_re) - (WY+1)'(bin_re) - (WY+1)'(bin_im) - (WY+1)'(partner_im);
    end
  end

  // Three split products for N: k0 = H2r (Y2r + Y2i), k1 = -Y2r (H2r + H2i),
  // k2 = Y2i (H2i - H2r), so that Nr = k0 + k2 and Ni = k0 + k1
  logic signed [WY:0]             multiplicand [3];
  logic signed [WY-1:0]           multiplier [3];
  logic signed [WY+LH:0]          low_first [3];
  logic signed [WY+HL-LH:0]       low_second [3];
  logic signed [WY+HH:0]          high_first [3];
  logic signed [2*WY-HL-HH:0]     high_second [3];
  logic signed [LOW_WIDTH:0]      product_low [3];
  logic signed [HIGH_WIDTH:0]     product_high [3];

  assign multiplicand[0] = y2_sum;
  assign multiplier[0] = h2_re;
  assign multiplicand[1] = h2_sum_neg;
  assign multiplier[1] = y2_re;
  assign multiplicand[2] = h2_difference;
  assign multiplier[2] = y2_im;

  // Form each product from two digits of its factor, then add the digit pairs
  always_ff @(posedge gated_clk) begin
    if (en) begin
      for (int k = 0; k < 3; k++) begin
        low_first[k] <= multiplicand[k] * $signed({1'b0, multiplier[k][LH-1:0]});
        low_second[k] <= multiplicand[k] * $signed({1'b0, multiplier[k][HL-1:LH]});
        high_first[k] <= multiplicand[k] * $signed({1'b0, multiplier[k][HL+HH-1:HL]});
        high_second[k] <= multiplicand[k] * $signed(multiplier[k][WY-1:HL+HH]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (en) begin
      for (int k = 0; k < 3; k++) begin
        product_low[k] <= (LOW_WIDTH+1)'(low_first[k]) + ((LOW_WIDTH+1)'(low_second[k]) <<< LH);
        product_high[k] <= (HIGH_WIDTH+1)'(high_first[k]) + ((HIGH_WIDTH+1)'(high_second[k]) <<< HH);
      end
    end
  end

  // Squares for D: with h = hh 2**HL + hl, h**2 = {hh**2, hl**2} + hl hh 2**(HL+1)
  logic signed [WY-1:0]       square_in [2];
  logic [2*WY-1:0]            square_outer [2];
  logic signed [WY:0]         square_cross [2];
  logic [2*HL-1:0]            square_low [2];
  logic [2*(WY-HL)-1:0]       square_high [2];
  logic [2*HL-1:0]            low_row [2][HL];
  logic [2*(WY-HL)-1:0]       high_row [2][WY-HL];

  assign square_in[0] = h2_re;
  assign square_in[1] = h2_im;

  // Row 0 holds the bits squared, row j the pairs (i, j), i < j, at weight 2**(i+j+1)
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int j = 0; j < HL; j++) begin
        low_row[part][j] = '0;
        for (int i = 0; i < j; i++)
          low_row[part][j][i+j+1] = square_in[part][i] & square_in[part][j];
      end
      for (int i = 0; i < HL; i++)
        low_row[part][0][2*i] = square_in[part][i];
      square_low[part] = '0;
      for (int j = 0; j < HL; j++)
        square_low[part] = square_low[part] + low_row[part][j];
    end
  end

  // The top bit weighs -2**(WY-HL-1), so its row subtracts
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int j = 0; j < WY - HL; j++) begin
        high_row[part][j] = '0;
        for (int i = 0; i < j; i++)
          high_row[part][j][i+j+1] = square_in[part][HL+i] & square_in[part][HL+j];
      end
      for (int i = 0; i < WY - HL; i++)
        high_row[part][0][2*i] = square_in[part][HL+i];
      square_high[part] = '0;
      for (int j = 0; j < WY - HL - 1; j++)
        square_high[part] = square_high[part] + high_row[part][j];
      square_high[part] = square_high[part] - high_row[part][WY-HL-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (en) begin
      for (int part = 0; part < 2; part++) begin
        square_outer[part] <= {square_high[part], square_low[part]};
        square_cross[part] <= $signed(square_in[part][WY-1:HL]) * $signed({1'b0, square_in[part][HL-1:0]});
      end
    end
  end

  // Add the low and high chunks of the terms. The sums of N take the products
  // of the digit stage, so they run one stage behind the sum of D.
  logic [WN-1:0]     k_scaled;
  logic [WN-1:0]     term [3][5];
  logic [CL+2:0]     chunk_low [3];
  logic [WN-CL-1:0]  chunk_high [3];
  logic [CL-1:0]     sum_low [3];
  logic [2:0]        sum_carry [3];
  logic [WN-CL-1:0]  sum_high [3];

  assign k_scaled = WN'((WN'(cfg_k) << (2 * E + 2)) >> 16);

  always_comb begin
    for (int sum = 0; sum < 3; sum++) begin
      if (sum < 2) begin
        term[sum][0] = WN'(product_low[0]);
        term[sum][1] = WN'(product_low[2-sum]);
        term[sum][2] = WN'(product_high[0]) << HL;
        term[sum][3] = WN'(product_high[2-sum]) << HL;
        term[sum][4] = '0;
      end else begin
        term[sum][0] = WN'(square_outer[0]);
        term[sum][1] = WN'(square_outer[1]);
        term[sum][2] = WN'(square_cross[0]) << (HL + 1);
        term[sum][3] = WN'(square_cross[1]) << (HL + 1);
        term[sum][4] = k_scaled;
      end
      chunk_low[sum] = '0;
      chunk_high[sum] = '0;
      for (int i = 0; i < 5; i++) begin
        chunk_low[sum] = chunk_low[sum] + (CL+3)'(term[sum][i][CL-1:0]);
        chunk_high[sum] = chunk_high[sum] + term[sum][i][WN-1:CL];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (en) begin
      for (int sum = 0; sum < 3; sum++) begin
        sum_low[sum] <= chunk_low[sum][CL-1:0];
        sum_carry[sum] <= chunk_low[sum][CL+2:CL];
        sum_high[sum] <= chunk_high[sum];
      end
    end
  end

  // Finish N and D
  logic signed [WN-1:0] n_re;
  logic signed [WN-1:0] n_im;
  logic [WN-1:0]        d_value;

  always_ff @(posedge gated_clk) begin
    if (en) begin
      n_re <= {sum_high[0] + (WN-CL)'(sum_carry[0]), sum_low[0]};
      n_im <= {sum_high[1] + (WN-CL)'(sum_carry[1]), sum_low[1]};
      d_value <= {sum_high[2] + (WN-CL)'(sum_carry[2]), sum_low[2]};
    end
  end

  // Carry N to the final product
  logic signed [WN-1:0] delay_re [8:14];
  logic signed [WN-1:0] delay_im [8:14];

  always_ff @(posedge gated_clk) begin
    if (en) begin
      delay_re[8] <= n_re;
      delay_im[8] <= n_im;
      for (int stage = 9; stage <= 14; stage++) begin
        delay_re[stage] <= delay_re[stage-1];
        delay_im[stage] <= delay_im[stage-1];
      end
    end
  end

  // Carry the exponent to the final shift
  logic [5:0] d_exponent;
  logic [5:0] delay_exponent [7:18];

  assign d_exponent = leading_one(64'(d_value));

  always_ff @(posedge gated_clk) begin
    if (en) begin
      delay_exponent[7] <= d_exponent;
      for (int stage = 8; stage <= 18; stage++)
        delay_exponent[stage] <= delay_exponent[stage-1];
    end
  end

  // Count leading zeros of D
  logic [WN-1:0] lead_d;
  logic [5:0]    lead_zeros;

  always_ff @(posedge gated_clk) begin
    if (en) begin
      lead_d <= d_value;
      lead_zeros <= 6'(WN - 1) - d_exponent;
    end
  end

  // Normalize D to the mantissa m
  logic [WN-1:0] d_shifted;
  logic [15:0]   mantissa;

  assign d_shifted = lead_d << lead_zeros;

  always_ff @(posedge gated_clk) begin
    if (en)
      mantissa <= d_shifted[WN-1 -: 16];
  end

  // Look up the seed r0
  logic [15:0] seed_mantissa;
  logic [15:0] seed [9:13];

  always_ff @(posedge gated_clk) begin
    if (en) begin
      seed_mantissa <= mantissa;
      seed[9] <= SEED[mantissa[14:7]];
      for (int stage = 10; stage <= 13; stage++)
        seed[stage] <= seed[stage-1];
    end
  end

  // Newton step: t = m r0 in two byte products
  logic [23:0] t_low;
  logic [15:0] t_high;

  always_ff @(posedge gated_clk) begin
    if (en) begin
      t_low <= seed_mantissa * seed[9][7:0];
      t_high <= seed_mantissa * seed[9][15:8];
    end
  end

  // Form delta = 2**31 - t, which always fits 24 bits, so v = 2**31 + delta
  logic signed [23:0] delta;

  always_ff @(posedge gated_clk) begin
    if (en)
      delta <= 24'd0 - t_low - {t_high, 8'd0};
  end

  // Multiply r0 by delta in 6-bit digits
  logic [21:0]        correction_part [3];
  logic signed [22:0] correction_top_part;

  always_ff @(posedge gated_clk) begin
    if (en) begin
      for (int digit = 0; digit < 3; digit++)
        correction_part[digit] <= seed[11] * delta[6*digit +: 6];
      correction_top_part <= $signed({1'b0, seed[11]}) * $signed(delta[23:18]);
    end
  end

  // Add the digit pairs into the low and high halves of r0 delta
  logic [27:0]        correction_full;
  logic [15:0]        correction_low;
  logic signed [27:0] correction_high;

  assign correction_full = 28'(correction_part[0]) + (28'(correction_part[1]) << 6);

  always_ff @(posedge gated_clk) begin
    if (en) begin
      correction_low <= correction_full[27:12];
      correction_high <= 28'(correction_part[2]) + (28'(correction_top_part) <<< 6);
    end
  end

  // Keep only the carry into bit 31 of r0 delta, and add the bits above it to r0
  logic        correction_carry;
  logic [15:0] reciprocal_base;
  logic [19:0] carry_sum;

  assign carry_sum = 20'(correction_high[18:0]) + 20'(correction_low);

  always_ff @(posedge gated_clk) begin
    if (en) begin
      correction_carry <= carry_sum[19];
      reciprocal_base <= seed[13] + 16'($signed(correction_high[27:19]));
    end
  end

  // Multiply N by r1 = reciprocal_base + correction_carry in 4-bit digits of
  // reciprocal_base. The carry adds N once more to the lowest digit's product,
  // which is exact because r1 itself never exceeds 65535.
  logic signed [WN-1:0]    final_n [2];
  logic [NL-1:0]           carry_low [2];
  logic signed [WN-NL-1:0] carry_high [2];
  logic [NL+3:0]           final_low_part [2][4];
  logic signed [WN-NL+4:0] final_high_part [2][4];

  assign final_n[0] = delay_re[14];
  assign final_n[1] = delay_im[14];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      carry_low[part] = correction_carry ? final_n[part][NL-1:0] : '0;
      carry_high[part] = correction_carry ? final_n[part][WN-1:NL] : '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (en) begin
      for (int part = 0; part < 2; part++) begin
        final_low_part[part][0] <= final_n[part][NL-1:0] * reciprocal_base[3:0] + carry_low[part];
        final_high_part[part][0] <= $signed(final_n[part][WN-1:NL]) * $signed({1'b0, reciprocal_base[3:0]})
                                    + carry_high[part];
        for (int digit = 1; digit < 4; digit++) begin
          final_low_part[part][digit] <= final_n[part][NL-1:0] * reciprocal_base[4*digit +: 4];
          final_high_part[part][digit] <= $signed(final_n[part][WN-1:NL]) * $signed({1'b0, reciprocal_base[4*digit +: 4]});
        end
      end
    end
  end

  // Add the digit pairs into four partial products per part (index 0 real, 1 imaginary)
  logic [NL+7:0]           final_ll [2];
  logic [NL+7:0]           final_lh [2];
  logic signed [WN-NL+8:0] final_hl [2];
  logic signed [WN-NL+8:0] final_hh [2];

  always_ff @(posedge gated_clk) begin
    if (en) begin
      for (int part = 0; part < 2; part++) begin
        final_ll[part] <= (NL+8)'(final_low_part[part][0]) + ((NL+8)'(final_low_part[part][1]) << 4);
        final_lh[part] <= (NL+8)'(final_low_part[part][2]) + ((NL+8)'(final_low_part[part][3]) << 4);
        final_hl[part] <= (WN-NL+9)'(final_high_part[part][0]) + ((WN-NL+9)'(final_high_part[part][1]) <<< 4);
        final_hh[part] <= (WN-NL+9)'(final_high_part[part][2]) + ((WN-NL+9)'(final_high_part[part][3]) <<< 4);
      end
    end
  end

  // Add bits 19:8 and 31:20 of the product, and the high chunk apart
  logic [PW-1:0]    final_term [2][4];
  logic [13:0]      final_low [2];
  logic [13:0]      final_middle [2];
  logic [PW-33:0]   final_high [2];
  logic [7:0]       product_bottom [2];
  logic [11:0]      product_lower [2];
  logic [1:0]       product_lower_carry [2];
  logic [11:0]      product_middle [2];
  logic [1:0]       product_carry [2];
  logic [PW-33:0]   product_top [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      final_term[part][0] = PW'(final_ll[part]);
      final_term[part][1] = PW'(final_lh[part]) << 8;
      final_term[part][2] = PW'(final_hl[part]) << NL;
      final_term[part][3] = PW'(final_hh[part]) << (NL + 8);
      final_low[part] = '0;
      final_middle[part] = '0;
      final_high[part] = '0;
      for (int i = 0; i < 4; i++) begin
        final_low[part] = final_low[part] + 14'(final_term[part][i][19:8]);
        final_middle[part] = final_middle[part] + 14'(final_term[part][i][31:20]);
        final_high[part] = final_high[part] + final_term[part][i][PW-1:32];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (en) begin
      for (int part = 0; part < 2; part++) begin
        product_bottom[part] <= final_ll[part][7:0];
        product_lower[part] <= final_low[part][11:0];
        product_lower_carry[part] <= final_low[part][13:12];
        product_middle[part] <= final_middle[part][11:0];
        product_carry[part] <= final_middle[part][13:12];
        product_top[part] <= final_high[part];
      end
    end
  end

  // Finish the product P = N r1
  logic signed [PW-1:0] product [2];
  logic [12:0]          middle_sum [2];

  always_comb begin
    for (int part = 0; part < 2; part++)
      middle_sum[part] = {1'b0, product_middle[part]} + 13'(product_lower_carry[part]);
  end

  always_ff @(posedge gated_clk) begin
    if (en) begin
      for (int part = 0; part < 2; part++)
        product[part] <= {product_top[part] + (PW-32)'(product_carry[part]) + (PW-32)'(middle_sum[part][12]),
                          middle_sum[part][11:0], product_lower[part], product_bottom[part]};
    end
  end

  // Shift right by 15 + e - E, keeping the bit below the rounding point
  logic signed [PW-1:0] product_aligned [2];
  logic signed [QW-1:0] quotient [2];

  always_comb begin
    for (int part = 0; part < 2; part++)
      product_aligned[part] = product[part] >>> (15 - E);
  end

  always_ff @(posedge gated_clk) begin
    if (en) begin
      for (int part = 0; part < 2; part++)
        quotient[part] <= QW'(product_aligned[part] >>> delay_exponent[18]);
    end
  end

  // Round the last bit and saturate to W bits
  logic [W:0]   rounded [2];
  logic [W-1:0] result [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      rounded[part] = quotient[part][W:0] + (W+1)'(1);
      if (quotient[part] >= ROUND_HIGH)
        result[part] = {1'b0, {(W-1){1'b1}}};
      else if (quotient[part] <= ROUND_LOW)
        result[part] = {1'b1, {(W-1){1'b0}}};
      else
        result[part] = rounded[part][W:1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (en) begin
      out_re <= result[0];
      out_im <= result[1];
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_first = stage_first[STAGES-1];

endmodule
