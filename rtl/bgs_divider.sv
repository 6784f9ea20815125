// ============================================================================
// bgs_divider.sv : saturating Q4.12 step-size divider, radix 4
// ============================================================================

module bgs_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [66:0] dividend,
  input  logic signed [66:0] divisor,
  output logic               done,
  output logic [15:0]        quotient
);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       busy;
  logic [2:0] step;
  logic       work_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 3'd7;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= step != 3'd7;
        step <= step + 3'd1;
      end
    end
  end

  bgs_clock_gate u_gate (
    .clk       (clk),
    .enable    (start || busy),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  // ==========================================================================
  // Operands
  // ==========================================================================

  // With both operands positive and n < 16 d, floor(4096 n / d) has 16 bits.
  // The first remainder is n >> 4, and the four bits below it are brought
  // down by the first two radix-4 steps.
  logic        zero_case;
  logic        overflow_case;
  logic [65:0] divisor_q;
  logic [67:0] divisor_triple;
  logic [65:0] remainder;
  logic [3:0]  low_bits;
  logic [15:0] digits;
  logic        zero_in;
  logic        overflow_in;

  assign zero_in     = dividend[66] || dividend == '0 || divisor[66] || divisor == '0;
  assign overflow_in = {4'd0, dividend[65:0]} >= {divisor[65:0], 4'd0};

  // ==========================================================================
  // Radix-4 steps
  // ==========================================================================

  logic [67:0] partial;
  logic [68:0] minus_one;
  logic [68:0] minus_two;
  logic [68:0] minus_three;
  logic [1:0]  digit;
  logic [65:0] remainder_next;

  assign partial     = {remainder, low_bits[3:2]};
  assign minus_one   = {1'b0, partial} - {3'd0, divisor_q};
  assign minus_two   = {1'b0, partial} - {2'd0, divisor_q, 1'b0};
  assign minus_three = {1'b0, partial} - {1'b0, divisor_triple};

  // The difference that is kept lies below the divisor, so its top three
  // bits are clear. A larger one belongs to a digit that is not the largest.
  always_comb begin
    if (minus_three[68:66] == 3'd0) begin
      digit          = 2'd3;
      remainder_next = minus_three[65:0];
    end else if (minus_two[68:66] == 3'd0) begin
      digit          = 2'd2;
      remainder_next = minus_two[65:0];
    end else if (minus_one[68:66] == 3'd0) begin
      digit          = 2'd1;
      remainder_next = minus_one[65:0];
    end else begin
      digit          = 2'd0;
      remainder_next = partial[65:0];
    end
  end

  always_ff @(posedge work_clk) begin
    if (start) begin
      zero_case      <= zero_in;
      overflow_case  <= overflow_in;
      divisor_q      <= divisor[65:0];
      divisor_triple <= {2'd0, divisor[65:0]} + {1'b0, divisor[65:0], 1'b0};
      remainder      <= {4'd0, dividend[65:4]};
      low_bits       <= dividend[3:0];
    end else begin
      remainder      <= remainder_next;
      low_bits       <= {low_bits[1:0], 2'd0};
      digits         <= {digits[13:0], digit};
    end
  end

  assign quotient = zero_case ? 16'd0 : overflow_case ? 16'hffff : digits;

endmodule
