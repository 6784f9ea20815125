// ============================================================================
// kaunas_bgs_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module kaunas_bgs_tb;

  import bgs_model_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk_core;
  logic        clk_stream;
  logic        rst_core_n;
  logic        rst_stream_n;
  logic        s_match_tvalid;
  logic        s_match_tready;
  logic [63:0] s_match_tdata;
  logic        s_match_tlast;
  logic        s_guide_tvalid;
  logic        s_guide_tready;
  logic [31:0] s_guide_tdata;
  logic        s_guide_tlast;
  logic        m_depth_tvalid;
  logic        m_depth_tready;
  logic [63:0] m_depth_tdata;
  logic        m_depth_tlast;
  logic        m_depth_tuser;
  logic [2:0]  stat_phase;
  logic        scan_en;
  logic        test_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  kaunas_bgs dut (
    .clk_core       (clk_core),
    .clk_stream     (clk_stream),
    .rst_core_n     (rst_core_n),
    .rst_stream_n   (rst_stream_n),
    .s_match_tvalid (s_match_tvalid),
    .s_match_tready (s_match_tready),
    .s_match_tdata  (s_match_tdata),
    .s_match_tlast  (s_match_tlast),
    .s_guide_tvalid (s_guide_tvalid),
    .s_guide_tready (s_guide_tready),
    .s_guide_tdata  (s_guide_tdata),
    .s_guide_tlast  (s_guide_tlast),
    .m_depth_tvalid (m_depth_tvalid),
    .m_depth_tready (m_depth_tready),
    .m_depth_tdata  (m_depth_tdata),
    .m_depth_tlast  (m_depth_tlast),
    .m_depth_tuser  (m_depth_tuser),
    .stat_phase     (stat_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  localparam int PHASE_IDLE    = 0;
  localparam int PHASE_CLEAR   = 1;
  localparam int PHASE_SPLAT   = 2;
  localparam int PHASE_PREPARE = 3;
  localparam int PHASE_ITERATE = 4;
  localparam int PHASE_SLICE   = 5;

  localparam int FRAME_PENDING = 0;
  localparam int FRAME_STARTED = 1;
  localparam int FRAME_DONE    = 2;
  localparam int FRAME_CUT     = 3;
  localparam int FRAME_DEAD    = 4;

  // Input beats that can be taken while the engine does not read the stream:
  // the 16 FIFO entries and the port register in front of them.
  localparam int INPUT_CAPACITY = 17;

  // Depth beats that may still be presented after rst_core_n falls: the
  // pending one and those of the three edges before the stream side sees it.
  localparam int DEPTH_AFTER_CORE_RESET = 4;

  // Reset edges are kept this far from either clock's rising edge
  localparam real EDGE_MARGIN_NS   = 0.1;
  localparam real STREAM_PERIOD_NS = 1.667;

  // clk_stream edges after both resets have ended within which the inputs
  // must open. The clear takes a few synchronizer stages on each side.
  localparam int BOTH_RESETS_OPEN_EDGES = 100;

  // Throughput of the interface
  localparam int  ITERATION_CYCLES_MAX       = 6200;
  localparam real SLICE_CYCLES_PER_PIXEL_MAX = 1.02;

  localparam int MAX_ERRORS = 10;

  string  test_name;
  real    period_ns;
  int     errors;
  bit     checks_on;
  bit     finishing;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
  end

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // 1.667 ns with a phase that never lines up with the core clock for long
  initial begin
    clk_stream = 1'b0;
    #0.3137;
    forever begin
      #0.833 clk_stream = 1'b1;
      #0.834 clk_stream = 1'b0;
    end
  end

  // ==========================================================================
  // Frames and their state
  // ==========================================================================

  bgs_frame         frames[$];
  int               frame_state[$];
  bgs_engine_model  engine;
  bgs_decoder_model build_decoder;
  bgs_decoder_model run_decoder;
  bgs_decoder_model other_decoders[$];

  // Frame being written by a test
  bgs_frame    building;
  bit          building_started;

  // Engine view from stat_phase
  int          engine_frame;
  int          next_start;
  int          phase_seen;
  bit          abort_allowed;
  longint      phase_cycles[$];
  longint      iterate_cycles[$];
  longint      slice_cycles[$];
  bit          slice_held[$];
  realtime     iterate_start_ns[$];
  realtime     iterate_end_ns[$];

  // Packets seen at the inputs, as frame numbers
  int          match_begun;
  int          match_ended;
  int          guide_begun;
  int          guide_ended;
  longint      match_taken;
  longint      match_end_taken[$];
  int          guide_taken_of[$];
  int          live_from;

  // Depth checker
  int          depth_queue[$];
  int          depth_count;
  bit          depth_closing;
  bit          depth_live[$];
  int          depth_closing_left;
  longint      depth_beats_total;

  // Stream drivers
  int          match_frame;
  int          match_position;
  bit          match_restart;
  bit          match_pause;
  int          match_gap_percent;
  int          guide_frame;
  int          guide_position;
  bit          guide_restart;
  bit          guide_pause;
  int          guide_gap_percent;
  int          depth_stall_percent;
  bit          depth_hold;

  // Reset tracking
  int          core_low_edges;
  int          core_high_edges;
  int          core_low_cycles;
  int          stream_low_cycles;
  int          stream_low_edges;
  int          stream_high_edges;
  int          stream_held_edges;
  bit          stream_open_seen;
  realtime     last_progress_ns;
  realtime     core_edge_ns;
  realtime     stream_edge_ns;

  // Both resets together
  bit          both_resets_low;
  bit          both_released;
  int          both_release_edges;
  bit          depth_quiet;

  function automatic void add_frame(bgs_frame frame);
    frames.push_back(frame);
    frame_state.push_back(FRAME_PENDING);
    match_end_taken.push_back(-1);
    guide_taken_of.push_back(0);
    phase_cycles.push_back(0);
    iterate_cycles.push_back(0);
    slice_cycles.push_back(0);
    slice_held.push_back(0);
    iterate_start_ns.push_back(0.0);
    iterate_end_ns.push_back(0.0);
  endfunction

  // ==========================================================================
  // Frame building
  // ==========================================================================

  function automatic void frame_begin(string name);
    building         = new(name);
    building_started = 0;
  endfunction

  function automatic void frame_config(logic [7:0] address, logic [31:0] value);
    logic [63:0] beat;
    beat = config_beat(address, value);
    building.match_beats.push_back(beat);
    build_decoder.write(beat);
  endfunction

  function automatic void frame_header(int width, int height, int xstep, int ystep, int lambda, int iterations);
    frame_config(ADDR_MAP_SIZE, map_size_word(width, height));
    frame_config(ADDR_MAP_STEP, map_step_word(xstep, ystep));
    frame_config(ADDR_SOLVE, solve_word(lambda, iterations));
  endfunction

  function automatic void frame_fixes_config();
    if (!building_started) begin
      building.cfg     = build_decoder.current();
      building_started = 1;
    end
  endfunction

  function automatic void frame_raw(logic [63:0] beat);
    building.match_beats.push_back(beat);
    if (beat[63:62] == KIND_CONFIG)
      build_decoder.write(beat);
  endfunction

  // A reserved beat that would splat a visible match, or with disparity
  // 16512 write the solve register, if its kind were misread
  function automatic logic [63:0] reserved_beat(int px, int py, int luma, int disparity, int confidence);
    logic [63:0] beat;
    beat        = match_beat(px, py, luma, disparity, confidence);
    beat[63:62] = KIND_RESERVED;
    return beat;
  endfunction

  function automatic void frame_match(int px, int py, int luma, int disparity, int confidence);
    frame_fixes_config();
    building.match_beats.push_back(match_beat(px, py, luma, disparity, confidence));
  endfunction

  // Synthetic scene: a tilted background and three boxes at other depths
  function automatic int scene_box(int px, int py, int width, int height, int variant);
    int u;
    int v;
    u = px * 64 / width;
    v = py * 64 / height;
    if (u >= 8 + variant % 5 && u < 26 + variant % 5 && v >= 10 && v < 30)
      return 1;
    if (u >= 36 && u < 58 && v >= 6 + variant % 7 && v < 22 + variant % 7)
      return 2;
    if (u >= 20 && u < 48 && v >= 40 && v < 58)
      return 3;
    return 0;
  endfunction

  function automatic int scene_luma(int px, int py, int width, int height, int variant);
    int box;
    box = scene_box(px, py, width, height, variant);
    if (box != 0)
      return (40 + 70 * box + ((px + py) & 7) + variant * 3) % 256;
    return (16 + (px * 96) / width + (py * 64) / height + variant) % 256;
  endfunction

  function automatic int scene_disparity(int px, int py, int width, int height, int variant);
    int box;
    box = scene_box(px, py, width, height, variant);
    if (box != 0)
      return 16 * (20 + 12 * box + variant % 4);
    return 16 * 4 + (py * 16 * 12) / height;
  endfunction

  // Variant -1 gives the pileup run eight bands of rows on the luma of each
  // slice's first bin
  function automatic int guide_luma(int px, int py, int width, int height, int variant);
    if (variant == -1)
      return 32 * ((py * 8) / height);
    return scene_luma(px, py, width, height, variant);
  endfunction

  function automatic void frame_scene_matches(int count, int variant);
    int px;
    int py;
    int luma;
    int disparity;
    int confidence;
    bgs_config_t cfg;
    frame_fixes_config();
    cfg = building.cfg;
    for (int i = 0; i < count; i++) begin
      px         = $urandom_range(cfg.width - 1);
      py         = $urandom_range(cfg.height - 1);
      luma       = scene_luma(px, py, cfg.width, cfg.height, variant);
      disparity  = scene_disparity(px, py, cfg.width, cfg.height, variant) + $urandom_range(24) - 12;
      confidence = ($urandom_range(3) == 0) ? $urandom_range(40) : 40 + $urandom_range(215);
      if (luma > 4 && $urandom_range(5) == 0)
        luma = luma - $urandom_range(4);
      frame_match(px, py, luma, disparity, confidence);
    end
  endfunction

  function automatic int depth_above_zero(bgs_frame frame);
    int count;
    count = 0;
    foreach (frame.depth_beats[i])
      for (int k = 0; k < 4; k++)
        if (frame.depth_beats[i][16 * k +: 16] != 16'd0)
          count++;
    return count;
  endfunction

  function automatic int depth_peak(bgs_frame frame);
    int peak;
    peak = 0;
    foreach (frame.depth_beats[i])
      for (int k = 0; k < 4; k++)
        if (int'(frame.depth_beats[i][16 * k +: 16]) > peak)
          peak = int'(frame.depth_beats[i][16 * k +: 16]);
    return peak;
  endfunction

  function automatic void frame_end(int variant);
    logic [31:0] beat;
    bgs_config_t cfg;
    frame_fixes_config();
    building.match_beats.push_back(end_beat());
    cfg = building.cfg;
    for (int py = 0; py < cfg.height; py++)
      for (int px = 0; px < cfg.width; px++) begin
        beat[8 * (px % 4) +: 8] = 8'(guide_luma(px, py, cfg.width, cfg.height, variant));
        if (px % 4 == 3)
          building.guide_beats.push_back(beat);
      end
    building.expect_depth(engine);
    $display("frame %0d %s: %s, %0d matches, %0d beats, depth above zero at %0d pixels, at most %0d",
             frames.size(), building.name, config_text(cfg), building.match_count(), building.match_beats.size(),
             depth_above_zero(building), depth_peak(building));
    add_frame(building);
  endfunction

  // A frame of the scene with its own full header
  task automatic scene_frame(string name, int width, int height, int lambda, int iterations, int count, int variant);
    frame_begin(name);
    frame_header(width, height, step_for(width), step_for(height), lambda, iterations);
    frame_scene_matches(count, variant);
    frame_end(variant);
  endtask

  // ==========================================================================
  // Engine view: phases, frame start and end
  // ==========================================================================

  // Drops the decoder states that no longer differ from the bench's own
  function automatic void prune_decoders();
    bgs_decoder_model kept[$];
    bit seen;
    foreach (other_decoders[i]) begin
      seen = (other_decoders[i].current() == run_decoder.current());
      foreach (kept[k])
        if (kept[k].current() == other_decoders[i].current())
          seen = 1;
      if (!seen)
        kept.push_back(other_decoders[i]);
    end
    other_decoders = kept;
  endfunction

  task automatic engine_starts_frame();
    bgs_config_t cfg;
    bgs_config_t other;
    bit known;
    int j;

    // A head left open by a core reset with no beat shown is closed now
    if (depth_closing && depth_count == 0 && depth_queue.size() != 0) begin
      frame_state[depth_queue[0]] = FRAME_DEAD;
      void'(depth_queue.pop_front());
      depth_closing = 0;
    end

    while (next_start < frames.size() && frame_state[next_start] == FRAME_DEAD)
      next_start++;
    j = next_start;
    if (j >= frames.size()) begin
      fail("the engine started a frame that was never sent");
      return;
    end
    cfg = run_decoder.start_frame(frames[j].match_beats);
    if (cfg != frames[j].cfg)
      fail($sformatf("bench: frame %0d runs with %s but was built for %s", j, config_text(cfg),
                     config_text(frames[j].cfg)));
    run_decoder.finish_frame(frames[j].match_beats);

    // Configurations that a stream reset during a header may have left
    foreach (other_decoders[i]) begin
      other = other_decoders[i].start_frame(frames[j].match_beats);
      other_decoders[i].finish_frame(frames[j].match_beats);
      known = (other == cfg);
      foreach (frames[j].variants[v])
        if (frames[j].variants[v].cfg == other)
          known = 1;
      if (known)
        continue;
      if (other.width != cfg.width || other.height != cfg.height || other.iterations != cfg.iterations) begin
        fail($sformatf("bench: frame %0d may run with %s or %s, which differ in size or iterations", j,
                       config_text(cfg), config_text(other)));
        continue;
      end
      frames[j].add_variant(other, engine);
      $display("frame %0d %s may also run with %s after the stream reset", j, frames[j].name, config_text(other));
    end
    prune_decoders();
    frames[j].started = 1;
    frame_state[j]    = FRAME_STARTED;
    engine_frame      = j;
    next_start        = j + 1;
    depth_queue.push_back(j);
    abort_allowed     = 0;
  endtask

  task automatic engine_ends_frame();
    int j;
    j = engine_frame;
    if (j < 0)
      return;
    if (guide_taken_of[j] != frames[j].guide_beats.size())
      fail($sformatf("frame %0d left slicing after %0d of %0d guide beats", j, guide_taken_of[j],
                     frames[j].guide_beats.size()));
    $display("frame %0d %s: iterate %0d cycles, slice %0d cycles, %0d cycles in all", j, frames[j].name,
             iterate_cycles[j], slice_cycles[j], phase_cycles[j]);
    throughput_checks(j);
    engine_frame = -1;
  endtask

  // The slicing rate holds for a 64 x 64 map with the steps of the formula,
  // while the guide stream is fed and the depth stream never stalls
  function automatic bit slice_rate_applies(int j);
    bgs_config_t cfg;
    cfg = frames[j].cfg;
    if (slice_held[j] || frames[j].variants.size() != 0)
      return 0;
    return cfg.width == 64 && cfg.height == 64 && cfg.xstep == step_for(64) && cfg.ystep == step_for(64);
  endfunction

  task automatic throughput_checks(int j);
    int  iterations;
    int  pixels;
    real per_pixel;
    iterations = frames[j].cfg.iterations;
    if (iterations > 0 && iterate_cycles[j] > longint'(ITERATION_CYCLES_MAX) * iterations)
      fail($sformatf("frame %0d %s: %0d iterations took %0d cycles, %0.2f cycles an iteration, above %0d", j,
                     frames[j].name, iterations, iterate_cycles[j], real'(iterate_cycles[j]) / real'(iterations),
                     ITERATION_CYCLES_MAX));
    pixels    = frames[j].cfg.width * frames[j].cfg.height;
    per_pixel = real'(slice_cycles[j]) / real'(pixels);
    if (slice_rate_applies(j) && per_pixel > SLICE_CYCLES_PER_PIXEL_MAX)
      fail($sformatf("frame %0d %s: slicing took %0d cycles for %0d pixels, %0.4f cycles a pixel, above %0.2f", j,
                     frames[j].name, slice_cycles[j], pixels, per_pixel, SLICE_CYCLES_PER_PIXEL_MAX));
  endtask

  task automatic phase_changes(int from, int to);
    bit legal;
    int n;
    n = (engine_frame >= 0) ? frames[engine_frame].cfg.iterations : -1;
    legal = 0;
    if (to == 0 && abort_allowed)
      legal = 1;
    else if (from == PHASE_IDLE && to == PHASE_CLEAR)
      legal = 1;
    else if (from == PHASE_CLEAR && to == PHASE_SPLAT)
      legal = 1;
    else if (from == PHASE_SPLAT && to == PHASE_PREPARE)
      legal = 1;
    else if (from == PHASE_PREPARE && to == PHASE_ITERATE && n != 0)
      legal = 1;
    else if (from == PHASE_PREPARE && to == PHASE_SLICE && n == 0)
      legal = 1;
    else if (from == PHASE_ITERATE && to == PHASE_SLICE)
      legal = 1;
    else if (from == PHASE_SLICE && to == PHASE_IDLE)
      legal = 1;
    if (!legal)
      fail($sformatf("stat_phase went from %0d to %0d (frame %0d, %0d iterations)", from, to, engine_frame, n));

    if (from == PHASE_IDLE && to == PHASE_CLEAR)
      engine_starts_frame();
    if (to == PHASE_SLICE)
      depth_quiet = 0;
    if (engine_frame < 0)
      return;
    if (from == PHASE_SPLAT && to == PHASE_PREPARE && match_end_taken[engine_frame] < 0)
      fail($sformatf("frame %0d entered prepare before its end of matches was taken", engine_frame));
    if (to == PHASE_ITERATE)
      iterate_start_ns[engine_frame] = $realtime;
    if (from == PHASE_ITERATE)
      iterate_end_ns[engine_frame] = $realtime;
    if (from == PHASE_SLICE && to == PHASE_IDLE)
      engine_ends_frame();
    if (to == PHASE_IDLE)
      engine_frame = -1;
  endtask

  always @(posedge clk_core) begin : phase_monitor
    int phase;
    if (checks_on && !finishing) begin
      if ($isunknown(stat_phase)) begin
        fail("stat_phase is unknown");
        phase = PHASE_IDLE;
      end else begin
        phase = int'(stat_phase);
      end
      if (phase > PHASE_SLICE)
        fail($sformatf("stat_phase %0d is not a phase", phase));

      // Engine idle under either reset
      core_low_cycles   = rst_core_n ? 0 : core_low_cycles + 1;
      stream_low_cycles = rst_stream_n ? 0 : stream_low_cycles + 1;
      if (core_low_cycles > 4 && phase != PHASE_IDLE)
        fail($sformatf("stat_phase %0d in core reset", phase));
      if (stream_low_cycles > 6 && phase != PHASE_IDLE)
        fail($sformatf("stat_phase %0d in stream reset", phase));

      if (phase != phase_seen) begin
        phase_changes(phase_seen, phase);
        last_progress_ns = $realtime;
      end
      phase_seen = phase;

      if (engine_frame >= 0) begin
        phase_cycles[engine_frame]++;
        if (phase == PHASE_ITERATE)
          iterate_cycles[engine_frame]++;
        if (phase == PHASE_SLICE)
          slice_cycles[engine_frame]++;
      end
    end
  end

  // ==========================================================================
  // Depth checker
  // ==========================================================================

  // A frame that may run with more than one configuration passes while its
  // depth beats match one of them from the first beat on. A beat that none
  // gives is reported, and the beats after it are held to the same set.
  task automatic depth_against_variants(int j, logic [63:0] data);
    bgs_frame candidate;
    bit       still[$];
    bit       matched;
    string    models;
    if (depth_count == 0) begin
      depth_live.delete();
      for (int v = 0; v <= frames[j].variants.size(); v++)
        depth_live.push_back(1);
    end
    matched = 0;
    models  = "";
    for (int v = 0; v <= frames[j].variants.size(); v++) begin
      candidate = (v == 0) ? frames[j] : frames[j].variants[v - 1];
      models    = {models, (v == 0) ? "" : " or ",
                   $sformatf("%h with %s", candidate.depth_beats[depth_count], config_text(candidate.cfg))};
      still.push_back(depth_live[v] && data === candidate.depth_beats[depth_count]);
      if (still[v])
        matched = 1;
    end
    if (matched)
      depth_live = still;
    else
      fail($sformatf("frame %0d depth beat %0d (pixel %0d, row %0d): got %h, model %s", j, depth_count,
                     (depth_count * 4) % frames[j].cfg.width, (depth_count * 4) / frames[j].cfg.width, data,
                     models));
    if (matched && depth_count == frames[j].depth_beats.size() - 1)
      for (int v = 0; v <= frames[j].variants.size(); v++)
        if (depth_live[v])
          $display("frame %0d %s: depth matches the run with %s", j, frames[j].name,
                   config_text((v == 0) ? frames[j].cfg : frames[j].variants[v - 1].cfg));
  endtask

  task automatic depth_taken(logic [63:0] data, logic last, logic user);
    int j;
    int total;
    logic [63:0] expected;

    if (depth_queue.size() == 0) begin
      fail($sformatf("unexpected depth beat %h (tlast %b, tuser %b)", data, last, user));
      return;
    end
    j     = depth_queue[0];
    total = frames[j].depth_beats.size();

    // Abort beat that closes a packet cut by a core reset
    if (user) begin
      if (!depth_closing || depth_count == 0)
        fail($sformatf("m_depth_tuser high on beat %0d of frame %0d without a core reset", depth_count, j));
      if (!last || data != 64'd0)
        fail($sformatf("abort beat of frame %0d has tlast %b and data %h", j, last, data));
      frame_state[j] = FRAME_CUT;
      $display("frame %0d %s: depth packet cut after %0d of %0d beats", j, frames[j].name, depth_count, total);
      void'(depth_queue.pop_front());
      depth_count   = 0;
      depth_closing = 0;
      return;
    end

    if (depth_closing) begin
      if (depth_closing_left == 0) begin
        fail($sformatf("frame %0d: depth beat %0d after a core reset instead of the abort beat", j, depth_count));
        return;
      end
      depth_closing_left--;
    end

    expected = frames[j].depth_beats[depth_count];
    if (frames[j].variants.size() == 0) begin
      if (data !== expected)
        fail($sformatf("frame %0d depth beat %0d (pixel %0d, row %0d): got %h, model %h", j, depth_count,
                       (depth_count * 4) % frames[j].cfg.width, (depth_count * 4) / frames[j].cfg.width,
                       data, expected));
    end else begin
      depth_against_variants(j, data);
    end
    if (last !== (depth_count == total - 1))
      fail($sformatf("frame %0d depth beat %0d of %0d has tlast %b", j, depth_count, total, last));
    depth_count++;
    depth_beats_total++;
    if (depth_count == total) begin
      frame_state[j] = FRAME_DONE;
      void'(depth_queue.pop_front());
      depth_count   = 0;
      depth_closing = 0;
    end
  endtask

  // ==========================================================================
  // Stream side: checks, monitors and drivers
  // ==========================================================================

  logic        last_depth_valid;
  logic        last_depth_ready;
  logic [63:0] last_depth_data;
  logic        last_depth_last;
  logic        last_depth_user;
  bit          stream_reset_between;

  function automatic bit core_blocks_inputs();
    if (!rst_core_n)
      return core_low_edges > 3;
    return core_high_edges <= 1;
  endfunction

  task automatic stream_checks();
    if ($isunknown(s_match_tready) || $isunknown(s_guide_tready) || $isunknown(m_depth_tvalid))
      fail($sformatf("handshake output unknown: s_match_tready %b s_guide_tready %b m_depth_tvalid %b",
                     s_match_tready, s_guide_tready, m_depth_tvalid));
    if (m_depth_tvalid === 1'b1 && ($isunknown(m_depth_tdata) || $isunknown(m_depth_tlast) ||
                                    $isunknown(m_depth_tuser)))
      fail("depth beat presented with unknown bits");

    // No transfer while the logic behind a port is in reset
    if (!rst_stream_n) begin
      if (s_match_tready !== 1'b0 || s_guide_tready !== 1'b0 || m_depth_tvalid !== 1'b0)
        fail($sformatf("stream reset: s_match_tready %b s_guide_tready %b m_depth_tvalid %b", s_match_tready,
                       s_guide_tready, m_depth_tvalid));
    end
    if (core_blocks_inputs()) begin
      if (s_match_tvalid && s_match_tready === 1'b1)
        fail($sformatf("match beat taken %0d clk_stream edges into core reset", core_low_edges));
      if (s_guide_tvalid && s_guide_tready === 1'b1)
        fail($sformatf("guide beat taken %0d clk_stream edges into core reset", core_low_edges));
    end

    // Both resets: inputs shut until both have ended, and no depth beat until
    // the next frame slices, because the pending beat is dropped and a cut
    // packet gets no closing beat
    if (both_resets_low && (s_match_tready !== 1'b0 || s_guide_tready !== 1'b0))
      fail($sformatf("inputs open with rst_core_n %b and rst_stream_n %b after both fell: s_match_tready %b s_guide_tready %b",
                     rst_core_n, rst_stream_n, s_match_tready, s_guide_tready));
    if (depth_quiet && m_depth_tvalid === 1'b1)
      fail($sformatf("depth beat after both resets, before the next frame sliced: tlast %b tuser %b data %h",
                     m_depth_tlast, m_depth_tuser, m_depth_tdata));
    if (both_released) begin
      both_release_edges++;
      if (s_match_tready === 1'b1 && s_guide_tready === 1'b1) begin
        both_released = 0;
        $display("both resets ended: inputs open at clk_stream edge %0d after the later release", both_release_edges);
      end else if (both_release_edges >= BOTH_RESETS_OPEN_EDGES) begin
        both_released = 0;
        fail($sformatf("inputs still shut %0d clk_stream edges after both resets ended: s_match_tready %b s_guide_tready %b",
                       both_release_edges, s_match_tready, s_guide_tready));
      end
    end

    // Stream reset release, with the synchronizers in use
    if (rst_stream_n && !test_mode && stream_high_edges <= STREAM_RELEASE_EDGES &&
        (s_match_tready === 1'b1 || s_guide_tready === 1'b1))
      fail($sformatf("inputs open at clk_stream edge %0d after rst_stream_n rose: s_match_tready %b s_guide_tready %b",
                     stream_high_edges, s_match_tready, s_guide_tready));
    if (rst_stream_n && !test_mode && stream_high_edges == STREAM_RELEASE_EDGES + 1 &&
        stream_held_edges >= STREAM_RESET_SETTLED && core_high_edges > stream_high_edges + stream_held_edges &&
        (s_match_tready !== 1'b1 || s_guide_tready !== 1'b1))
      fail($sformatf("inputs still shut at clk_stream edge %0d after a stream reset of %0d edges: s_match_tready %b s_guide_tready %b",
                     stream_high_edges, stream_held_edges, s_match_tready, s_guide_tready));
    if (rst_stream_n && !stream_open_seen && s_match_tready === 1'b1) begin
      stream_open_seen = 1;
      $display("rst_stream_n released after %0d clk_stream edges low: s_match_tready high at edge %0d", stream_held_edges,
               stream_high_edges);
    end

    // Depth beat held until taken
    if (last_depth_valid && !last_depth_ready && !stream_reset_between && rst_stream_n) begin
      if (m_depth_tvalid !== 1'b1)
        fail("m_depth_tvalid fell before the beat was taken");
      else if (m_depth_tdata !== last_depth_data || m_depth_tlast !== last_depth_last || m_depth_tuser !== last_depth_user)
        fail("depth beat changed before it was taken");
    end
  endtask

  task automatic match_side();
    bit taken;
    bgs_frame frame;
    taken = s_match_tvalid && (s_match_tready === 1'b1);
    if (taken && (match_restart || match_frame >= frames.size()))
      taken = 0;
    if (taken) begin
      last_progress_ns = $realtime;
      match_taken++;
      frame = frames[match_frame];
      if (match_position == 0)
        match_begun = match_frame;

      // Beats the FIFO holds while the engine does not read the stream
      if (engine_frame >= 0 && phase_seen >= PHASE_PREPARE && match_end_taken[engine_frame] >= 0 &&
          match_taken - match_end_taken[engine_frame] > INPUT_CAPACITY)
        fail($sformatf("%0d match beats taken after the end of matches of frame %0d, which is still running",
                       match_taken - match_end_taken[engine_frame], engine_frame));

      match_position++;
      if (match_position == frame.match_beats.size()) begin
        match_ended                  = match_frame;
        match_end_taken[match_frame] = match_taken;
        match_frame++;
        match_position = 0;
      end
    end

    if (s_match_tvalid && !taken && !match_restart)
      return;
    match_restart = 0;
    if (match_frame < frames.size() && !match_pause && $urandom_range(99) >= match_gap_percent) begin
      s_match_tvalid <= 1'b1;
      s_match_tdata  <= frames[match_frame].match_beats[match_position];
      s_match_tlast  <= frames[match_frame].match_last(match_position);
    end else begin
      s_match_tvalid <= 1'b0;
      s_match_tdata  <= '0;
      s_match_tlast  <= 1'b0;
    end
  endtask

  task automatic guide_side();
    bit taken;
    bgs_frame frame;
    taken = s_guide_tvalid && (s_guide_tready === 1'b1);
    if (taken && (guide_restart || guide_frame >= frames.size()))
      taken = 0;
    if (taken) begin
      last_progress_ns = $realtime;
      frame = frames[guide_frame];
      if (guide_position == 0)
        guide_begun = guide_frame;
      guide_taken_of[guide_frame]++;

      // Guide beats held ahead of slicing
      if (rst_core_n && guide_frame >= live_from && (guide_frame > engine_frame || phase_seen < PHASE_SLICE) &&
          guide_taken_of[guide_frame] > INPUT_CAPACITY)
        fail($sformatf("%0d guide beats of frame %0d taken before its slicing began",
                       guide_taken_of[guide_frame], guide_frame));

      guide_position++;
      if (guide_position == frame.guide_beats.size()) begin
        guide_ended = guide_frame;
        guide_frame++;
        guide_position = 0;
      end
    end

    if (s_guide_tvalid && !taken && !guide_restart)
      return;
    guide_restart = 0;
    if (guide_frame < frames.size() && !guide_pause && $urandom_range(99) >= guide_gap_percent) begin
      s_guide_tvalid <= 1'b1;
      s_guide_tdata  <= frames[guide_frame].guide_beats[guide_position];
      s_guide_tlast  <= frames[guide_frame].guide_last(guide_position);
    end else begin
      s_guide_tvalid <= 1'b0;
      s_guide_tdata  <= '0;
      s_guide_tlast  <= 1'b0;
    end
  endtask

  task automatic depth_side();
    if (m_depth_tvalid === 1'b1 && m_depth_tready && rst_stream_n) begin
      last_progress_ns = $realtime;
      depth_taken(m_depth_tdata, m_depth_tlast, m_depth_tuser);
    end
    last_depth_valid     = (m_depth_tvalid === 1'b1);
    last_depth_ready     = m_depth_tready;
    last_depth_data      = m_depth_tdata;
    last_depth_last      = m_depth_tlast;
    last_depth_user      = m_depth_tuser;
    stream_reset_between = !rst_stream_n;
    m_depth_tready <= !depth_hold && ($urandom_range(99) >= depth_stall_percent);
  endtask

  always @(posedge clk_core)
    core_edge_ns = $realtime;

  always @(posedge clk_stream)
    stream_edge_ns = $realtime;

  always @(posedge clk_stream) begin : stream_side
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    if (!rst_stream_n) begin
      stream_low_edges++;
      stream_high_edges = 0;
      stream_open_seen  = 0;
    end else begin
      if (stream_high_edges == 0) begin
        stream_held_edges = stream_low_edges;
        stream_low_edges  = 0;
      end
      stream_high_edges++;
    end
    if (checks_on && !finishing) begin
      if (engine_frame >= 0 && phase_seen == PHASE_SLICE &&
          (m_depth_tready !== 1'b1 || (guide_frame <= engine_frame && s_guide_tvalid !== 1'b1) || !rst_core_n ||
           !rst_stream_n))
        slice_held[engine_frame] = 1;
      stream_checks();
      match_side();
      guide_side();
      depth_side();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // With the engine idle, the decoder may be reading the header of the next
  // frame as the reset falls. Each header word taken at the port may then be
  // applied or lost, but only in order, so every prefix of those words gives
  // a configuration that the kept one may be.
  function automatic void header_cut();
    bgs_decoder_model states[$];
    bgs_decoder_model state;
    logic [63:0]      beat;
    int               taken;
    int               count;
    states.push_back(run_decoder);
    foreach (other_decoders[i])
      states.push_back(other_decoders[i]);
    taken = 0;
    if (engine_frame < 0 && next_start < frames.size() && frame_state[next_start] == FRAME_PENDING &&
        match_frame >= next_start)
      taken = (match_frame > next_start) ? frames[next_start].match_beats.size() : match_position;
    count = states.size();
    for (int s = 0; s < count; s++) begin
      state = states[s];
      for (int i = 0; i < taken; i++) begin
        beat = frames[next_start].match_beats[i];
        if (beat[63:62] == KIND_MATCH || beat[63:62] == KIND_END)
          break;
        if (beat[63:62] != KIND_CONFIG)
          continue;
        state = state.copy();
        state.write(beat);
        states.push_back(state);
      end
    end

    // The bench follows the state with every word taken, and the frames
    // built from here on start from it
    run_decoder = states[$];
    void'(states.pop_back());
    other_decoders = states;
    prune_decoders();
    build_decoder = run_decoder.copy();
    if (other_decoders.size() != 0)
      $display("rst_stream_n fell while the header of frame %0d was read, after %0d beats taken: %0d configurations may be kept",
               next_start, taken, other_decoders.size() + 1);
  endfunction

  // Bookkeeping at the fall of rst_stream_n: every frame not yet finished is
  // dropped, and the fabric starts again with new packets.
  task automatic stream_reset_falls();
    int restart;
    if (engine_frame >= 0 && phase_seen <= PHASE_SPLAT && frames[engine_frame].interleaved_config())
      fail("bench: stream reset during the splat of a frame with configuration words among its matches");
    header_cut();
    restart = frames.size();
    for (int j = 0; j < frames.size(); j++)
      if (frame_state[j] == FRAME_PENDING || frame_state[j] == FRAME_STARTED)
        frame_state[j] = FRAME_DEAD;
    depth_queue.delete();
    depth_count    = 0;
    depth_closing  = 0;
    engine_frame   = -1;
    next_start     = restart;
    live_from      = restart;
    match_frame    = restart;
    match_position = 0;
    match_restart  = 1;
    guide_frame    = restart;
    guide_position = 0;
    guide_restart  = 1;
    match_begun    = restart - 1;
    match_ended    = restart - 1;
    guide_begun    = restart - 1;
    guide_ended    = restart - 1;
    abort_allowed  = 1;
  endtask

  task automatic core_reset_falls();
    run_decoder.reset();
    abort_allowed = 1;
    engine_frame  = -1;
    if (depth_queue.size() != 0) begin
      while (depth_queue.size() > 1) begin
        frame_state[depth_queue[$]] = FRAME_DEAD;
        void'(depth_queue.pop_back());
      end
      depth_closing      = 1;
      depth_closing_left = DEPTH_AFTER_CORE_RESET;
    end
  endtask

  // Resynchronization: both inputs drop every beat up to the end of the
  // latest packet begun on either of them.
  task automatic core_reset_rises();
    int latest;
    latest = (match_begun > guide_begun) ? match_begun : guide_begun;
    for (int j = 0; j <= latest && j < frames.size(); j++)
      if (frame_state[j] == FRAME_PENDING || (frame_state[j] == FRAME_STARTED &&
          !(depth_queue.size() != 0 && depth_queue[0] == j)))
        frame_state[j] = FRAME_DEAD;
    if (next_start <= latest)
      next_start = latest + 1;
    live_from = latest + 1;
    $display("core reset released: latest packet begun is frame %0d (match %0d/%0d, guide %0d/%0d)", latest,
             match_begun, match_ended, guide_begun, guide_ended);
  endtask

  // Resets are asserted and released away from both clock edges
  task automatic pulse_stream_reset(real low_ns);
    @(posedge clk_stream);
    #0.411;
    rst_stream_n = 1'b0;
    stream_reset_falls();
    $display("rst_stream_n low at %0.3f ns", $realtime);

    // The three handshake outputs close at once, not at the next edge
    #0.05;
    if (s_match_tready !== 1'b0 || s_guide_tready !== 1'b0 || m_depth_tvalid !== 1'b0)
      fail($sformatf("rst_stream_n low for 50 ps: s_match_tready %b s_guide_tready %b m_depth_tvalid %b",
                     s_match_tready, s_guide_tready, m_depth_tvalid));
    #(low_ns - 0.05);
    rst_stream_n = 1'b1;
  endtask

  task automatic pulse_core_reset(real low_ns);
    @(posedge clk_core);
    #0.287;
    rst_core_n = 1'b0;
    core_reset_falls();
    $display("rst_core_n low at %0.3f ns", $realtime);
    #(low_ns);
    rst_core_n = 1'b1;
    core_reset_rises();
  endtask

  // Steps forward until the time lies clear of both clocks' rising edges
  task automatic clear_of_edges();
    while ($realtime - core_edge_ns < EDGE_MARGIN_NS || $realtime - core_edge_ns > period_ns - EDGE_MARGIN_NS ||
           $realtime - stream_edge_ns < EDGE_MARGIN_NS ||
           $realtime - stream_edge_ns > STREAM_PERIOD_NS - EDGE_MARGIN_NS)
      #0.05;
  endtask

  // Both resets fall at one instant and rise in the order given. Together
  // they leave the state of the first reset at power-up: the stream reset
  // clears the packet counters and drops the pending depth beat, and the
  // core reset returns the configuration to its reset values.
  task automatic pulse_both_resets(bit core_first, real first_ns, real second_ns);
    string depth;
    string first;
    first = core_first ? "rst_core_n" : "rst_stream_n";
    @(posedge clk_stream);
    #0.411;
    clear_of_edges();
    depth        = (m_depth_tvalid === 1'b1) ? "pending" : "not pending";
    rst_core_n   = 1'b0;
    rst_stream_n = 1'b0;
    $display("rst_core_n and rst_stream_n low at %0.3f ns in stat_phase %0d, depth beat %s", $realtime, phase_seen,
             depth);
    stream_reset_falls();
    core_reset_falls();
    other_decoders.delete();
    build_decoder.reset();
    both_resets_low = 1;
    depth_quiet     = 1;

    #0.05;
    if (s_match_tready !== 1'b0 || s_guide_tready !== 1'b0 || m_depth_tvalid !== 1'b0)
      fail($sformatf("both resets low for 50 ps: s_match_tready %b s_guide_tready %b m_depth_tvalid %b",
                     s_match_tready, s_guide_tready, m_depth_tvalid));

    #(first_ns - 0.05);
    clear_of_edges();
    if (core_first)
      rst_core_n = 1'b1;
    else
      rst_stream_n = 1'b1;
    #(second_ns - first_ns);
    clear_of_edges();
    if (core_first)
      rst_stream_n = 1'b1;
    else
      rst_core_n = 1'b1;
    both_resets_low    = 0;
    both_released      = 1;
    both_release_edges = 0;
    $display("%s released first, both high at %0.3f ns", first, $realtime);
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_phase(int phase);
    while (phase_seen != phase)
      @(posedge clk_core);
  endtask

  task automatic wait_depth_beats(int frame, int beats);
    while (!(depth_queue.size() != 0 && depth_queue[0] == frame && depth_count >= beats))
      @(posedge clk_stream);
  endtask

  function automatic bit all_frames_settled();
    if (match_frame < frames.size() || guide_frame < frames.size())
      return 0;
    foreach (frame_state[j])
      if (frame_state[j] == FRAME_PENDING || frame_state[j] == FRAME_STARTED)
        return 0;
    return phase_seen == PHASE_IDLE;
  endfunction

  // Waits until every frame sent is finished, cut or dropped, then checks
  // that the engine stays idle and no stale beat appears.
  task automatic wait_settled();
    while (!all_frames_settled())
      @(posedge clk_stream);
    repeat (200)
      @(posedge clk_stream);
    if (phase_seen != PHASE_IDLE)
      fail($sformatf("engine left idle with nothing sent (stat_phase %0d)", phase_seen));
    if (s_match_tready !== 1'b1 || s_guide_tready !== 1'b1)
      fail($sformatf("inputs not ready when idle: s_match_tready %b s_guide_tready %b", s_match_tready,
                     s_guide_tready));
    if (depth_queue.size() != 0)
      fail($sformatf("%0d depth packets still expected", depth_queue.size()));
  endtask

  // ==========================================================================
  // Watchdogs
  // ==========================================================================

  realtime run_limit_ns;

  task automatic print_state();
    $display("state: stat_phase %0d, engine frame %0d, next start %0d, match frame %0d beat %0d, guide frame %0d beat %0d",
             phase_seen, engine_frame, next_start, match_frame, match_position, guide_frame, guide_position);
    $display("state: depth queue %0d (head %0d, %0d beats, closing %b), s_match_tready %b s_guide_tready %b m_depth_tvalid %b",
             depth_queue.size(), (depth_queue.size() != 0) ? depth_queue[0] : -1, depth_count, depth_closing,
             s_match_tready, s_guide_tready, m_depth_tvalid);
    foreach (frame_state[j])
      $display("state: frame %0d %s is %0d", j, frames[j].name, frame_state[j]);
  endtask

  initial begin : watchdog
    run_limit_ns     = 400000.0;
    last_progress_ns = 0.0;
    forever begin
      #1000.0;
      if (!finishing && $realtime > run_limit_ns) begin
        fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        print_state();
        finish_run();
      end
      if (!finishing && $realtime - last_progress_ns > 80000.0) begin
        fail($sformatf("watchdog: no handshake or phase change since %0.0f ns", last_progress_ns));
        print_state();
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    scene_frame("workload", 64, 64, 16, 4, 360, 1);
    wait_settled();
  endtask

  task automatic run_wide();
    scene_frame("wide", 512, 64, 24, 1, 640, 2);
    wait_settled();
  endtask

  task automatic run_sparse();
    frame_begin("sparse");
    frame_header(96, 80, step_for(96), step_for(80), 8, 5);
    for (int i = 0; i < 12; i++)
      frame_match($urandom_range(95), $urandom_range(79), $urandom_range(255), $urandom_range(32767),
                  1 + $urandom_range(254));
    frame_end(3);
    scene_frame("single", 64, 64, 2, 2, 1, 4);
    wait_settled();
  endtask

  // Splats that hit one vertex again within the forwarding window of every
  // slice. A run of splats alternating on one bank comes first, because those
  // stall the splat path, so the FIFO fills and the patterns after it reach
  // the slice back to back.
  task automatic splat_patterns(int slice);
    int row;
    int luma;
    row  = 8 * slice;
    luma = 32 * slice;
    for (int i = 0; i < 40; i++)
      frame_match((i % 2 == 0) ? 4 : 20, row + 2, luma, 900 + 50 * slice + i, 60 + 3 * i);
    for (int i = 0; i < 6; i++)
      frame_match(4, row + 2, luma, 2000 + 31 * i, 200 - 9 * i);
    for (int i = 0; i < 6; i++)
      frame_match((i % 2 == 0) ? 4 : 36, (i % 2 == 0) ? row + 2 : row + 4, luma, 3000 + 17 * i, 90 + i);
    for (int i = 0; i < 9; i++)
      frame_match((i % 3 == 0) ? 4 : (i % 3 == 1) ? 20 : 10, (i % 3 == 2) ? row + 4 : row + 2, luma,
                  4000 + 23 * i, 120 - 5 * i);
    for (int i = 0; i < 8; i++)
      frame_match((i % 4 == 3) ? 20 : 4, row + 2, luma, 5000 + 41 * i, 30 + 11 * i);
  endtask

  // The guide rows of slice k carry the luma of its bin 2k, so every vertex
  // that the patterns fill reaches a depth pixel. One vertex of slice 1 is
  // then filled to 2^24 - 1 exactly, with a mean disparity that moves across
  // an integer on the last match that still fits.
  task automatic run_pileup();
    frame_begin("pileup");
    frame_header(64, 64, step_for(64), step_for(64), 1, 1);
    for (int slice = 0; slice < N_SLICES; slice++)
      splat_patterns(slice);
    for (int i = 0; i < 65790; i++)
      frame_match(50, 10, 32, 1000, 255);
    frame_match(50, 10, 32, 32767, 255);
    frame_match(50, 10, 32, 32767, 255);
    frame_match(50, 10, 32, 32767, 255);
    frame_match(50, 10, 32, 32767, 1);
    frame_match(50, 10, 32, 32767, 0);
    for (int i = 0; i < 300; i++)
      frame_match(50, 10, 32, 32767, 255);
    frame_end(-1);
    $display("pileup: %0d splats added, %0d clipped by the model", engine.splats_added, engine.splats_clipped);
    wait_settled();
  endtask

  task automatic run_stream_reset();
    int cut;

    scene_frame("before", 72, 64, 24, 1, 200, 6);
    scene_frame("queued", 72, 64, 24, 1, 200, 7);
    wait_phase(PHASE_SLICE);
    wait_depth_beats(0, 100);
    pulse_stream_reset(15.0);

    // Configuration kept: no header
    frame_begin("kept");
    frame_scene_matches(240, 8);
    frame_end(8);
    wait_settled();

    // Again during splat
    scene_frame("splatting", 64, 72, 12, 1, 400, 9);
    wait_phase(PHASE_SPLAT);
    repeat (60)
      @(posedge clk_stream);
    pulse_stream_reset(7.5);

    // The words after the matches apply to the next frame. The FIFO was
    // cleared by the reset, so the superseded lambda of 2 is written to row
    // 0 and stays there while the next header is read.
    frame_begin("kept again");
    frame_scene_matches(176, 10);
    frame_config(ADDR_SOLVE, solve_word(2, 1));
    frame_config(ADDR_SOLVE, solve_word(8, 1));
    frame_end(10);
    wait_settled();

    // Again while the decoder reads a header, just after the edge that takes
    // its solve word, so the kept lambda may be 8 or 20 but never 2
    scene_frame("header cut", 64, 72, 20, 1, 200, 37);
    cut = frames.size() - 1;
    while (!(match_frame == cut && match_position == 2)) begin
      @(posedge clk_stream);
      #0.1;
    end
    pulse_stream_reset(9.0);
    frame_begin("after header cut");
    frame_scene_matches(200, 38);
    frame_end(38);
    wait_settled();
  endtask

  task automatic run_core_reset();
    scene_frame("first", 68, 65, 16, 1, 150, 11);
    scene_frame("splat reset", 64, 64, 20, 1, 300, 12);
    scene_frame("after splat reset", 64, 68, 16, 1, 220, 13);
    wait_phase(PHASE_SPLAT);
    while (engine_frame != 1 || phase_seen != PHASE_SPLAT)
      @(posedge clk_core);
    repeat (80)
      @(posedge clk_stream);
    pulse_core_reset(9.0);
    build_decoder.reset();

    // Again while iterating, with the next packet in the FIFO
    scene_frame("iterate reset", 64, 64, 16, 2, 200, 14);
    scene_frame("queued", 68, 64, 30, 1, 120, 15);
    scene_frame("after iterate reset", 76, 64, 16, 1, 260, 16);
    while (!(engine_frame == 3 && phase_seen == PHASE_ITERATE))
      @(posedge clk_core);
    repeat (3000)
      @(posedge clk_core);
    pulse_core_reset(13.0);
    wait_settled();

    // Guide ahead of the matches: the guide has begun the next packet and
    // the match input has not, so the match input drops all of it.
    match_pause = 1;
    build_decoder.reset();
    scene_frame("guide ahead", 64, 64, 16, 1, 100, 35);
    scene_frame("after guide ahead", 72, 64, 12, 1, 200, 36);
    while (guide_taken_of[6] < 8)
      @(posedge clk_stream);
    repeat (30)
      @(posedge clk_stream);
    pulse_core_reset(8.0);
    match_pause = 0;
    wait_settled();
  endtask

  task automatic run_slice_reset();
    scene_frame("cut", 64, 64, 16, 1, 260, 17);
    scene_frame("queued", 64, 64, 16, 1, 200, 18);
    scene_frame("after cut", 80, 64, 10, 1, 240, 19);
    while (!(engine_frame == 0 && phase_seen == PHASE_SLICE))
      @(posedge clk_core);
    wait_depth_beats(0, 300);

    // Hold a beat on the port across the reset
    depth_hold = 1;
    repeat (6)
      @(posedge clk_stream);
    pulse_core_reset(10.0);
    repeat (5)
      @(posedge clk_stream);
    depth_hold = 0;
    wait_settled();

    // A reset between frames discards nothing
    pulse_core_reset(6.0);
    repeat (20)
      @(posedge clk_stream);
    build_decoder.reset();
    scene_frame("after idle reset", 64, 64, 16, 1, 200, 20);
    wait_settled();
  endtask

  task automatic run_frames();
    frame_begin("first");
    frame_header(64, 64, step_for(64), step_for(64), 16, 1);
    frame_scene_matches(100, 21);
    frame_config(ADDR_SOLVE, solve_word(40, 2));
    frame_scene_matches(100, 21);
    frame_config(ADDR_MAP_SIZE, map_size_word(96, 72));
    frame_config(ADDR_MAP_STEP, map_step_word(step_for(96), step_for(72)));
    frame_scene_matches(60, 21);
    frame_end(21);

    frame_begin("second");
    frame_scene_matches(150, 22);
    frame_config(ADDR_MAP_SIZE, map_size_word(64, 80));
    frame_config(ADDR_MAP_STEP, map_step_word(step_for(64), step_for(80)));
    frame_scene_matches(150, 22);
    frame_end(22);

    frame_begin("third");
    frame_config(ADDR_SOLVE, solve_word(8, 1));
    frame_scene_matches(250, 23);
    frame_end(23);

    scene_frame("fourth", 128, 64, 16, 1, 300, 24);
    wait_settled();
  endtask

  // Long stalls on top of the random gaps, so that the depth FIFO fills and
  // the slicer waits for guide beats
  task automatic stall_bursts();
    forever begin
      repeat ($urandom_range(400, 100))
        @(posedge clk_stream);
      case ($urandom_range(2))
        0: depth_hold = 1;
        1: guide_pause = 1;
        default: match_pause = 1;
      endcase
      repeat ($urandom_range(300, 40))
        @(posedge clk_stream);
      depth_hold  = 0;
      guide_pause = 0;
      match_pause = 0;
    end
  endtask

  task automatic run_backpressure();
    match_gap_percent   = 35;
    guide_gap_percent   = 45;
    depth_stall_percent = 40;
    scene_frame("stalled", 64, 64, 16, 2, 300, 25);
    scene_frame("stalled again", 72, 68, 32, 1, 260, 26);
    fork
      stall_bursts();
    join_none
    wait_settled();
    disable fork;
  endtask

  task automatic run_limits();
    logic [63:0] beat;

    // Sizes clamped, lambda 0, no matches
    frame_begin("empty");
    frame_raw({KIND_RESERVED, 62'h1234_5678_9abc});
    frame_config(ADDR_MAP_SIZE, 32'h003f_0000);
    frame_config(ADDR_MAP_STEP, map_step_word(step_for(64), step_for(64)));
    frame_config(ADDR_SOLVE, solve_word(0, 2));
    frame_raw(reserved_beat(20, 3, scene_luma(20, 3, 64, 64, 27), 16512, 255));
    frame_end(27);

    // Tall map, a step beyond the grid, reserved beats and bits, other addresses
    frame_begin("tall");
    frame_config(ADDR_MAP_SIZE, 32'hffff_fc42);
    frame_config(ADDR_MAP_STEP, map_step_word(16'hffff, step_for(512)));
    frame_config(8'h03, 32'h0000_0000);
    frame_config(8'h80, 32'h0040_0040);
    frame_config(8'hff, 32'hffff_ffff);
    beat = config_beat(ADDR_SOLVE, 32'hffff_0100);
    beat[61:40] = 22'h3a_5a5a;
    frame_raw(beat);
    frame_raw({KIND_RESERVED, 62'h0});
    frame_scene_matches(150, 28);
    for (int i = 0; i < 40; i++) begin
      beat = match_beat(400 + i, 60 + 11 * i, 255 - i, 32767 - i, 255);
      beat[61:49] = 13'h1abc;
      frame_raw(beat);
    end
    frame_match(511, 511, 255, 32767, 255);
    frame_match(0, 0, 0, 32767, 255);
    frame_raw({KIND_RESERVED, 62'h3fff_ffff_ffff_ffff});
    frame_config(8'h04, 32'h0000_0000);
    frame_config(8'h81, 32'h0000_0000);
    frame_end(28);
    building = frames[$];
    building.stray_match_tlast = 20;
    building.guide_tlast_dropped = 1;

    // Iteration count 0, with words to addresses one bit away from the
    // size and solve registers that must change nothing
    frame_begin("no iterations");
    frame_header(64, 64, step_for(64), step_for(64), 16, 0);
    frame_raw(reserved_beat(20, 3, 40, 16512, 255));
    frame_config(8'h03, solve_word(7, 3));
    for (int b = 2; b < 8; b++) begin
      frame_config(8'(1 << b), map_size_word(80, 80));
      frame_config(8'(1 << b) | ADDR_SOLVE, solve_word(7, 3));
    end
    frame_scene_matches(200, 29);
    frame_end(29);

    // Many iterations on a small map, and the step register's neighbours
    frame_begin("long");
    frame_header(64, 64, step_for(64), step_for(64), 200, 6);
    frame_config(8'h03, map_step_word(16384, 16384));
    for (int b = 2; b < 8; b++)
      frame_config(8'(1 << b) | ADDR_MAP_STEP, map_step_word(16384, 16384));
    frame_scene_matches(120, 30);
    frame_end(30);
    wait_settled();
  endtask

  // Every vertex gets one match, so the residual lies mostly in the smooth
  // modes that lambda 255 barely damps, and the step sizes overshoot until
  // x, r and q saturate.
  task automatic saturating_frame(string name, int confidence, int iterations, int half);
    frame_begin(name);
    frame_header(64, 64, step_for(64), step_for(64), 255, iterations);
    for (int iz = 0; iz < NB; iz++)
      for (int iy = 0; iy < GRID_Y; iy++)
        for (int ix = 0; ix < GRID_X; ix++)
          frame_match(2 * ix, 2 * iy, 16 * iz, (half != 0 && ix >= 16) ? 0 : 32767, confidence);
    frame_end(31);
  endtask

  task automatic run_saturate();
    saturating_frame("smooth", 30, 5, 0);
    saturating_frame("step", 102, 1, 1);
    wait_settled();
  endtask

  // The frame after both resets carries no configuration word, so it runs
  // with the reset values. It must come back whole: every beat taken, none
  // discarded, and its depth as the model gives.
  task automatic frame_after_both_resets(string name, int count, int variant);
    bgs_config_t reset_cfg;
    reset_cfg = decode_config(RESET_MAP_SIZE, RESET_MAP_STEP, RESET_SOLVE);
    frame_begin(name);
    frame_scene_matches(count, variant);
    frame_end(variant);
    if (frames[$].cfg != reset_cfg)
      fail($sformatf("bench: frame %0d is built for %s, not the reset configuration", frames.size() - 1,
                     config_text(frames[$].cfg)));
    wait_settled();
    if (frame_state[frames.size() - 1] != FRAME_DONE)
      fail($sformatf("frame %0d %s after both resets ended in state %0d, not returned whole", frames.size() - 1, name,
                     frame_state[frames.size() - 1]));
  endtask

  task automatic run_both_resets();
    // During splat, rst_core_n released first
    scene_frame("splat cut", 72, 64, 24, 1, 400, 39);
    while (!(engine_frame == 0 && phase_seen == PHASE_SPLAT))
      @(posedge clk_core);
    repeat (60)
      @(posedge clk_stream);
    if (phase_seen != PHASE_SPLAT)
      fail($sformatf("bench: both resets missed the splat (stat_phase %0d)", phase_seen));
    pulse_both_resets(1, 7.0, 12.0);
    frame_after_both_resets("after splat cut", 300, 40);

    // During slicing, with a depth beat held on the port and the next packet
    // in the match FIFO, rst_stream_n released first
    scene_frame("slice cut", 80, 64, 10, 1, 260, 41);
    scene_frame("queued", 68, 64, 30, 1, 120, 42);
    while (!(engine_frame == 2 && phase_seen == PHASE_SLICE))
      @(posedge clk_core);
    wait_depth_beats(2, 300);
    depth_hold = 1;
    repeat (6)
      @(posedge clk_stream);
    if (phase_seen != PHASE_SLICE || m_depth_tvalid !== 1'b1 || match_frame != 3)
      fail($sformatf("bench: both resets missed slicing with a pending beat and the next packet sent (stat_phase %0d, m_depth_tvalid %b, match frame %0d)",
                     phase_seen, m_depth_tvalid, match_frame));
    pulse_both_resets(0, 6.5, 12.5);
    repeat (5)
      @(posedge clk_stream);
    depth_hold = 0;
    frame_after_both_resets("after slice cut", 300, 43);
  endtask

  // Test mode takes both resets straight to their registers
  task automatic run_test_mode();
    test_mode = 1'b1;
    scene_frame("test mode", 64, 64, 16, 1, 200, 32);
    while (!(engine_frame == 0 && phase_seen == PHASE_SLICE))
      @(posedge clk_core);
    wait_depth_beats(0, 200);
    pulse_core_reset(8.0);
    wait_settled();
    build_decoder.reset();
    scene_frame("after core reset", 68, 64, 16, 1, 150, 33);
    while (!(engine_frame == 1 && phase_seen == PHASE_SPLAT))
      @(posedge clk_core);
    repeat (40)
      @(posedge clk_stream);
    pulse_stream_reset(8.0);
    frame_begin("after stream reset");
    frame_scene_matches(160, 34);
    frame_end(34);
    wait_settled();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    engine               = new();
    build_decoder        = new();
    run_decoder          = new();
    errors               = 0;
    checks_on            = 0;
    finishing            = 0;
    engine_frame         = -1;
    next_start           = 0;
    live_from            = 0;
    phase_seen           = PHASE_IDLE;
    abort_allowed        = 0;
    match_begun          = -1;
    match_ended          = -1;
    guide_begun          = -1;
    guide_ended          = -1;
    match_taken          = 0;
    match_frame          = 0;
    match_position       = 0;
    match_restart        = 0;
    match_pause          = 0;
    match_gap_percent    = 0;
    guide_frame          = 0;
    guide_position       = 0;
    guide_restart        = 0;
    guide_pause          = 0;
    guide_gap_percent    = 0;
    depth_count          = 0;
    depth_closing        = 0;
    depth_closing_left   = 0;
    depth_hold           = 0;
    depth_stall_percent  = 0;
    depth_beats_total    = 0;
    last_depth_valid     = 1'b0;
    last_depth_ready     = 1'b0;
    last_depth_data      = '0;
    last_depth_last      = 1'b0;
    last_depth_user      = 1'b0;
    stream_reset_between = 1'b0;
    core_low_edges       = 0;
    core_high_edges      = 0;
    core_low_cycles      = 0;
    stream_low_cycles    = 0;
    stream_low_edges     = 0;
    stream_high_edges    = 0;
    stream_held_edges    = 0;
    stream_open_seen     = 0;
    core_edge_ns         = 0.0;
    stream_edge_ns       = 0.0;
    both_resets_low      = 0;
    both_released        = 0;
    both_release_edges   = 0;
    depth_quiet          = 0;

    // Inputs quiet and both resets low from the start
    rst_core_n     = 1'b0;
    rst_stream_n   = 1'b0;
    s_match_tvalid = 1'b0;
    s_match_tdata  = '0;
    s_match_tlast  = 1'b0;
    s_guide_tvalid = 1'b0;
    s_guide_tdata  = '0;
    s_guide_tlast  = 1'b0;
    m_depth_tready = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;

    $display("test=%s, clk_core %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":     run_limit_ns = 60000.0;
      "wide":         run_limit_ns = 90000.0;
      "sparse":       run_limit_ns = 90000.0;
      "pileup":       run_limit_ns = 250000.0;
      "stream_reset": run_limit_ns = 120000.0;
      "core_reset":   run_limit_ns = 150000.0;
      "slice_reset":  run_limit_ns = 120000.0;
      "frames":       run_limit_ns = 120000.0;
      "backpressure": run_limit_ns = 120000.0;
      "limits":       run_limit_ns = 350000.0;
      "test_mode":    run_limit_ns = 80000.0;
      "both_resets":  run_limit_ns = 120000.0;
      default: begin
        fail($sformatf("no run named '%s'", test_name));
        finish_run();
      end
    endcase

    // Outputs are judged only once both resets have acted
    repeat (12)
      @(posedge clk_stream);
    checks_on = 1;
    repeat (4)
      @(posedge clk_stream);
    #0.377;
    rst_stream_n = 1'b1;
    #2.141;
    rst_core_n = 1'b1;
    last_progress_ns = $realtime;

    case (test_name)
      "workload":     run_workload();
      "wide":         run_wide();
      "sparse":       run_sparse();
      "pileup":       run_pileup();
      "stream_reset": run_stream_reset();
      "core_reset":   run_core_reset();
      "slice_reset":  run_slice_reset();
      "frames":       run_frames();
      "backpressure": run_backpressure();
      "limits": begin
        run_limits();
        run_saturate();
      end
      "test_mode":    run_test_mode();
      "both_resets":  run_both_resets();
      default: ;
    endcase

    foreach (frame_state[j])
      if (frame_state[j] == FRAME_DONE && !frames[j].started)
        fail($sformatf("frame %0d finished without starting", j));
    $display("%0d frames, %0d depth beats checked", frames.size(), depth_beats_total);
    if (test_name == "workload")
      print_figures(0);
    finish_run();
  end

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic print_figures(int j);
    bgs_config_t cfg;
    cfg = frames[j].cfg;
    if (slice_cycles[j] == 0 || iterate_end_ns[j] == 0.0) begin
      fail("the workload frame never finished slicing, so there are no figures");
      return;
    end
    $display("FIGURE iteration_cycles %0.2f", real'(iterate_cycles[j]) / real'(cfg.iterations));
    $display("FIGURE slice_cycles %0d", slice_cycles[j]);
    $display("FIGURE slice_pixels %0d", cfg.width * cfg.height);
    $display("FIGURE solve_start_ns %0.3f", iterate_start_ns[j]);
    $display("FIGURE solve_end_ns %0.3f", iterate_end_ns[j]);
  endtask

endmodule
