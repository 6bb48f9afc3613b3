// 32-point radix-2^3 delay-feedback FFT engine
module dbe_fft #(
  parameter int W = 16,
  parameter bit INVERSE = 0,
  parameter logic [4:0] FIRST_POSITION = 5'd0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_pass,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  output logic         out_valid,
  output logic         out_pass,
  output logic [4:0]   out_position,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  localparam int PIECE = 3;
  localparam int PIECES = (W + PIECE - 1) / PIECE;
  localparam int SHIFT = W - 2;
  // Carry out of at most fourteen low parts
  localparam int CARRY = 4;
  // Pieces in the first half of the split sum
  localparam int HALF = PIECES / 2;

  // Butterfly b has span 16 >> b (forward) or 1 << b (inverse)
  function automatic int span(input int b);
    return INVERSE ? (1 << b) : (16 >> b);
  endfunction

  // Twiddle stages 1 and 2 multiply, stages 0 and 3 rotate by a quarter turn
  function automatic int twiddle_delay(input int t);
    return (t == 1 || t == 2) ? 4 : 1;
  endfunction

  // Node n: 0 is the input register, 2b+1 follows butterfly b, 2t+2 follows twiddle t
  function automatic int node_delay(input int n);
    int delay;
    delay = 1;
    for (int k = 1; k <= n; k++) begin
      if (k % 2 == 1)
        delay = delay + span((k - 1) / 2) + 1;
      else
        delay = delay + twiddle_delay((k - 2) / 2);
    end
    return delay;
  endfunction

  localparam int LATENCY = node_delay(9);

  function automatic logic [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value > $signed((W+2)'((1 << (W-1)) - 1)))
      return {1'b0, {(W-1){1'b1}}};
    if (value < $signed(-(W+2)'(1 << (W-1))))
      return {1'b1, {(W-1){1'b0}}};
    return value[W-1:0];
  endfunction

  function automatic logic [W-1:0] negate(input logic [W-1:0] value);
    return saturate(-(W+2)'($signed(value)));
  endfunction

  // c(4) = floor(2**(W-2.5) + 0.5), from the integer square root of 2**(2W-5)
  function automatic longint eighth();
    longint square;
    longint root;
    square = longint'(1) << (2 * W - 5);
    root = 0;
    for (int bit_index = W; bit_index >= 0; bit_index--) begin
      if ((root + (longint'(1) << bit_index)) * (root + (longint'(1) << bit_index)) <= square)
        root = root + (longint'(1) << bit_index);
    end
    if (square > root * root + root)
      root = root + 1;
    return root;
  endfunction

  // Signed digits of c(4) in non-adjacent form: added and subtracted bits
  function automatic logic [W-1:0] eighth_digits(input bit minus);
    longint rest;
    logic [W-1:0] digits;
    rest = eighth();
    digits = '0;
    for (int i = 0; i < W; i++) begin
      if (rest % 2 != 0) begin
        if (rest % 4 == 1) begin
          digits[i] = !minus;
          rest = rest - 1;
        end else begin
          digits[i] = minus;
          rest = rest + 1;
        end
      end
      rest = rest / 2;
    end
    return digits;
  endfunction

  localparam logic [W-1:0] EIGHTH_PLUS = eighth_digits(1'b0);
  localparam logic [W-1:0] EIGHTH_MINUS = eighth_digits(1'b1);

  // Exponent of the twiddle stages T2 and T3 at stream position p
  function automatic logic [4:0] exponent_t2(input logic [4:0] p);
    return p[2] ? {1'b0, p[3], p[4], 2'b00} : 5'd0;
  endfunction

  function automatic logic [4:0] exponent_t3(input logic [4:0] p);
    return {3'b000, p[1:0]} * {2'b00, p[2], p[3], p[4]};
  endfunction

  // Input position counter
  logic [4:0] position;

  always_ff @(posedge clk) begin
    if (rst)
      position <= FIRST_POSITION;
    else
      position <= position + 5'd1;
  end

  // Pipeline nodes
  logic [W-1:0] node_re    [10];
  logic [W-1:0] node_im    [10];
  logic         node_valid [10];
  logic         node_pass  [10];

  always_ff @(posedge clk) begin
    node_re[0] <= in_re;
    node_im[0] <= in_im;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      node_valid[0] <= 1'b0;
      node_pass[0]  <= 1'b0;
    end else begin
      node_valid[0] <= in_valid;
      node_pass[0]  <= in_pass;
    end
  end

  // Butterfly stages
  for (genvar b = 0; b < 5; b++) begin : g_butterfly
    localparam int L = span(b);
    localparam int NODE = 2 * b;
    localparam logic [4:0] OFFSET = 5'(node_delay(NODE));

    logic [4:0]   stage_position;
    logic         second;
    logic         scaled;
    logic [W-1:0] delay_re    [L];
    logic [W-1:0] delay_im    [L];
    logic         delay_valid [L];
    logic         delay_pass  [L];
    logic         round_sum_re;
    logic         round_sum_im;
    logic         round_diff_re;
    logic         round_diff_im;
    logic signed [W+1:0] sum_re;
    logic signed [W+1:0] sum_im;
    logic signed [W+1:0] diff_re;
    logic signed [W+1:0] diff_im;
    logic [W-1:0] top_re;
    logic [W-1:0] top_im;
    logic [W-1:0] bottom_re;
    logic [W-1:0] bottom_im;

    assign stage_position = position - OFFSET;
    assign second = (stage_position & 5'(L)) != 5'd0;

    // Scale by the stage's rule for the pass of the arriving sample
    if (INVERSE ? b == 0 : b == 3) begin : g_always_scaled
      assign scaled = 1'b1;
    end else if (!INVERSE && (b == 0 || b == 4)) begin : g_first_pass_scaled
      assign scaled = !node_pass[NODE];
    end else if (!INVERSE) begin : g_second_pass_scaled
      assign scaled = node_pass[NODE];
    end else begin : g_unscaled
      assign scaled = 1'b0;
    end

    // Ties to even: carry in bit 1 of the unshifted result
    assign round_sum_re  = scaled & (delay_re[L-1][1] ^ node_re[NODE][1] ^ (delay_re[L-1][0] & node_re[NODE][0]));
    assign round_sum_im  = scaled & (delay_im[L-1][1] ^ node_im[NODE][1] ^ (delay_im[L-1][0] & node_im[NODE][0]));
    assign round_diff_re = scaled & (delay_re[L-1][1] ^ node_re[NODE][1] ^ (~delay_re[L-1][0] & node_re[NODE][0]));
    assign round_diff_im = scaled & (delay_im[L-1][1] ^ node_im[NODE][1] ^ (~delay_im[L-1][0] & node_im[NODE][0]));

    // Form a + b and a - b with the rounding bit as carry in
    assign sum_re  = (W+2)'($signed(delay_re[L-1])) + (W+2)'($signed(node_re[NODE])) + (W+2)'(round_sum_re);
    assign sum_im  = (W+2)'($signed(delay_im[L-1])) + (W+2)'($signed(node_im[NODE])) + (W+2)'(round_sum_im);
    assign diff_re = (W+2)'($signed(delay_re[L-1])) - (W+2)'($signed(node_re[NODE])) + (W+2)'(round_diff_re);
    assign diff_im = (W+2)'($signed(delay_im[L-1])) - (W+2)'($signed(node_im[NODE])) + (W+2)'(round_diff_im);

    assign top_re    = saturate(scaled ? sum_re >>> 1 : sum_re);
    assign top_im    = saturate(scaled ? sum_im >>> 1 : sum_im);
    assign bottom_re = saturate(scaled ? diff_re >>> 1 : diff_re);
    assign bottom_im = saturate(scaled ? diff_im >>> 1 : diff_im);

    // Shift the feedback delay line
    always_ff @(posedge clk) begin
      delay_re[0] <= second ? bottom_re : node_re[NODE];
      delay_im[0] <= second ? bottom_im : node_im[NODE];
      for (int i = 1; i < L; i++) begin
        delay_re[i] <= delay_re[i-1];
        delay_im[i] <= delay_im[i-1];
      end
      node_re[NODE+1] <= second ? top_re : delay_re[L-1];
      node_im[NODE+1] <= second ? top_im : delay_im[L-1];
    end

    // Carry each sample's flags through the same delay
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < L; i++) begin
          delay_valid[i] <= 1'b0;
          delay_pass[i]  <= 1'b0;
        end
        node_valid[NODE+1] <= 1'b0;
        node_pass[NODE+1]  <= 1'b0;
      end else begin
        delay_valid[0] <= node_valid[NODE];
        delay_pass[0]  <= node_pass[NODE];
        for (int i = 1; i < L; i++) begin
          delay_valid[i] <= delay_valid[i-1];
          delay_pass[i]  <= delay_pass[i-1];
        end
        node_valid[NODE+1] <= delay_valid[L-1];
        node_pass[NODE+1]  <= delay_pass[L-1];
      end
    end
  end

  // Quarter-turn twiddle stages
  for (genvar t = 0; t < 4; t += 3) begin : g_rotate
    localparam int NODE = 2 * t + 1;
    localparam logic [4:0] OFFSET = 5'(node_delay(NODE));

    logic [4:0] stage_position;
    logic       rotate;

    assign stage_position = position - OFFSET;

    // Forward T1 and inverse T1* use p4 p3, the other end uses p1 p0
    if ((t == 0) != INVERSE) begin : g_high_bits
      assign rotate = stage_position[4] & stage_position[3];
    end else begin : g_low_bits
      assign rotate = stage_position[1] & stage_position[0];
    end

    // Multiply by -j (forward) or +j (inverse)
    always_ff @(posedge clk) begin
      if (!rotate) begin
        node_re[NODE+1] <= node_re[NODE];
        node_im[NODE+1] <= node_im[NODE];
      end else if (INVERSE) begin
        node_re[NODE+1] <= negate(node_im[NODE]);
        node_im[NODE+1] <= node_re[NODE];
      end else begin
        node_re[NODE+1] <= node_im[NODE];
        node_im[NODE+1] <= negate(node_re[NODE]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        node_valid[NODE+1] <= 1'b0;
        node_pass[NODE+1]  <= 1'b0;
      end else begin
        node_valid[NODE+1] <= node_valid[NODE];
        node_pass[NODE+1]  <= node_pass[NODE];
      end
    end
  end

  // Multiplying twiddle stages
  for (genvar t = 1; t < 3; t++) begin : g_multiply
    localparam int NODE = 2 * t + 1;
    localparam logic [4:0] OFFSET = 5'(node_delay(NODE));

    logic       product_valid;
    logic       product_pass;
    logic       part_valid;
    logic       part_pass;
    logic       sum_valid;
    logic       sum_pass;

    // Forward order is T2 then T3, inverse order T3* then T2*
    if ((t == 1) != INVERSE) begin : g_t2
      logic [4:0]          next_position;
      logic [4:0]          next_exponent;
      logic [1:0]          quarter;
      logic signed [W-1:0] a;
      logic signed [W-1:0] b;
      logic signed [W+1:0] sum_ab;
      logic signed [W+1:0] difference;
      logic signed [W+1:0] select_re;
      logic signed [W+1:0] select_im;
      logic signed [W+1:0] operand_re;
      logic signed [W+1:0] operand_im;
      logic                exact;
      logic signed [2*W+1:0] product_re;
      logic signed [2*W+1:0] product_im;
      logic signed [W+1:0] scaled_re;
      logic signed [W+1:0] scaled_im;
      logic [W-1:0]        result_re;
      logic [W-1:0]        result_im;

      // Exponent 0, 4, 8 or 12, one cycle ahead
      assign next_position = position - OFFSET + 5'd1;
      assign next_exponent = exponent_t2(next_position);

      always_ff @(posedge clk) begin
        quarter <= next_exponent[3:2];
      end

      assign a = node_re[NODE];
      assign b = node_im[NODE];

      // c and s are 0 or +-2**(W-2) at exponents 0 and 8, +-c(4) at 4 and 12
      assign sum_ab = (W+2)'(a) + (W+2)'(b);
      assign difference = INVERSE ? (W+2)'(a) - (W+2)'(b) : (W+2)'(b) - (W+2)'(a);

      always_comb begin
        case (quarter)
          2'd0: begin
            select_re = (W+2)'(a);
            select_im = (W+2)'(b);
          end
          2'd1: begin
            select_re = INVERSE ? difference : sum_ab;
            select_im = INVERSE ? sum_ab : difference;
          end
          2'd2: begin
            select_re = INVERSE ? -(W+2)'(b) : (W+2)'(b);
            select_im = INVERSE ? (W+2)'(a) : -(W+2)'(a);
          end
          default: begin
            select_re = INVERSE ? -sum_ab : difference;
            select_im = INVERSE ? difference : -sum_ab;
          end
        endcase
      end

      always_ff @(posedge clk) begin
        operand_re <= select_re;
        operand_im <= select_im;
        exact      <= !quarter[0];
      end

      // Multiply by c(4) in signed digits, with the rounding constant
      always_comb begin
        product_re = (2*W+2)'(1 << (SHIFT - 1));
        product_im = (2*W+2)'(1 << (SHIFT - 1));
        for (int i = 0; i < W; i++) begin
          if (EIGHTH_PLUS[i]) begin
            product_re = product_re + ((2*W+2)'(operand_re) <<< i);
            product_im = product_im + ((2*W+2)'(operand_im) <<< i);
          end
          if (EIGHTH_MINUS[i]) begin
            product_re = product_re - ((2*W+2)'(operand_re) <<< i);
            product_im = product_im - ((2*W+2)'(operand_im) <<< i);
          end
        end
      end

      always_ff @(posedge clk) begin
        scaled_re <= exact ? operand_re : (W+2)'(product_re >>> SHIFT);
        scaled_im <= exact ? operand_im : (W+2)'(product_im >>> SHIFT);
      end

      always_ff @(posedge clk) begin
        result_re <= saturate(scaled_re);
        result_im <= saturate(scaled_im);
      end

      always_ff @(posedge clk) begin
        node_re[NODE+1] <= result_re;
        node_im[NODE+1] <= result_im;
      end
    end else begin : g_t3
      logic [4:0]          exponent;
      logic signed [W-1:0] rom_cosine;
      logic signed [W-1:0] rom_sine;
      logic signed [W-1:0] rom_sum;
      logic signed [W-1:0] rom_difference;
      logic signed [W-1:0] coef_cosine;
      logic signed [W-1:0] coef_sum;
      logic signed [W-1:0] coef_difference;
      logic signed [W:0]   sum_ab;
      logic signed [W-1:0] a;
      logic signed [W-1:0] b;
      logic signed [W+1:0] high_first_re;
      logic signed [W+1:0] high_first_im;
      logic signed [W+1:0] high_second_re;
      logic signed [W+1:0] high_second_im;
      logic [SHIFT+CARRY-1:0] low_first_re;
      logic [SHIFT+CARRY-1:0] low_first_im;
      logic [SHIFT+CARRY-1:0] low_second_re;
      logic [SHIFT+CARRY-1:0] low_second_im;
      logic signed [W+1:0] part_high_first_re;
      logic signed [W+1:0] part_high_first_im;
      logic signed [W+1:0] part_high_second_re;
      logic signed [W+1:0] part_high_second_im;
      logic [SHIFT+CARRY-1:0] part_low_first_re;
      logic [SHIFT+CARRY-1:0] part_low_first_im;
      logic [SHIFT+CARRY-1:0] part_low_second_re;
      logic [SHIFT+CARRY-1:0] part_low_second_im;
      logic [SHIFT+CARRY-1:0] low_re;
      logic [SHIFT+CARRY-1:0] low_im;
      logic signed [W+1:0] high_k1 [PIECES];
      logic signed [W+1:0] high_k2 [PIECES];
      logic signed [W+1:0] high_k3 [PIECES];
      logic [SHIFT-1:0]    low_k1  [PIECES];
      logic [SHIFT-1:0]    low_k2  [PIECES];
      logic [SHIFT-1:0]    low_k3  [PIECES];

      // Three products: k1 = c (a + b), k2 = a (s - c), k3 = b (c + s);
      // re = k1 - k3 and im = k1 + k2 are exactly a c - b s and a s + b c.
      assign exponent = exponent_t3(position - OFFSET);

      dbe_twiddle_rom #(
        .W         (W),
        .CONJUGATE (INVERSE)
      ) u_rom (
        .exponent   (exponent),
        .cosine     (rom_cosine),
        .sine       (rom_sine),
        .sum        (rom_sum),
        .difference (rom_difference)
      );

      // Coefficients and operands
      always_ff @(posedge clk) begin
        coef_cosine     <= rom_cosine;
        coef_sum        <= rom_sum;
        coef_difference <= rom_difference;
        sum_ab          <= (W+1)'($signed(node_re[NODE])) + (W+1)'($signed(node_im[NODE]));
        a               <= node_re[NODE];
        b               <= node_im[NODE];
      end

      // Split each coefficient into 3-bit pieces, so that a product fits in one cycle
      for (genvar i = 0; i < PIECES; i++) begin : g_piece
        localparam int LOW = i * PIECE;
        localparam int WIDTH = (i == PIECES - 1) ? W - LOW : PIECE;

        logic signed [WIDTH:0]     piece_cosine;
        logic signed [WIDTH:0]     piece_sum;
        logic signed [WIDTH:0]     piece_difference;
        logic signed [W+WIDTH:0]   product_k1;
        logic signed [W+WIDTH-1:0] product_k2;
        logic signed [W+WIDTH-1:0] product_k3;
        logic signed [2*W+1:0]     term_k1;
        logic signed [2*W+1:0]     term_k2;
        logic signed [2*W+1:0]     term_k3;

        if (i == PIECES - 1) begin : g_signed
          assign piece_cosine     = {coef_cosine[W-1], coef_cosine[W-1:LOW]};
          assign piece_sum        = {coef_sum[W-1], coef_sum[W-1:LOW]};
          assign piece_difference = {coef_difference[W-1], coef_difference[W-1:LOW]};
        end else begin : g_unsigned
          assign piece_cosine     = {1'b0, coef_cosine[LOW+WIDTH-1:LOW]};
          assign piece_sum        = {1'b0, coef_sum[LOW+WIDTH-1:LOW]};
          assign piece_difference = {1'b0, coef_difference[LOW+WIDTH-1:LOW]};
        end

        always_ff @(posedge clk) begin
          product_k1 <= (W+WIDTH+1)'(sum_ab * piece_cosine);
          product_k2 <= (W+WIDTH)'(a * piece_difference);
          product_k3 <= (W+WIDTH)'(b * piece_sum);
        end

        // Place each product at its weight. The subtracted k3 is inverted, and its +1 joins the low sum.
        assign term_k1 = (2*W+2)'(product_k1) <<< LOW;
        assign term_k2 = (2*W+2)'(product_k2) <<< LOW;
        assign term_k3 = ~((2*W+2)'(product_k3) <<< LOW);

        // Split each term at the rounding point
        assign high_k1[i] = (W+2)'(term_k1 >>> SHIFT);
        assign high_k2[i] = (W+2)'(term_k2 >>> SHIFT);
        assign high_k3[i] = (W+2)'(term_k3 >>> SHIFT);
        assign low_k1[i]  = term_k1[SHIFT-1:0];
        assign low_k2[i]  = term_k2[SHIFT-1:0];
        assign low_k3[i]  = term_k3[SHIFT-1:0];
      end

      // Add up each half of the pieces, above and below the rounding point
      always_comb begin
        high_first_re  = '0;
        high_first_im  = '0;
        high_second_re = '0;
        high_second_im = '0;
        low_first_re   = (SHIFT+CARRY)'(PIECES) + (SHIFT+CARRY)'(1 << (SHIFT - 1));
        low_first_im   = (SHIFT+CARRY)'(1 << (SHIFT - 1));
        low_second_re  = '0;
        low_second_im  = '0;
        for (int i = 0; i < HALF; i++) begin
          high_first_re = high_first_re + high_k1[i] + high_k3[i];
          high_first_im = high_first_im + high_k1[i] + high_k2[i];
          low_first_re  = low_first_re + (SHIFT+CARRY)'(low_k1[i]) + (SHIFT+CARRY)'(low_k3[i]);
          low_first_im  = low_first_im + (SHIFT+CARRY)'(low_k1[i]) + (SHIFT+CARRY)'(low_k2[i]);
        end
        for (int i = HALF; i < PIECES; i++) begin
          high_second_re = high_second_re + high_k1[i] + high_k3[i];
          high_second_im = high_second_im + high_k1[i] + high_k2[i];
          low_second_re  = low_second_re + (SHIFT+CARRY)'(low_k1[i]) + (SHIFT+CARRY)'(low_k3[i]);
          low_second_im  = low_second_im + (SHIFT+CARRY)'(low_k1[i]) + (SHIFT+CARRY)'(low_k2[i]);
        end
      end

      always_ff @(posedge clk) begin
        part_high_first_re  <= high_first_re;
        part_high_first_im  <= high_first_im;
        part_high_second_re <= high_second_re;
        part_high_second_im <= high_second_im;
        part_low_first_re   <= low_first_re;
        part_low_first_im   <= low_first_im;
        part_low_second_re  <= low_second_re;
        part_low_second_im  <= low_second_im;
      end

      // Join the halves with the carry out of the parts below the rounding point
      assign low_re = part_low_first_re + part_low_second_re;
      assign low_im = part_low_first_im + part_low_second_im;

      always_ff @(posedge clk) begin
        node_re[NODE+1] <= saturate(part_high_first_re + part_high_second_re + (W+2)'(low_re[SHIFT+CARRY-1:SHIFT]));
        node_im[NODE+1] <= saturate(part_high_first_im + part_high_second_im + (W+2)'(low_im[SHIFT+CARRY-1:SHIFT]));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        product_valid      <= 1'b0;
        product_pass       <= 1'b0;
        part_valid         <= 1'b0;
        part_pass          <= 1'b0;
        sum_valid          <= 1'b0;
        sum_pass           <= 1'b0;
        node_valid[NODE+1] <= 1'b0;
        node_pass[NODE+1]  <= 1'b0;
      end else begin
        product_valid      <= node_valid[NODE];
        product_pass       <= node_pass[NODE];
        part_valid         <= product_valid;
        part_pass          <= product_pass;
        sum_valid          <= part_valid;
        sum_pass           <= part_pass;
        node_valid[NODE+1] <= sum_valid;
        node_pass[NODE+1]  <= sum_pass;
      end
    end
  end

  // Output
  assign out_valid    = node_valid[9];
  assign out_pass     = node_pass[9];
  assign out_position = position - 5'(LATENCY);
  assign out_re       = node_re[9];
  assign out_im       = node_im[9];

endmodule
