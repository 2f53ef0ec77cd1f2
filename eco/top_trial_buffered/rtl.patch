--- a/rtl/ntd_req_intake.sv
+++ b/rtl/ntd_req_intake.sv
@@ -134,8 +134,10 @@
             load_valid   <= 1'b0;
         end else begin
             texel_valid  <= pop_texel;
-            weight_valid <= taken && kind == KIND_WEIGHT;
-            bias_valid   <= taken && kind == KIND_BIAS;
+            // A weight or bias beat taken as the port closes is dropped, so
+            // nothing is written in the cycle that reset begins.
+            weight_valid <= taken && kind == KIND_WEIGHT && port_enable;
+            bias_valid   <= taken && kind == KIND_BIAS && port_enable;
             load_valid   <= pop_load;
         end
     end
