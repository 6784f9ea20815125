// ============================================================================
// bgs_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module bgs_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first  <= rst_in_n;
    second <= first;
  end

  // The kit flop with an asynchronous clear is barred from mapping, so an
  // asynchronous assertion is made by gating the stages with the port. The
  // release always waits for two edges.
  if (ASYNC_ASSERT) begin : g_async
    assign rst_out_n = rst_in_n & (second | test_mode);
  end else begin : g_sync
    assign rst_out_n = test_mode ? rst_in_n : second;
  end

endmodule
