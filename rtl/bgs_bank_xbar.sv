// ============================================================================
// bgs_bank_xbar.sv : bank steering for reads, writes and halo
// ============================================================================
module bgs_bank_xbar (
  input  logic         clk,
  input  logic         reset,
  input  logic         pass_valid,
  input  logic [2:0]   pass_rotation,
  input  logic         pass_zl,
  input  logic [4:0]   pass_enable,
  input  logic [47:0]  pass_address,
  input  logic         pass_halo,
  input  logic         column_valid,
  input  logic [2:0]   column_rotation,
  input  logic [31:0]  column_address,
  input  logic         splat_read,
  input  logic [2:0]   splat_read_bank,
  input  logic [7:0]   splat_read_address,
  input  logic         pass_write,
  input  logic [2:0]   pass_write_bank,
  input  logic [7:0]   pass_write_address,
  input  logic [63:0]  pass_write_data,
  input  logic         splat_write,
  input  logic [2:0]   splat_write_bank,
  input  logic [7:0]   splat_write_address,
  input  logic [63:0]  splat_write_data,
  input  logic         clear_valid,
  input  logic [7:0]   clear_address,
  output logic [7:0]   bank_access,
  output logic [7:0]   bank_write,
  output logic [63:0]  bank_address,
  output logic [63:0]  bank_write_data,
  input  logic [511:0] bank_read_data,
  output logic [63:0]  centre,
  output logic [15:0]  neighbour_xp,
  output logic [15:0]  neighbour_xm,
  output logic [15:0]  neighbour_yp,
  output logic [15:0]  neighbour_ym,
  output logic [15:0]  neighbour_z,
  output logic [15:0]  halo_lo_out,
  output logic [15:0]  halo_hi_out
);

  // ==========================================================================
  // Read lanes
  // ==========================================================================

  // Lane order: centre, x+1, x-1, y+1, y-1, z, and the centre is always read.
  // A column read is issued as the centre (x, y, 1) with its z, y+1 and x-1
  // lanes holding the other three words.
  logic        lane_valid;
  logic [2:0]  lane_rotation;
  logic        lane_zl;
  logic [4:0]  lane_enable;
  logic [47:0] lane_address;
  logic        lane_field;
  logic        lane_halo;

  always_comb begin
    if (column_valid) begin
      lane_valid    = 1'b1;
      lane_rotation = column_rotation;
      lane_zl       = 1'b1;
      lane_enable   = 5'b10110;
      lane_address  = {column_address[15:8], 8'd0, column_address[23:16], column_address[31:24], 8'd0, column_address[7:0]};
      lane_field    = 1'b1;
      lane_halo     = 1'b0;
    end else if (splat_read) begin
      lane_valid    = 1'b1;
      lane_rotation = splat_read_bank;
      lane_zl       = 1'b0;
      lane_enable   = 5'b00000;
      lane_address  = {40'd0, splat_read_address};
      lane_field    = 1'b0;
      lane_halo     = 1'b0;
    end else begin
      lane_valid    = pass_valid;
      lane_rotation = pass_rotation;
      lane_zl       = pass_zl;
      lane_enable   = pass_enable;
      lane_address  = pass_address;
      lane_field    = 1'b0;
      lane_halo     = pass_halo;
    end
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  logic [7:0] write_hit;
  logic [7:0] read_hit;
  logic [7:0] read_address [8];
  logic [2:0] offset [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      offset[k] = 3'(k) - lane_rotation;
      case (offset[k])
        3'd0: begin
          read_hit[k]     = 1'b1;
          read_address[k] = lane_address[7:0];
        end
        3'd1: begin
          read_hit[k]     = lane_enable[0];
          read_address[k] = lane_address[15:8];
        end
        3'd7: begin
          read_hit[k]     = lane_enable[1];
          read_address[k] = lane_address[23:16];
        end
        3'd2: begin
          read_hit[k]     = lane_enable[2];
          read_address[k] = lane_address[31:24];
        end
        3'd6: begin
          read_hit[k]     = lane_enable[3];
          read_address[k] = lane_address[39:32];
        end
        3'd3: begin
          read_hit[k]     = lane_enable[4] & ~lane_zl;
          read_address[k] = lane_address[47:40];
        end
        3'd5: begin
          read_hit[k]     = lane_enable[4] & lane_zl;
          read_address[k] = lane_address[47:40];
        end
        default: begin
          read_hit[k]     = 1'b0;
          read_address[k] = lane_address[47:40];
        end
      endcase
      read_hit[k]  = read_hit[k] & lane_valid;
      write_hit[k] = (pass_write & (pass_write_bank == 3'(k))) | (splat_write & (splat_write_bank == 3'(k)));
    end
  end

  // Reads and writes never meet in one bank, so the write simply wins
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bank_access[k] = clear_valid | write_hit[k] | read_hit[k];
      bank_write[k]  = clear_valid | write_hit[k];
      if (clear_valid) begin
        bank_address[8*k +: 8] = clear_address;
      end else if (write_hit[k]) begin
        bank_address[8*k +: 8] = splat_write ? splat_write_address : pass_write_address;
      end else begin
        bank_address[8*k +: 8] = read_address[k];
      end
    end
  end

  always_comb begin
    if (clear_valid) begin
      bank_write_data = 64'd0;
    end else if (splat_write) begin
      bank_write_data = splat_write_data;
    end else begin
      bank_write_data = pass_write_data;
    end
  end

  // ==========================================================================
  // Read data to operand lanes
  // ==========================================================================

  logic [2:0] rotation_d [3];
  logic [2:0] zl_d;
  logic [2:0] field_d;
  logic [2:0] halo_d;

  always_ff @(posedge clk) begin
    rotation_d[0] <= lane_rotation;
    rotation_d[1] <= rotation_d[0];
    rotation_d[2] <= rotation_d[1];
    zl_d          <= {zl_d[1:0], lane_zl};
    field_d       <= {field_d[1:0], lane_field};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      halo_d <= 3'd0;
    end else begin
      halo_d <= {halo_d[1:0], lane_valid & lane_halo};
    end
  end

  // Neighbour lanes carry p, or x for a column read
  logic [2:0]  rotation;
  logic [15:0] field [8];
  logic [63:0] centre_word;
  logic [15:0] lane_z;

  assign rotation = rotation_d[2];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      field[k] = field_d[2] ? bank_read_data[64*k +: 16] : bank_read_data[64*k+32 +: 16];
    end
  end

  assign centre_word = bank_read_data[64*rotation +: 64];
  assign lane_z      = zl_d[2] ? field[rotation + 3'd5] : field[rotation + 3'd3];

  always_ff @(posedge clk) begin
    centre       <= centre_word;
    neighbour_xp <= field[rotation + 3'd1];
    neighbour_xm <= field[rotation + 3'd7];
    neighbour_yp <= field[rotation + 3'd2];
    neighbour_ym <= field[rotation + 3'd6];
    neighbour_z  <= lane_z;
  end

  // ==========================================================================
  // Halo outputs
  // ==========================================================================

  // Loaded as (x, y, 0) is read: p(x, y, 0) goes down, p(x, y, 1) goes up
  always_ff @(posedge clk) begin
    if (reset) begin
      halo_lo_out <= 16'd0;
      halo_hi_out <= 16'd0;
    end else if (halo_d[2]) begin
      halo_lo_out <= centre_word[47:32];
      halo_hi_out <= lane_z;
    end
  end

endmodule
