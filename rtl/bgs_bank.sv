// ============================================================================
// bgs_bank.sv : registered wrapper of one 256 x 64 SRAM bank
// ============================================================================
module bgs_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        access_q;
  logic        write_q;
  logic        read_pending;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;
  logic        write_clk;
  logic        read_clk;

  // Request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      access_q     <= 1'b0;
      write_q      <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      access_q     <= access;
      write_q      <= write;
      read_pending <= access_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
  end

  bgs_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // Macro
  fakeram_256x64 u_ram (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (access_q)
  );

  // Read data register
  bgs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
