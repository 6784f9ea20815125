// ============================================================================
// bgs_splat_dist.sv : vertex, owning slice and splat bus of each match
// ============================================================================

module bgs_splat_dist #(
  parameter int N_SLICES = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Working configuration
  input  logic [15:0]         x_step,
  input  logic [15:0]         y_step,

  // Matches from the decoder
  input  logic                match_valid,
  output logic                match_ready,
  input  logic [8:0]          match_x,
  input  logic [8:0]          match_y,
  input  logic [7:0]          match_luma,
  input  logic [14:0]         match_disparity,
  input  logic [7:0]          match_confidence,

  // Splat bus
  output logic [N_SLICES-1:0] splat_valid,
  input  logic [N_SLICES-1:0] splat_ready,
  output logic [4:0]          splat_x,
  output logic [4:0]          splat_y,
  output logic                splat_zl,
  output logic [7:0]          splat_conf,
  output logic [22:0]         splat_cd,
  output logic                idle
);

  localparam int BINS = 2 * N_SLICES;

  // ==========================================================================
  // Input and products
  // ==========================================================================

  // Both stages stall only while the skid register is full, which is known a
  // cycle ahead, so the slice ready never reaches these enables.
  logic        advance;
  logic        input_valid;
  logic [8:0]  input_x;
  logic [8:0]  input_y;
  logic [7:0]  input_luma;
  logic [14:0] input_disparity;
  logic [7:0]  input_conf;
  logic        product_valid;
  logic [24:0] grid_x;
  logic [24:0] grid_y;
  logic [4:0]  grid_z;
  logic [7:0]  product_conf;
  logic [22:0] product_cd;
  logic        input_clk;
  logic        product_clk;

  assign match_ready = advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid   <= 1'b0;
      product_valid <= 1'b0;
    end else if (advance) begin
      input_valid   <= match_valid;
      product_valid <= input_valid;
    end
  end

  bgs_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (advance && match_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_x         <= match_x;
    input_y         <= match_y;
    input_luma      <= match_luma;
    input_disparity <= match_disparity;
    input_conf      <= match_confidence;
  end

  bgs_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (advance && input_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    grid_x       <= input_x * x_step;
    grid_y       <= input_y * y_step;
    grid_z       <= 5'((input_luma * BINS + 128) >> 8);
    product_conf <= input_conf;
    product_cd   <= input_conf * input_disparity;
  end

  // ==========================================================================
  // Nearest vertex and owner
  // ==========================================================================

  logic [8:0]          x_rounded;
  logic [8:0]          y_rounded;
  logic [4:0]          z_rounded;
  logic [4:0]          vertex_x;
  logic [4:0]          vertex_y;
  logic [4:0]          vertex_z;
  logic [N_SLICES-1:0] vertex_owner;

  assign x_rounded = 9'((grid_x + 25'h8000) >> 16);
  assign y_rounded = 9'((grid_y + 25'h8000) >> 16);
  assign z_rounded = grid_z;

  assign vertex_x = x_rounded > 9'd31 ? 5'd31 : x_rounded[4:0];
  assign vertex_y = y_rounded > 9'd31 ? 5'd31 : y_rounded[4:0];
  assign vertex_z = z_rounded > 5'(BINS - 1) ? 5'(BINS - 1) : z_rounded;

  always_comb begin
    vertex_owner = '0;
    for (int k = 0; k < N_SLICES; k++) begin
      if (vertex_z[4:1] == 4'(k)) begin
        vertex_owner[k] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bus and skid registers
  // ==========================================================================

  localparam int FIELDS = 5 + 5 + 1 + 8 + 23;

  logic                bus_valid;
  logic [N_SLICES-1:0] bus_owner;
  logic [FIELDS-1:0]   bus_fields;
  logic                skid_valid;
  logic [N_SLICES-1:0] skid_owner;
  logic [FIELDS-1:0]   skid_fields;
  logic [FIELDS-1:0]   new_fields;
  logic                taken;
  logic                bus_load;

  assign new_fields = {vertex_x, vertex_y, vertex_z[0], product_conf, product_cd};
  assign advance    = !skid_valid;
  assign taken      = bus_valid && |(bus_owner & splat_ready);
  assign bus_load   = !bus_valid || taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (taken) begin
        bus_valid  <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (bus_load) begin
      bus_valid <= product_valid;
    end else if (product_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (taken) begin
        bus_owner  <= skid_owner;
        bus_fields <= skid_fields;
      end
    end else if (bus_load) begin
      bus_owner  <= vertex_owner;
      bus_fields <= new_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && !bus_load) begin
      skid_owner  <= vertex_owner;
      skid_fields <= new_fields;
    end
  end

  // A slice is offered a splat only in a cycle where its ready is high.
  assign splat_valid = bus_owner & splat_ready & {N_SLICES{bus_valid}};

  assign {splat_x, splat_y, splat_zl, splat_conf, splat_cd} = bus_fields;

  assign idle = !input_valid && !product_valid && !bus_valid && !skid_valid;

endmodule
