--- a/tb/bgs_model.sv
+++ b/tb/bgs_model.sv
@@ -140,7 +140,7 @@
     cfg.xstep      = int'(map_step[15:0]);
     cfg.ystep      = int'(map_step[31:16]);
     cfg.lambda     = (solve_value[7:0] == 8'd0) ? 1 : int'(solve_value[7:0]);
-    cfg.iterations = int'(solve_value[15:8]);
+    cfg.iterations = (solve_value[15:8] == 8'd0) ? 1 : int'(solve_value[15:8]);
     return cfg;
   endfunction
 
--- a/tb/kaunas_bgs_tb.sv
+++ b/tb/kaunas_bgs_tb.sv
@@ -500,7 +500,7 @@
     int  pixels;
     real per_pixel;
     iterations = frames[j].cfg.iterations;
-    if (iterations > 0 && iterate_cycles[j] > longint'(ITERATION_CYCLES_MAX) * iterations)
+    if (iterate_cycles[j] > longint'(ITERATION_CYCLES_MAX) * iterations)
       fail($sformatf("frame %0d %s: %0d iterations took %0d cycles, %0.2f cycles an iteration, above %0d", j,
                      frames[j].name, iterations, iterate_cycles[j], real'(iterate_cycles[j]) / real'(iterations),
                      ITERATION_CYCLES_MAX));
@@ -524,16 +524,15 @@
       legal = 1;
     else if (from == PHASE_SPLAT && to == PHASE_PREPARE)
       legal = 1;
-    else if (from == PHASE_PREPARE && to == PHASE_ITERATE && n != 0)
-      legal = 1;
-    else if (from == PHASE_PREPARE && to == PHASE_SLICE && n == 0)
+    else if (from == PHASE_PREPARE && to == PHASE_ITERATE)
       legal = 1;
     else if (from == PHASE_ITERATE && to == PHASE_SLICE)
       legal = 1;
     else if (from == PHASE_SLICE && to == PHASE_IDLE)
       legal = 1;
     if (!legal)
-      fail($sformatf("stat_phase went from %0d to %0d (frame %0d, %0d iterations)", from, to, engine_frame, n));
+      fail($sformatf("stat_phase went from %0d to %0d (frame %0d%s, %0d iterations)", from, to, engine_frame,
+                     (engine_frame >= 0) ? {" ", frames[engine_frame].name} : "", n));
 
     if (from == PHASE_IDLE && to == PHASE_CLEAR)
       engine_starts_frame();
@@ -1445,8 +1444,8 @@
     building.stray_match_tlast = 20;
     building.guide_tlast_dropped = 1;
 
-    // Iteration count 0, with words to addresses one bit away from the
-    // size and solve registers that must change nothing
+    // Iteration count 0, which runs one iteration, with words to addresses
+    // one bit away from the size and solve registers that must change nothing
     frame_begin("no iterations");
     frame_header(64, 64, step_for(64), step_for(64), 16, 0);
     frame_raw(reserved_beat(20, 3, 40, 16512, 255));
