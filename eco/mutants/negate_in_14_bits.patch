--- a/rtl/hint_unit.sv
+++ b/rtl/hint_unit.sv
@@ -416,8 +416,8 @@
     end else if ((step >= 4'd7) && (step < 4'd11)) begin
       s0_ok <= source_ok[step - 4'd1];
       s0_second <= 1'b1;
-      s0_x <= -15'(signed'(source_x[step - 4'd1]));
-      s0_y <= -15'(signed'(source_y[step - 4'd1]));
+      s0_x <= 15'(signed'(14'(-source_x[step - 4'd1])));
+      s0_y <= 15'(signed'(14'(-source_y[step - 4'd1])));
       s0_scale <= scale_l1;
     end else begin
       s0_ok <= 1'b1;
