// Kernel rasterizer
module dbe_raster #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stripe_start,
  input  logic [15:0]  cfg_rows,
  input  logic [15:0]  cfg_x0,
  input  logic [15:0]  cfg_y0,
  input  logic [15:0]  cfg_focal,
  input  logic [15:0]  cfg_cx,
  input  logic [15:0]  cfg_cy,

  input  logic [7:0]   traj_rows,
  input  logic [10:0]  tiles_fetched,
  output logic [10:0]  kernels_built,

  output logic         tb_rd_en,
  output logic [6:0]   tb_rd_addr,
  input  logic [63:0]  tb_rd_data,

  input  logic         kb_rd_en,
  input  logic [5:0]   kb_rd_addr,
  output logic [255:0] kb_rd_data
);

  localparam int SUM_LOG = (W - 2 < 14) ? W - 2 : 14;
  localparam int UNIT = 1 << (SUM_LOG - 4);
  localparam int UNIT_SHIFT = SUM_LOG - 12;

  logic gated_clk;
  logic clock_enable;

  // Tile sequence
  logic        busy;
  logic        all_built;
  logic [7:0]  band;
  logic [2:0]  index;
  logic [10:0] tile;
  logic [7:0]  last_band;
  logic        slot_free;
  logic        start;
  logic        tile_done;

  assign last_band = cfg_rows[11:4] - 8'd2;
  // Slot rule one cycle ahead, off the start path. It is stale in the
  // cycle after tile or stripe_start changes tile, so no start then.
  logic slot_free_next;
  logic slot_settle;

  assign slot_free_next = (tile < 11'd4) || ({1'b0, tiles_fetched} + 12'd4 > {1'b0, tile});

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free   <= 1'b0;
      slot_settle <= 1'b1;
    end else begin
      slot_free   <= slot_free_next;
      slot_settle <= tile_done | stripe_start;
    end
  end

  assign start = !busy && !all_built && (traj_rows != band) && slot_free && !slot_settle;

  logic write_wait;

  // Stop every flop while a finished row waits for the kernel buffer. The
  // gates of the register banks below also take clk and AND their enables
  // with this one, so no register sits behind two gates in series.
  assign clock_enable = rst | stripe_start | start | (busy & ~write_wait);

  dbe_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy          <= 1'b0;
      all_built     <= 1'b1;
      band          <= '0;
      index         <= '0;
      tile          <= '0;
      kernels_built <= '0;
    end else if (stripe_start) begin
      busy          <= 1'b0;
      all_built     <= 1'b0;
      band          <= '0;
      index         <= '0;
      tile          <= '0;
      kernels_built <= '0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (tile_done) begin
      busy          <= 1'b0;
      kernels_built <= kernels_built + 11'd1;
      tile          <= tile + 11'd1;
      if (index == 3'd6) begin
        index <= '0;
        band  <= band + 8'd1;
        if (band == last_band)
          all_built <= 1'b1;
      end else begin
        index <= index + 3'd1;
      end
    end
  end

  // Tile offsets from the optical center
  logic [16:0] offset_x;
  logic [16:0] offset_y;
  logic [17:0] offset_y_neg;

  logic offset_clk;

  dbe_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (clock_enable & start),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_x <= 17'(cfg_x0) + {10'd0, index, 4'd0} + 17'd16 - 17'(cfg_cx);
    offset_y <= 17'(cfg_y0) + {5'd0, band, 4'd0} + 17'd16 - 17'(cfg_cy);
  end

  always_ff @(posedge gated_clk) begin
    offset_y_neg <= -{offset_y[16], offset_y};
  end

  // Trajectory reads, one every four cycles
  logic       project;
  logic [5:0] project_count;

  always_ff @(posedge gated_clk) begin
    if (rst || stripe_start) begin
      project <= 1'b0;
    end else if (start) begin
      project       <= 1'b1;
      project_count <= '0;
    end else if (project) begin
      project_count <= project_count + 6'd1;
      if (project_count == 6'd60)
        project <= 1'b0;
    end
  end

  assign tb_rd_en = project & (project_count[1:0] == 2'd0);
  assign tb_rd_addr = {band[2:0], project_count[5:2]};

  // Sample capture
  logic        read_wait;
  logic [3:0]  read_sample;
  logic [19:0] pitch;
  logic [19:0] yaw;
  logic [19:0] roll;
  logic [3:0]  sample;
  logic [3:0]  step;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_wait <= 1'b0;
      step      <= '0;
    end else begin
      read_wait <= tb_rd_en;
      step      <= {step[2:0], read_wait};
    end
    read_sample <= project_count[5:2];
  end

  logic sample_clk;

  dbe_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (clock_enable & read_wait),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    pitch  <= tb_rd_data[19:0];
    yaw    <= tb_rd_data[39:20];
    roll   <= tb_rd_data[59:40];
    sample <= read_sample;
  end

  // Operands: focal x yaw, roll x -oy, focal x pitch, roll x ox
  logic signed [19:0] operand_angle;
  logic        [17:0] operand_scale;
  logic               operand_focal;
  logic               operand_valid;
  logic               operand_dy;
  logic [3:0]         operand_sample;

  always_ff @(posedge gated_clk) begin
    if (rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= step != 4'd0;
    operand_focal  <= step[0] | step[2];
    operand_dy     <= step[3];
    operand_sample <= sample;
    if (step[0])
      operand_angle <= $signed(yaw);
    else if (step[2])
      operand_angle <= $signed(pitch);
    else
      operand_angle <= $signed(roll);
    if (step[0] || step[2])
      operand_scale <= {2'b00, cfg_focal};
    else if (step[3])
      operand_scale <= {offset_x[16], offset_x};
    else
      operand_scale <= offset_y_neg;
  end

  // Product in carry-save form
  logic               m1_valid;
  logic               m1_focal;
  logic               m1_dy;
  logic [3:0]         m1_sample;
  logic [37:0]        m1_sum;
  logic [37:0]        m1_carry;
  logic [37:0]        product_sum;
  logic [37:0]        product_carry;

  dbe_projection_multiplier u_multiplier (
    .angle (operand_angle),
    .scale (operand_scale),
    .sum   (product_sum),
    .carry (product_carry)
  );

  always_ff @(posedge gated_clk) begin
    if (rst)
      m1_valid <= 1'b0;
    else
      m1_valid <= operand_valid;
    m1_focal  <= operand_focal;
    m1_dy     <= operand_dy;
    m1_sample <= operand_sample;
    m1_sum    <= product_sum;
    m1_carry  <= product_carry;
  end

  // Resolve the part below bit 16 and keep its carry
  logic        m2_valid;
  logic        m2_focal;
  logic        m2_dy;
  logic [3:0]  m2_sample;
  logic [15:0] m2_low;
  logic        m2_carry;
  logic [21:0] m2_sum_high;
  logic [21:0] m2_carry_high;
  logic [16:0] product_low_sum;

  assign product_low_sum = {1'b0, m1_sum[15:0]} + {1'b0, m1_carry[15:0]};

  always_ff @(posedge gated_clk) begin
    if (rst)
      m2_valid <= 1'b0;
    else
      m2_valid <= m1_valid;
    m2_focal      <= m1_focal;
    m2_dy         <= m1_dy;
    m2_sample     <= m1_sample;
    m2_low        <= product_low_sum[15:0];
    m2_carry      <= product_low_sum[16];
    m2_sum_high   <= m1_sum[37:16];
    m2_carry_high <= m1_carry[37:16];
  end

  // Product as a floor above bit 16 and an exact part below
  logic               m3_valid;
  logic               m3_focal;
  logic               m3_dy;
  logic [3:0]         m3_sample;
  logic signed [21:0] m3_high;
  logic [15:0]        m3_low;

  always_ff @(posedge gated_clk) begin
    if (rst)
      m3_valid <= 1'b0;
    else
      m3_valid <= m2_valid;
    m3_focal  <= m2_focal;
    m3_dy     <= m2_dy;
    m3_sample <= m2_sample;
    m3_high   <= m2_sum_high + m2_carry_high + {21'd0, m2_carry};
    m3_low    <= m2_low;
  end

  // Hold the focal product until its roll partner arrives
  logic               focal_clk;
  logic signed [21:0] focal_high;
  logic [15:0]        focal_low;

  dbe_clock_gate u_focal_gate (
    .clk       (clk),
    .enable    (clock_enable & m3_valid & m3_focal),
    .scan_en   (scan_en),
    .gated_clk (focal_clk)
  );

  always_ff @(posedge focal_clk) begin
    focal_high <= m3_high;
    focal_low  <= m3_low;
  end

  // Add the two products
  logic               b_valid;
  logic               b_dy;
  logic [3:0]         b_sample;
  logic signed [22:0] b_high;
  logic               b_carry;
  logic [16:0]        pair_low;

  assign pair_low = {1'b0, focal_low} + {1'b0, m3_low};

  always_ff @(posedge gated_clk) begin
    if (rst)
      b_valid <= 1'b0;
    else
      b_valid <= m3_valid & ~m3_focal;
    b_dy     <= m3_dy;
    b_sample <= m3_sample;
    b_high   <= 23'(focal_high) + 23'(m3_high);
    b_carry  <= pair_low[16];
  end

  // Displacement in 1/256 pixel
  logic               c_valid;
  logic               c_dy;
  logic [3:0]         c_sample;
  logic signed [20:0] c_shift;
  logic signed [22:0] high_sum;

  assign high_sum = b_high + {22'd0, b_carry};

  always_ff @(posedge gated_clk) begin
    if (rst)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;
    c_dy     <= b_dy;
    c_sample <= b_sample;
    c_shift  <= high_sum[20:0];
  end

  // Store the displacements, one clock gate per register
  logic signed [20:0] shift_x [16];
  logic signed [20:0] shift_y [16];

  for (genvar j = 0; j < 16; j++) begin : g_sample
    logic x_clk;
    logic y_clk;

    dbe_clock_gate u_x_gate (
      .clk       (clk),
      .enable    (clock_enable & c_valid & ~c_dy & (c_sample == 4'(j))),
      .scan_en   (scan_en),
      .gated_clk (x_clk)
    );

    dbe_clock_gate u_y_gate (
      .clk       (clk),
      .enable    (clock_enable & c_valid & c_dy & (c_sample == 4'(j))),
      .scan_en   (scan_en),
      .gated_clk (y_clk)
    );

    logic signed [20:0] x_value;
    logic signed [20:0] y_value;

    always_ff @(posedge x_clk) begin
      x_value <= c_shift;
    end

    always_ff @(posedge y_clk) begin
      y_value <= c_shift;
    end

    assign shift_x[j] = x_value;
    assign shift_y[j] = y_value;
  end

  // Sum the displacements
  logic [11:0] sum_x_low;
  logic [11:0] sum_y_low;
  logic        sum_x_carry;
  logic        sum_y_carry;
  logic [12:0] sum_x_high;
  logic [12:0] sum_y_high;
  logic        sum_x_clk;
  logic        sum_y_clk;
  logic        project_done;

  dbe_clock_gate u_sum_x_gate (
    .clk       (clk),
    .enable    (clock_enable & (start | (c_valid & ~c_dy))),
    .scan_en   (scan_en),
    .gated_clk (sum_x_clk)
  );

  dbe_clock_gate u_sum_y_gate (
    .clk       (clk),
    .enable    (clock_enable & (start | (c_valid & c_dy))),
    .scan_en   (scan_en),
    .gated_clk (sum_y_clk)
  );

  always_ff @(posedge sum_x_clk) begin
    if (start) begin
      sum_x_low   <= '0;
      sum_x_carry <= 1'b0;
      sum_x_high  <= '0;
    end else begin
      {sum_x_carry, sum_x_low} <= {1'b0, sum_x_low} + {1'b0, c_shift[11:0]};
      sum_x_high               <= sum_x_high + {{4{c_shift[20]}}, c_shift[20:12]} + {12'd0, sum_x_carry};
    end
  end

  always_ff @(posedge sum_y_clk) begin
    if (start) begin
      sum_y_low   <= '0;
      sum_y_carry <= 1'b0;
      sum_y_high  <= '0;
    end else begin
      {sum_y_carry, sum_y_low} <= {1'b0, sum_y_low} + {1'b0, c_shift[11:0]};
      sum_y_high               <= sum_y_high + {{4{c_shift[20]}}, c_shift[20:12]} + {12'd0, sum_y_carry};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst)
      project_done <= 1'b0;
    else
      project_done <= c_valid & c_dy & (c_sample == 4'd15);
  end

  // Means
  logic signed [20:0] mean_x;
  logic signed [20:0] mean_y;
  logic               mean_clk;

  dbe_clock_gate u_mean_gate (
    .clk       (clk),
    .enable    (clock_enable & project_done),
    .scan_en   (scan_en),
    .gated_clk (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    mean_x <= {sum_x_high + {12'd0, sum_x_carry}, sum_x_low[11:4]};
    mean_y <= {sum_y_high + {12'd0, sum_y_carry}, sum_y_low[11:4]};
  end

  // Splat issue
  logic       row_full;
  logic       splat;
  logic [8:0] splat_count;
  logic       z0_valid;
  logic [3:0] z0_row;
  logic [3:0] z0_sample;

  assign write_wait = row_full & kb_rd_en;

  always_ff @(posedge gated_clk) begin
    if (rst || stripe_start) begin
      splat    <= 1'b0;
      z0_valid <= 1'b0;
    end else if (project_done) begin
      splat       <= 1'b1;
      splat_count <= '0;
    end else begin
      z0_valid  <= splat;
      z0_row    <= splat_count[7:4];
      z0_sample <= splat_count[3:0];
      if (splat) begin
        splat_count <= splat_count + 9'd1;
        if (splat_count == 9'd255)
          splat <= 1'b0;
      end
    end
  end

  // Select the sample
  logic               z1_valid;
  logic [3:0]         z1_row;
  logic [3:0]         z1_sample;
  logic signed [20:0] z1_x;
  logic signed [20:0] z1_y;

  always_ff @(posedge gated_clk) begin
    if (rst || stripe_start) begin
      z1_valid <= 1'b0;
    end else begin
      z1_valid  <= z0_valid;
      z1_row    <= z0_row;
      z1_sample <= z0_sample;
      z1_x      <= shift_x[z0_sample];
      z1_y      <= shift_y[z0_sample];
    end
  end

  // Remove the mean
  logic               z2_valid;
  logic [3:0]         z2_row;
  logic [3:0]         z2_sample;
  logic signed [21:0] z2_x;
  logic signed [21:0] z2_y;

  always_ff @(posedge gated_clk) begin
    if (rst || stripe_start) begin
      z2_valid <= 1'b0;
    end else begin
      z2_valid  <= z1_valid;
      z2_row    <= z1_row;
      z2_sample <= z1_sample;
      z2_x      <= 22'(z1_x) - 22'(mean_x);
      z2_y      <= 22'(z1_y) - 22'(mean_y);
    end
  end

  // Clamp and pick the row weight
  function automatic logic [11:0] clamp_shift(input logic signed [21:0] value);
    if (value < -22'sd2048)
      clamp_shift = 12'h800;
    else if (value > 22'sd1792)
      clamp_shift = 12'h700;
    else
      clamp_shift = value[11:0];
  endfunction

  logic [11:0] clamped_x;
  logic [11:0] clamped_y;
  logic [3:0]  row_top;
  logic [10:0] weight_top;
  logic [10:0] weight_row;

  assign clamped_x = clamp_shift(z2_x);
  assign clamped_y = clamp_shift(z2_y);
  assign row_top = {~clamped_y[11], clamped_y[10:8]};
  assign weight_top = 11'({3'd0, 9'd256 - {1'b0, clamped_y[7:0]}} << UNIT_SHIFT);

  always_comb begin
    if (z2_row == row_top)
      weight_row = weight_top;
    else if (z2_row != 4'd0 && z2_row - 4'd1 == row_top)
      weight_row = 11'(UNIT) - weight_top;
    else
      weight_row = '0;
  end

  logic        z3_valid;
  logic [3:0]  z3_row;
  logic [3:0]  z3_sample;
  logic [10:0] z3_weight;
  logic [3:0]  z3_column;
  logic [8:0]  z3_share;

  always_ff @(posedge gated_clk) begin
    if (rst || stripe_start) begin
      z3_valid <= 1'b0;
    end else begin
      z3_valid  <= z2_valid;
      z3_row    <= z2_row;
      z3_sample <= z2_sample;
      z3_weight <= weight_row;
      z3_column <= {~clamped_x[11], clamped_x[10:8]};
      z3_share  <= 9'd256 - {1'b0, clamped_x[7:0]};
    end
  end

  // Weight of the left column
  logic [19:0] left_product;

  assign left_product = {9'd0, z3_weight} * {11'd0, z3_share};

  logic        z4_valid;
  logic [3:0]  z4_row;
  logic [3:0]  z4_sample;
  logic [10:0] z4_weight;
  logic [10:0] z4_left;
  logic [3:0]  z4_column;

  always_ff @(posedge gated_clk) begin
    if (rst || stripe_start) begin
      z4_valid <= 1'b0;
    end else begin
      z4_valid  <= z3_valid;
      z4_row    <= z3_row;
      z4_sample <= z3_sample;
      z4_weight <= z3_weight;
      z4_left   <= left_product[18:8];
      z4_column <= z3_column;
    end
  end

  // Weight of the right column
  logic        z5_valid;
  logic [3:0]  z5_row;
  logic [3:0]  z5_sample;
  logic [10:0] z5_left;
  logic [10:0] z5_right;
  logic [3:0]  z5_column;

  always_ff @(posedge gated_clk) begin
    if (rst || stripe_start) begin
      z5_valid <= 1'b0;
    end else begin
      z5_valid  <= z4_valid;
      z5_row    <= z4_row;
      z5_sample <= z4_sample;
      z5_left   <= z4_left;
      z5_right  <= z4_weight - z4_left;
      z5_column <= z4_column;
    end
  end

  // Accumulate the kernel row
  logic [15:0] coef [16];
  logic [3:0]  write_row;
  logic        write_last;
  logic        kb_wr_en;
  logic        row_start;
  logic [4:0]  right_column;

  assign kb_wr_en = row_full & ~kb_rd_en;
  assign row_start = (z5_sample == 4'd0);
  assign right_column = {1'b0, z5_column} + 5'd1;

  always_ff @(posedge gated_clk) begin
    if (rst || stripe_start) begin
      row_full <= 1'b0;
    end else begin
      row_full <= z5_valid && (z5_sample == 4'd15);
      if (z5_valid && z5_sample == 4'd15) begin
        write_row  <= z5_row;
        write_last <= (z5_row == 4'd15);
      end
    end
  end

  // Clock only the two coefficients that change, or the whole row at its start
  for (genvar k = 0; k < 16; k++) begin : g_coef
    logic        left;
    logic        right;
    logic        coef_clk;
    logic [15:0] addend;
    logic [15:0] value;

    assign left = (z5_column == 4'(k));
    assign right = (right_column == 5'(k));
    assign addend = left ? {5'd0, z5_left} : (right ? {5'd0, z5_right} : 16'd0);

    dbe_clock_gate u_coef_gate (
      .clk       (clk),
      .enable    (clock_enable & z5_valid & (left | right | row_start)),
      .scan_en   (scan_en),
      .gated_clk (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      value <= (row_start ? 16'd0 : value) + addend;
    end

    assign coef[k] = value;
  end

  assign tile_done = kb_wr_en & write_last;

  // Kernel buffer macro
  logic [255:0] kb_wr_data;

  always_comb begin
    for (int k = 0; k < 16; k++)
      kb_wr_data[16*k +: 16] = coef[k];
  end

  dbe_sram_64x256 u_kernel (
    .clk     (clk),
    .rd_en   (kb_rd_en),
    .rd_addr (kb_rd_addr),
    .wr_en   (kb_wr_en),
    .wr_addr ({tile[1:0], write_row}),
    .wr_data (kb_wr_data),
    .rd_data (kb_rd_data)
  );

endmodule
