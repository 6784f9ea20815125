// ============================================================================
// bgs_slice_ctrl.sv : pass sequencing and traversal address generation
// ============================================================================
module bgs_slice_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        command_valid,
  input  logic [2:0]  command_op,
  input  logic        splat_idle,
  input  logic        write_done,
  output logic        mode_prepare,
  output logic        mode_a,
  output logic        mode_b,
  output logic        mode_c,
  output logic        pass_start,
  output logic        respond,
  output logic        issue_valid,
  output logic [2:0]  issue_rotation,
  output logic        issue_zl,
  output logic [4:0]  issue_enable,
  output logic [47:0] issue_address,
  output logic        issue_halo,
  output logic        clear_valid,
  output logic [7:0]  clear_address,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_address,
  output logic        operand_valid,
  output logic        operand_zl,
  output logic [3:0]  operand_edge
);

  localparam logic [2:0] OP_CLEAR   = 3'd0;
  localparam logic [2:0] OP_PREPARE = 3'd1;
  localparam logic [2:0] OP_PASS_A  = 3'd2;
  localparam logic [2:0] OP_PASS_B  = 3'd3;
  localparam logic [2:0] OP_PASS_C  = 3'd4;

  // ==========================================================================
  // Command acceptance
  // ==========================================================================

  // Prepare waits here until the slice's own splats have been written back
  logic        pending;
  logic [2:0]  pending_op;
  logic        request;
  logic [2:0]  request_op;
  logic        running;
  logic        start;

  assign request    = command_valid | pending;
  assign request_op = command_valid ? command_op : pending_op;
  assign start      = request & ~running & ((request_op != OP_PREPARE) | splat_idle);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (command_valid) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      pending_op <= command_op;
    end
  end

  // ==========================================================================
  // Modes
  // ==========================================================================

  logic [4:0] request_mode;
  logic [4:0] mode;
  logic       mode_clear;

  assign request_mode = {request_op == OP_PASS_C, request_op == OP_PASS_B, request_op == OP_PASS_A,
                         request_op == OP_PREPARE, request_op == OP_CLEAR};

  always_ff @(posedge clk) begin
    if (reset) begin
      mode       <= 5'd0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= start;
      if (start) begin
        mode <= request_mode;
      end
    end
  end

  assign mode_clear   = mode[0];
  assign mode_prepare = mode[1];
  assign mode_a       = mode[2];
  assign mode_b       = mode[3];
  assign mode_c       = mode[4];

  // ==========================================================================
  // Pass length and response
  // ==========================================================================

  // Cycles from the last read to the response, less one. Each command answers
  // no more than two cycles before its last write-back is issued, so a command
  // or column read sent in the cycle after the response never meets one. Pass
  // C writes back 6 cycles after its read, so it answers after 4, not 1.
  logic [3:0]  response_tail;
  logic [10:0] last_index;
  logic [10:0] count;
  logic        finishing;
  logic [3:0]  tail;

  always_comb begin
    case (1'b1)
      mode_clear:   response_tail = 4'd0;
      mode_prepare: response_tail = 4'd10;
      mode_a:       response_tail = 4'd6;
      mode_b:       response_tail = 4'd9;
      default:      response_tail = 4'd3;
    endcase
  end

  assign last_index = mode_clear ? 11'd255 : 11'd2047;
  assign respond    = finishing & (tail == response_tail);

  always_ff @(posedge clk) begin
    if (reset) begin
      running   <= 1'b0;
      finishing <= 1'b0;
      tail      <= 4'd0;
    end else if (start) begin
      running   <= 1'b1;
      finishing <= 1'b0;
      tail      <= 4'd0;
    end else if (running) begin
      if (count == last_index) begin
        running   <= 1'b0;
        finishing <= 1'b1;
      end
    end else if (finishing) begin
      tail <= tail + 4'd1;
      if (tail == response_tail) begin
        finishing <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Traversal
  // ==========================================================================

  // Row y starts at x0 = -2y mod 8, so bank(t) = (t/2 + 3 zl) mod 8
  logic        issuing;
  logic [10:0] index;
  logic        clearing;
  logic        stencil;
  logic        zl;
  logic [4:0]  y;
  logic [4:0]  x;
  logic [2:0]  bank;
  logic [1:0]  block_next;
  logic [1:0]  block_prev;
  logic [4:0]  y_next;
  logic [4:0]  y_prev;
  logic [3:0]  edge_ok;

  assign issuing    = start | running;
  assign index      = start ? 11'd0 : count;
  assign clearing   = start ? request_mode[0] : mode_clear;
  assign stencil    = start ? (request_mode[2] | request_mode[3]) : (mode_a | mode_b);
  assign zl         = index[0];
  assign y          = index[10:6];
  assign x          = index[5:1] + {2'b00, 2'd0 - y[1:0], 1'b0};
  assign bank       = index[3:1] + (zl ? 3'd3 : 3'd0);
  assign block_next = 2'((x + 5'd1) >> 3);
  assign block_prev = 2'((x - 5'd1) >> 3);
  assign y_next     = y + 5'd1;
  assign y_prev     = y - 5'd1;
  assign edge_ok    = {y != 5'd31, y != 5'd0, x != 5'd31, x != 5'd0};

  always_ff @(posedge clk) begin
    if (issuing) begin
      count <= index + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      issue_valid <= issuing & ~clearing;
      clear_valid <= issuing & clearing;
    end
  end

  // Lanes: centre, x+1, x-1, y+1, y-1, in-slice z; the centre is always read
  always_ff @(posedge clk) begin
    issue_rotation <= bank;
    issue_zl       <= zl;
    issue_halo     <= stencil & ~zl;
    issue_enable   <= stencil ? {1'b1, edge_ok[2], edge_ok[3], edge_ok[0], edge_ok[1]} : 5'd0;
    issue_address  <= {~zl, y,      x[4:3],
                        zl, y_prev, x[4:3],
                        zl, y_next, x[4:3],
                        zl, y,      block_prev,
                        zl, y,      block_next,
                        zl, y,      x[4:3]};
    clear_address  <= index[7:0];
  end

  // ==========================================================================
  // Operand stage tags
  // ==========================================================================

  logic [3:0]      issue_edge;
  logic [3:0]      tag_valid;
  logic [3:0]      tag_zl;
  logic [3:0][3:0] tag_edge;

  always_ff @(posedge clk) begin
    issue_edge <= edge_ok;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_zl   <= {tag_zl[2:0], issue_zl};
    tag_edge <= {tag_edge[2:0], issue_edge};
  end

  assign operand_valid = tag_valid[3];
  assign operand_zl    = tag_zl[3];
  assign operand_edge  = tag_edge[3];

  // ==========================================================================
  // Write-back position
  // ==========================================================================

  // Write-backs come in traversal order, so a second counter gives their place
  logic [10:0] write_count;
  logic        write_zl;
  logic [4:0]  write_y;

  always_ff @(posedge clk) begin
    if (start) begin
      write_count <= 11'd0;
    end else if (write_done) begin
      write_count <= write_count + 11'd1;
    end
  end

  assign write_zl      = write_count[0];
  assign write_y       = write_count[10:6];
  assign write_bank    = write_count[3:1] + (write_zl ? 3'd3 : 3'd0);
  assign write_address = {write_zl, write_y, 2'((write_count[5:1] + {2'b00, 2'd0 - write_y[1:0], 1'b0}) >> 3)};

endmodule
