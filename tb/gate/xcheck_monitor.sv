// Output X monitor
`timescale 1ns/1ps

module xcheck_monitor #(
  parameter     NAME  = "output",
  parameter int WIDTH = 1
) (
  input wire             clock,
  input wire [WIDTH-1:0] value,
  input wire             released,
  input wire             finish
);

  logic [WIDTH-1:0] at_release;
  logic             captured     = 1'b0;
  integer           samples      = 0;
  integer           unknowns     = 0;
  real              last_unknown = -1.0;

  // Sample between clock edges
  always @(negedge clock) begin
    if (^value === 1'bx)
      last_unknown = $realtime;
    if (released) begin
      if (!captured) begin
        at_release = value;
        captured   = 1'b1;
      end
      samples = samples + 1;
      if (^value === 1'bx)
        unknowns = unknowns + 1;
    end
  end

  always @(posedge finish) begin
    $display("OUTPUT %0s width %0d release %h end %h samples %0d unknowns %0d last_unknown_ns %0.3f",
             NAME, WIDTH, at_release, value, samples, unknowns, last_unknown);
    $fflush;
  end

endmodule
