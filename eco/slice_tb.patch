--- a/tb/bgs_model.sv
+++ b/tb/bgs_model.sv
@@ -376,14 +376,15 @@
             x[v] = 0;
             r[v] = rhs;
 
-            // Reciprocal code of the diagonal
+            // Reciprocal code of the diagonal. 512 / (16 + f) is rounded to
+            // nearest, and no f gives a quotient that ends in one half.
             diagonal = max64(w[v] + longint'(cfg.lambda) * deg[v], 16);
             exponent = 0;
             while ((diagonal >> (exponent + 1)) != 0)
               exponent++;
             fraction = (diagonal >> (exponent - 4)) & 15;
             sh[v] = exponent - 3;
-            mu[v] = min64(512 / (16 + fraction) - 16, 15);
+            mu[v] = min64((1024 + 16 + fraction) / (2 * (16 + fraction)) - 16, 15);
 
             z    = precondition(r[v], v);
             p[v] = z;
--- a/tb/kaunas_bgs_tb.sv
+++ b/tb/kaunas_bgs_tb.sv
@@ -618,9 +618,9 @@
     if (matched)
       depth_live = still;
     else
-      fail($sformatf("frame %0d depth beat %0d (pixel %0d, row %0d): got %h, model %s", j, depth_count,
-                     (depth_count * 4) % frames[j].cfg.width, (depth_count * 4) / frames[j].cfg.width, data,
-                     models));
+      fail($sformatf("frame %0d %s, depth beat %0d (pixel %0d, row %0d): got %h, model %s", j, frames[j].name,
+                     depth_count, (depth_count * 4) % frames[j].cfg.width, (depth_count * 4) / frames[j].cfg.width,
+                     data, models));
     if (matched && depth_count == frames[j].depth_beats.size() - 1)
       for (int v = 0; v <= frames[j].variants.size(); v++)
         if (depth_live[v])
@@ -665,8 +665,8 @@
     expected = frames[j].depth_beats[depth_count];
     if (frames[j].variants.size() == 0) begin
       if (data !== expected)
-        fail($sformatf("frame %0d depth beat %0d (pixel %0d, row %0d): got %h, model %h", j, depth_count,
-                       (depth_count * 4) % frames[j].cfg.width, (depth_count * 4) / frames[j].cfg.width,
+        fail($sformatf("frame %0d %s, depth beat %0d (pixel %0d, row %0d): got %h, model %h", j, frames[j].name,
+                       depth_count, (depth_count * 4) % frames[j].cfg.width, (depth_count * 4) / frames[j].cfg.width,
                        data, expected));
     end else begin
       depth_against_variants(j, data);
@@ -1178,7 +1178,25 @@
     wait_settled();
   endtask
 
+  // One interior vertex for each reciprocal code that rounding changed
+  // (f = 3, 4, 10, 11, 13 and 15). With lambda 16 and six neighbours, a lone
+  // match of confidence 36 + 8f gives D = 132 + 8f, and its disparity of
+  // 16000 gives an r of several thousand, large enough for z to show the
+  // code. The second iteration also takes the codes through pass B.
+  task automatic rounded_codes_frame();
+    int fractions[6] = '{3, 4, 10, 11, 13, 15};
+    int px;
+    frame_begin("rounded codes");
+    frame_header(64, 64, step_for(64), step_for(64), 16, 2);
+    foreach (fractions[i]) begin
+      px = 8 + 8 * i;
+      frame_match(px, 40, scene_luma(px, 40, 64, 64, 44), 16000, 36 + 8 * fractions[i]);
+    end
+    frame_end(44);
+  endtask
+
   task automatic run_sparse();
+    rounded_codes_frame();
     frame_begin("sparse");
     frame_header(96, 80, step_for(96), step_for(80), 8, 5);
     for (int i = 0; i < 12; i++)
@@ -1635,7 +1653,7 @@
     case (test_name)
       "workload":     run_limit_ns = 60000.0;
       "wide":         run_limit_ns = 90000.0;
-      "sparse":       run_limit_ns = 90000.0;
+      "sparse":       run_limit_ns = 110000.0;
       "pileup":       run_limit_ns = 250000.0;
       "stream_reset": run_limit_ns = 120000.0;
       "core_reset":   run_limit_ns = 150000.0;
