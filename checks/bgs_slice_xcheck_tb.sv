// ============================================================================
// bgs_slice_xcheck_tb.sv : slice control outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module bgs_slice_xcheck_tb;

  import xcheck_clocks::*;

  localparam realtime RELEASE_NS = 40.3;
  localparam realtime WINDOW_NS  = 1000.0;

  logic        clk_core;
  logic        rst_n;
  logic        splat_ready;
  logic        res_valid;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  initial clk_core = 1'b0;
  always begin
    #(CORE_LOW_NS) clk_core = 1'b1;
    #(CORE_PERIOD_NS - CORE_LOW_NS) clk_core = 1'b0;
  end

  // The slice reset is synchronous, so it is released between clock edges
  initial begin
    rst_n = 1'b0;
    #(RELEASE_NS);
    rst_n = 1'b1;
  end

  // ==========================================================================
  // Design, with no command, read or splat and scan off
  // ==========================================================================

  bgs_slice dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (2'd0),
    .scan_out        (),
    .ctl_valid       (1'b0),
    .ctl_op          (3'd0),
    .ctl_lambda      (8'd16),
    .ctl_alpha       (16'd0),
    .ctl_beta        (16'd0),
    .ctl_rd_valid    (1'b0),
    .ctl_rd_x        (5'd0),
    .ctl_rd_y        (5'd0),
    .splat_valid     (1'b0),
    .splat_ready     (splat_ready),
    .splat_x         (5'd0),
    .splat_y         (5'd0),
    .splat_zl        (1'b0),
    .splat_conf      (8'd0),
    .splat_cd        (23'd0),
    .res_valid       (res_valid),
    .res_data        (),
    .halo_lo_in      (16'd0),
    .halo_lo_present (1'b1),
    .halo_lo_out     (),
    .halo_hi_in      (16'd0),
    .halo_hi_present (1'b1),
    .halo_hi_out     ()
  );

  // ==========================================================================
  // Sampling
  // ==========================================================================

  localparam int OUTPUTS = 2;

  string   names [OUTPUTS] = '{"res_valid", "splat_ready"};
  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  realtime first   [OUTPUTS];

  function automatic void sample(int index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(posedge clk_core) begin
    if ($realtime > RELEASE_NS && $realtime <= RELEASE_NS + WINDOW_NS) begin
      sample(0, res_valid);
      sample(1, splat_ready);
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      first[i]   = 0.0;
    end
    #(RELEASE_NS + WINDOW_NS + 1.0);
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("XCHECK output %s samples %0d unknown %0d first_ns %0.3f",
               names[i], samples[i], unknown[i], first[i] - RELEASE_NS);
    end
    $display("XCHECK DONE window_ns %0.1f", WINDOW_NS);
    $finish;
  end

endmodule
