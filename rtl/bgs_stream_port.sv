// ============================================================================
// bgs_stream_port.sv : stream-side ports, packet tracker and FIFO clear
// ============================================================================

module bgs_stream_port (
  input  logic        clk_stream,
  input  logic        rst_stream_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  // Match and guide inputs
  input  logic        s_match_tvalid,
  output logic        s_match_tready,
  input  logic        s_match_tlast,
  input  logic        s_guide_tvalid,
  output logic        s_guide_tready,
  input  logic        s_guide_tlast,
  output logic        match_push,
  input  logic [4:0]  match_level,
  output logic        guide_push,
  input  logic [4:0]  guide_level,

  // Depth output
  output logic        m_depth_tvalid,
  input  logic        m_depth_tready,
  output logic [63:0] m_depth_tdata,
  output logic        m_depth_tlast,
  output logic        m_depth_tuser,
  input  logic        depth_valid,
  input  logic [64:0] depth_word,
  output logic        depth_pop,

  // Clear handshake with the core side
  input  logic        clear_request,
  output logic        clear_ack,
  output logic        clear_needed,
  output logic        stream_rst_n
);

  // ==========================================================================
  // Resets and clear handshake
  // ==========================================================================

  logic core_rst_n;
  logic request;
  logic local_reset;
  logic block_next;
  logic blocked;

  bgs_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_stream_reset (
    .clk       (clk_stream),
    .rst_in_n  (rst_stream_n),
    .test_mode (test_mode),
    .rst_out_n (stream_rst_n)
  );

  // The core reset closes the inputs at a stream edge, so the fabric and the
  // FIFO write enables agree on every beat.
  bgs_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset (
    .clk       (clk_stream),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  bgs_sync u_request_sync (
    .clk   (clk_stream),
    .clear (1'b0),
    .d     (clear_request),
    .q     (request)
  );

  assign local_reset = !stream_rst_n || !core_rst_n;
  assign block_next  = local_reset || clear_needed || request;

  // A reset on this side asks the core for a clear and holds the ports shut
  // until one has been done. The stream pointers move only once the core
  // side has stopped sampling them.
  always_ff @(posedge clk_stream) begin
    clear_needed <= local_reset || (clear_needed && !clear_ack);
    blocked      <= block_next;
    clear_ack    <= request && blocked;
  end

  // ==========================================================================
  // Input ports
  // ==========================================================================

  logic match_ready;
  logic guide_ready;
  logic match_take;
  logic guide_take;
  logic match_drop;
  logic guide_drop;

  always_ff @(posedge clk_stream) begin
    if (!stream_rst_n) begin
      match_ready <= 1'b0;
      guide_ready <= 1'b0;
    end else begin
      match_ready <= !block_next && {1'b0, match_level} + {5'd0, match_push} < 6'd16;
      guide_ready <= !block_next && {1'b0, guide_level} + {5'd0, guide_push} < 6'd16;
    end
  end

  assign s_match_tready = match_ready && stream_rst_n;
  assign s_guide_tready = guide_ready && stream_rst_n;

  assign match_take = s_match_tvalid && s_match_tready;
  assign guide_take = s_guide_tvalid && s_guide_tready;
  assign match_push = match_take && !match_drop;
  assign guide_push = guide_take && !guide_drop;

  // ==========================================================================
  // Packet tracker
  // ==========================================================================

  // Packet numbers count modulo 64. Unread match beats (FIFO and decoder)
  // let the match input lead by at most 18 packets, and a guide packet is
  // longer than its FIFO, so the guide leads by at most one.
  logic [5:0] match_begun;
  logic [5:0] guide_begun;
  logic       match_open;
  logic       guide_open;
  logic [5:0] match_ended;
  logic [5:0] guide_ended;
  logic       match_behind;
  logic [5:0] latest;
  logic [5:0] target;
  logic       match_discard;
  logic       guide_discard;

  always_ff @(posedge clk_stream) begin
    if (!stream_rst_n) begin
      match_begun <= '0;
      match_open  <= 1'b0;
    end else if (match_take) begin
      match_begun <= match_begun + {5'd0, !match_open};
      match_open  <= !s_match_tlast;
    end
  end

  always_ff @(posedge clk_stream) begin
    if (!stream_rst_n) begin
      guide_begun <= '0;
      guide_open  <= 1'b0;
    end else if (guide_take) begin
      guide_begun <= guide_begun + {5'd0, !guide_open};
      guide_open  <= !s_guide_tlast;
    end
  end

  assign match_ended = match_begun - {5'd0, match_open};
  assign guide_ended = guide_begun - {5'd0, guide_open};

  assign match_behind = 6'(match_begun - guide_begun) >= 6'd32;
  assign latest       = match_behind ? guide_begun : match_begun;

  // Resynchronization after a clear. Both inputs are shut while the packet
  // numbers are read, and each then discards through the end of the latest
  // packet begun on either input.
  always_ff @(posedge clk_stream) begin
    if (!stream_rst_n) begin
      target        <= '0;
      match_discard <= 1'b0;
      guide_discard <= 1'b0;
    end else if (clear_ack) begin
      target        <= latest;
      match_discard <= 1'b1;
      guide_discard <= 1'b1;
    end else begin
      if (match_ended == target) begin
        match_discard <= 1'b0;
      end
      if (guide_ended == target) begin
        guide_discard <= 1'b0;
      end
    end
  end

  assign match_drop = match_discard && match_ended != target;
  assign guide_drop = guide_discard && guide_ended != target;

  // ==========================================================================
  // Depth port
  // ==========================================================================

  logic depth_held;
  logic depth_free;
  logic depth_open;
  logic abort_pending;

  assign depth_free = !depth_held || m_depth_tready;
  assign depth_pop  = depth_free && !abort_pending && !blocked && depth_valid;

  // A beat on the port stays until taken, also through a core reset. A packet
  // cut by the reset is then closed with one flagged beat of zero data.
  always_ff @(posedge clk_stream) begin
    if (!stream_rst_n) begin
      depth_held    <= 1'b0;
      depth_open    <= 1'b0;
      abort_pending <= 1'b0;
      m_depth_tlast <= 1'b0;
      m_depth_tuser <= 1'b0;
    end else begin
      if (clear_ack && depth_open) begin
        abort_pending <= 1'b1;
      end
      if (depth_free) begin
        if (abort_pending) begin
          depth_held    <= 1'b1;
          depth_open    <= 1'b0;
          abort_pending <= 1'b0;
          m_depth_tlast <= 1'b1;
          m_depth_tuser <= 1'b1;
        end else if (depth_pop) begin
          depth_held    <= 1'b1;
          depth_open    <= !depth_word[64];
          m_depth_tlast <= depth_word[64];
          m_depth_tuser <= 1'b0;
        end else begin
          depth_held    <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_stream) begin
    if (depth_free && abort_pending) begin
      m_depth_tdata <= '0;
    end else if (depth_pop) begin
      m_depth_tdata <= depth_word[63:0];
    end
  end

  assign m_depth_tvalid = depth_held && stream_rst_n;

endmodule
