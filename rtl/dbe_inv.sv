// Inverse FFT path
module dbe_inv #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         en,
  input  logic         en_next,
  output logic [4:0]   phase,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  output logic         out_valid,
  output logic         out_first,
  output logic [W-1:0] out_re,
  output logic         in_ready
);

  localparam int G = W - 16;

  function automatic logic [15:0] to_memory(input logic [W-1:0] value);
    logic signed [W:0] rounded;
    if (G <= 0)
      return 16'(value) << -G;
    rounded = (W+1)'($signed(value)) + (W+1)'((1 << (G - 1)) - 1) + (W+1)'(value[G > 0 ? G : 0]);
    rounded = rounded >>> G;
    if (rounded > $signed((W+1)'(32767)))
      return 16'h7fff;
    if (rounded < $signed(-(W+1)'(32768)))
      return 16'h8000;
    return rounded[15:0];
  endfunction

  logic         gated_clk;
  logic         slot_active;
  logic [10:0]  slot_cycle;
  logic         slot_half;
  logic         next_half;
  logic         input_valid;
  logic [W-1:0] input_re;
  logic [W-1:0] input_im;
  logic         rd_valid;
  logic         rd_data_valid;
  logic [W-1:0] rd_re;
  logic [W-1:0] rd_im;
  logic         engine_in_valid;
  logic         engine_in_pass;
  logic [W-1:0] engine_in_re;
  logic [W-1:0] engine_in_im;
  logic         engine_out_valid;
  logic         engine_out_pass;
  logic [4:0]   engine_out_position;
  logic [W-1:0] engine_out_re;
  logic [W-1:0] engine_out_im;
  logic         first_pass_out;
  logic         second_pass_out;
  logic [4:0]   slot_frame;
  logic         slot_frame_half;
  logic [4:0]   row_frame;
  logic [15:0]  odd_re;
  logic [15:0]  odd_im;
  logic [15:0]  even_re;
  logic [15:0]  even_im;
  logic         wr_valid;
  logic         wr_half;
  logic [4:0]   wr_row;
  logic [3:0]   wr_pair;

  // Every register of the path runs on the enabled clock. Reset opens the gate, so that
  // a reset while the enable is low still takes effect.
  dbe_clock_gate u_gate (
    .clk       (clk),
    .enable    (en | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Frame counter
  always_ff @(posedge gated_clk) begin
    if (rst)
      phase <= 5'd0;
    else
      phase <= phase + 5'd1;
  end

  // Slot sequencing in enabled cycles: first pass in 0 to 1,023, second-pass reads in 1,024 to 2,047
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_active <= 1'b0;
      slot_cycle  <= '0;
      slot_half   <= 1'b0;
      next_half   <= 1'b0;
    end else if (in_valid && in_first) begin
      slot_active <= 1'b1;
      slot_cycle  <= 11'd1;
      slot_half   <= next_half;
      next_half   <= ~next_half;
    end else if (slot_active) begin
      slot_active <= slot_cycle != 11'd2047;
      slot_cycle  <= slot_cycle + 11'd1;
    end
  end

  // Raise ready from slot cycle 2,017, whose next phase 0 is slot cycle 2,048
  assign in_ready = !slot_active || slot_cycle > 11'd2016;

  a_first_aligned: assert property (@(posedge gated_clk) disable iff (rst) !(in_valid && in_first) || phase == 5'd0);
  a_slot_free: assert property (@(posedge gated_clk) disable iff (rst) !(in_valid && in_first) || in_ready);

  // Register the first-pass input, so that it meets the engine in step with the second-pass reads
  always_ff @(posedge gated_clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
  end

  always_ff @(posedge gated_clk) begin
    input_re <= in_valid ? in_re : '0;
    input_im <= in_valid ? in_im : '0;
  end

  assign rd_valid = slot_active & slot_cycle[10];

  dbe_fft_transpose #(
    .W (W)
  ) u_transpose (
    .clk           (clk),
    .reg_clk       (gated_clk),
    .rst           (rst),
    .en            (en),
    .en_next       (en_next),
    .wr_valid      (wr_valid),
    .wr_half       (wr_half),
    .wr_row        (wr_row),
    .wr_pair       (wr_pair),
    .wr_data       ({odd_im, odd_re, even_im, even_re}),
    .rd_valid      (rd_valid),
    .rd_half       (slot_half),
    .rd_row        (slot_cycle[4:0]),
    .rd_column     (slot_cycle[9:5]),
    .rd_data_valid (rd_data_valid),
    .rd_re         (rd_re),
    .rd_im         (rd_im)
  );

  // Engine input: first-pass samples or second-pass reads
  assign engine_in_valid = input_valid | rd_data_valid;
  assign engine_in_pass  = rd_data_valid;
  assign engine_in_re    = rd_data_valid ? rd_re : input_re;
  assign engine_in_im    = rd_data_valid ? rd_im : input_im;

  a_input_free: assert property (@(posedge gated_clk) disable iff (rst) !(input_valid && rd_data_valid));

  dbe_fft #(
    .W              (W),
    .INVERSE        (1'b1),
    .FIRST_POSITION (5'd31)
  ) u_engine (
    .clk          (gated_clk),
    .rst          (rst),
    .in_valid     (engine_in_valid),
    .in_pass      (engine_in_pass),
    .in_re        (engine_in_re),
    .in_im        (engine_in_im),
    .out_valid    (engine_out_valid),
    .out_pass     (engine_out_pass),
    .out_position (engine_out_position),
    .out_re       (engine_out_re),
    .out_im       (engine_out_im)
  );

  // Count output frames of each pass, halves alternating by tile
  assign first_pass_out  = engine_out_valid & !engine_out_pass;
  assign second_pass_out = engine_out_valid & engine_out_pass;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_frame      <= '0;
      slot_frame_half <= 1'b0;
      row_frame       <= '0;
    end else begin
      if (first_pass_out && engine_out_position == 5'd31) begin
        slot_frame <= slot_frame + 5'd1;
        if (slot_frame == 5'd31)
          slot_frame_half <= ~slot_frame_half;
      end
      if (second_pass_out && engine_out_position == 5'd31)
        row_frame <= row_frame + 5'd1;
    end
  end

  // Pair first-pass samples into words in the memory format
  always_ff @(posedge gated_clk) begin
    odd_re <= to_memory(engine_out_re);
    odd_im <= to_memory(engine_out_im);
    if (!engine_out_position[0]) begin
      even_re <= to_memory(engine_out_re);
      even_im <= to_memory(engine_out_im);
    end
  end

  // Transpose write of a slot's position pair
  always_ff @(posedge gated_clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= first_pass_out & engine_out_position[0];
  end

  always_ff @(posedge gated_clk) begin
    wr_half <= slot_frame_half;
    wr_row  <= slot_frame;
    wr_pair <= engine_out_position[4:1];
  end

  // Tile rows out, real part only
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= second_pass_out;
      out_first <= second_pass_out && row_frame == 5'd0 && engine_out_position == 5'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_re <= engine_out_re;
  end

endmodule
