// Trajectory input
module dbe_traj_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        stripe_start,
  input  logic [15:0] cfg_rows,

  input  logic [63:0] traj_data,
  input  logic        traj_valid,
  output logic        traj_ready,

  output logic        traj_hold,
  output logic [7:0]  traj_rows,
  output logic        traj_row_accepted,
  input  logic        traj_allow,
  output logic        traj_order_error,

  input  logic [10:0] kernels_built,

  input  logic        tb_rd_en,
  input  logic [6:0]  tb_rd_addr,
  output logic [63:0] tb_rd_data
);

  // Head sample position
  logic        active;
  logic [7:0]  head_row;
  logic [3:0]  head_index;
  logic [10:0] head_need;
  logic [7:0]  last_row;

  logic        accept;
  logic        head_last;
  logic        head_free;
  logic [7:0]  next_row;
  logic [3:0]  next_index;
  logic [10:0] next_need;

  assign last_row = cfg_rows[11:4] - 8'd2;
  assign accept = traj_valid & traj_ready;

  assign head_last = (head_row == last_row) && (head_index == 4'd15);
  assign head_free = (head_row < 8'd8) || (kernels_built >= head_need);

  // Center row c waits until the seven kernels of row c - 8 are built
  assign next_index = head_index + 4'd1;
  assign next_row = (head_index == 4'd15) ? head_row + 8'd1 : head_row;
  assign next_need = (head_index == 4'd15 && head_row >= 8'd7) ? head_need + 11'd7 : head_need;

  assign traj_row_accepted = accept & (head_index == 4'd15);

  // Advance the head a cycle after the transfer, so that traj_valid
  // reaches only one flop. Samples are at least three cycles apart, and
  // the cycle after a transfer sees the staging register full.
  logic accepted;

  always_ff @(posedge clk) begin
    if (rst)
      accepted <= 1'b0;
    else
      accepted <= accept & ~stripe_start;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      head_row   <= '0;
      head_index <= '0;
      head_need  <= '0;
    end else if (stripe_start) begin
      active     <= 1'b1;
      head_row   <= '0;
      head_index <= '0;
      head_need  <= '0;
    end else if (accepted) begin
      head_row   <= next_row;
      head_index <= next_index;
      head_need  <= next_need;
      if (head_last)
        active <= 1'b0;
    end
  end

  // Staging register
  logic        stage_valid;
  logic [63:0] stage_data;
  logic [6:0]  stage_addr;
  logic        stage_row_end;
  logic        stage_write;

  assign stage_write = stage_valid & ~tb_rd_en;

  always_ff @(posedge clk) begin
    if (rst || stripe_start) begin
      stage_valid <= 1'b0;
    end else if (accept) begin
      stage_valid <= 1'b1;
    end else if (stage_write) begin
      stage_valid <= 1'b0;
    end
  end

  // Load while empty, so the pin goes straight to the flop
  always_ff @(posedge clk) begin
    if (!stage_valid) begin
      stage_data    <= traj_data;
      stage_addr    <= {head_row[2:0], head_index};
      stage_row_end <= (head_index == 4'd15);
    end
  end

  // Ready one cycle ahead
  logic ready_next;

  always_comb begin
    if (stripe_start)
      ready_next = 1'b0;
    else if (accept)
      ready_next = 1'b0;
    else
      ready_next = active & ~stage_valid & head_free & ((head_index != 4'd15) | traj_allow);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      traj_ready       <= 1'b0;
      traj_hold        <= 1'b0;
      traj_order_error <= 1'b0;
      traj_rows        <= '0;
    end else begin
      traj_ready       <= ready_next;
      traj_hold        <= traj_valid & ~accept & ~accepted & active & (head_index == 4'd15);
      traj_order_error <= accept & (traj_data[63:60] != head_index);
      if (stripe_start)
        traj_rows <= '0;
      else if (stage_write && stage_row_end)
        traj_rows <= traj_rows + 8'd1;
    end
  end

  // Trajectory buffer macro
  dbe_sram_128x64 u_trajectory (
    .clk     (clk),
    .rd_en   (tb_rd_en),
    .rd_addr (tb_rd_addr),
    .wr_en   (stage_write),
    .wr_addr (stage_addr),
    .wr_data (stage_data),
    .rd_data (tb_rd_data)
  );

endmodule
