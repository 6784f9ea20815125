// ============================================================================
// bgs_reset_ctrl.sv : core-side resets and FIFO clear sequence
// ============================================================================

module bgs_reset_ctrl (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,

  // Stream side
  input  logic stream_rst_n,
  input  logic clear_needed,
  input  logic clear_ack,
  output logic clear_request,

  // Core side
  output logic config_rst,
  output logic engine_rst,
  output logic fifo_hold,
  output logic fifo_clear
);

  typedef enum logic [1:0] {
    RUN,
    REQUEST,
    CLEAR,
    RELEASE
  } state_t;

  logic   core_rst_n;
  logic   stream_seen_n;
  logic   needed_seen;
  logic   ack_seen;
  logic   trigger;
  state_t state;
  state_t state_next;

  // ==========================================================================
  // Reset views
  // ==========================================================================

  bgs_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The stream reset asserts here at a core edge, so every core register
  // takes it at the same edge and the kept configuration stays whole.
  bgs_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_stream_reset (
    .clk       (clk_core),
    .rst_in_n  (stream_rst_n),
    .test_mode (test_mode),
    .rst_out_n (stream_seen_n)
  );

  bgs_sync #(
    .WIDTH (2)
  ) u_handshake_sync (
    .clk   (clk_core),
    .clear (1'b0),
    .d     ({clear_needed, clear_ack}),
    .q     ({needed_seen, ack_seen})
  );

  assign trigger    = !core_rst_n || !stream_seen_n || needed_seen;
  assign config_rst = !core_rst_n;

  // ==========================================================================
  // Clear sequence
  // ==========================================================================

  // The core pointers are cleared only after the stream side acknowledges,
  // because only then does it hold its copies of them at zero.
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (trigger) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_seen) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (!trigger) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!ack_seen) begin
          state_next = trigger ? REQUEST : RUN;
        end
      end
      default: begin
        state_next = REQUEST;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      state         <= REQUEST;
      clear_request <= 1'b1;
      engine_rst    <= 1'b1;
    end else begin
      state         <= state_next;
      clear_request <= state_next == REQUEST || state_next == CLEAR;
      engine_rst    <= state_next != RUN;
    end
  end

  assign fifo_hold  = clear_request;
  assign fifo_clear = state == CLEAR;

endmodule
