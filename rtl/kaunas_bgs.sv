// ============================================================================
// kaunas_bgs.sv : Kaunas-BGS engine top level
// ============================================================================

module kaunas_bgs #(
  parameter int N_SLICES = 8
) (
  input  logic                  clk_core,
  input  logic                  clk_stream,
  input  logic                  rst_core_n,
  input  logic                  rst_stream_n,

  // Match stream
  input  logic                  s_match_tvalid,
  output logic                  s_match_tready,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 61 to 49 are reserved in every kind of match beat
  input  logic [63:0]           s_match_tdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  s_match_tlast,

  // Guide stream
  input  logic                  s_guide_tvalid,
  output logic                  s_guide_tready,
  input  logic [31:0]           s_guide_tdata,
  input  logic                  s_guide_tlast,

  // Depth stream
  output logic                  m_depth_tvalid,
  input  logic                  m_depth_tready,
  output logic [63:0]           m_depth_tdata,
  output logic                  m_depth_tlast,
  output logic                  m_depth_tuser,

  // Status
  output logic [2:0]            stat_phase,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The top chains are stitched in the layout
  input  logic [2*N_SLICES+2:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2*N_SLICES+2:0] scan_out
);

  // ==========================================================================
  // Stream side and FIFO clear
  // ==========================================================================

  logic        clear_request;
  logic        clear_ack;
  logic        clear_needed;
  logic        stream_rst_n;
  logic        config_rst;
  logic        engine_rst;
  logic        fifo_hold;
  logic        fifo_clear;

  logic        match_push;
  logic [4:0]  match_level;
  logic        match_valid;
  logic [50:0] match_data;
  logic        match_pop;
  logic        guide_push;
  logic [4:0]  guide_level;
  logic        guide_valid;
  logic [31:0] guide_data;
  logic        guide_pop;
  logic        depth_push;
  logic [64:0] depth_word;
  logic [4:0]  depth_level;
  logic        depth_valid;
  logic [64:0] depth_data;
  logic        depth_pop;

  bgs_stream_port u_stream_port (
    .clk_stream     (clk_stream),
    .rst_stream_n   (rst_stream_n),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .s_match_tvalid (s_match_tvalid),
    .s_match_tready (s_match_tready),
    .s_match_tlast  (s_match_tlast),
    .s_guide_tvalid (s_guide_tvalid),
    .s_guide_tready (s_guide_tready),
    .s_guide_tlast  (s_guide_tlast),
    .match_push     (match_push),
    .match_level    (match_level),
    .guide_push     (guide_push),
    .guide_level    (guide_level),
    .m_depth_tvalid (m_depth_tvalid),
    .m_depth_tready (m_depth_tready),
    .m_depth_tdata  (m_depth_tdata),
    .m_depth_tlast  (m_depth_tlast),
    .m_depth_tuser  (m_depth_tuser),
    .depth_valid    (depth_valid),
    .depth_word     (depth_data),
    .depth_pop      (depth_pop),
    .clear_request  (clear_request),
    .clear_ack      (clear_ack),
    .clear_needed   (clear_needed),
    .stream_rst_n   (stream_rst_n)
  );

  bgs_reset_ctrl u_reset_ctrl (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .stream_rst_n  (stream_rst_n),
    .clear_needed  (clear_needed),
    .clear_ack     (clear_ack),
    .clear_request (clear_request),
    .config_rst    (config_rst),
    .engine_rst    (engine_rst),
    .fifo_hold     (fifo_hold),
    .fifo_clear    (fifo_clear)
  );

  // Bits 61 to 49 of a match beat are reserved in every kind and not kept
  bgs_stream_fifo #(
    .WIDTH (51)
  ) u_match_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_stream),
    .wr_clear (clear_ack),
    .wr_hold  (clear_ack),
    .wr_push  (match_push),
    .wr_data  ({s_match_tdata[63:62], s_match_tdata[48:0]}),
    .wr_level (match_level),
    .rd_clk   (clk_core),
    .rd_clear (fifo_clear),
    .rd_hold  (fifo_hold),
    .rd_pop   (match_pop),
    .rd_valid (match_valid),
    .rd_data  (match_data)
  );

  bgs_stream_fifo #(
    .WIDTH (32)
  ) u_guide_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_stream),
    .wr_clear (clear_ack),
    .wr_hold  (clear_ack),
    .wr_push  (guide_push),
    .wr_data  (s_guide_tdata),
    .wr_level (guide_level),
    .rd_clk   (clk_core),
    .rd_clear (fifo_clear),
    .rd_hold  (fifo_hold),
    .rd_pop   (guide_pop),
    .rd_valid (guide_valid),
    .rd_data  (guide_data)
  );

  // The last-beat flag travels with each depth word
  bgs_stream_fifo #(
    .WIDTH (65)
  ) u_depth_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk_core),
    .wr_clear (fifo_clear),
    .wr_hold  (fifo_hold),
    .wr_push  (depth_push),
    .wr_data  (depth_word),
    .wr_level (depth_level),
    .rd_clk   (clk_stream),
    .rd_clear (clear_ack),
    .rd_hold  (clear_ack),
    .rd_pop   (depth_pop),
    .rd_valid (depth_valid),
    .rd_data  (depth_data)
  );

  // ==========================================================================
  // Configuration and frame control
  // ==========================================================================

  logic        splat_open;
  logic        frame_start;
  logic        frame_end;
  logic        matches_end;
  logic        decoded_valid;
  logic        decoded_ready;
  logic [8:0]  decoded_x;
  logic [8:0]  decoded_y;
  logic [7:0]  decoded_luma;
  logic [14:0] decoded_disparity;
  logic [7:0]  decoded_confidence;
  logic [9:0]  map_width;
  logic [9:0]  map_height;
  logic [15:0] x_step;
  logic [15:0] y_step;
  logic [7:0]  lambda;
  logic [7:0]  iterations;

  bgs_cfg_decoder u_cfg_decoder (
    .clk              (clk_core),
    .config_rst       (config_rst),
    .engine_rst       (engine_rst),
    .fifo_valid       (match_valid),
    .fifo_data        (match_data),
    .fifo_pop         (match_pop),
    .splat_open       (splat_open),
    .frame_end        (frame_end),
    .frame_start      (frame_start),
    .matches_end      (matches_end),
    .match_valid      (decoded_valid),
    .match_ready      (decoded_ready),
    .match_x          (decoded_x),
    .match_y          (decoded_y),
    .match_luma       (decoded_luma),
    .match_disparity  (decoded_disparity),
    .match_confidence (decoded_confidence),
    .map_width        (map_width),
    .map_height       (map_height),
    .x_step           (x_step),
    .y_step           (y_step),
    .lambda           (lambda),
    .iterations       (iterations)
  );

  // ==========================================================================
  // Splats
  // ==========================================================================

  logic [N_SLICES-1:0] splat_valid;
  logic [N_SLICES-1:0] splat_ready;
  logic [4:0]          splat_x;
  logic [4:0]          splat_y;
  logic                splat_zl;
  logic [7:0]          splat_conf;
  logic [22:0]         splat_cd;
  logic                splat_idle;

  bgs_splat_dist #(
    .N_SLICES (N_SLICES)
  ) u_splat_dist (
    .clk              (clk_core),
    .rst              (engine_rst),
    .scan_en          (scan_en),
    .x_step           (x_step),
    .y_step           (y_step),
    .match_valid      (decoded_valid),
    .match_ready      (decoded_ready),
    .match_x          (decoded_x),
    .match_y          (decoded_y),
    .match_luma       (decoded_luma),
    .match_disparity  (decoded_disparity),
    .match_confidence (decoded_confidence),
    .splat_valid      (splat_valid),
    .splat_ready      (splat_ready),
    .splat_x          (splat_x),
    .splat_y          (splat_y),
    .splat_zl         (splat_zl),
    .splat_conf       (splat_conf),
    .splat_cd         (splat_cd),
    .idle             (splat_idle)
  );

  // ==========================================================================
  // Solver
  // ==========================================================================

  logic                   ctl_valid;
  logic [2:0]             ctl_op;
  logic [15:0]            ctl_alpha;
  logic [15:0]            ctl_beta;
  logic                   ctl_rd_valid;
  logic [4:0]             ctl_rd_x;
  logic [4:0]             ctl_rd_y;
  logic [N_SLICES-1:0]    res_valid;
  logic [N_SLICES*64-1:0] res_data;
  logic [N_SLICES-1:0]    capture;
  logic [N_SLICES*64-1:0] partials;
  logic                   responses_done;
  logic                   sum_valid;
  logic signed [66:0]     sum;
  logic                   divide_start;
  logic signed [66:0]     dividend;
  logic signed [66:0]     divisor;
  logic                   divide_done;
  logic [15:0]            quotient;
  logic                   slice_start;
  logic                   slice_done;

  bgs_solver_ctrl #(
    .N_SLICES (N_SLICES)
  ) u_solver_ctrl (
    .clk            (clk_core),
    .rst            (engine_rst),
    .frame_start    (frame_start),
    .matches_end    (matches_end),
    .splat_idle     (splat_idle),
    .iterations     (iterations),
    .splat_open     (splat_open),
    .slice_start    (slice_start),
    .slice_done     (slice_done),
    .frame_end      (frame_end),
    .stat_phase     (stat_phase),
    .ctl_valid      (ctl_valid),
    .ctl_op         (ctl_op),
    .ctl_alpha      (ctl_alpha),
    .ctl_beta       (ctl_beta),
    .res_valid      (res_valid),
    .capture        (capture),
    .responses_done (responses_done),
    .sum_valid      (sum_valid),
    .sum            (sum),
    .divide_start   (divide_start),
    .dividend       (dividend),
    .divisor        (divisor),
    .divide_done    (divide_done),
    .quotient       (quotient)
  );

  bgs_reduce #(
    .N_SLICES (N_SLICES)
  ) u_reduce (
    .clk       (clk_core),
    .rst       (engine_rst),
    .partials  (partials),
    .start     (responses_done),
    .sum_valid (sum_valid),
    .sum       (sum)
  );

  bgs_divider u_divider (
    .clk      (clk_core),
    .rst      (engine_rst),
    .scan_en  (scan_en),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (quotient)
  );

  // ==========================================================================
  // Slicer
  // ==========================================================================

  bgs_slicer #(
    .N_SLICES (N_SLICES)
  ) u_slicer (
    .clk          (clk_core),
    .rst          (engine_rst),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .start        (slice_start),
    .done         (slice_done),
    .map_width    (map_width),
    .map_height   (map_height),
    .x_step       (x_step),
    .y_step       (y_step),
    .ctl_rd_valid (ctl_rd_valid),
    .ctl_rd_x     (ctl_rd_x),
    .ctl_rd_y     (ctl_rd_y),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .capture      (capture),
    .partials     (partials),
    .guide_valid  (guide_valid),
    .guide_data   (guide_data),
    .guide_pop    (guide_pop),
    .depth_level  (depth_level),
    .depth_push   (depth_push),
    .depth_word   (depth_word)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // halo_up carries p from slice k to slice k + 1, halo_down from k to k - 1.
  // The chain ends see an absent neighbour.
  logic [15:0]         halo_up      [N_SLICES];
  logic [15:0]         halo_down    [N_SLICES];
  logic [15:0]         halo_lo_in   [N_SLICES];
  logic [15:0]         halo_hi_in   [N_SLICES];
  logic [N_SLICES-1:0] halo_lo_here;
  logic [N_SLICES-1:0] halo_hi_here;

  for (genvar k = 0; k < N_SLICES; k++) begin : g_halo
    if (k > 0) begin : g_low
      assign halo_lo_in[k]   = halo_up[k - 1];
      assign halo_lo_here[k] = 1'b1;
    end else begin : g_low_end
      assign halo_lo_in[k]   = '0;
      assign halo_lo_here[k] = 1'b0;
    end

    if (k < N_SLICES - 1) begin : g_high
      assign halo_hi_in[k]   = halo_down[k + 1];
      assign halo_hi_here[k] = 1'b1;
    end else begin : g_high_end
      assign halo_hi_in[k]   = '0;
      assign halo_hi_here[k] = 1'b0;
    end
  end

  // The instances keep the names u_slice_0 to u_slice_7 of the layout and
  // sign-off, so the list is written out for eight slices. A six-slice build
  // drops u_slice_6 and u_slice_7 and sets N_SLICES to 6.
  bgs_slice u_slice_0 (
    .clk_core        (clk_core),
    .rst_n           (!engine_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .ctl_valid       (ctl_valid),
    .ctl_op          (ctl_op),
    .ctl_lambda      (lambda),
    .ctl_alpha       (ctl_alpha),
    .ctl_beta        (ctl_beta),
    .ctl_rd_valid    (ctl_rd_valid),
    .ctl_rd_x        (ctl_rd_x),
    .ctl_rd_y        (ctl_rd_y),
    .splat_valid     (splat_valid[0]),
    .splat_ready     (splat_ready[0]),
    .splat_x         (splat_x),
    .splat_y         (splat_y),
    .splat_zl        (splat_zl),
    .splat_conf      (splat_conf),
    .splat_cd        (splat_cd),
    .res_valid       (res_valid[0]),
    .res_data        (res_data[63:0]),
    .halo_lo_in      (halo_lo_in[0]),
    .halo_lo_present (halo_lo_here[0]),
    .halo_lo_out     (halo_down[0]),
    .halo_hi_in      (halo_hi_in[0]),
    .halo_hi_present (halo_hi_here[0]),
    .halo_hi_out     (halo_up[0])
  );

  bgs_slice u_slice_1 (
    .clk_core        (clk_core),
    .rst_n           (!engine_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .ctl_valid       (ctl_valid),
    .ctl_op          (ctl_op),
    .ctl_lambda      (lambda),
    .ctl_alpha       (ctl_alpha),
    .ctl_beta        (ctl_beta),
    .ctl_rd_valid    (ctl_rd_valid),
    .ctl_rd_x        (ctl_rd_x),
    .ctl_rd_y        (ctl_rd_y),
    .splat_valid     (splat_valid[1]),
    .splat_ready     (splat_ready[1]),
    .splat_x         (splat_x),
    .splat_y         (splat_y),
    .splat_zl        (splat_zl),
    .splat_conf      (splat_conf),
    .splat_cd        (splat_cd),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[127:64]),
    .halo_lo_in      (halo_lo_in[1]),
    .halo_lo_present (halo_lo_here[1]),
    .halo_lo_out     (halo_down[1]),
    .halo_hi_in      (halo_hi_in[1]),
    .halo_hi_present (halo_hi_here[1]),
    .halo_hi_out     (halo_up[1])
  );

  bgs_slice u_slice_2 (
    .clk_core        (clk_core),
    .rst_n           (!engine_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .ctl_valid       (ctl_valid),
    .ctl_op          (ctl_op),
    .ctl_lambda      (lambda),
    .ctl_alpha       (ctl_alpha),
    .ctl_beta        (ctl_beta),
    .ctl_rd_valid    (ctl_rd_valid),
    .ctl_rd_x        (ctl_rd_x),
    .ctl_rd_y        (ctl_rd_y),
    .splat_valid     (splat_valid[2]),
    .splat_ready     (splat_ready[2]),
    .splat_x         (splat_x),
    .splat_y         (splat_y),
    .splat_zl        (splat_zl),
    .splat_conf      (splat_conf),
    .splat_cd        (splat_cd),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[191:128]),
    .halo_lo_in      (halo_lo_in[2]),
    .halo_lo_present (halo_lo_here[2]),
    .halo_lo_out     (halo_down[2]),
    .halo_hi_in      (halo_hi_in[2]),
    .halo_hi_present (halo_hi_here[2]),
    .halo_hi_out     (halo_up[2])
  );

  bgs_slice u_slice_3 (
    .clk_core        (clk_core),
    .rst_n           (!engine_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .ctl_valid       (ctl_valid),
    .ctl_op          (ctl_op),
    .ctl_lambda      (lambda),
    .ctl_alpha       (ctl_alpha),
    .ctl_beta        (ctl_beta),
    .ctl_rd_valid    (ctl_rd_valid),
    .ctl_rd_x        (ctl_rd_x),
    .ctl_rd_y        (ctl_rd_y),
    .splat_valid     (splat_valid[3]),
    .splat_ready     (splat_ready[3]),
    .splat_x         (splat_x),
    .splat_y         (splat_y),
    .splat_zl        (splat_zl),
    .splat_conf      (splat_conf),
    .splat_cd        (splat_cd),
    .res_valid       (res_valid[3]),
    .res_data        (res_data[255:192]),
    .halo_lo_in      (halo_lo_in[3]),
    .halo_lo_present (halo_lo_here[3]),
    .halo_lo_out     (halo_down[3]),
    .halo_hi_in      (halo_hi_in[3]),
    .halo_hi_present (halo_hi_here[3]),
    .halo_hi_out     (halo_up[3])
  );

  bgs_slice u_slice_4 (
    .clk_core        (clk_core),
    .rst_n           (!engine_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .ctl_valid       (ctl_valid),
    .ctl_op          (ctl_op),
    .ctl_lambda      (lambda),
    .ctl_alpha       (ctl_alpha),
    .ctl_beta        (ctl_beta),
    .ctl_rd_valid    (ctl_rd_valid),
    .ctl_rd_x        (ctl_rd_x),
    .ctl_rd_y        (ctl_rd_y),
    .splat_valid     (splat_valid[4]),
    .splat_ready     (splat_ready[4]),
    .splat_x         (splat_x),
    .splat_y         (splat_y),
    .splat_zl        (splat_zl),
    .splat_conf      (splat_conf),
    .splat_cd        (splat_cd),
    .res_valid       (res_valid[4]),
    .res_data        (res_data[319:256]),
    .halo_lo_in      (halo_lo_in[4]),
    .halo_lo_present (halo_lo_here[4]),
    .halo_lo_out     (halo_down[4]),
    .halo_hi_in      (halo_hi_in[4]),
    .halo_hi_present (halo_hi_here[4]),
    .halo_hi_out     (halo_up[4])
  );

  bgs_slice u_slice_5 (
    .clk_core        (clk_core),
    .rst_n           (!engine_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .ctl_valid       (ctl_valid),
    .ctl_op          (ctl_op),
    .ctl_lambda      (lambda),
    .ctl_alpha       (ctl_alpha),
    .ctl_beta        (ctl_beta),
    .ctl_rd_valid    (ctl_rd_valid),
    .ctl_rd_x        (ctl_rd_x),
    .ctl_rd_y        (ctl_rd_y),
    .splat_valid     (splat_valid[5]),
    .splat_ready     (splat_ready[5]),
    .splat_x         (splat_x),
    .splat_y         (splat_y),
    .splat_zl        (splat_zl),
    .splat_conf      (splat_conf),
    .splat_cd        (splat_cd),
    .res_valid       (res_valid[5]),
    .res_data        (res_data[383:320]),
    .halo_lo_in      (halo_lo_in[5]),
    .halo_lo_present (halo_lo_here[5]),
    .halo_lo_out     (halo_down[5]),
    .halo_hi_in      (halo_hi_in[5]),
    .halo_hi_present (halo_hi_here[5]),
    .halo_hi_out     (halo_up[5])
  );

  bgs_slice u_slice_6 (
    .clk_core        (clk_core),
    .rst_n           (!engine_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .ctl_valid       (ctl_valid),
    .ctl_op          (ctl_op),
    .ctl_lambda      (lambda),
    .ctl_alpha       (ctl_alpha),
    .ctl_beta        (ctl_beta),
    .ctl_rd_valid    (ctl_rd_valid),
    .ctl_rd_x        (ctl_rd_x),
    .ctl_rd_y        (ctl_rd_y),
    .splat_valid     (splat_valid[6]),
    .splat_ready     (splat_ready[6]),
    .splat_x         (splat_x),
    .splat_y         (splat_y),
    .splat_zl        (splat_zl),
    .splat_conf      (splat_conf),
    .splat_cd        (splat_cd),
    .res_valid       (res_valid[6]),
    .res_data        (res_data[447:384]),
    .halo_lo_in      (halo_lo_in[6]),
    .halo_lo_present (halo_lo_here[6]),
    .halo_lo_out     (halo_down[6]),
    .halo_hi_in      (halo_hi_in[6]),
    .halo_hi_present (halo_hi_here[6]),
    .halo_hi_out     (halo_up[6])
  );

  bgs_slice u_slice_7 (
    .clk_core        (clk_core),
    .rst_n           (!engine_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .ctl_valid       (ctl_valid),
    .ctl_op          (ctl_op),
    .ctl_lambda      (lambda),
    .ctl_alpha       (ctl_alpha),
    .ctl_beta        (ctl_beta),
    .ctl_rd_valid    (ctl_rd_valid),
    .ctl_rd_x        (ctl_rd_x),
    .ctl_rd_y        (ctl_rd_y),
    .splat_valid     (splat_valid[7]),
    .splat_ready     (splat_ready[7]),
    .splat_x         (splat_x),
    .splat_y         (splat_y),
    .splat_zl        (splat_zl),
    .splat_conf      (splat_conf),
    .splat_cd        (splat_cd),
    .res_valid       (res_valid[7]),
    .res_data        (res_data[511:448]),
    .halo_lo_in      (halo_lo_in[7]),
    .halo_lo_present (halo_lo_here[7]),
    .halo_lo_out     (halo_down[7]),
    .halo_hi_in      (halo_hi_in[7]),
    .halo_hi_present (halo_hi_here[7]),
    .halo_hi_out     (halo_up[7])
  );

  // The top chains exist only after stitching in the layout
  assign scan_out[2*N_SLICES +: 3] = '0;

endmodule
