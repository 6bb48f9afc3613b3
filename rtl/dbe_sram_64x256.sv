// Kernel buffer macro
module dbe_sram_64x256 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  // The macro has one port: a read and a write in one cycle is a design fault.
  a_one_access: assert property (@(posedge clk) !(rd_en && wr_en));

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
