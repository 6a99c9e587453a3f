--- a/sova_softout.sv
+++ b/sova_softout.sv
@@ -62,6 +62,27 @@
 
   logic [MACROS-1:0][127:0] macro_data;
 
+  logic [1:0]        extrinsic_scale;
+  logic [2:0]        soft_reliability;
+  logic [2:0]        three_quarters;
+  logic [2:0]        scaled_reliability;
+  logic [3:0]        scaled_value;
+
+  // Scale the reliability magnitude, leaving the decided bit
+  // Codes 0 and 3 both give a scale of 1.
+  assign soft_reliability = soft_value[2:0];
+  assign three_quarters = 3'(({2'b00, soft_reliability} + {1'b0, soft_reliability, 1'b0}) >> 2);
+
+  always_comb begin
+    case (extrinsic_scale)
+      2'd1:    scaled_reliability = three_quarters;
+      2'd2:    scaled_reliability = {1'b0, soft_reliability[2:1]};
+      default: scaled_reliability = soft_reliability;
+    endcase
+  end
+
+  assign scaled_value = {soft_value[3], scaled_reliability};
+
   // Pack 32 soft outputs a word
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -81,7 +102,7 @@
       if (soft_valid) begin
         for (int lane = 0; lane < 32; lane++) begin
           if (pack_lane == 5'(lane)) begin
-            pack_word[4*lane +: 4] <= soft_value;
+            pack_word[4*lane +: 4] <= scaled_value;
           end
         end
         pack_lane <= pack_lane + 5'd1;
@@ -243,12 +264,14 @@
     if (reset) begin
       so_ctrl <= 6'd9;
       rel_shift <= 4'd9;
+      extrinsic_scale <= 2'd0;
     end else begin
       if (config_write) begin
         so_ctrl <= config_data;
       end
       if (config_copy) begin
         rel_shift <= so_ctrl[3:0];
+        extrinsic_scale <= so_ctrl[5:4];
       end
     end
   end
