// ============================================================================
// bgs_slicer.sv : column ring, trilinear interpolation and depth packing
// ============================================================================

module bgs_slicer #(
  parameter int N_SLICES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Frame control and working configuration
  input  logic                   frame_start,
  input  logic                   start,
  output logic                   done,
  input  logic [9:0]             map_width,
  input  logic [9:0]             map_height,
  input  logic [15:0]            x_step,
  input  logic [15:0]            y_step,

  // Column reads
  output logic                   ctl_rd_valid,
  output logic [4:0]             ctl_rd_x,
  output logic [4:0]             ctl_rd_y,
  input  logic [N_SLICES-1:0]    res_valid,
  input  logic [N_SLICES*64-1:0] res_data,

  // Command responses
  input  logic [N_SLICES-1:0]    capture,
  output logic [N_SLICES*64-1:0] partials,

  // Guide and depth FIFOs
  input  logic                   guide_valid,
  input  logic [31:0]            guide_data,
  output logic                   guide_pop,
  input  logic [4:0]             depth_level,
  output logic                   depth_push,
  output logic [64:0]            depth_word
);

  localparam int BINS = 2 * N_SLICES;

  // The ring holds eight columns. A slice answers a column read within 8
  // cycles, and the request register, the ring write and the cycle in which
  // the freed slot is counted add 3, so a column is usable 11 cycles after
  // its slot frees. On a 64-pixel row the tightest case is the row end:
  // column 30 serves four pixels, and its slot takes column 6 of the next
  // row, which is needed 2 x 8 - 5 = 11 pixels later. Seven slots leave 9.
  localparam int RING = 8;

  // Interpolation stages, and the depth beats that the pixels in flight can
  // fill: up to three packed pixels, one in each stage and one at issue.
  localparam int STAGES      = 8;
  localparam int BEATS_AHEAD = (STAGES + 7) / 4;

  // i0 = min(g >> 16, 30) from the whole part of g
  function automatic logic [4:0] cell_index(logic [8:0] whole);
    return whole > 9'd30 ? 5'd30 : whole[4:0];
  endfunction

  // f = min((g >> 8) - 256 i0, 256) from g >> 8
  function automatic logic [8:0] weight(logic [16:0] position);
    return position[16:8] > 9'd30 ? 9'd256 : {1'b0, position[7:0]};
  endfunction

  // (a (256 - f) + b f) >>> 8 is (256 a + (b - a) f) >>> 8, with b - a formed
  // a stage earlier. The result lies between a and b.
  function automatic logic signed [15:0] blend(logic signed [15:0] a, logic signed [16:0] spread, logic [8:0] f);
    return 16'(((25'(a) <<< 8) + spread * $signed({1'b0, f})) >>> 8);
  endfunction

  // ==========================================================================
  // Frame set-up
  // ==========================================================================

  // The last column of every row is i0 of the last pixel plus one. The
  // product (W - 1) x step is formed bit-serially after the frame starts,
  // long before slicing.
  logic        set_up;
  logic [8:0]  multiplier;
  logic [24:0] multiplicand;
  logic [24:0] row_span;
  logic [4:0]  last_column;

  always_ff @(posedge clk) begin
    set_up <= frame_start;
  end

  always_ff @(posedge clk) begin
    if (set_up) begin
      multiplier   <= 9'(map_width - 10'd1);
      multiplicand <= {9'd0, x_step};
      row_span     <= '0;
    end else if (multiplier != 9'd0) begin
      multiplier   <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
      if (multiplier[0]) begin
        row_span <= row_span + multiplicand;
      end
    end
  end

  assign last_column = cell_index(row_span[24:16]) + 5'd1;

  logic slicing;

  always_ff @(posedge clk) begin
    if (rst) begin
      slicing <= 1'b0;
    end else if (start) begin
      slicing <= 1'b1;
    end else if (done) begin
      slicing <= 1'b0;
    end
  end

  // ==========================================================================
  // Column requests
  // ==========================================================================

  logic        fetch_active;
  logic [4:0]  fetch_column;
  logic [9:0]  fetch_row;
  logic [24:0] fetch_y;
  logic [3:0]  occupancy;
  logic        fetch;
  logic [1:0]  freed;

  assign fetch = fetch_active && occupancy < 4'(RING);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      occupancy    <= '0;
      ctl_rd_valid <= 1'b0;
    end else begin
      if (start) begin
        fetch_active <= 1'b1;
        occupancy    <= '0;
      end else begin
        if (fetch && fetch_column == last_column && fetch_row == map_height - 10'd1) begin
          fetch_active <= 1'b0;
        end
        occupancy <= occupancy + {3'd0, fetch} - {2'd0, freed};
      end
      ctl_rd_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_column <= '0;
      fetch_row    <= '0;
      fetch_y      <= '0;
    end else if (fetch) begin
      if (fetch_column == last_column) begin
        fetch_column <= '0;
        fetch_row    <= fetch_row + 10'd1;
        fetch_y      <= fetch_y + {9'd0, y_step};
      end else begin
        fetch_column <= fetch_column + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      ctl_rd_x <= fetch_column;
      ctl_rd_y <= cell_index(fetch_y[24:16]);
    end
  end

  // ==========================================================================
  // Column ring
  // ==========================================================================

  // Reads return in order with one latency for every slice, so slice 0
  // paces the write slot for all of them.
  logic [2:0] write_slot;
  logic [3:0] arrived;

  always_ff @(posedge clk) begin
    if (start) begin
      write_slot <= '0;
      arrived    <= '0;
    end else if (slicing && res_valid[0]) begin
      write_slot <= write_slot + 3'd1;
      arrived    <= arrived + 4'd1;
    end
  end

  // Slot 0 also holds the partial sums of a command, because responses and
  // column data never meet.
  logic [63:0] ring [RING][N_SLICES];

  for (genvar s = 0; s < RING; s++) begin : g_slot
    for (genvar k = 0; k < N_SLICES; k++) begin : g_part
      logic        part_clk;
      logic        part_load;
      logic [63:0] part;

      if (s == 0) begin : g_shared
        assign part_load = (slicing && res_valid[k] && write_slot == 3'd0) || capture[k];
      end else begin : g_column
        assign part_load = slicing && res_valid[k] && write_slot == 3'(s);
      end

      bgs_clock_gate u_gate (
        .clk       (clk),
        .enable    (part_load),
        .scan_en   (scan_en),
        .gated_clk (part_clk)
      );

      always_ff @(posedge part_clk) begin
        part <= res_data[64*k +: 64];
      end

      assign ring[s][k] = part;
    end
  end

  for (genvar k = 0; k < N_SLICES; k++) begin : g_partial
    assign partials[64*k +: 64] = ring[0][k];
  end

  // ==========================================================================
  // Pixel issue
  // ==========================================================================

  logic        pixel_active;
  logic [9:0]  pixel_x;
  logic [9:0]  pixel_y;
  logic [24:8] grid_x;
  logic [24:0] grid_x_ahead;
  logic [24:0] grid_y;
  logic [3:0]  base;
  logic        beat_held;
  logic [31:0] beat;
  logic        row_end;
  logic        frame_last;
  logic        present;
  logic        room;
  logic        issue;
  logic        beat_used;
  logic [3:0]  available;

  assign row_end    = pixel_x == map_width - 10'd1;
  assign frame_last = row_end && pixel_y == map_height - 10'd1;
  assign available  = arrived - base;
  assign present    = available > 4'd1;

  assign room  = depth_level <= 5'(16 - BEATS_AHEAD);
  assign issue = pixel_active && beat_held && present && room;

  assign beat_used = issue && pixel_x[1:0] == 2'd3;
  assign guide_pop = pixel_active && guide_valid && (!beat_held || beat_used) && !(issue && frame_last);

  // A pixel frees the west column of its cell when the next pixel moves on
  // to the next cell, and both columns at the end of its row.
  always_comb begin
    freed = 2'd0;
    if (issue) begin
      if (row_end) begin
        freed = 2'd2;
      end else if (cell_index(grid_x_ahead[24:16]) != cell_index(grid_x[24:16])) begin
        freed = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_active <= 1'b0;
      beat_held    <= 1'b0;
    end else begin
      if (start) begin
        pixel_active <= 1'b1;
      end else if (issue && frame_last) begin
        pixel_active <= 1'b0;
      end
      if (guide_pop) begin
        beat_held <= 1'b1;
      end else if (beat_used) begin
        beat_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (guide_pop) begin
      beat <= guide_data;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pixel_x      <= '0;
      pixel_y      <= '0;
      grid_x       <= '0;
      grid_x_ahead <= {9'd0, x_step};
      grid_y       <= '0;
      base         <= '0;
    end else if (issue) begin
      base <= base + {2'd0, freed};
      if (row_end) begin
        pixel_x      <= '0;
        pixel_y      <= pixel_y + 10'd1;
        grid_x       <= '0;
        grid_x_ahead <= {9'd0, x_step};
        grid_y       <= grid_y + {9'd0, y_step};
      end else begin
        pixel_x      <= pixel_x + 10'd1;
        grid_x       <= grid_x_ahead[24:8];
        grid_x_ahead <= grid_x_ahead + {9'd0, x_step};
      end
    end
  end

  // Luma bin pair. k0 and k0 + 1 are one even and one odd bin, so each is an
  // eight-way choice among the slices.
  logic [7:0]          luma;
  logic [11:0]         grid_z;
  logic [3:0]          bin_raw;
  logic [3:0]          bin;
  logic [8:0]          z_weight;
  logic [3:0]          even_bin_slice;
  logic [N_SLICES-1:0] even_select;
  logic [N_SLICES-1:0] odd_select;
  logic [RING-1:0]     west_select;
  logic [RING-1:0]     east_select;

  assign luma     = beat[8*pixel_x[1:0] +: 8];
  assign grid_z   = 12'(luma * BINS);
  assign bin_raw  = grid_z[11:8];
  assign bin      = bin_raw > 4'(BINS - 2) ? 4'(BINS - 2) : bin_raw;
  assign z_weight = bin_raw > 4'(BINS - 2) ? 9'd256 : {1'b0, grid_z[7:0]};

  assign even_bin_slice = (bin + 4'd1) >> 1;

  always_comb begin
    even_select = '0;
    odd_select  = '0;
    for (int k = 0; k < N_SLICES; k++) begin
      even_select[k] = even_bin_slice == 4'(k);
      odd_select[k]  = bin[3:1] == 3'(k);
    end
    west_select = '0;
    east_select = '0;
    for (int s = 0; s < RING; s++) begin
      west_select[s] = base[2:0] == 3'(s);
      east_select[s] = base[2:0] + 3'd1 == 3'(s);
    end
  end

  // ==========================================================================
  // Interpolation pipeline
  // ==========================================================================

  // The data registers run freely while slicing and a valid bit follows each
  // pixel, so stalls at the issue stage only leave bubbles.
  logic pipe_clk;

  bgs_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (slicing),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  logic [STAGES-1:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], issue};
    end
  end

  // Stage 1: bins and columns
  logic [RING-1:0]     select_west;
  logic [RING-1:0]     select_east;
  logic [N_SLICES-1:0] select_even;
  logic [N_SLICES-1:0] select_odd;
  logic                odd_first;
  logic [8:0]          weight_z1;
  logic [8:0]          weight_x1;
  logic [8:0]          weight_y1;
  logic                last1;

  always_ff @(posedge pipe_clk) begin
    select_west <= west_select;
    select_east <= east_select;
    select_even <= even_select;
    select_odd  <= odd_select;
    odd_first   <= bin[0];
    weight_z1   <= z_weight;
    weight_x1   <= weight(grid_x);
    weight_y1   <= weight(grid_y[24:8]);
    last1       <= frame_last;
  end

  // Each slot is narrowed to its four values of the bin pair first, then the
  // west and east slots are chosen. Index: row j0 even, j0 odd, j0 + 1 even,
  // j0 + 1 odd.
  logic [15:0] slot_values [RING][4];
  logic [15:0] west_values [4];
  logic [15:0] east_values [4];

  always_comb begin
    for (int s = 0; s < RING; s++) begin
      for (int v = 0; v < 4; v++) begin
        slot_values[s][v] = '0;
      end
      for (int k = 0; k < N_SLICES; k++) begin
        slot_values[s][0] = slot_values[s][0] | (ring[s][k][15:0]  & {16{select_even[k]}});
        slot_values[s][1] = slot_values[s][1] | (ring[s][k][31:16] & {16{select_odd[k]}});
        slot_values[s][2] = slot_values[s][2] | (ring[s][k][47:32] & {16{select_even[k]}});
        slot_values[s][3] = slot_values[s][3] | (ring[s][k][63:48] & {16{select_odd[k]}});
      end
    end
    for (int v = 0; v < 4; v++) begin
      west_values[v] = '0;
      east_values[v] = '0;
      for (int s = 0; s < RING; s++) begin
        west_values[v] = west_values[v] | (slot_values[s][v] & {16{select_west[s]}});
        east_values[v] = east_values[v] | (slot_values[s][v] & {16{select_east[s]}});
      end
    end
  end

  // Stage 2: bin pair of each corner. Corner index: west j0, west j0 + 1,
  // east j0, east j0 + 1.
  logic signed [15:0] below_2 [4];
  logic signed [15:0] above_2 [4];
  logic [8:0]         weight_z2;
  logic [8:0]         weight_x2;
  logic [8:0]         weight_y2;
  logic               last2;

  always_ff @(posedge pipe_clk) begin
    below_2[0] <= odd_first ? west_values[1] : west_values[0];
    above_2[0] <= odd_first ? west_values[0] : west_values[1];
    below_2[1] <= odd_first ? west_values[3] : west_values[2];
    above_2[1] <= odd_first ? west_values[2] : west_values[3];
    below_2[2] <= odd_first ? east_values[1] : east_values[0];
    above_2[2] <= odd_first ? east_values[0] : east_values[1];
    below_2[3] <= odd_first ? east_values[3] : east_values[2];
    above_2[3] <= odd_first ? east_values[2] : east_values[3];
    weight_z2  <= weight_z1;
    weight_x2  <= weight_x1;
    weight_y2  <= weight_y1;
    last2      <= last1;
  end

  // Stage 3: z spreads
  logic signed [15:0] below_3 [4];
  logic signed [16:0] z_spread [4];
  logic [8:0]         weight_z3;
  logic [8:0]         weight_x3;
  logic [8:0]         weight_y3;
  logic               last3;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 4; c++) begin
      below_3[c]  <= below_2[c];
      z_spread[c] <= 17'(above_2[c]) - 17'(below_2[c]);
    end
    weight_z3 <= weight_z2;
    weight_x3 <= weight_x2;
    weight_y3 <= weight_y2;
    last3     <= last2;
  end

  // Stage 4: z
  logic signed [15:0] corner [4];
  logic [8:0]         weight_x4;
  logic [8:0]         weight_y4;
  logic               last4;

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < 4; c++) begin
      corner[c] <= blend(below_3[c], z_spread[c], weight_z3);
    end
    weight_x4 <= weight_x3;
    weight_y4 <= weight_y3;
    last4     <= last3;
  end

  // Stage 5: west to east spreads
  logic signed [15:0] west_5 [2];
  logic signed [16:0] x_spread [2];
  logic [8:0]         weight_x5;
  logic [8:0]         weight_y5;
  logic               last5;

  always_ff @(posedge pipe_clk) begin
    for (int j = 0; j < 2; j++) begin
      west_5[j]   <= corner[j];
      x_spread[j] <= 17'(corner[j + 2]) - 17'(corner[j]);
    end
    weight_x5 <= weight_x4;
    weight_y5 <= weight_y4;
    last5     <= last4;
  end

  // Stage 6: x, giving the edges at rows j0 and j0 + 1
  logic signed [15:0] edge_value [2];
  logic [8:0]         weight_y6;
  logic               last6;

  always_ff @(posedge pipe_clk) begin
    for (int j = 0; j < 2; j++) begin
      edge_value[j] <= blend(west_5[j], x_spread[j], weight_x5);
    end
    weight_y6 <= weight_y5;
    last6     <= last5;
  end

  // Stage 7: spread between the edges
  logic signed [15:0] north_7;
  logic signed [16:0] y_spread;
  logic [8:0]         weight_y7;
  logic               last7;

  always_ff @(posedge pipe_clk) begin
    north_7   <= edge_value[0];
    y_spread  <= 17'(edge_value[1]) - 17'(edge_value[0]);
    weight_y7 <= weight_y6;
    last7     <= last6;
  end

  // Stage 8: y, and the depth, never negative
  logic signed [15:0] value;
  logic [15:0]        depth;
  logic               last8;

  assign value = blend(north_7, y_spread, weight_y7);

  always_ff @(posedge pipe_clk) begin
    depth <= value[15] ? 16'd0 : value;
    last8 <= last7;
  end

  // ==========================================================================
  // Depth packing
  // ==========================================================================

  logic [1:0]  pack_count;
  logic [47:0] pack;

  assign depth_push = valid[STAGES-1] && pack_count == 2'd3;
  assign depth_word = {last8, depth, pack};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pack_count <= '0;
    end else if (valid[STAGES-1]) begin
      pack_count <= pack_count + 2'd1;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (valid[STAGES-1] && pack_count != 2'd3) begin
      pack <= {depth, pack[47:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= depth_push && last8;
    end
  end

endmodule
