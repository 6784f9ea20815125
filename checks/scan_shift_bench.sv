// ============================================================================
// scan_shift_bench.sv : shift patterns through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_bench #(
  parameter int CHAINS              = 1,
  parameter int LENGTHS [CHAINS]    = '{default: 0},
  parameter int INVERSIONS [CHAINS] = '{default: 0},
  parameter int COMPARE             = 96
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Shift clock, 100 MHz
  initial clock = 1'b0;
  always #5 clock = ~clock;

  int matched    [CHAINS];
  int unknown    [CHAINS];
  int first_miss [CHAINS];
  int longest;

  // Pseudo-random pattern bit of a chain at a shift cycle
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] x;
    x = (32'(chain) * 32'h9E3779B9) ^ 32'(cycle);
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x[7];
  endfunction

  initial begin
    int   offset;
    logic expected;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = LENGTHS[c] > longest ? LENGTHS[c] : longest;
      matched[c] = 0;
      unknown[c] = 0;
      first_miss[c] = -1;
    end

    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern(c, 0);
    end

    // After rising edge k the chain end holds the bit shifted in at edge
    // k - length + 1. Outputs are sampled and inputs changed at the falling
    // edge, away from the capturing one.
    for (int k = 0; k < longest + COMPARE; k++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        offset = k - LENGTHS[c] + 1;
        if (offset >= 0 && offset < COMPARE) begin
          expected = pattern(c, offset) ^ logic'(INVERSIONS[c] % 2);
          if (scan_out[c] === expected) begin
            matched[c]++;
          end else begin
            if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
              unknown[c]++;
            end
            if (first_miss[c] < 0) begin
              first_miss[c] = offset;
            end
          end
        end
        scan_in[c] = pattern(c, k + 1);
      end
    end

    // One line a chain and an end mark
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d inversions %0d matched %0d of %0d unknown %0d first_miss %0d",
               c, LENGTHS[c], INVERSIONS[c], matched[c], COMPARE, unknown[c], first_miss[c]);
    end
    $display("SCAN DONE %0d cycles", longest + COMPARE);
    $finish;
  end

endmodule
