// Pixel output
module dbe_pix_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        stripe_start,
  input  logic [15:0] cfg_rows,

  input  logic        band_ready,
  input  logic [4:0]  band_row,
  input  logic        band_last,
  output logic        acc_rd_req,
  output logic [4:0]  out_row,
  output logic [4:0]  out_word,
  output logic [31:0] out_pending,
  input  logic        acc_rd_grant,
  input  logic [63:0] acc_rd_data,

  output logic [39:0] pix_out_data,
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic        stripe_out_done
);

  // Rows waiting for output
  logic [5:0]  rows_left;
  logic        queue_valid;
  logic [4:0]  queue_row;
  logic [5:0]  queue_rows;
  logic [5:0]  band_rows;
  logic [31:0] band_mask;
  logic [31:0] row_mask;
  logic        row_end;
  logic        range_over;

  // Skid buffer
  logic        in_flight;
  logic [39:0] push_data;
  logic        pop;
  logic        skid_valid;
  logic [39:0] skid_data;

  logic [20:0] beats_left;

  // ------------------------------------------------------------------
  // Read order
  // ------------------------------------------------------------------

  assign band_rows = band_last ? 6'd32 : 6'd16;

  always_comb begin
    if (band_last)
      band_mask = '1;
    else if (band_row[4])
      band_mask = 32'hffff_0000;
    else
      band_mask = 32'h0000_ffff;
  end

  // Issue a read only when the skid buffer has room for it without a pop
  assign acc_rd_req = rows_left != 6'd0 && !skid_valid && !(pix_out_valid && in_flight);

  assign row_end    = acc_rd_grant && out_word == 5'd31;
  assign range_over = rows_left == 6'd0 || (row_end && rows_left == 6'd1);
  assign row_mask   = row_end ? 32'd1 << out_row : 32'd0;

  always_ff @(posedge clk) begin
    if (rst)
      out_pending <= '0;
    else
      out_pending <= (out_pending & ~row_mask) | (band_ready ? band_mask : 32'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_row     <= '0;
      out_word    <= '0;
      rows_left   <= '0;
      queue_valid <= 1'b0;
      queue_row   <= '0;
      queue_rows  <= '0;
    end else begin
      if (acc_rd_grant)
        out_word <= out_word + 5'd1;

      if (row_end) begin
        out_row   <= out_row + 5'd1;
        rows_left <= rows_left - 6'd1;
      end

      // Start the next band when the current one is read
      if (range_over && queue_valid) begin
        out_row     <= queue_row;
        rows_left   <= queue_rows;
        queue_valid <= band_ready;
        queue_row   <= band_row;
        queue_rows  <= band_rows;
      end else if (range_over && band_ready) begin
        out_row   <= band_row;
        rows_left <= band_rows;
      end else if (band_ready) begin
        queue_valid <= 1'b1;
        queue_row   <= band_row;
        queue_rows  <= band_rows;
      end
    end
  end

  a_queue_full: assert property (@(posedge clk) disable iff (rst) !band_ready || !queue_valid || range_over);

  // ------------------------------------------------------------------
  // Rounding and skid buffer
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      in_flight <= 1'b0;
    else
      in_flight <= acc_rd_grant;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      push_data[10*lane +: 10] = to_pixel(acc_rd_data[16*lane +: 16]);
  end

  assign pop = pix_out_valid && pix_out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_out_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (pop || !pix_out_valid) begin
      pix_out_valid <= skid_valid || in_flight;
      skid_valid    <= skid_valid && in_flight;
    end else if (in_flight) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !pix_out_valid) begin
      pix_out_data <= skid_valid ? skid_data : push_data;
      if (skid_valid)
        skid_data <= push_data;
    end else if (in_flight) begin
      skid_data <= push_data;
    end
  end

  a_skid_overflow: assert property (@(posedge clk) disable iff (rst) !(in_flight && skid_valid) || pop);

  function automatic logic [9:0] to_pixel(input logic [15:0] sample);
    logic [16:0] rounded;
    rounded = {sample[15], sample} + 17'd8;
    if (rounded[16])
      return 10'd0;
    else if (rounded[15:14] != 2'd0)
      return 10'd1023;
    else
      return rounded[13:4];
  endfunction

  // ------------------------------------------------------------------
  // Stripe end
  // ------------------------------------------------------------------

  // Count each beat a cycle after its pop, so pix_out_ready reaches only
  // a few flops. The beats still to go are beats_left less popped.
  logic popped;
  logic last_beat;

  assign last_beat = popped ? (beats_left == 21'd2) : (beats_left == 21'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      popped          <= 1'b0;
      beats_left      <= '0;
      stripe_out_done <= 1'b0;
    end else begin
      popped          <= pop;
      stripe_out_done <= pop && last_beat;
      if (stripe_start)
        beats_left <= {cfg_rows, 5'b00000};
      else if (popped)
        beats_left <= beats_left - 21'd1;
    end
  end

  a_beat_count: assert property (@(posedge clk) disable iff (rst) !pop || (beats_left != 21'(popped) && beats_left != 21'd0 && !stripe_start));

endmodule
