// ============================================================================
// kaunas_bgs_xcheck_tb.sv : top control outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module kaunas_bgs_xcheck_tb;

  import xcheck_clocks::*;

  localparam realtime RELEASE_NS = 50.3;
  localparam realtime WINDOW_NS  = 2000.0;

  logic        clk_core;
  logic        clk_stream;
  logic        rst_core_n;
  logic        rst_stream_n;
  logic        s_match_tready;
  logic        s_guide_tready;
  logic        m_depth_tvalid;
  logic        m_depth_tlast;
  logic        m_depth_tuser;
  logic [2:0]  stat_phase;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial clk_core = 1'b0;
  always begin
    #(CORE_LOW_NS) clk_core = 1'b1;
    #(CORE_PERIOD_NS - CORE_LOW_NS) clk_core = 1'b0;
  end

  initial clk_stream = 1'b0;
  always #(STREAM_PERIOD_NS / 2) clk_stream = ~clk_stream;

  // Both resets are released together, away from either clock's edges
  initial begin
    rst_core_n   = 1'b0;
    rst_stream_n = 1'b0;
    #(RELEASE_NS);
    rst_core_n   = 1'b1;
    rst_stream_n = 1'b1;
  end

  // ==========================================================================
  // Design, with idle streams and scan off
  // ==========================================================================

  kaunas_bgs dut (
    .clk_core       (clk_core),
    .clk_stream     (clk_stream),
    .rst_core_n     (rst_core_n),
    .rst_stream_n   (rst_stream_n),
    .s_match_tvalid (1'b0),
    .s_match_tready (s_match_tready),
    .s_match_tdata  (64'd0),
    .s_match_tlast  (1'b0),
    .s_guide_tvalid (1'b0),
    .s_guide_tready (s_guide_tready),
    .s_guide_tdata  (32'd0),
    .s_guide_tlast  (1'b0),
    .m_depth_tvalid (m_depth_tvalid),
    .m_depth_tready (1'b1),
    .m_depth_tdata  (),
    .m_depth_tlast  (m_depth_tlast),
    .m_depth_tuser  (m_depth_tuser),
    .stat_phase     (stat_phase),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Each output is sampled at the rising edges of its own clock
  localparam int OUTPUTS = 6;

  string   names [OUTPUTS] = '{"s_match_tready", "s_guide_tready", "m_depth_tvalid",
                                "m_depth_tlast", "m_depth_tuser", "stat_phase"};
  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  realtime first   [OUTPUTS];

  function automatic bit in_window();
    return $realtime > RELEASE_NS && $realtime <= RELEASE_NS + WINDOW_NS;
  endfunction

  function automatic void sample(int index, logic [2:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(posedge clk_stream) begin
    if (in_window()) begin
      sample(0, {2'b00, s_match_tready});
      sample(1, {2'b00, s_guide_tready});
      sample(2, {2'b00, m_depth_tvalid});
      sample(3, {2'b00, m_depth_tlast});
      sample(4, {2'b00, m_depth_tuser});
    end
  end

  always @(posedge clk_core) begin
    if (in_window()) begin
      sample(5, stat_phase);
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
