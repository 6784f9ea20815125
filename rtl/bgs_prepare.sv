// ============================================================================
// bgs_prepare.sv : splat sums to weight, right-hand side and reciprocal
// ============================================================================
module bgs_prepare (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic        operand_zl,
  input  logic [3:0]  operand_edge,
  input  logic [63:0] vertex,
  input  logic [7:0]  lambda,
  input  logic        halo_lo_present,
  input  logic        halo_hi_present,
  output logic        result_valid,
  output logic [14:0] result_b,
  output logic [7:0]  result_w,
  output logic [3:0]  result_mu,
  output logic [2:0]  result_sh
);

  // ==========================================================================
  // Stage valids and clock gate
  // ==========================================================================

  logic [4:0] stage_valid;
  logic       active;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], operand_valid};
    end
  end

  assign active       = operand_valid | (|stage_valid[3:0]);
  assign result_valid = stage_valid[4];

  bgs_clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Division steps
  // ==========================================================================

  // Restoring division of scd by sc, four quotient bits a stage. Before step
  // i the remainder is below sc * 2^(i+1) unless the quotient saturates, so
  // its bits [i+24:i] hold the whole trial difference.
  function automatic logic [43:0] divide_steps(input logic [39:0] remainder, input logic [23:0] divisor, input int top, input int steps);
    logic [39:0] result;
    logic [25:0] trial;
    logic [3:0]  bits;
    result = remainder;
    bits   = 4'd0;
    for (int k = 0; k < steps; k++) begin
      trial = {1'b0, result[top-k +: 25]} - {2'b00, divisor};
      bits  = {bits[2:0], ~trial[25]};
      if (!trial[25]) begin
        result[top-k +: 25] = trial[24:0];
      end
    end
    return {bits, result};
  endfunction

  // Remainder bits above each stage's width are zero unless the quotient
  // saturates, and the last stage needs no remainder.
  // verilator lint_off UNUSEDSIGNAL
  logic [43:0] stage1_next;
  logic [43:0] stage2_next;
  logic [43:0] stage3_next;
  logic [43:0] stage4_next;
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Stage 1: saturation, degree, weight, steps 14 to 11
  // ==========================================================================

  logic [23:0] count_sum;
  logic [39:0] weighted_sum;
  logic [2:0]  degree;
  logic [7:0]  weight;
  logic [10:0] diagonal;

  assign count_sum    = vertex[23:0];
  assign weighted_sum = vertex[63:24];
  assign degree       = 3'd1 + 3'(operand_edge[0]) + 3'(operand_edge[1]) + 3'(operand_edge[2]) + 3'(operand_edge[3])
                        + 3'(operand_zl ? halo_hi_present : halo_lo_present);
  assign weight       = (count_sum > 24'd255) ? 8'd255 : count_sum[7:0];
  assign diagonal     = 11'(weight) + 11'(lambda) * 11'(degree);

  logic        stage1_saturated;
  logic [34:0] stage1_remainder;
  logic [3:0]  stage1_quotient;
  logic [23:0] stage1_divisor;
  logic [7:0]  stage1_weight;
  logic [10:0] stage1_diagonal;

  assign stage1_next = divide_steps(weighted_sum, count_sum, 14, 4);

  always_ff @(posedge gated_clk) begin
    stage1_saturated <= weighted_sum >= {1'b0, count_sum, 15'd0};
    stage1_remainder <= stage1_next[34:0];
    stage1_quotient  <= stage1_next[43:40];
    stage1_divisor   <= count_sum;
    stage1_weight    <= weight;
    stage1_diagonal  <= (diagonal < 11'd16) ? 11'd16 : diagonal;
  end

  // ==========================================================================
  // Stage 2: steps 10 to 7, reciprocal code
  // ==========================================================================

  // D = 2^e (1 + f/16) gives sh = e - 3 and mu = min(floor(512 / (16 + f)) - 16, 15)
  logic [2:0] shift;
  logic [3:0] fraction;
  logic [3:0] scale;

  always_comb begin
    if (stage1_diagonal[10]) begin
      shift    = 3'd7;
      fraction = stage1_diagonal[9:6];
    end else if (stage1_diagonal[9]) begin
      shift    = 3'd6;
      fraction = stage1_diagonal[8:5];
    end else if (stage1_diagonal[8]) begin
      shift    = 3'd5;
      fraction = stage1_diagonal[7:4];
    end else if (stage1_diagonal[7]) begin
      shift    = 3'd4;
      fraction = stage1_diagonal[6:3];
    end else if (stage1_diagonal[6]) begin
      shift    = 3'd3;
      fraction = stage1_diagonal[5:2];
    end else if (stage1_diagonal[5]) begin
      shift    = 3'd2;
      fraction = stage1_diagonal[4:1];
    end else begin
      shift    = 3'd1;
      fraction = stage1_diagonal[3:0];
    end
  end

  always_comb begin
    case (fraction)
      4'd0:    scale = 4'd15;
      4'd1:    scale = 4'd14;
      4'd2:    scale = 4'd12;
      4'd3:    scale = 4'd10;
      4'd4:    scale = 4'd9;
      4'd5:    scale = 4'd8;
      4'd6:    scale = 4'd7;
      4'd7:    scale = 4'd6;
      4'd8:    scale = 4'd5;
      4'd9:    scale = 4'd4;
      4'd10:   scale = 4'd3;
      4'd11:   scale = 4'd2;
      4'd12:   scale = 4'd2;
      4'd13:   scale = 4'd1;
      4'd14:   scale = 4'd1;
      default: scale = 4'd0;
    endcase
  end

  logic        stage2_saturated;
  logic [30:0] stage2_remainder;
  logic [7:0]  stage2_quotient;
  logic [23:0] stage2_divisor;
  logic [7:0]  stage2_weight;
  logic [3:0]  stage2_mu;
  logic [2:0]  stage2_sh;

  assign stage2_next = divide_steps({5'd0, stage1_remainder}, stage1_divisor, 10, 4);

  always_ff @(posedge gated_clk) begin
    stage2_saturated <= stage1_saturated;
    stage2_remainder <= stage2_next[30:0];
    stage2_quotient  <= {stage1_quotient, stage2_next[43:40]};
    stage2_divisor   <= stage1_divisor;
    stage2_weight    <= stage1_weight;
    stage2_mu        <= scale;
    stage2_sh        <= shift;
  end

  // ==========================================================================
  // Stage 3: steps 6 to 3
  // ==========================================================================

  logic        stage3_saturated;
  logic [26:0] stage3_remainder;
  logic [11:0] stage3_quotient;
  logic [23:0] stage3_divisor;
  logic [7:0]  stage3_weight;
  logic [3:0]  stage3_mu;
  logic [2:0]  stage3_sh;

  assign stage3_next = divide_steps({9'd0, stage2_remainder}, stage2_divisor, 6, 4);

  always_ff @(posedge gated_clk) begin
    stage3_saturated <= stage2_saturated;
    stage3_remainder <= stage3_next[26:0];
    stage3_quotient  <= {stage2_quotient, stage3_next[43:40]};
    stage3_divisor   <= stage2_divisor;
    stage3_weight    <= stage2_weight;
    stage3_mu        <= stage2_mu;
    stage3_sh        <= stage2_sh;
  end

  // ==========================================================================
  // Stage 4: steps 2 to 0
  // ==========================================================================

  logic        stage4_saturated;
  logic [14:0] stage4_quotient;
  logic [7:0]  stage4_weight;
  logic [3:0]  stage4_mu;
  logic [2:0]  stage4_sh;

  assign stage4_next = divide_steps({13'd0, stage3_remainder}, stage3_divisor, 2, 3);

  always_ff @(posedge gated_clk) begin
    stage4_saturated <= stage3_saturated;
    stage4_quotient  <= {stage3_quotient, stage4_next[42:40]};
    stage4_weight    <= stage3_weight;
    stage4_mu        <= stage3_mu;
    stage4_sh        <= stage3_sh;
  end

  // ==========================================================================
  // Stage 5: mean disparity times weight
  // ==========================================================================

  logic [14:0] mean;

  assign mean = stage4_saturated ? 15'h7fff : stage4_quotient;

  always_ff @(posedge gated_clk) begin
    result_b  <= 15'((23'(stage4_weight) * 23'(mean)) >> 8);
    result_w  <= stage4_weight;
    result_mu <= stage4_mu;
    result_sh <= stage4_sh;
  end

endmodule
