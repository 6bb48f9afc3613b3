// Reset X check testbench
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RUN_CYCLES        = 256;

  // Hold the inputs idle and both resets asserted
  logic        clk           = 1'b0;
  logic        ring_clk      = 1'b0;
  logic        rst_n         = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [39:0] pix_in_data   = '0;
  logic        pix_in_valid  = 1'b0;
  logic        pix_out_ready = 1'b0;
  logic [63:0] traj_data     = '0;
  logic        traj_valid    = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;
  wire         pix_in_ready;
  wire  [39:0] pix_out_data;
  wire         pix_out_valid;
  wire         traj_ready;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;

  // Run the functional clocks
  // clk is high for 471 ps and low for 472 ps, which gives 943 ps at the
  // simulator's 1 ps resolution.
  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  always #2.5 ring_clk = ~ring_clk;

  `include "reset_dut.svh"

  // Release each reset after its minimum length
  logic core_released = 1'b0;
  logic ring_released = 1'b0;
  logic finish        = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("release: rst_n at %0.3f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $display("release: ring_rst_n at %0.3f ns after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
  end

  // Watch every output from its domain's release
  xcheck_monitor #(.NAME("pix_in_ready"),   .WIDTH(1))  u_pix_in_ready   (.clock(clk), .value(pix_in_ready),   .released(core_released), .finish(finish));
  xcheck_monitor #(.NAME("traj_ready"),     .WIDTH(1))  u_traj_ready     (.clock(clk), .value(traj_ready),     .released(core_released), .finish(finish));
  xcheck_monitor #(.NAME("pix_out_valid"),  .WIDTH(1))  u_pix_out_valid  (.clock(clk), .value(pix_out_valid),  .released(core_released), .finish(finish));
  xcheck_monitor #(.NAME("ring_out_valid"), .WIDTH(1))  u_ring_out_valid (.clock(clk), .value(ring_out_valid), .released(ring_released), .finish(finish));
  xcheck_monitor #(.NAME("pix_out_data"),   .WIDTH(40)) u_pix_out_data   (.clock(clk), .value(pix_out_data),   .released(core_released), .finish(finish));
  xcheck_monitor #(.NAME("ring_out_data"),  .WIDTH(8))  u_ring_out_data  (.clock(clk), .value(ring_out_data),  .released(ring_released), .finish(finish));
  xcheck_monitor #(.NAME("scan_out"),       .WIDTH(8))  u_scan_out       (.clock(clk), .value(scan_out),       .released(core_released), .finish(finish));

  // Run on after both releases
  initial begin
    wait (core_released && ring_released);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    finish = 1'b1;
    #1;
    $display("RESET XCHECK DONE at %0.3f ns", $realtime);
    $finish;
  end

endmodule
