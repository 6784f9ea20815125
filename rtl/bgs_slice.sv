// ============================================================================
// bgs_slice.sv : solver slice holding two luma bins
// ============================================================================
module bgs_slice (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  // Chains are stitched in layout, and test mode has no use in the slice
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out,
  input  logic        ctl_valid,
  input  logic [2:0]  ctl_op,
  input  logic [7:0]  ctl_lambda,
  input  logic [15:0] ctl_alpha,
  input  logic [15:0] ctl_beta,
  input  logic        ctl_rd_valid,
  input  logic [4:0]  ctl_rd_x,
  input  logic [4:0]  ctl_rd_y,
  input  logic        splat_valid,
  output logic        splat_ready,
  input  logic [4:0]  splat_x,
  input  logic [4:0]  splat_y,
  input  logic        splat_zl,
  input  logic [7:0]  splat_conf,
  input  logic [22:0] splat_cd,
  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic [15:0] halo_lo_in,
  input  logic        halo_lo_present,
  output logic [15:0] halo_lo_out,
  input  logic [15:0] halo_hi_in,
  input  logic        halo_hi_present,
  output logic [15:0] halo_hi_out
);

  assign scan_out = 2'b00;

  // ==========================================================================
  // Port capture
  // ==========================================================================

  // Port registers take no reset, so a command or splat sent in the first
  // cycle after rst_n rises is kept for the logic, which leaves reset then.
  logic        reset;
  logic        command_valid;
  logic [2:0]  command_op;
  logic [7:0]  lambda;
  logic [15:0] alpha;
  logic [15:0] beta;
  logic        read_request;
  logic [4:0]  read_x;
  logic [4:0]  read_y;
  logic        splat_in_valid;
  logic [4:0]  splat_in_x;
  logic [4:0]  splat_in_y;
  logic        splat_in_zl;
  logic [7:0]  splat_in_conf;
  logic [22:0] splat_in_cd;
  logic [15:0] halo_lo;
  logic        halo_lo_exists;
  logic [15:0] halo_hi;
  logic        halo_hi_exists;

  always_ff @(posedge clk_core) begin
    reset          <= ~rst_n;
    command_valid  <= ctl_valid;
    command_op     <= ctl_op;
    lambda         <= ctl_lambda;
    alpha          <= ctl_alpha;
    beta           <= ctl_beta;
    read_request   <= ctl_rd_valid;
    read_x         <= ctl_rd_x;
    read_y         <= ctl_rd_y;
    splat_in_valid <= splat_valid;
    splat_in_x     <= splat_x;
    splat_in_y     <= splat_y;
    splat_in_zl    <= splat_zl;
    splat_in_conf  <= splat_conf;
    splat_in_cd    <= splat_cd;
    halo_lo        <= halo_lo_in;
    halo_lo_exists <= halo_lo_present;
    halo_hi        <= halo_hi_in;
    halo_hi_exists <= halo_hi_present;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        mode_prepare;
  logic        mode_a;
  logic        mode_b;
  logic        mode_c;
  logic        pass_start;
  logic        respond;
  logic        issue_valid;
  logic [2:0]  issue_rotation;
  logic        issue_zl;
  logic [4:0]  issue_enable;
  logic [47:0] issue_address;
  logic        issue_halo;
  logic        clear_valid;
  logic [7:0]  clear_address;
  logic [2:0]  pass_write_bank;
  logic [7:0]  pass_write_address;
  logic        operand_valid;
  logic        operand_zl;
  logic [3:0]  operand_edge;
  logic        splat_idle;
  logic        pass_write;
  logic [63:0] pass_write_data;

  bgs_slice_ctrl u_ctrl (
    .clk            (clk_core),
    .reset          (reset),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .splat_idle     (splat_idle),
    .write_done     (pass_write),
    .mode_prepare   (mode_prepare),
    .mode_a         (mode_a),
    .mode_b         (mode_b),
    .mode_c         (mode_c),
    .pass_start     (pass_start),
    .respond        (respond),
    .issue_valid    (issue_valid),
    .issue_rotation (issue_rotation),
    .issue_zl       (issue_zl),
    .issue_enable   (issue_enable),
    .issue_address  (issue_address),
    .issue_halo     (issue_halo),
    .clear_valid    (clear_valid),
    .clear_address  (clear_address),
    .write_bank     (pass_write_bank),
    .write_address  (pass_write_address),
    .operand_valid  (operand_valid),
    .operand_zl     (operand_zl),
    .operand_edge   (operand_edge)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic         column_valid;
  logic [2:0]   column_rotation;
  logic [31:0]  column_address;
  logic         splat_read;
  logic [2:0]   splat_read_bank;
  logic [7:0]   splat_read_address;
  logic         splat_write;
  logic [2:0]   splat_write_bank;
  logic [7:0]   splat_write_address;
  logic [63:0]  splat_write_data;
  logic [7:0]   bank_access;
  logic [7:0]   bank_write;
  logic [63:0]  bank_address;
  logic [63:0]  bank_write_data;
  logic [511:0] bank_read_data;
  logic [63:0]  centre;
  logic [15:0]  neighbour_xp;
  logic [15:0]  neighbour_xm;
  logic [15:0]  neighbour_yp;
  logic [15:0]  neighbour_ym;
  logic [15:0]  neighbour_z;

  bgs_bank_xbar u_xbar (
    .clk                 (clk_core),
    .reset               (reset),
    .pass_valid          (issue_valid),
    .pass_rotation       (issue_rotation),
    .pass_zl             (issue_zl),
    .pass_enable         (issue_enable),
    .pass_address        (issue_address),
    .pass_halo           (issue_halo),
    .column_valid        (column_valid),
    .column_rotation     (column_rotation),
    .column_address      (column_address),
    .splat_read          (splat_read),
    .splat_read_bank     (splat_read_bank),
    .splat_read_address  (splat_read_address),
    .pass_write          (pass_write),
    .pass_write_bank     (pass_write_bank),
    .pass_write_address  (pass_write_address),
    .pass_write_data     (pass_write_data),
    .splat_write         (splat_write),
    .splat_write_bank    (splat_write_bank),
    .splat_write_address (splat_write_address),
    .splat_write_data    (splat_write_data),
    .clear_valid         (clear_valid),
    .clear_address       (clear_address),
    .bank_access         (bank_access),
    .bank_write          (bank_write),
    .bank_address        (bank_address),
    .bank_write_data     (bank_write_data),
    .bank_read_data      (bank_read_data),
    .centre              (centre),
    .neighbour_xp        (neighbour_xp),
    .neighbour_xm        (neighbour_xm),
    .neighbour_yp        (neighbour_yp),
    .neighbour_ym        (neighbour_ym),
    .neighbour_z         (neighbour_z),
    .halo_lo_out         (halo_lo_out),
    .halo_hi_out         (halo_hi_out)
  );

  for (genvar k = 0; k < 8; k++) begin : g_bank
    bgs_bank u_bank (
      .clk        (clk_core),
      .reset      (reset),
      .scan_en    (scan_en),
      .access     (bank_access[k]),
      .write      (bank_write[k]),
      .address    (bank_address[8*k +: 8]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[64*k +: 64])
    );
  end

  // ==========================================================================
  // Solver datapath
  // ==========================================================================

  logic        q_valid;
  logic [15:0] q;
  logic        prepare_valid;
  logic [14:0] prepare_b;
  logic [7:0]  prepare_w;
  logic [3:0]  prepare_mu;
  logic [2:0]  prepare_sh;
  logic        column_done;
  logic [63:0] column_data;
  logic [15:0] late_p;
  logic [7:0]  late_w;

  bgs_stencil u_stencil (
    .clk             (clk_core),
    .reset           (reset),
    .operand_valid   (operand_valid & (mode_a | mode_b)),
    .operand_zl      (operand_zl),
    .operand_edge    (operand_edge),
    .centre_p        (centre[47:32]),
    .neighbour_xp    (neighbour_xp),
    .neighbour_xm    (neighbour_xm),
    .neighbour_yp    (neighbour_yp),
    .neighbour_ym    (neighbour_ym),
    .neighbour_z     (neighbour_z),
    .late_p          (late_p),
    .late_w          (late_w),
    .lambda          (lambda),
    .halo_lo         (halo_lo),
    .halo_lo_present (halo_lo_exists),
    .halo_hi         (halo_hi),
    .halo_hi_present (halo_hi_exists),
    .q_valid         (q_valid),
    .q               (q)
  );

  bgs_vector_update u_vector_update (
    .clk           (clk_core),
    .reset         (reset),
    .mode_a        (mode_a),
    .mode_b        (mode_b),
    .mode_c        (mode_c),
    .pass_start    (pass_start),
    .respond       (respond),
    .alpha         (alpha),
    .beta          (beta),
    .operand_valid (operand_valid),
    .centre        (centre),
    .q_valid       (q_valid),
    .q             (q),
    .prepare_valid (prepare_valid),
    .prepare_b     (prepare_b),
    .prepare_w     (prepare_w),
    .prepare_mu    (prepare_mu),
    .prepare_sh    (prepare_sh),
    .column_valid  (column_done),
    .column_data   (column_data),
    .late_p        (late_p),
    .late_w        (late_w),
    .write_valid   (pass_write),
    .write_data    (pass_write_data),
    .res_valid     (res_valid),
    .res_data      (res_data)
  );

  bgs_prepare u_prepare (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .operand_valid   (operand_valid & mode_prepare),
    .operand_zl      (operand_zl),
    .operand_edge    (operand_edge),
    .vertex          (centre),
    .lambda          (lambda),
    .halo_lo_present (halo_lo_exists),
    .halo_hi_present (halo_hi_exists),
    .result_valid    (prepare_valid),
    .result_b        (prepare_b),
    .result_w        (prepare_w),
    .result_mu       (prepare_mu),
    .result_sh       (prepare_sh)
  );

  // ==========================================================================
  // Splats and column reads
  // ==========================================================================

  bgs_splat_accum u_splat (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .splat_valid   (splat_in_valid),
    .splat_x       (splat_in_x),
    .splat_y       (splat_in_y),
    .splat_zl      (splat_in_zl),
    .splat_conf    (splat_in_conf),
    .splat_cd      (splat_in_cd),
    .splat_ready   (splat_ready),
    .read_valid    (splat_read),
    .read_bank     (splat_read_bank),
    .read_address  (splat_read_address),
    .vertex        (centre),
    .write_valid   (splat_write),
    .write_bank    (splat_write_bank),
    .write_address (splat_write_address),
    .write_data    (splat_write_data),
    .idle          (splat_idle)
  );

  bgs_readout u_readout (
    .clk             (clk_core),
    .reset           (reset),
    .scan_en         (scan_en),
    .request         (read_request),
    .request_x       (read_x),
    .request_y       (read_y),
    .column_valid    (column_valid),
    .column_rotation (column_rotation),
    .column_address  (column_address),
    .lane_centre     (centre[15:0]),
    .lane_z          (neighbour_z),
    .lane_yp         (neighbour_yp),
    .lane_xm         (neighbour_xm),
    .column_done     (column_done),
    .column_data     (column_data)
  );

endmodule
