--- a/rtl/bgs_cfg_decoder.sv
+++ b/rtl/bgs_cfg_decoder.sv
@@ -219,7 +219,7 @@
         end
         ADDR_SOLVE: begin
           shadow_lambda     <= value[7:0] == 8'd0 ? 8'd1 : value[7:0];
-          shadow_iterations <= value[15:8];
+          shadow_iterations <= value[15:8] == 8'd0 ? 8'd1 : value[15:8];
         end
         default: begin
         end
