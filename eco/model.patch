--- a/tb/rse_model_pkg.sv
+++ b/tb/rse_model_pkg.sv
@@ -16,14 +16,18 @@
     int dist_l0;
     int scale_l1;
     int dist_l1;
+    int vectors;
   } picture_t;
 
-  // One motion hint
+  // One motion hint, with the list position and stored vector it came from
   typedef struct {
     int mvx;
     int mvy;
     int x;
     int y;
+    int source;
+    int stored_x;
+    int stored_y;
   } hint_t;
 
   typedef hint_t hint_list_t[$];
@@ -164,15 +168,153 @@
     end
     v.l1_mvx = MVW'(h >> 7);
     v.l1_mvy = MVW'(h >> 17);
+    // one block in eight has second-list components at the limits and the
+    // rounding steps, so that every run meets them
+    if (((h >> 24) & 7) == 0) begin
+      v.l1_mvx = MVW'(extreme_component((h >> 7) & 7));
+      v.l1_mvy = MVW'(extreme_component((h >> 11) & 7));
+    end
     return v;
   endfunction
 
+  // Vector kinds of a picture
+  parameter int VECTORS_HASHED = 0;
+  parameter int VECTORS_DIRECTED = 1;
+  parameter int VECTORS_BIPREDICTED = 2;
+
+  // Kinds of 16x16 block in a directed picture
+  parameter int BLOCK_FIRST_ONLY = 0;
+  parameter int BLOCK_BACKWARD = 1;
+  parameter int BLOCK_BIPREDICTED = 2;
+  parameter int BLOCK_EXTREME = 3;
+  parameter int BLOCK_DUPLICATE = 4;
+  parameter int BLOCK_NO_VECTOR = 5;
+  parameter int BLOCK_KINDS = 6;
+
+  // Stored components that reach the limits and the rounding steps
+  function automatic int extreme_component(input int unsigned h);
+    case (h & 15)
+      0: return -8192;
+      1: return 8191;
+      2: return -8191;
+      3: return 0;
+      4: return 1;
+      5: return -1;
+      6: return 2;
+      7: return -2;
+      8: return 3;
+      9: return -3;
+      10: return 6;
+      11: return -6;
+      12: return 4096;
+      13: return -4096;
+      14: return 385;
+      default: return -383;
+    endcase
+  endfunction
+
+  // A component of up to 120 pixels at scale 256, some beyond the 96-pixel reach
+  function automatic int moderate_x(input int unsigned h);
+    return int'(h % 961) - 480;
+  endfunction
+
+  function automatic int moderate_y(input int unsigned h);
+    return int'(h % 385) - 192;
+  endfunction
+
+  function automatic int block_kind(input picture_t p, input int x8, input int y8);
+    return int'(mix(p.pic + 92, x8 >> 1, y8 >> 1) % BLOCK_KINDS);
+  endfunction
+
+  // Directed vectors: each 16x16 block is of one kind; fields of a list that
+  // is not valid hold noise, which the engine must ignore
+  function automatic mv8_t directed_vector(input picture_t p, input int x8, input int y8);
+    mv8_t v;
+    int unsigned h;
+    int unsigned g;
+    int unsigned shared;
+    int kind;
+    h = mix(p.pic + 91, x8, y8);
+    g = mix(h, 17, 29);
+    shared = mix(p.pic + 93, x8 >> 1, y8 >> 1);
+    v.l0_mvx = MVW'(h >> 3);
+    v.l0_mvy = MVW'(h >> 17);
+    v.l1_mvx = MVW'(g >> 3);
+    v.l1_mvy = MVW'(g >> 17);
+    kind = (p.vectors == VECTORS_BIPREDICTED) ? BLOCK_BIPREDICTED : block_kind(p, x8, y8);
+    case (kind)
+      BLOCK_FIRST_ONLY, BLOCK_BACKWARD, BLOCK_BIPREDICTED: begin
+        v.l0_valid = (kind != BLOCK_BACKWARD);
+        v.l1_valid = (kind != BLOCK_FIRST_ONLY);
+        if (v.l0_valid) begin
+          v.l0_mvx = MVW'(moderate_x(h));
+          v.l0_mvy = MVW'(moderate_y(h >> 11));
+        end
+        if (v.l1_valid) begin
+          v.l1_mvx = MVW'(moderate_x(g));
+          v.l1_mvy = MVW'(moderate_y(g >> 11));
+        end
+      end
+      BLOCK_EXTREME: begin
+        v.l0_valid = h[30] | h[31];
+        v.l1_valid = g[30] | g[31];
+        v.l0_mvx = MVW'(extreme_component(h));
+        v.l0_mvy = MVW'(extreme_component(h >> 4));
+        // the second list draws from the first eight, which hold both limits
+        v.l1_mvx = MVW'(extreme_component(g & 7));
+        v.l1_mvy = MVW'(extreme_component((g >> 4) & 7));
+      end
+      BLOCK_DUPLICATE: begin
+        // the second list repeats the first list negated, or is zero, or
+        // the same in all four 8x8 blocks
+        v.l0_valid = 1;
+        v.l1_valid = 1;
+        v.l0_mvx = MVW'(moderate_x(shared));
+        v.l0_mvy = MVW'(moderate_y(shared >> 11));
+        case (shared >> 28)
+          0, 1, 2, 3, 4, 5: begin
+            v.l1_mvx = MVW'(-moderate_x(shared));
+            v.l1_mvy = MVW'(-moderate_y(shared >> 11));
+          end
+          6, 7, 8, 9: begin
+            v.l1_mvx = '0;
+            v.l1_mvy = '0;
+          end
+          default: begin
+            v.l1_mvx = MVW'(moderate_x(shared >> 5));
+            v.l1_mvy = MVW'(moderate_y(shared >> 7));
+          end
+        endcase
+      end
+      default: begin
+        v.l0_valid = 0;
+        v.l1_valid = 0;
+      end
+    endcase
+    return v;
+  endfunction
+
+  // Vectors that a run sets by hand, which take the place of the picture's own
+  mv8_t vector_override[longint];
+
+  function automatic longint vector_key(input int pic, input int x8, input int y8);
+    return (longint'(pic & 255) << 32) | (longint'(y8) << 16) | longint'(x8);
+  endfunction
+
+  function automatic mv8_t picture_vector(input picture_t p, input int x8, input int y8);
+    if (vector_override.exists(vector_key(p.pic, x8, y8)))
+      return vector_override[vector_key(p.pic, x8, y8)];
+    if (p.vectors == VECTORS_HASHED)
+      return block_vector(p.pic, x8, y8);
+    return directed_vector(p, x8, y8);
+  endfunction
+
   // Vector record m of vector row r: 8x8 blocks 2m and 2m + 1
-  function automatic logic [127:0] vector_record(input int pic, input int m, input int r);
+  function automatic logic [127:0] vector_record(input picture_t p, input int m, input int r);
     logic [127:0] record;
     record = '0;
-    record[57:0] = block_vector(pic, 2 * m, r);
-    record[115:58] = block_vector(pic, 2 * m + 1, r);
+    record[57:0] = picture_vector(p, 2 * m, r);
+    record[115:58] = picture_vector(p, 2 * m + 1, r);
     return record;
   endfunction
 
@@ -213,6 +355,10 @@
     return min2(BAND_BELOW, max2(0, present - 16 * block_row - 16));
   endfunction
 
+  // Where a hint comes from: first-list sources 0 to 5, then these
+  parameter int SOURCE_ZERO = 6;
+  parameter int SOURCE_SECOND = 7;
+
   // Candidate scaling: quarter pixels to whole pixels
   function automatic int scale_vector(input int v, input int scale);
     return shift_floor(v * scale + 512, 10);
@@ -226,20 +372,42 @@
     return int'($signed(v.l0_mvy));
   endfunction
 
+  // Second-list component: negated in 15 bits, then scaled and rounded as
+  // the first list is
+  function automatic int second_list_component(input int stored, input int scale);
+    return scale_vector(-stored, scale);
+  endfunction
+
+  // Co-located 8x8 blocks (0 to 3), then the left and right neighbours
+  function automatic void source_block(input int block_row, input int block, input int i,
+                                       output int cx, output int cy);
+    cx = 2 * block + ((i == 1) || (i == 3) ? 1 : 0);
+    cy = 2 * block_row + ((i == 2) || (i == 3) ? 1 : 0);
+    if (i == 4)
+      cx = 2 * block - 1;
+    if (i == 5)
+      cx = 2 * block + 2;
+    if (i >= 4)
+      cy = 2 * block_row;
+  endfunction
+
+  function automatic bit listed(input hint_list_t list, input int mvx, input int mvy);
+    foreach (list[k])
+      if ((list[k].mvx == mvx) && (list[k].mvy == mvy))
+        return 1;
+    return 0;
+  endfunction
+
   // Hints of block j in block row b at range R
   function automatic hint_list_t block_hints(input picture_t p, input int block_row, input int block, input int range);
     hint_list_t list;
     hint_t h;
     int blocks;
-    int x0;
-    int y0;
     int q;
-    int sx[6];
-    int sy[6];
-    bit present[6];
+    int cx;
+    int cy;
+    int second;
     mv8_t v;
-    bit duplicate;
-    bit zero_seen;
     int X;
     int Y;
     int low;
@@ -256,55 +424,56 @@
       h.mvy = 0;
       h.x = clamp(X - 8, 0, p.width - 32);
       h.y = clamp(Y - 8, 0, p.height - 32);
+      h.source = SOURCE_ZERO;
+      h.stored_x = 0;
+      h.stored_y = 0;
       list.push_back(h);
       return list;
     end
 
-    // co-located, left and right neighbours
-    x0 = 2 * block;
-    y0 = 2 * block_row;
+    // first list: co-located, left and right neighbours
     for (int i = 0; i < 6; i++) begin
-      int cx;
-      int cy;
-      case (i)
-        0: begin cx = x0; cy = y0; end
-        1: begin cx = x0 + 1; cy = y0; end
-        2: begin cx = x0; cy = y0 + 1; end
-        3: begin cx = x0 + 1; cy = y0 + 1; end
-        4: begin cx = x0 - 1; cy = y0; end
-        default: begin cx = x0 + 2; cy = y0; end
-      endcase
-      present[i] = (cx >= 0) && (cx < 2 * blocks);
-      if (present[i]) begin
-        v = block_vector(p.pic, cx, cy);
-        present[i] = v.l0_valid;
-        sx[i] = clamp(scale_vector(vector_x(v), p.scale_l0), -REACH_X, REACH_X);
-        sy[i] = clamp(scale_vector(vector_y(v), p.scale_l0), -range, range);
-      end
-    end
-
-    zero_seen = 0;
-    for (int i = 0; i < 6; i++) begin
-      if (present[i]) begin
-        duplicate = 0;
-        foreach (list[k])
-          if ((list[k].mvx == sx[i]) && (list[k].mvy == sy[i]))
-            duplicate = 1;
-        if (!duplicate) begin
-          h.mvx = sx[i];
-          h.mvy = sy[i];
+      source_block(block_row, block, i, cx, cy);
+      if ((cx >= 0) && (cx < 2 * blocks)) begin
+        v = picture_vector(p, cx, cy);
+        h.stored_x = vector_x(v);
+        h.stored_y = vector_y(v);
+        h.mvx = clamp(scale_vector(h.stored_x, p.scale_l0), -REACH_X, REACH_X);
+        h.mvy = clamp(scale_vector(h.stored_y, p.scale_l0), -range, range);
+        h.source = i;
+        if (v.l0_valid && !listed(list, h.mvx, h.mvy))
           list.push_back(h);
-          if ((sx[i] == 0) && (sy[i] == 0))
-            zero_seen = 1;
-        end
       end
     end
-    if (!zero_seen && (list.size() < 6)) begin
+
+    // zero vector
+    if (!listed(list, 0, 0) && (list.size() < 6)) begin
       h.mvx = 0;
       h.mvy = 0;
+      h.source = SOURCE_ZERO;
+      h.stored_x = 0;
+      h.stored_y = 0;
       list.push_back(h);
     end
 
+    // second list of the co-located blocks, two candidates at most
+    second = 0;
+    if ((p.dist_l1 & 255) != 0) begin
+      for (int i = 0; (i < 4) && (second < 2); i++) begin
+        source_block(block_row, block, i, cx, cy);
+        v = picture_vector(p, cx, cy);
+        h.stored_x = int'($signed(v.l1_mvx));
+        h.stored_y = int'($signed(v.l1_mvy));
+        h.mvx = clamp(second_list_component(h.stored_x, p.scale_l1 & 4095), -REACH_X, REACH_X);
+        h.mvy = clamp(second_list_component(h.stored_y, p.scale_l1 & 4095), -range, range);
+        h.source = SOURCE_SECOND + i;
+        if (v.l1_valid && !listed(list, h.mvx, h.mvy)) begin
+          list.push_back(h);
+          second++;
+        end
+      end
+    end
+
     // window origins
     foreach (list[k]) begin
       low = max2(0, 32 * (q - 3));
