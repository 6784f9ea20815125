// ============================================================================
// bgs_cfg_decoder.sv : match beat kinds, configuration and frame start
// ============================================================================

module bgs_cfg_decoder (
  input  logic        clk,
  input  logic        config_rst,
  input  logic        engine_rst,

  // Match FIFO
  input  logic        fifo_valid,
  input  logic [50:0] fifo_data,
  output logic        fifo_pop,

  // Frame control
  input  logic        splat_open,
  input  logic        frame_end,
  output logic        frame_start,
  output logic        matches_end,

  // Matches to the splat distributor
  output logic        match_valid,
  input  logic        match_ready,
  output logic [8:0]  match_x,
  output logic [8:0]  match_y,
  output logic [7:0]  match_luma,
  output logic [14:0] match_disparity,
  output logic [7:0]  match_confidence,

  // Working configuration
  output logic [9:0]  map_width,
  output logic [9:0]  map_height,
  output logic [15:0] x_step,
  output logic [15:0] y_step,
  output logic [7:0]  lambda,
  output logic [7:0]  iterations
);

  localparam logic [1:0] KIND_MATCH  = 2'b00;
  localparam logic [1:0] KIND_CONFIG = 2'b01;
  localparam logic [1:0] KIND_END    = 2'b10;

  localparam logic [7:0] ADDR_MAP_SIZE = 8'h00;
  localparam logic [7:0] ADDR_MAP_STEP = 8'h01;
  localparam logic [7:0] ADDR_SOLVE    = 8'h02;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    DRAIN
  } state_t;

  state_t state;

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic        beat_valid;
  logic [1:0]  beat_kind;
  logic [48:0] beat_body;
  logic        consume;
  logic        consume_end;
  logic        load;

  assign load     = !engine_rst && state != DRAIN && !consume_end && fifo_valid && (!beat_valid || consume);
  assign fifo_pop = load;

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      beat_valid <= 1'b0;
    end else if (load) begin
      beat_valid <= 1'b1;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_kind <= fifo_data[50:49];
      beat_body <= fifo_data[48:0];
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic is_match;
  logic is_config;
  logic is_end;
  logic starts_frame;

  assign is_match  = beat_kind == KIND_MATCH;
  assign is_config = beat_kind == KIND_CONFIG;
  assign is_end    = beat_kind == KIND_END;

  assign starts_frame = beat_valid && state == IDLE && (is_match || is_end);
  assign consume_end  = beat_valid && state == FRAME && splat_open && is_end;
  assign match_valid  = beat_valid && state == FRAME && splat_open && is_match;

  // Configuration words and reserved beats are taken at once. A match or end
  // of matches waits in the register until the grid has been cleared.
  always_comb begin
    consume = 1'b0;
    if (beat_valid && state != DRAIN) begin
      if (is_match) begin
        consume = match_valid && match_ready;
      end else if (is_end) begin
        consume = consume_end;
      end else begin
        consume = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (starts_frame) begin
            state <= FRAME;
          end
        end
        FRAME: begin
          if (consume_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (frame_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_rst) begin
      frame_start <= 1'b0;
      matches_end <= 1'b0;
    end else begin
      frame_start <= starts_frame;
      matches_end <= consume_end;
    end
  end

  assign match_x          = beat_body[8:0];
  assign match_y          = beat_body[17:9];
  assign match_luma       = beat_body[25:18];
  assign match_disparity  = beat_body[40:26];
  assign match_confidence = beat_body[48:41];

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  logic [7:0]  address;
  logic [31:0] value;
  logic        write;
  logic [9:0]  width_field;
  logic [9:0]  height_field;
  logic [9:0]  width_clamped;
  logic [9:0]  height_clamped;

  assign address = beat_body[39:32];
  assign value   = beat_body[31:0];
  assign write   = beat_valid && state != DRAIN && is_config;

  assign width_field  = {value[9:2], 2'b00};
  assign height_field = value[25:16];

  always_comb begin
    width_clamped = width_field;
    if (width_field < 10'd64) begin
      width_clamped = 10'd64;
    end else if (width_field > 10'd512) begin
      width_clamped = 10'd512;
    end
    height_clamped = height_field;
    if (height_field < 10'd64) begin
      height_clamped = 10'd64;
    end else if (height_field > 10'd512) begin
      height_clamped = 10'd512;
    end
  end

  logic [9:0]  shadow_width;
  logic [9:0]  shadow_height;
  logic [15:0] shadow_x_step;
  logic [15:0] shadow_y_step;
  logic [7:0]  shadow_lambda;
  logic [7:0]  shadow_iterations;

  always_ff @(posedge clk) begin
    if (config_rst) begin
      shadow_width      <= 10'd64;
      shadow_height     <= 10'd64;
      shadow_x_step     <= 16'h8000;
      shadow_y_step     <= 16'h8000;
      shadow_lambda     <= 8'd16;
      shadow_iterations <= 8'd4;
    end else if (write) begin
      case (address)
        ADDR_MAP_SIZE: begin
          shadow_width  <= width_clamped;
          shadow_height <= height_clamped;
        end
        ADDR_MAP_STEP: begin
          shadow_x_step <= value[15:0];
          shadow_y_step <= value[31:16];
        end
        ADDR_SOLVE: begin
          shadow_lambda     <= value[7:0] == 8'd0 ? 8'd1 : value[7:0];
          shadow_iterations <= value[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Working registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (config_rst) begin
      map_width  <= 10'd64;
      map_height <= 10'd64;
      x_step     <= 16'h8000;
      y_step     <= 16'h8000;
      lambda     <= 8'd16;
      iterations <= 8'd4;
    end else if (starts_frame) begin
      map_width  <= shadow_width;
      map_height <= shadow_height;
      x_step     <= shadow_x_step;
      y_step     <= shadow_y_step;
      lambda     <= shadow_lambda;
      iterations <= shadow_iterations;
    end
  end

endmodule
