// ============================================================================
// bgs_readout.sv : column reads of the solution for the slicer
// ============================================================================
module bgs_readout (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic [4:0]  request_x,
  input  logic [4:0]  request_y,
  output logic        column_valid,
  output logic [2:0]  column_rotation,
  output logic [31:0] column_address,
  input  logic [15:0] lane_centre,
  input  logic [15:0] lane_z,
  input  logic [15:0] lane_yp,
  input  logic [15:0] lane_xm,
  output logic        column_done,
  output logic [63:0] column_data
);

  // ==========================================================================
  // Request
  // ==========================================================================

  // Issued as centre (x, y, 1): bank x + 2y + 3, and its z, y+1 and x-1
  // lanes reach (x, y, 0), (x, y+1, 1) and (x, y+1, 0).
  logic       gated_clk;
  logic [4:0] row_next;

  assign row_next = request_y + 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= request;
    end
  end

  bgs_clock_gate u_gate (
    .clk       (clk),
    .enable    (request),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    column_rotation <= request_x[2:0] + {request_y[1:0], 1'b0} + 3'd3;
    column_address  <= {1'b0, row_next,  request_x[4:3],
                        1'b1, row_next,  request_x[4:3],
                        1'b0, request_y, request_x[4:3],
                        1'b1, request_y, request_x[4:3]};
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  logic [3:0] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], column_valid};
    end
  end

  assign column_done = stage_valid[3];
  assign column_data = {lane_yp, lane_xm, lane_centre, lane_z};

endmodule
