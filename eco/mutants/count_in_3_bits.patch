--- a/rtl/hint_unit.sv
+++ b/rtl/hint_unit.sv
@@ -541,7 +541,7 @@
       list_count <= '0;
       second_count <= '0;
     end else if (append) begin
-      list_count <= list_count + 4'd1;
+      list_count <= 4'(3'(list_count + 4'd1));
       if (s2_second) begin
         second_count <= second_count + 2'd1;
       end
