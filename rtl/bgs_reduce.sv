// ============================================================================
// bgs_reduce.sv : sum of the partial reductions of the slices
// ============================================================================

module bgs_reduce #(
  parameter int N_SLICES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [N_SLICES*64-1:0] partials,
  input  logic                   start,
  output logic                   sum_valid,
  output logic signed [66:0]     sum
);

  // Eight signed 64-bit partials add up exactly in 67 bits
  logic signed [66:0] total;

  always_comb begin
    total = '0;
    for (int k = 0; k < N_SLICES; k++) begin
      total = total + 67'($signed(partials[64*k +: 64]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sum <= total;
    end
  end

endmodule
