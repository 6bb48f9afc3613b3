// Spectrum ping-pong
module dbe_spectrum (
  input  logic        clk,
  input  logic        spec_we,
  input  logic        spec_half,
  input  logic        spec_bank,
  input  logic [7:0]  spec_addr,
  input  logic [63:0] spec_wdata,
  input  logic        spec_rd,
  input  logic        spec_rd_half,
  input  logic [7:0]  spec_rd_addr0,
  input  logic [7:0]  spec_rd_addr1,
  output logic [63:0] spec_rd_data0,
  output logic [63:0] spec_rd_data1
);

  logic [63:0] read_data [2][2];
  logic        read_half;

  // The column pass and the Wiener unit own opposite halves of the ping-pong.
  a_halves_apart: assert property (@(posedge clk) !(spec_we && spec_rd && spec_half == spec_rd_half));

  // Macros by half and bank
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      dbe_sram_256x64 u_sram (
        .clk     (clk),
        .rd_en   (spec_rd && spec_rd_half == half[0]),
        .rd_addr (bank == 0 ? spec_rd_addr0 : spec_rd_addr1),
        .wr_en   (spec_we && spec_half == half[0] && spec_bank == bank[0]),
        .wr_addr (spec_addr),
        .wr_data (spec_wdata),
        .rd_data (read_data[half][bank])
      );
    end
  end

  // Remember the half for the data cycle
  always_ff @(posedge clk) begin
    if (spec_rd)
      read_half <= spec_rd_half;
  end

  assign spec_rd_data0 = read_data[read_half][0];
  assign spec_rd_data1 = read_data[read_half][1];

endmodule
