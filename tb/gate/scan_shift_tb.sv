// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  // Hold shift mode with both resets released
  logic        clk           = 1'b0;
  logic        ring_clk      = 1'b0;
  logic        rst_n         = 1'b1;
  logic        ring_rst_n    = 1'b1;
  logic        test_mode     = 1'b1;
  logic        scan_en       = 1'b1;
  logic [39:0] pix_in_data   = '0;
  logic        pix_in_valid  = 1'b0;
  logic        pix_out_ready = 1'b0;
  logic [63:0] traj_data     = '0;
  logic        traj_valid    = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  wire  [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         pix_in_ready;
  wire  [39:0] pix_out_data;
  wire         pix_out_valid;
  wire         traj_ready;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  // Run both shift clocks at 100 MHz
  // ring_clk trails clk by 3 ns, so that a chain timed by the wrong clock
  // shows up as a mismatch.
  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 ring_clk = ~ring_clk;
  end

  `include "scan_dut.svh"
  `include "scan_chains.svh"

  // Report progress
  integer cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle % 500 == 0) begin
      $display("progress: cycle %0d of %0d", cycle, 2 * LONGEST + 64);
      $fflush;
    end
  end

  // Stop when every chain is done
  initial begin
    wait (&chain_done);
    #20;
    $display("SCAN SHIFT DONE");
    $finish;
  end

  // Stop a hung run
  initial begin
    #((2 * LONGEST + 200) * 10.0);
    $display("SCAN SHIFT TIMEOUT");
    $finish;
  end

endmodule
