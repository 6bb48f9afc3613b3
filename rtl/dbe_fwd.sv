// Forward FFT path
module dbe_fwd #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic [4:0]   phase,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  output logic         spec_we,
  output logic         spec_half,
  output logic         spec_bank,
  output logic [7:0]   spec_addr,
  output logic [63:0]  spec_wdata,
  output logic         spec_done,
  output logic         spec_done_half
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

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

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
  logic         row_pass_out;
  logic         column_pass_out;
  logic [4:0]   row_frame;
  logic         row_half;
  logic [4:0]   column_frame;
  logic         column_half;
  logic [15:0]  odd_re;
  logic [15:0]  odd_im;
  logic [15:0]  even_re;
  logic [15:0]  even_im;
  logic         wr_valid;
  logic         wr_half;
  logic [4:0]   wr_row;
  logic [3:0]   wr_pair;
  logic [4:0]   k1;
  logic [4:0]   k2;
  logic         spec_last;

  // Frame counter
  always_ff @(posedge clk) begin
    if (rst)
      phase <= 5'd0;
    else
      phase <= phase + 5'd1;
  end

  // Slot sequencing: row pass in cycles 0 to 1,023, column reads in 1,024 to 2,047
  always_ff @(posedge clk) begin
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

  a_first_aligned: assert property (@(posedge clk) disable iff (rst) !(in_valid && in_first) || phase == 5'd0);
  a_slot_free: assert property (@(posedge clk) disable iff (rst) !(in_valid && in_first) || !slot_active);

  // Register the row-pass input, so that it meets the engine in step with the column reads
  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    input_re <= in_valid ? in_re : '0;
    input_im <= in_valid ? in_im : '0;
  end

  assign rd_valid = slot_active & slot_cycle[10];

  dbe_fft_transpose #(
    .W (W)
  ) u_transpose (
    .clk           (clk),
    .reg_clk       (clk),
    .rst           (rst),
    .en            (1'b1),
    .en_next       (1'b1),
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

  // Engine input: row-pass samples or column reads
  assign engine_in_valid = input_valid | rd_data_valid;
  assign engine_in_pass  = rd_data_valid;
  assign engine_in_re    = rd_data_valid ? rd_re : input_re;
  assign engine_in_im    = rd_data_valid ? rd_im : input_im;

  a_input_free: assert property (@(posedge clk) disable iff (rst) !(input_valid && rd_data_valid));

  dbe_fft #(
    .W              (W),
    .INVERSE        (1'b0),
    .FIRST_POSITION (5'd31)
  ) u_engine (
    .clk          (clk),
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
  assign row_pass_out    = engine_out_valid & !engine_out_pass;
  assign column_pass_out = engine_out_valid & engine_out_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_frame    <= '0;
      row_half     <= 1'b0;
      column_frame <= '0;
      column_half  <= 1'b0;
    end else begin
      if (row_pass_out && engine_out_position == 5'd31) begin
        row_frame <= row_frame + 5'd1;
        if (row_frame == 5'd31)
          row_half <= ~row_half;
      end
      if (column_pass_out && engine_out_position == 5'd31) begin
        column_frame <= column_frame + 5'd1;
        if (column_frame == 5'd31)
          column_half <= ~column_half;
      end
    end
  end

  // Pair samples into words in the memory format
  always_ff @(posedge clk) begin
    odd_re <= to_memory(engine_out_re);
    odd_im <= to_memory(engine_out_im);
    if (!engine_out_position[0]) begin
      even_re <= to_memory(engine_out_re);
      even_im <= to_memory(engine_out_im);
    end
  end

  // Transpose write of a row's position pair
  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= row_pass_out & engine_out_position[0];
  end

  always_ff @(posedge clk) begin
    wr_half <= row_half;
    wr_row  <= row_frame;
    wr_pair <= engine_out_position[4:1];
  end

  // Spectrum word of bins (k1, k2) and (k1, k2 + 16)
  assign k1        = bitrev5(column_frame);
  assign k2        = bitrev5({engine_out_position[4:1], 1'b0});
  assign spec_last = column_frame == 5'd31 && engine_out_position == 5'd31;

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_we   <= 1'b0;
      spec_done <= 1'b0;
    end else begin
      spec_we   <= column_pass_out & engine_out_position[0];
      spec_done <= column_pass_out & spec_last;
    end
  end

  always_ff @(posedge clk) begin
    spec_half      <= column_half;
    spec_done_half <= column_half;
    if (k1[3:0] != 4'd0) begin
      spec_bank <= k1[4];
      spec_addr <= {k1[3:0], k2[3:0]};
    end else begin
      spec_bank <= k2[3];
      spec_addr <= {4'b0000, k1[4], k2[2:0]};
    end
  end

  assign spec_wdata = {odd_im, odd_re, even_im, even_re};

endmodule
