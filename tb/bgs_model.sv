// ============================================================================
// bgs_model.sv : bit-exact reference model of the engine
// ============================================================================

`timescale 1ns/1ps

package bgs_model_pkg;

  // ==========================================================================
  // Grid and registers
  // ==========================================================================

  localparam int N_SLICES = 8;
  localparam int NB       = 2 * N_SLICES;
  localparam int GRID_X   = 32;
  localparam int GRID_Y   = 32;
  localparam int VERTICES = GRID_X * GRID_Y * NB;

  localparam logic [7:0]  ADDR_MAP_SIZE = 8'h00;
  localparam logic [7:0]  ADDR_MAP_STEP = 8'h01;
  localparam logic [7:0]  ADDR_SOLVE    = 8'h02;

  localparam logic [31:0] RESET_MAP_SIZE = 32'h0040_0040;
  localparam logic [31:0] RESET_MAP_STEP = 32'h8000_8000;
  localparam logic [31:0] RESET_SOLVE    = 32'h0000_0410;

  localparam logic [1:0]  KIND_MATCH    = 2'b00;
  localparam logic [1:0]  KIND_CONFIG   = 2'b01;
  localparam logic [1:0]  KIND_END      = 2'b10;
  localparam logic [1:0]  KIND_RESERVED = 2'b11;

  // ==========================================================================
  // Stream reset release
  // ==========================================================================

  // clk_stream edges after rst_stream_n rises at which both inputs stay shut
  localparam int STREAM_RELEASE_EDGES = 7;

  // clk_stream edges with rst_stream_n low, at the fewest, after which the
  // inputs are open at exactly the edge that follows those above
  localparam int STREAM_RESET_SETTLED = 8;

  typedef struct packed {
    int width;
    int height;
    int xstep;
    int ystep;
    int lambda;
    int iterations;
  } bgs_config_t;

  typedef struct packed {
    int px;
    int py;
    int luma;
    int disparity;
    int confidence;
  } bgs_match_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint min64(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max64(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint step_div(longint numerator, longint denominator);
    if (denominator <= 0 || numerator <= 0)
      return 0;
    return min64((numerator * 4096) / denominator, 65535);
  endfunction

  function automatic int clamp_size(int value);
    if (value < 64)
      return 64;
    if (value > 512)
      return 512;
    return value;
  endfunction

  // ==========================================================================
  // Beats and registers
  // ==========================================================================

  function automatic logic [63:0] match_beat(int px, int py, int luma, int disparity, int confidence);
    logic [63:0] beat;
    beat = '0;
    beat[63:62] = KIND_MATCH;
    beat[8:0]   = px[8:0];
    beat[17:9]  = py[8:0];
    beat[25:18] = luma[7:0];
    beat[40:26] = disparity[14:0];
    beat[48:41] = confidence[7:0];
    return beat;
  endfunction

  function automatic logic [63:0] config_beat(logic [7:0] address, logic [31:0] value);
    logic [63:0] beat;
    beat = '0;
    beat[63:62] = KIND_CONFIG;
    beat[39:32] = address;
    beat[31:0]  = value;
    return beat;
  endfunction

  function automatic logic [63:0] end_beat();
    logic [63:0] beat;
    beat = '0;
    beat[63:62] = KIND_END;
    return beat;
  endfunction

  function automatic bgs_match_t decode_match(logic [63:0] beat);
    bgs_match_t match;
    match.px         = int'(beat[8:0]);
    match.py         = int'(beat[17:9]);
    match.luma       = int'(beat[25:18]);
    match.disparity  = int'(beat[40:26]);
    match.confidence = int'(beat[48:41]);
    return match;
  endfunction

  function automatic bgs_config_t decode_config(logic [31:0] map_size, logic [31:0] map_step, logic [31:0] solve_value);
    bgs_config_t cfg;
    cfg.width      = clamp_size(int'({map_size[9:2], 2'b00}));
    cfg.height     = clamp_size(int'(map_size[25:16]));
    cfg.xstep      = int'(map_step[15:0]);
    cfg.ystep      = int'(map_step[31:16]);
    cfg.lambda     = (solve_value[7:0] == 8'd0) ? 1 : int'(solve_value[7:0]);
    cfg.iterations = int'(solve_value[15:8]);
    return cfg;
  endfunction

  function automatic logic [31:0] map_size_word(int width, int height);
    logic [31:0] value;
    value = '0;
    value[9:0]   = width[9:0];
    value[25:16] = height[9:0];
    return value;
  endfunction

  function automatic logic [31:0] map_step_word(int xstep, int ystep);
    return {ystep[15:0], xstep[15:0]};
  endfunction

  function automatic logic [31:0] solve_word(int lambda, int iterations);
    return {16'd0, iterations[7:0], lambda[7:0]};
  endfunction

  function automatic int step_for(int size);
    return (1 << 21) / size;
  endfunction

  function automatic string config_text(bgs_config_t cfg);
    return $sformatf("%0dx%0d step %0d/%0d lambda %0d N %0d",
                     cfg.width, cfg.height, cfg.xstep, cfg.ystep, cfg.lambda, cfg.iterations);
  endfunction

  // ==========================================================================
  // Configuration decoder
  // ==========================================================================

  // Shadow registers, loaded into the working set by the first match or
  // end-of-matches beat of a packet.
  class bgs_decoder_model;
    logic [31:0] shadow_size;
    logic [31:0] shadow_step;
    logic [31:0] shadow_solve;

    function new();
      reset();
    endfunction

    function void reset();
      shadow_size  = RESET_MAP_SIZE;
      shadow_step  = RESET_MAP_STEP;
      shadow_solve = RESET_SOLVE;
    endfunction

    function void write(logic [63:0] beat);
      case (beat[39:32])
        ADDR_MAP_SIZE: shadow_size  = beat[31:0];
        ADDR_MAP_STEP: shadow_step  = beat[31:0];
        ADDR_SOLVE:    shadow_solve = beat[31:0];
        default: ;
      endcase
    endfunction

    function bgs_config_t current();
      return decode_config(shadow_size, shadow_step, shadow_solve);
    endfunction

    function bgs_decoder_model copy();
      bgs_decoder_model other;
      other              = new();
      other.shadow_size  = shadow_size;
      other.shadow_step  = shadow_step;
      other.shadow_solve = shadow_solve;
      return other;
    endfunction

    // Header words before the frame's first match or end of matches
    function bgs_config_t start_frame(logic [63:0] beats[$]);
      foreach (beats[i]) begin
        if (beats[i][63:62] == KIND_MATCH || beats[i][63:62] == KIND_END)
          break;
        if (beats[i][63:62] == KIND_CONFIG)
          write(beats[i]);
      end
      return current();
    endfunction

    // Words between the first match and the end of matches
    function void finish_frame(logic [63:0] beats[$]);
      bit started;
      started = 0;
      foreach (beats[i]) begin
        if (beats[i][63:62] == KIND_MATCH || beats[i][63:62] == KIND_END)
          started = 1;
        if (started && beats[i][63:62] == KIND_CONFIG)
          write(beats[i]);
        if (beats[i][63:62] == KIND_END)
          break;
      end
    endfunction
  endclass

  // ==========================================================================
  // Engine
  // ==========================================================================

  class bgs_engine_model;
    bgs_config_t cfg;

    // Splat sums
    longint sc[VERTICES];
    longint scd[VERTICES];

    // Vertex words from prepare on
    longint x[VERTICES];
    longint r[VERTICES];
    longint p[VERTICES];
    longint w[VERTICES];
    longint mu[VERTICES];
    longint sh[VERTICES];
    longint deg[VERTICES];

    // Stencil results of the current iteration
    longint q[VERTICES];

    // Reductions and scalars of the last iteration
    longint rho;
    longint sigma;
    longint alpha;
    longint beta;

    // Statistics
    int splats_added;
    int splats_clipped;

    function new();
      clear();
    endfunction

    static function int index(int ix, int iy, int iz);
      return (iz * GRID_Y + iy) * GRID_X + ix;
    endfunction

    // ------------------------------------------------------------------------
    // Clear and splat
    // ------------------------------------------------------------------------

    function void clear();
      for (int v = 0; v < VERTICES; v++) begin
        sc[v]  = 0;
        scd[v] = 0;
        x[v]   = 0;
        r[v]   = 0;
        p[v]   = 0;
        w[v]   = 0;
        mu[v]  = 0;
        sh[v]  = 0;
        deg[v] = 0;
      end
      rho            = 0;
      sigma          = 0;
      alpha          = 0;
      beta           = 0;
      splats_added   = 0;
      splats_clipped = 0;
    endfunction

    function int vertex_of(bgs_match_t match);
      longint ix;
      longint iy;
      longint iz;
      ix = min64((longint'(match.px) * cfg.xstep + 32768) >> 16, GRID_X - 1);
      iy = min64((longint'(match.py) * cfg.ystep + 32768) >> 16, GRID_Y - 1);
      iz = min64((longint'(match.luma) * NB + 128) >> 8, NB - 1);
      return index(int'(ix), int'(iy), int'(iz));
    endfunction

    function void splat(bgs_match_t match);
      int v;
      v = vertex_of(match);
      if (sc[v] + match.confidence > 16777215) begin
        splats_clipped++;
        return;
      end
      sc[v]  = sc[v] + match.confidence;
      scd[v] = scd[v] + longint'(match.confidence) * match.disparity;
      splats_added++;
    endfunction

    // ------------------------------------------------------------------------
    // Prepare
    // ------------------------------------------------------------------------

    function longint neighbours(int ix, int iy, int iz);
      longint count;
      count = 0;
      if (ix > 0)
        count++;
      if (ix < GRID_X - 1)
        count++;
      if (iy > 0)
        count++;
      if (iy < GRID_Y - 1)
        count++;
      if (iz > 0)
        count++;
      if (iz < NB - 1)
        count++;
      return count;
    endfunction

    function longint precondition(longint residual, int v);
      return sat16((residual * (16 + mu[v])) >>> sh[v]);
    endfunction

    function void prepare();
      longint mean;
      longint rhs;
      longint diagonal;
      longint exponent;
      longint fraction;
      longint z;
      int v;
      rho = 0;
      for (int iz = 0; iz < NB; iz++)
        for (int iy = 0; iy < GRID_Y; iy++)
          for (int ix = 0; ix < GRID_X; ix++) begin
            v = index(ix, iy, iz);
            deg[v] = neighbours(ix, iy, iz);
            if (sc[v] == 0) begin
              w[v] = 0;
              mean = 0;
            end else begin
              mean = min64(scd[v] / sc[v], 32767);
              w[v] = min64(sc[v], 255);
            end
            rhs  = (w[v] * mean) >> 8;
            x[v] = 0;
            r[v] = rhs;

            // Reciprocal code of the diagonal
            diagonal = max64(w[v] + longint'(cfg.lambda) * deg[v], 16);
            exponent = 0;
            while ((diagonal >> (exponent + 1)) != 0)
              exponent++;
            fraction = (diagonal >> (exponent - 4)) & 15;
            sh[v] = exponent - 3;
            mu[v] = min64(512 / (16 + fraction) - 16, 15);

            z    = precondition(r[v], v);
            p[v] = z;
            rho  = rho + r[v] * z;
          end
    endfunction

    // ------------------------------------------------------------------------
    // Iteration
    // ------------------------------------------------------------------------

    function longint stencil(int ix, int iy, int iz);
      longint centre;
      longint laplace;
      int v;
      v      = index(ix, iy, iz);
      centre = p[v];
      laplace = deg[v] * centre;
      if (ix > 0)
        laplace = laplace - p[index(ix - 1, iy, iz)];
      if (ix < GRID_X - 1)
        laplace = laplace - p[index(ix + 1, iy, iz)];
      if (iy > 0)
        laplace = laplace - p[index(ix, iy - 1, iz)];
      if (iy < GRID_Y - 1)
        laplace = laplace - p[index(ix, iy + 1, iz)];
      if (iz > 0)
        laplace = laplace - p[index(ix, iy, iz - 1)];
      if (iz < NB - 1)
        laplace = laplace - p[index(ix, iy, iz + 1)];
      return sat16((w[v] * centre + longint'(cfg.lambda) * laplace) >>> 8);
    endfunction

    function void iterate();
      longint rho_next;
      longint z;
      int v;

      // Pass A
      sigma = 0;
      for (int iz = 0; iz < NB; iz++)
        for (int iy = 0; iy < GRID_Y; iy++)
          for (int ix = 0; ix < GRID_X; ix++) begin
            v = index(ix, iy, iz);
            q[v]  = stencil(ix, iy, iz);
            sigma = sigma + p[v] * q[v];
          end
      alpha = step_div(rho, sigma);

      // Pass B
      rho_next = 0;
      for (v = 0; v < VERTICES; v++) begin
        x[v] = sat16(x[v] + ((alpha * p[v]) >>> 12));
        r[v] = sat16(r[v] - ((alpha * q[v]) >>> 12));
        z = precondition(r[v], v);
        rho_next = rho_next + r[v] * z;
      end
      beta = step_div(rho_next, rho);
      rho  = rho_next;

      // Pass C
      for (v = 0; v < VERTICES; v++) begin
        z = precondition(r[v], v);
        p[v] = sat16(z + ((beta * p[v]) >>> 12));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Slicing
    // ------------------------------------------------------------------------

    function longint depth(int px, int py, int luma);
      longint gx;
      longint gy;
      longint gz;
      longint i0;
      longint j0;
      longint k0;
      longint fx;
      longint fy;
      longint fz;
      longint corner[2][2];
      longint row[2];
      longint value;
      gx = longint'(px) * cfg.xstep;
      i0 = min64(gx >> 16, GRID_X - 2);
      fx = min64((gx >> 8) - 256 * i0, 256);
      gy = longint'(py) * cfg.ystep;
      j0 = min64(gy >> 16, GRID_Y - 2);
      fy = min64((gy >> 8) - 256 * j0, 256);
      gz = longint'(luma) * NB;
      k0 = min64(gz >> 8, NB - 2);
      fz = min64(gz - 256 * k0, 256);
      for (int dj = 0; dj < 2; dj++)
        for (int di = 0; di < 2; di++)
          corner[dj][di] = (x[index(int'(i0) + di, int'(j0) + dj, int'(k0))] * (256 - fz)
                          + x[index(int'(i0) + di, int'(j0) + dj, int'(k0) + 1)] * fz) >>> 8;
      for (int dj = 0; dj < 2; dj++)
        row[dj] = (corner[dj][0] * (256 - fx) + corner[dj][1] * fx) >>> 8;
      value = (row[0] * (256 - fy) + row[1] * fy) >>> 8;
      return max64(value, 0);
    endfunction

    // ------------------------------------------------------------------------
    // Whole frame
    // ------------------------------------------------------------------------

    // Runs one frame with a working configuration, the frame's match packet
    // and its guide image, and returns the depth beats in stream order.
    function void run_frame(bgs_config_t frame_cfg, logic [63:0] match_beats[$], logic [31:0] guide_beats[$],
                            ref logic [63:0] depth_beats[$]);
      logic [63:0] beat;
      int pixel;
      cfg = frame_cfg;
      clear();
      foreach (match_beats[i]) begin
        if (match_beats[i][63:62] == KIND_END)
          break;
        if (match_beats[i][63:62] == KIND_MATCH)
          splat(decode_match(match_beats[i]));
      end
      prepare();
      for (int n = 0; n < cfg.iterations; n++)
        iterate();
      depth_beats.delete();
      pixel = 0;
      foreach (guide_beats[i]) begin
        for (int k = 0; k < 4; k++)
          beat[16*k +: 16] = 16'(depth(pixel % cfg.width + k, pixel / cfg.width, int'(guide_beats[i][8*k +: 8])));
        depth_beats.push_back(beat);
        pixel += 4;
      end
    endfunction
  endclass

  // ==========================================================================
  // Frame
  // ==========================================================================

  // One frame as the fabric sends it: the match packet, the guide packet and
  // the depth packet that the model expects for them.
  class bgs_frame;
    string       name;
    bgs_config_t cfg;
    bit          started;
    logic [63:0] match_beats[$];
    logic [31:0] guide_beats[$];
    logic [63:0] depth_beats[$];
    int          stray_match_tlast;
    bit          guide_tlast_dropped;

    // The same frame run with another configuration that a stream reset
    // may have left in the decoder
    bgs_frame    variants[$];

    function new(string frame_name);
      name                = frame_name;
      started             = 0;
      stray_match_tlast   = -1;
      guide_tlast_dropped = 0;
    endfunction

    function bit match_last(int beat);
      return (match_beats[beat][63:62] == KIND_END) || (beat == stray_match_tlast);
    endfunction

    function bit guide_last(int beat);
      return (beat == guide_beats.size() - 1) && !guide_tlast_dropped;
    endfunction

    function int match_count();
      int count;
      count = 0;
      foreach (match_beats[i])
        if (match_beats[i][63:62] == KIND_MATCH)
          count++;
      return count;
    endfunction

    function bit interleaved_config();
      bit seen_match;
      seen_match = 0;
      foreach (match_beats[i]) begin
        if (match_beats[i][63:62] == KIND_MATCH)
          seen_match = 1;
        if (seen_match && match_beats[i][63:62] == KIND_CONFIG)
          return 1;
      end
      return 0;
    endfunction

    function void expect_depth(bgs_engine_model engine);
      engine.run_frame(cfg, match_beats, guide_beats, depth_beats);
    endfunction

    function void add_variant(bgs_config_t other, bgs_engine_model engine);
      bgs_frame variant;
      variant             = new(name);
      variant.cfg         = other;
      variant.match_beats = match_beats;
      variant.guide_beats = guide_beats;
      variant.expect_depth(engine);
      variants.push_back(variant);
    endfunction
  endclass

endpackage
