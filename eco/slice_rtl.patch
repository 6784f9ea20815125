--- a/rtl/bgs_prepare.sv
+++ b/rtl/bgs_prepare.sv
@@ -116,7 +116,7 @@
   // Stage 2: steps 10 to 7, reciprocal code
   // ==========================================================================
 
-  // D = 2^e (1 + f/16) gives sh = e - 3 and mu = min(floor(512 / (16 + f)) - 16, 15)
+  // D = 2^e (1 + f/16) gives sh = e - 3 and mu = min(round(512 / (16 + f)) - 16, 15)
   logic [2:0] shift;
   logic [3:0] fraction;
   logic [3:0] scale;
@@ -151,19 +151,19 @@
       4'd0:    scale = 4'd15;
       4'd1:    scale = 4'd14;
       4'd2:    scale = 4'd12;
-      4'd3:    scale = 4'd10;
-      4'd4:    scale = 4'd9;
+      4'd3:    scale = 4'd11;
+      4'd4:    scale = 4'd10;
       4'd5:    scale = 4'd8;
       4'd6:    scale = 4'd7;
       4'd7:    scale = 4'd6;
       4'd8:    scale = 4'd5;
       4'd9:    scale = 4'd4;
-      4'd10:   scale = 4'd3;
-      4'd11:   scale = 4'd2;
+      4'd10:   scale = 4'd4;
+      4'd11:   scale = 4'd3;
       4'd12:   scale = 4'd2;
-      4'd13:   scale = 4'd1;
+      4'd13:   scale = 4'd2;
       4'd14:   scale = 4'd1;
-      default: scale = 4'd0;
+      default: scale = 4'd1;
     endcase
   end
 
