// Reset synchronizer
module dbe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_pin;
  logic rst_synced;

  assign rst_pin = ~rst_n;

  // Pass assertion and release through two stages, so that the reset
  // changes only on an edge of its own clock.
  dbe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (rst_pin),
    .sync_out (rst_synced)
  );

  // Take the pin directly in test mode, so the reset is controllable from
  // the port while the synchronizer flip-flops sit in a scan chain.
  assign rst = test_mode ? rst_pin : rst_synced;

endmodule
