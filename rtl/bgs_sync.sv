// ============================================================================
// bgs_sync.sv : two-flop synchronizer for levels and Gray pointers
// ============================================================================

module bgs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;

  // A Gray pointer is held at zero while the far side clears its own, so no
  // jump of several bits is ever sampled.
  always_ff @(posedge clk) begin
    if (clear) begin
      first  <= '0;
      second <= '0;
    end else begin
      first  <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
