// ============================================================================
// bgs_stream_fifo.sv : 16-entry asynchronous FIFO with Gray pointers
// ============================================================================

module bgs_stream_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             scan_en,

  // Write side
  input  logic             wr_clk,
  input  logic             wr_clear,
  input  logic             wr_hold,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic [4:0]       wr_level,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_clear,
  input  logic             rd_hold,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [4:0] wr_ptr;
  logic [4:0] wr_ptr_gray;
  logic [4:0] wr_ptr_next;
  logic [4:0] rd_ptr_gray_seen;
  logic [4:0] rd_ptr;
  logic [4:0] rd_ptr_gray;
  logic [4:0] rd_ptr_next;
  logic [4:0] wr_ptr_gray_seen;

  // Neither pointer moves while the other side's copy of it is held, which
  // is the first cycle of a clear, before the users have seen their reset.
  logic write;

  assign write       = wr_push && !wr_hold;
  assign wr_ptr_next = wr_ptr + {4'd0, write};

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr      <= '0;
      wr_ptr_gray <= '0;
    end else begin
      wr_ptr      <= wr_ptr_next;
      wr_ptr_gray <= to_gray(wr_ptr_next);
    end
  end

  bgs_sync #(
    .WIDTH (5)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .clear (wr_hold),
    .d     (rd_ptr_gray),
    .q     (rd_ptr_gray_seen)
  );

  // Entries in use as the write side sees them, never fewer than there are
  assign wr_level = wr_ptr - from_gray(rd_ptr_gray_seen);

  // Storage rows
  logic [WIDTH-1:0] rows [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] entry;

    bgs_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (write && wr_ptr[3:0] == row),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry <= wr_data;
    end

    assign rows[row] = entry;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign rd_ptr_next = rd_ptr + {4'd0, rd_pop && rd_valid};

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr      <= '0;
      rd_ptr_gray <= '0;
    end else begin
      rd_ptr      <= rd_ptr_next;
      rd_ptr_gray <= to_gray(rd_ptr_next);
    end
  end

  bgs_sync #(
    .WIDTH (5)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .clear (rd_hold),
    .d     (wr_ptr_gray),
    .q     (wr_ptr_gray_seen)
  );

  assign rd_valid = !rd_hold && rd_ptr_gray != wr_ptr_gray_seen;
  assign rd_data  = rows[rd_ptr[3:0]];

endmodule
