// Weighted product with rounding
module dbe_ola_multiply #(
  parameter int AW = 21
) (
  input  logic          clk,
  input  logic [AW-1:0] value,
  input  logic [15:0]   weight,
  output logic [AW-1:0] product
);

  // The weight is at most 2**15, so the rounded product fits the value's width.
  localparam int LW = (AW + 1) / 2;
  localparam int HW = AW - LW;
  localparam int PW = AW + 9;
  localparam int TW = PW - 12;

  logic        [LW+7:0] low_low;
  logic        [LW+7:0] low_high;
  logic signed [HW+8:0] high_low;
  logic signed [HW+8:0] high_high;
  logic signed [PW-1:0] low_product;
  logic signed [PW-1:0] high_product;
  logic signed [PW-1:0] low_shifted;
  logic        [13:0]   low_sum;
  logic        [4:0]    low_bits;
  logic        [1:0]    low_carry;
  logic        [TW-1:0] high_a;
  logic        [TW-1:0] high_b;
  logic        [TW-1:0] high_sum;

  // Form four partial products of value halves and weight bytes
  always_ff @(posedge clk) begin
    low_low   <= value[LW-1:0] * weight[7:0];
    low_high  <= value[LW-1:0] * weight[15:8];
    high_low  <= $signed(value[AW-1:LW]) * $signed({1'b0, weight[7:0]});
    high_high <= $signed(value[AW-1:LW]) * $signed({1'b0, weight[15:8]});
  end

  // Join them into the products with the low and high weight byte
  always_ff @(posedge clk) begin
    low_product  <= {(PW-LW)'(high_low + $signed({1'b0, low_low[LW+7:LW]})), low_low[LW-1:0]};
    high_product <= {(PW-LW)'(high_high + $signed({1'b0, low_high[LW+7:LW]})), low_high[LW-1:0]};
  end

  // Add the low twelve bits with the rounding constant; the carry can be 2
  assign low_shifted = low_product >>> 8;
  assign low_sum     = {2'b00, high_product[11:0]} + {2'b00, low_shifted[11:0]} + 14'd64;

  always_ff @(posedge clk) begin
    low_bits  <= low_sum[11:7];
    low_carry <= low_sum[13:12];
    high_a    <= high_product[PW-1:12];
    high_b    <= low_shifted[PW-1:12];
  end

  // Add the high part with the carry
  assign high_sum = high_a + high_b + TW'(low_carry);

  always_ff @(posedge clk) begin
    product <= AW'({high_sum, low_bits});
  end

endmodule
