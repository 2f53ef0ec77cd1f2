--- a/rtl/ntd_tile.sv
+++ b/rtl/ntd_tile.sv
@@ -68,6 +68,7 @@
     logic                             row_group;
     logic [4:0]                       row_shift;
     logic                             tex_take;
+    logic                             texel_pending;
     logic                             own_valid;
     logic [5:0]                       own_slot;
     logic [63:0]                      own_data;
@@ -143,6 +144,7 @@
         .tex_out_slot       (tex_out_slot),
         .tex_out_data       (tex_out_data),
         .tex_take           (tex_take),
+        .texel_pending      (texel_pending),
         .res_in_valid       (res_in_valid),
         .res_in_slot        (res_in_slot),
         .res_in_data        (res_in_data),
@@ -171,6 +173,7 @@
         .bias              (row_out_bias),
         .tex_take          (tex_take),
         .tex_slot          (tex_out_slot),
+        .texel_pending     (texel_pending),
         .operand_enable    (operand_enable),
         .accumulate_enable (accumulate_enable),
         .operand_first     (operand_first),
--- a/rtl/ntd_tile_ctrl.sv
+++ b/rtl/ntd_tile_ctrl.sv
@@ -19,6 +19,7 @@
     // TEXEL REGISTER
     input  logic                             tex_take,
     input  logic [5:0]                       tex_slot,
+    output logic                             texel_pending,
 
     // LANE CONTROL
     output logic [LANES/8-1:0]               operand_enable,
@@ -89,6 +90,8 @@
         end
     end
 
+    assign texel_pending = pending;
+
     // ROW PIPELINE
     assign row_work   = row_valid && (wave_start ? pending : active);
     assign row_layer3 = row_layer == 2'd3;
--- a/rtl/ntd_tile_io.sv
+++ b/rtl/ntd_tile_io.sv
@@ -48,6 +48,7 @@
     output logic [5:0]   tex_out_slot,
     output logic [191:0] tex_out_data,
     output logic         tex_take,        // registered vector is this tile's
+    input  logic         texel_pending,   // a vector waits for the next wave
 
     // RESULT BUS
     input  logic         res_in_valid,
@@ -117,7 +118,8 @@
             tex_take      <= 1'b0;
         end else begin
             tex_out_valid <= tex_in_valid && (tex_in_hops != 2'd0);
-            tex_take      <= tex_in_valid && (tex_in_hops == 2'd0);
+            // A vector for a tile that still holds one for the next wave is refused, so the one held keeps its slot.
+            tex_take      <= tex_in_valid && (tex_in_hops == 2'd0) && !texel_pending;
         end
     end
 
