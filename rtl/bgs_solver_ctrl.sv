// ============================================================================
// bgs_solver_ctrl.sv : frame phases, slice commands and responses
// ============================================================================

module bgs_solver_ctrl #(
  parameter int N_SLICES = 8
) (
  input  logic                clk,
  input  logic                rst,

  // Frame control
  input  logic                frame_start,
  input  logic                matches_end,
  input  logic                splat_idle,
  input  logic [7:0]          iterations,
  output logic                splat_open,
  output logic                slice_start,
  input  logic                slice_done,
  output logic                frame_end,
  output logic [2:0]          stat_phase,

  // Slice commands and responses
  output logic                ctl_valid,
  output logic [2:0]          ctl_op,
  output logic [15:0]         ctl_alpha,
  output logic [15:0]         ctl_beta,
  input  logic [N_SLICES-1:0] res_valid,

  // Reduction
  output logic [N_SLICES-1:0] capture,
  output logic                responses_done,
  input  logic                sum_valid,
  input  logic signed [66:0]  sum,

  // Divider
  output logic                divide_start,
  output logic signed [66:0]  dividend,
  output logic signed [66:0]  divisor,
  input  logic                divide_done,
  input  logic [15:0]         quotient
);

  localparam logic [2:0] OP_CLEAR   = 3'd0;
  localparam logic [2:0] OP_PREPARE = 3'd1;
  localparam logic [2:0] OP_PASS_A  = 3'd2;
  localparam logic [2:0] OP_PASS_B  = 3'd3;
  localparam logic [2:0] OP_PASS_C  = 3'd4;

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_CLEAR   = 3'd1;
  localparam logic [2:0] PHASE_SPLAT   = 3'd2;
  localparam logic [2:0] PHASE_PREPARE = 3'd3;
  localparam logic [2:0] PHASE_ITERATE = 3'd4;
  localparam logic [2:0] PHASE_SLICE   = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SPLAT,
    PREPARE,
    PASS_A,
    PASS_B,
    PASS_C,
    SLICE
  } state_t;

  state_t state;

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic                outstanding;
  logic [N_SLICES-1:0] responded;
  logic                all_responded;

  assign capture       = {N_SLICES{outstanding}} & res_valid & ~responded;
  assign all_responded = outstanding && &(responded | res_valid);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic       issue;
  logic [2:0] issue_op;
  logic       ends_seen;
  logic [7:0] iteration;
  logic       last_iteration;

  assign last_iteration = iteration + 8'd1 == iterations;

  // Pass C and prepare need no scalar, so the next command leaves in the
  // cycle after the last response. Passes B and C wait for the divider.
  always_comb begin
    issue    = 1'b0;
    issue_op = OP_CLEAR;
    case (state)
      IDLE: begin
        issue    = frame_start;
        issue_op = OP_CLEAR;
      end
      SPLAT: begin
        issue    = ends_seen && splat_idle;
        issue_op = OP_PREPARE;
      end
      PREPARE: begin
        issue    = all_responded && iterations != 8'd0;
        issue_op = OP_PASS_A;
      end
      PASS_A: begin
        issue    = divide_done;
        issue_op = OP_PASS_B;
      end
      PASS_B: begin
        issue    = divide_done;
        issue_op = OP_PASS_C;
      end
      PASS_C: begin
        issue    = all_responded && !last_iteration;
        issue_op = OP_PASS_A;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      outstanding <= 1'b0;
      responded   <= '0;
      ends_seen   <= 1'b0;
      iteration   <= '0;
      ctl_valid   <= 1'b0;
      slice_start <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      ctl_valid   <= issue;
      slice_start <= 1'b0;
      frame_end   <= 1'b0;

      if (issue) begin
        outstanding <= 1'b1;
      end else if (all_responded) begin
        outstanding <= 1'b0;
      end
      if (all_responded) begin
        responded <= '0;
      end else begin
        responded <= responded | capture;
      end

      case (state)
        IDLE: begin
          ends_seen <= 1'b0;
          iteration <= '0;
          if (frame_start) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (all_responded) begin
            state <= SPLAT;
          end
        end
        SPLAT: begin
          if (matches_end) begin
            ends_seen <= 1'b1;
          end
          if (issue) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          if (all_responded) begin
            if (iterations == 8'd0) begin
              state       <= SLICE;
              slice_start <= 1'b1;
            end else begin
              state <= PASS_A;
            end
          end
        end
        PASS_A: begin
          if (issue) begin
            state <= PASS_B;
          end
        end
        PASS_B: begin
          if (issue) begin
            state <= PASS_C;
          end
        end
        PASS_C: begin
          if (all_responded) begin
            iteration <= iteration + 8'd1;
            if (last_iteration) begin
              state       <= SLICE;
              slice_start <= 1'b1;
            end else begin
              state <= PASS_A;
            end
          end
        end
        SLICE: begin
          if (slice_done) begin
            state     <= IDLE;
            frame_end <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ctl_op <= issue_op;
    end
  end

  // ==========================================================================
  // Reductions and step sizes
  // ==========================================================================

  // A sum arrives three cycles after its last response. The command that it
  // belongs to is noted then, because prepare is followed by pass A at once.
  typedef enum logic [1:0] {
    SUM_NONE,
    SUM_RHO,
    SUM_ALPHA,
    SUM_BETA
  } sum_kind_t;

  sum_kind_t          sum_kind;
  logic signed [66:0] rho;

  always_ff @(posedge clk) begin
    if (rst) begin
      responses_done <= 1'b0;
      sum_kind       <= SUM_NONE;
    end else begin
      responses_done <= all_responded;
      if (all_responded) begin
        case (state)
          PREPARE: sum_kind <= SUM_RHO;
          PASS_A:  sum_kind <= SUM_ALPHA;
          PASS_B:  sum_kind <= SUM_BETA;
          default: sum_kind <= SUM_NONE;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && (sum_kind == SUM_RHO || sum_kind == SUM_BETA)) begin
      rho <= sum;
    end
  end

  // alpha = div(rho, sigma) and beta = div(rho', rho)
  assign divide_start = sum_valid && (sum_kind == SUM_ALPHA || sum_kind == SUM_BETA);
  assign dividend     = sum_kind == SUM_ALPHA ? rho : sum;
  assign divisor      = sum_kind == SUM_ALPHA ? sum : rho;

  always_ff @(posedge clk) begin
    if (divide_done && state == PASS_A) begin
      ctl_alpha <= quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_done && state == PASS_B) begin
      ctl_beta <= quotient;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_phase <= PHASE_IDLE;
      splat_open <= 1'b0;
    end else begin
      case (state)
        CLEAR:   stat_phase <= PHASE_CLEAR;
        SPLAT:   stat_phase <= PHASE_SPLAT;
        PREPARE: stat_phase <= PHASE_PREPARE;
        PASS_A:  stat_phase <= PHASE_ITERATE;
        PASS_B:  stat_phase <= PHASE_ITERATE;
        PASS_C:  stat_phase <= PHASE_ITERATE;
        SLICE:   stat_phase <= PHASE_SLICE;
        default: stat_phase <= PHASE_IDLE;
      endcase
      splat_open <= state == SPLAT;
    end
  end

endmodule
