--- a/rtl/hint_unit.sv
+++ b/rtl/hint_unit.sv
@@ -416,8 +416,8 @@
     end else if ((step >= 4'd7) && (step < 4'd11)) begin
       s0_ok <= source_ok[step - 4'd1];
       s0_second <= 1'b1;
-      s0_x <= -15'(signed'(source_x[step - 4'd1]));
-      s0_y <= -15'(signed'(source_y[step - 4'd1]));
+      s0_x <= 15'(signed'(source_x[step - 4'd1]));
+      s0_y <= 15'(signed'(source_y[step - 4'd1]));
       s0_scale <= scale_l1;
     end else begin
       s0_ok <= 1'b1;
@@ -469,8 +469,8 @@
   end
 
   // S2: whole pixels, clamped
-  assign whole_x = 17'(sum_x >>> 10);
-  assign whole_y = 17'(sum_y >>> 10);
+  assign whole_x = sum_second ? -17'(sum_x >>> 10) : 17'(sum_x >>> 10);
+  assign whole_y = sum_second ? -17'(sum_y >>> 10) : 17'(sum_y >>> 10);
   assign range_signed = $signed({11'd0, range});
 
   always_ff @(posedge clk) begin
