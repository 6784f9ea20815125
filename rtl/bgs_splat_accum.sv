// ============================================================================
// bgs_splat_accum.sv : splat buffer and read-modify-write of vertex sums
// ============================================================================
module bgs_splat_accum (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        splat_valid,
  input  logic [4:0]  splat_x,
  input  logic [4:0]  splat_y,
  input  logic        splat_zl,
  input  logic [7:0]  splat_conf,
  input  logic [22:0] splat_cd,
  output logic        splat_ready,
  output logic        read_valid,
  output logic [2:0]  read_bank,
  output logic [7:0]  read_address,
  input  logic [63:0] vertex,
  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        idle
);

  localparam int DEPTH = 4;

  // Entry: bank [41:39], address [38:31], confidence [30:23], c * d [22:0]
  typedef logic [41:0] entry_t;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  logic       ready_seen;
  logic       accept;
  logic       pop;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fill;
  logic [2:0] fill_next;
  entry_t     incoming;
  entry_t     buffer [DEPTH];
  entry_t     head;

  // The top may present a splat only while splat_ready is high, so the
  // captured valid counts only if ready was high in the cycle it was sampled.
  assign accept    = splat_valid & ready_seen;
  assign fill_next = fill + 3'(accept) - 3'(pop);
  assign incoming  = {splat_x[2:0] + {splat_y[1:0], 1'b0} + (splat_zl ? 3'd3 : 3'd0),
                      splat_zl, splat_y, splat_x[4:3], splat_conf, splat_cd};
  assign head      = buffer[read_pointer];

  // Ready assumes a splat arrives whenever it was high, so the buffer never overflows
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen    <= 1'b0;
      splat_ready   <= 1'b0;
      fill          <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      ready_seen    <= splat_ready;
      splat_ready   <= (fill_next + 3'(splat_ready)) < 3'(DEPTH);
      fill          <= fill_next;
      write_pointer <= write_pointer + 2'(accept);
      read_pointer  <= read_pointer + 2'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    bgs_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept & (write_pointer == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign buffer[i] = stored;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The splat in the accumulate stage writes back in the next cycle, so a
  // head splat on the same bank waits for a cycle.
  logic        pipe_valid [5];
  entry_t      pipe_entry [5];
  logic        conflict;
  logic        active;
  logic        gated_clk;

  assign conflict = pipe_valid[4] & (pipe_entry[4][41:39] == head[41:39]);
  assign pop      = (fill != 3'd0) & ~conflict;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 5; i++) begin
        pipe_valid[i] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= pop;
      for (int i = 1; i < 5; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
      end
    end
  end

  assign read_valid   = pipe_valid[0];
  assign read_bank    = pipe_entry[0][41:39];
  assign read_address = pipe_entry[0][38:31];

  // ==========================================================================
  // Accumulate with forwarding
  // ==========================================================================

  // Results of the four previous issue slots have not reached the bank when
  // this splat read it, so the newest matching one replaces the read word.
  logic        recent_valid [4];
  logic [10:0] recent_tag [4];
  logic [63:0] recent_word [4];
  logic [10:0] tag;
  logic [63:0] base;
  logic [24:0] count_sum;
  logic [39:0] weighted_sum;
  logic [63:0] result;

  assign tag = pipe_entry[4][41:31];

  always_comb begin
    base = vertex;
    for (int i = 3; i >= 0; i--) begin
      if (recent_valid[i] & (recent_tag[i] == tag)) begin
        base = recent_word[i];
      end
    end
  end

  // A splat that would overflow sc leaves the vertex unchanged
  assign count_sum    = {1'b0, base[23:0]} + {17'd0, pipe_entry[4][30:23]};
  assign weighted_sum = base[63:24] + {17'd0, pipe_entry[4][22:0]};
  assign result       = count_sum[24] ? base : {weighted_sum, count_sum[23:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 4; i++) begin
        recent_valid[i] <= 1'b0;
      end
    end else begin
      recent_valid[0] <= pipe_valid[4];
      for (int i = 1; i < 4; i++) begin
        recent_valid[i] <= recent_valid[i-1];
      end
    end
  end

  // Data registers run only while a splat is in flight
  assign active = pop | pipe_valid[0] | pipe_valid[1] | pipe_valid[2] | pipe_valid[3] | pipe_valid[4]
                | recent_valid[0] | recent_valid[1] | recent_valid[2];

  bgs_clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    pipe_entry[0] <= head;
    for (int i = 1; i < 5; i++) begin
      pipe_entry[i] <= pipe_entry[i-1];
    end
    recent_tag[0]  <= tag;
    recent_word[0] <= result;
    for (int i = 1; i < 4; i++) begin
      recent_tag[i]  <= recent_tag[i-1];
      recent_word[i] <= recent_word[i-1];
    end
  end

  // ==========================================================================
  // Write-back and drain
  // ==========================================================================

  assign write_valid   = recent_valid[0];
  assign write_bank    = recent_tag[0][10:8];
  assign write_address = recent_tag[0][7:0];
  assign write_data    = recent_word[0];
  assign idle          = ~accept & (fill == 3'd0) & ~active;

endmodule
