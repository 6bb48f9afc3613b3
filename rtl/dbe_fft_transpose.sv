// FFT transpose buffer
module dbe_fft_transpose #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst,
  input  logic         en,
  input  logic         en_next,
  input  logic         wr_valid,
  input  logic         wr_half,
  input  logic [4:0]   wr_row,
  input  logic [3:0]   wr_pair,
  input  logic [63:0]  wr_data,
  input  logic         rd_valid,
  input  logic         rd_half,
  input  logic [4:0]   rd_row,
  input  logic [4:0]   rd_column,
  output logic         rd_data_valid,
  output logic [W-1:0] rd_re,
  output logic [W-1:0] rd_im
);

  localparam int G = W - 16;

  logic        pending_valid;
  logic        pending_half;
  logic [4:0]  pending_row;
  logic [4:0]  pending_column;
  logic        issue_valid;
  logic        issue_half;
  logic [4:0]  issue_row;
  logic [4:0]  issue_column;
  logic        read_go;
  logic [1:0]  read_macro;
  logic        slip_valid;
  logic        slip_half;
  logic        slip_bank;
  logic [7:0]  slip_address;
  logic [63:0] slip_data;
  logic        write_valid;
  logic        write_half;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [1:0]  write_macro;
  logic        conflict;
  logic        write_go;
  logic [63:0] macro_data [4];
  logic [63:0] read_word;
  logic [31:0] read_sample;

  // Hold the read request of the last enabled cycle
  always_ff @(posedge reg_clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= rd_valid;
    end
  end

  always_ff @(posedge reg_clk) begin
    pending_half   <= rd_half;
    pending_row    <= rd_row;
    pending_column <= rd_column;
  end

  // Issue a read only when its data is taken in the next cycle. In a held cycle the
  // request comes from the pending register, because the sequencer has already moved on.
  assign issue_valid  = en ? rd_valid : pending_valid;
  assign issue_half   = en ? rd_half : pending_half;
  assign issue_row    = en ? rd_row : pending_row;
  assign issue_column = en ? rd_column : pending_column;
  assign read_go      = en_next & issue_valid;
  assign read_macro   = {issue_half, issue_row[0]};

  // Write from the slip register first, and let a read win over a write to the same macro
  assign write_valid   = slip_valid | wr_valid;
  assign write_half    = slip_valid ? slip_half : wr_half;
  assign write_bank    = slip_valid ? slip_bank : wr_row[0];
  assign write_address = slip_valid ? slip_address : {wr_row[4:1], wr_pair};
  assign write_data    = slip_valid ? slip_data : wr_data;
  assign write_macro   = {write_half, write_bank};
  assign conflict      = read_go & (read_macro == write_macro);
  assign write_go      = en & write_valid & !conflict;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      slip_valid <= 1'b0;
    end else begin
      slip_valid <= write_valid & conflict;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (conflict) begin
      slip_half    <= write_half;
      slip_bank    <= write_bank;
      slip_address <= write_address;
      slip_data    <= write_data;
    end
  end

  // A write is at most one cycle late, so the slip register never meets a second write
  a_slip_free: assert property (@(posedge reg_clk) disable iff (rst) !(slip_valid && (wr_valid || conflict)));

  // Macros: half 0 banks 0 and 1, then half 1
  for (genvar m = 0; m < 4; m++) begin : g_macro
    dbe_sram_256x64 u_sram (
      .clk     (clk),
      .rd_en   (read_go && read_macro == 2'(m)),
      .rd_addr ({issue_row[4:1], issue_column[4:1]}),
      .wr_en   (write_go && write_macro == 2'(m)),
      .wr_addr (write_address),
      .wr_data (write_data),
      .rd_data (macro_data[m])
    );
  end

  // Select the sample in the cycle after the read, named by the pending register
  assign rd_data_valid = pending_valid;
  assign read_word     = macro_data[{pending_half, pending_row[0]}];
  assign read_sample   = pending_column[0] ? read_word[63:32] : read_word[31:0];

  // Restore the datapath width
  if (G <= 0) begin : g_narrow
    assign rd_re = W'($signed(read_sample[15:0]) >>> -G);
    assign rd_im = W'($signed(read_sample[31:16]) >>> -G);
  end else begin : g_wide
    assign rd_re = {read_sample[15:0], {G{1'b0}}};
    assign rd_im = {read_sample[31:16], {G{1'b0}}};
  end

endmodule
