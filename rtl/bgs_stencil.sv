// ============================================================================
// bgs_stencil.sv : seven-point stencil and halo alignment
// ============================================================================
module bgs_stencil (
  input  logic        clk,
  input  logic        reset,
  input  logic        operand_valid,
  input  logic        operand_zl,
  input  logic [3:0]  operand_edge,
  input  logic [15:0] centre_p,
  input  logic [15:0] neighbour_xp,
  input  logic [15:0] neighbour_xm,
  input  logic [15:0] neighbour_yp,
  input  logic [15:0] neighbour_ym,
  input  logic [15:0] neighbour_z,
  input  logic [15:0] late_p,
  input  logic [7:0]  late_w,
  input  logic [7:0]  lambda,
  input  logic [15:0] halo_lo,
  input  logic        halo_lo_present,
  input  logic [15:0] halo_hi,
  input  logic        halo_hi_present,
  output logic        q_valid,
  output logic [15:0] q
);

  // ==========================================================================
  // In-slice differences
  // ==========================================================================

  logic signed [16:0] difference [5];
  logic signed [19:0] local_sum;
  logic        [4:0]  exists;
  logic        [15:0] neighbour [5];

  assign neighbour[0] = neighbour_xm;
  assign neighbour[1] = neighbour_xp;
  assign neighbour[2] = neighbour_ym;
  assign neighbour[3] = neighbour_yp;
  assign neighbour[4] = neighbour_z;
  assign exists       = {1'b1, operand_edge};

  always_comb begin
    local_sum = 20'sd0;
    for (int i = 0; i < 5; i++) begin
      difference[i] = exists[i] ? 17'(signed'(centre_p)) - 17'(signed'(neighbour[i])) : 17'sd0;
      local_sum     = local_sum + 20'(difference[i]);
    end
  end

  logic               sum_valid;
  logic               sum_zl;
  logic signed [19:0] sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_zl <= operand_zl;
    sum    <= local_sum;
  end

  // ==========================================================================
  // Halo term and products
  // ==========================================================================

  // Halo registers change only as (x, y, 0) is read, so every value is held
  // two cycles. The upper neighbour read its (x, y, 0) a cycle before this
  // slice read (x, y, 1), and the value is still there for it.
  logic signed [15:0] halo_value;
  logic               halo_exists;
  logic signed [19:0] laplacian;
  logic signed [28:0] product;

  assign halo_value  = sum_zl ? halo_hi : halo_lo;
  assign halo_exists = sum_zl ? halo_hi_present : halo_lo_present;
  assign laplacian   = sum + (halo_exists ? 20'(signed'(late_p)) - 20'(halo_value) : 20'sd0);
  assign product     = 29'(signed'({1'b0, late_w})) * 29'(signed'(late_p)) + 29'(signed'({1'b0, lambda})) * 29'(laplacian);

  logic               product_valid;
  logic signed [20:0] scaled;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled <= 21'(product >>> 8);
  end

  // ==========================================================================
  // Saturation
  // ==========================================================================

  assign q_valid = product_valid;

  always_comb begin
    if (scaled > 21'sd32767) begin
      q = 16'h7fff;
    end else if (scaled < -21'sd32768) begin
      q = 16'h8000;
    end else begin
      q = scaled[15:0];
    end
  end

endmodule
