// Projection multiplier, carry-save output
module dbe_projection_multiplier (
  input  logic signed [19:0] angle,
  input  logic signed [17:0] scale,
  output logic [37:0]        sum,
  output logic [37:0]        carry
);

  // One 20-bit row per scale bit, with the sign bit of each row inverted so that no
  // row needs sign extension; the constant last row restores the offsets, and the
  // scale's sign row enters as the complement of the angle plus one (both folded in).
  localparam logic [37:0] OFFSET = (38'd1 << 37) + (38'd1 << 19) + (38'd1 << 17);

  logic [37:0] row [19];

  always_comb begin
    for (int i = 0; i < 17; i++)
      row[i] = {18'd0, (scale[i] ? angle : 20'sd0) ^ 20'h80000} << i;
    row[17] = {18'd0, ~(scale[17] ? angle : 20'sd0) ^ 20'h80000} << 17;
    row[18] = OFFSET;
  end

  function automatic logic [75:0] compress(input logic [37:0] x, input logic [37:0] y, input logic [37:0] z);
    logic [37:0] bit_sum;
    logic [37:0] bit_carry;
    bit_sum = x ^ y ^ z;
    bit_carry = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {bit_carry, bit_sum};
  endfunction

  // Reduce 19 rows to two: 13, 9, 6, 4, 3, 2
  logic [37:0] level1 [13];
  logic [37:0] level2 [9];
  logic [37:0] level3 [6];
  logic [37:0] level4 [4];
  logic [37:0] level5 [3];

  always_comb begin
    for (int i = 0; i < 6; i++)
      {level1[2*i+1], level1[2*i]} = compress(row[3*i], row[3*i+1], row[3*i+2]);
    level1[12] = row[18];

    for (int i = 0; i < 4; i++)
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    level2[8] = level1[12];

    for (int i = 0; i < 3; i++)
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);

    for (int i = 0; i < 2; i++)
      {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {carry, sum} = compress(level5[0], level5[1], level5[2]);
  end

endmodule
