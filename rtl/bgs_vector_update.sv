// ============================================================================
// bgs_vector_update.sv : vector updates, preconditioner and dot products
// ============================================================================
module bgs_vector_update (
  input  logic        clk,
  input  logic        reset,
  input  logic        mode_a,
  input  logic        mode_b,
  input  logic        mode_c,
  input  logic        pass_start,
  input  logic        respond,
  input  logic [15:0] alpha,
  input  logic [15:0] beta,
  input  logic        operand_valid,
  input  logic [63:0] centre,
  input  logic        q_valid,
  input  logic [15:0] q,
  input  logic        prepare_valid,
  input  logic [14:0] prepare_b,
  input  logic [7:0]  prepare_w,
  input  logic [3:0]  prepare_mu,
  input  logic [2:0]  prepare_sh,
  input  logic        column_valid,
  input  logic [63:0] column_data,
  output logic [15:0] late_p,
  output logic [7:0]  late_w,
  output logic        write_valid,
  output logic [63:0] write_data,
  output logic        res_valid,
  output logic [63:0] res_data
);

  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7fff;
    end else if (value < -22'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ==========================================================================
  // Vertex word delay
  // ==========================================================================

  // Word fields: x [15:0], r [31:16], p [47:32], w [55:48], mu [59:56], sh [63:60]
  logic [63:0] word_d1;
  logic [63:0] word_d2;
  logic [63:0] word_d3;

  always_ff @(posedge clk) begin
    word_d1 <= centre;
    word_d2 <= word_d1;
    word_d3 <= word_d2;
  end

  assign late_p = word_d1[47:32];
  assign late_w = word_d1[55:48];

  // ==========================================================================
  // Shared multipliers
  // ==========================================================================

  // Step times p: alpha in pass B, beta in pass C
  logic signed [16:0] coefficient;
  logic signed [15:0] direction;
  logic signed [20:0] step_term;

  assign coefficient = signed'({1'b0, mode_c ? beta : alpha});
  assign direction   = mode_c ? centre[47:32] : word_d2[47:32];

  always_ff @(posedge clk) begin
    step_term <= 21'((33'(coefficient) * 33'(direction)) >>> 12);
  end

  // z = sat16((r * (16 + mu)) >>> sh) for passes B, C and prepare
  logic signed [15:0] residual;
  logic        [3:0]  mu;
  logic        [2:0]  sh;
  logic signed [20:0] scaled_residual;
  logic signed [20:0] shifted_residual;
  logic        [15:0] z;

  always_comb begin
    if (mode_c) begin
      residual = centre[31:16];
      mu       = centre[59:56];
      sh       = centre[62:60];
    end else if (mode_b) begin
      residual = write_data[31:16];
      mu       = write_data[59:56];
      sh       = write_data[62:60];
    end else begin
      residual = {1'b0, prepare_b};
      mu       = prepare_mu;
      sh       = prepare_sh;
    end
  end

  assign scaled_residual  = 21'(residual) * 21'(signed'({2'b00, 1'b1, mu}));
  assign shifted_residual = scaled_residual >>> sh;
  assign z                = saturate(22'(shifted_residual));

  // ==========================================================================
  // Pass C: p = z + beta p
  // ==========================================================================

  logic        pass_c_valid;
  logic [15:0] pass_c_z;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_c_valid <= 1'b0;
    end else begin
      pass_c_valid <= operand_valid & mode_c;
    end
  end

  always_ff @(posedge clk) begin
    pass_c_z <= z;
  end

  // ==========================================================================
  // Pass B: x += alpha p, r -= alpha q
  // ==========================================================================

  logic               pass_b_valid;
  logic signed [20:0] q_term;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_b_valid <= 1'b0;
    end else begin
      pass_b_valid <= q_valid & mode_b;
    end
  end

  always_ff @(posedge clk) begin
    q_term <= 21'((33'(signed'({1'b0, alpha})) * 33'(signed'(q))) >>> 12);
  end

  logic [15:0] x_new;
  logic [15:0] r_new;
  logic [15:0] p_new;

  assign x_new = saturate(22'(signed'(word_d3[15:0])) + 22'(step_term));
  assign r_new = saturate(22'(signed'(word_d3[31:16])) - 22'(q_term));
  assign p_new = saturate(22'(signed'(pass_c_z)) + 22'(step_term));

  // ==========================================================================
  // Write-back word
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pass_b_valid | pass_c_valid | prepare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mode_b) begin
      write_data <= {word_d3[63:32], r_new, x_new};
    end else if (mode_c) begin
      write_data <= {word_d1[63:48], p_new, word_d1[31:0]};
    end else begin
      write_data <= {1'b0, prepare_sh, prepare_mu, prepare_w, z, 1'b0, prepare_b, 16'd0};
    end
  end

  // ==========================================================================
  // Partial dot products
  // ==========================================================================

  // Sigma = p.q comes straight from the stencil in pass A, and rho = r.z from
  // the operand registers in pass B and prepare
  logic               operand_ready;
  logic signed [15:0] operand_left;
  logic signed [15:0] operand_right;
  logic               dot_valid;
  logic signed [15:0] dot_left;
  logic signed [15:0] dot_right;
  logic signed [31:0] dot_product;
  logic signed [43:0] dot_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_ready <= 1'b0;
    end else begin
      operand_ready <= (write_valid & mode_b) | prepare_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_left  <= mode_b ? write_data[31:16] : {1'b0, prepare_b};
    operand_right <= z;
  end

  assign dot_valid   = mode_a ? q_valid : operand_ready;
  assign dot_left    = mode_a ? word_d2[47:32] : operand_left;
  assign dot_right   = mode_a ? q : operand_right;
  assign dot_product = dot_left * dot_right;
  assign dot_sum     = signed'(res_data[43:0]) + 44'(dot_product);

  // The response register doubles as the accumulator
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= respond | column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      res_data <= 64'd0;
    end else if (column_valid) begin
      res_data <= column_data;
    end else if (dot_valid) begin
      res_data <= 64'(dot_sum);
    end
  end

endmodule
