// Scan chain driver and monitor
`timescale 1ns/1ps

module scan_chain_check #(
  parameter int INDEX    = 0,
  parameter int LENGTH   = 1,
  parameter bit INVERTED = 1'b0,
  parameter int SEED     = 1
) (
  input  wire  clock,
  output logic scan_in,
  input  wire  scan_out,
  output logic done
);

  localparam int BITS = LENGTH + 64;

  logic   pattern [0:BITS-1];
  logic   expected;
  integer seed;
  integer mismatches;
  integer unknowns;
  integer first;

  initial begin
    // Draw the pattern
    seed = SEED;
    for (int k = 0; k < BITS; k++)
      pattern[k] = $random(seed);
    scan_in    = 1'b0;
    done       = 1'b0;
    mismatches = 0;
    unknowns   = 0;
    first      = -1;

    // Shift the pattern in and compare what leaves
    // Bit k enters at rising edge k and must reach scan_out after edge
    // k + LENGTH - 1, so it is compared at the falling edge before edge
    // k + LENGTH. The first LENGTH samples are the chain's unknown start.
    for (int k = 0; k < BITS + LENGTH; k++) begin
      @(negedge clock);
      if (k >= LENGTH) begin
        expected = pattern[k - LENGTH] ^ INVERTED;
        if (scan_out !== 1'b0 && scan_out !== 1'b1) begin
          unknowns = unknowns + 1;
          if (first < 0)
            first = k - LENGTH;
        end else if (scan_out !== expected) begin
          mismatches = mismatches + 1;
          if (first < 0)
            first = k - LENGTH;
        end
      end
      scan_in = (k < BITS) ? pattern[k] : 1'b0;
    end

    $display("CHAIN %0d length %0d bits %0d mismatches %0d unknowns %0d first %0d",
             INDEX, LENGTH, BITS, mismatches, unknowns, first);
    done = 1'b1;
  end

endmodule
