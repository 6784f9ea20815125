// ============================================================================
// fakeram_256x64.v : behavioural model of the 256 x 64 SRAM macro
// ============================================================================
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] words [0:255];
  integer    i;

  // A write replaces the word, and the read in the same cycle returns the
  // old word. An unknown address or write enable spoils every word.
  always @(posedge clk) begin
    if (ce_in !== 1'b1) begin
      rd_out <= {64{1'bx}};
    end else if (^{addr_in, we_in} === 1'bx) begin
      for (i = 0; i < 256; i = i + 1) begin
        words[i] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end else begin
      rd_out <= words[addr_in];
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
    end
  end

endmodule
