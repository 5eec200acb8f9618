diff -ru a/rtl/hint_unit.sv b/rtl/hint_unit.sv
--- a/rtl/hint_unit.sv
+++ b/rtl/hint_unit.sv
@@ -1,11 +1,13 @@
-// Motion hints: up to six candidate vectors for every 16x16 block
+// Motion hints: up to eight candidate vectors for every 16x16 block
 //
 // A block's four co-located vectors and its left and right neighbours are
 // read from the vector store, then passed one a cycle through a scale,
-// clamp and duplicate-removal pipeline, with the zero vector as a seventh
-// entry that only fills an unused place. The list is then sent one
-// candidate a beat with its window origin. R is taken from the latest
-// sibling token once for each block, and a block waits while R is below 16.
+// clamp and duplicate-removal pipeline. The zero vector follows as a seventh
+// entry that only fills an unused place among the first six, and the four
+// co-located second-list vectors, negated, come last and add at most two
+// candidates. The list is then sent one candidate a beat with its window
+// origin. R is taken from the latest sibling token once for each block, and a
+// block waits while R is below 16.
 module hint_unit (
   input  logic        clk,
   input  logic        rst,
@@ -18,6 +20,8 @@
   input  logic [6:0]  hint_cfg_width_words,
   input  logic [7:0]  hint_cfg_height_brows,
   input  logic [11:0] hint_cfg_scale,
+  input  logic [11:0] hint_cfg_scale_l1,
+  input  logic [7:0]  hint_cfg_dist_l1,
   output logic        hint_cfg_take,
 
   input  logic [7:0]  token_pic,
@@ -29,7 +33,7 @@
   output logic         read_valid,
   output logic [7:0]   read_top_addr,
   output logic [7:0]   read_bottom_addr,
-  // Second-list fields stay unused until the final revision
+  // Record bits 127 to 116 are unused
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [127:0] read_top_data,
   input  logic [127:0] read_bottom_data,
@@ -47,6 +51,8 @@
 );
 
   localparam int BLOCK1 = rse_pkg::MV8_BITS;
+  localparam int L1_X = 30;
+  localparam int L1_Y = 44;
   localparam logic [5:0] RANGE_MAX = 6'(rse_pkg::BAND_BELOW);
   localparam logic [5:0] RANGE_FLOOR = 6'(rse_pkg::RANGE_FLOOR);
   localparam logic [11:0] BAND_ABOVE = 12'(rse_pkg::BAND_ABOVE);
@@ -70,6 +76,8 @@
   logic [7:0]  height_brows;
   logic [11:0] height_rows;
   logic [11:0] scale;
+  logic [11:0] scale_l1;
+  logic        second_on;
 
   // Position
   logic [7:0]  brow;
@@ -99,28 +107,33 @@
   logic [1:0]  request_tag;
   logic [1:0]  return_tag;
 
-  // Source vectors: four co-located, left, right
-  logic        source_ok [6];
-  logic [13:0] source_x [6];
-  logic [13:0] source_y [6];
+  // Source vectors: four co-located, left, right, then four second-list
+  logic        source_ok [10];
+  logic [13:0] source_x [10];
+  logic [13:0] source_y [10];
 
   // Candidate pipeline
   logic               s0_valid;
   logic               s0_ok;
-  logic signed [13:0] s0_x;
-  logic signed [13:0] s0_y;
+  logic               s0_second;
+  logic signed [14:0] s0_x;
+  logic signed [14:0] s0_y;
+  logic [11:0]        s0_scale;
   logic               s1_valid;
   logic               s1_ok;
-  logic signed [17:0] s1_x_part [4];
-  logic signed [17:0] s1_y_part [4];
+  logic               s1_second;
+  logic signed [18:0] s1_x_part [4];
+  logic signed [18:0] s1_y_part [4];
   logic               half_valid;
   logic               half_ok;
+  logic               half_second;
   logic signed [21:0] half_x_low;
   logic signed [21:0] half_y_low;
   logic signed [21:0] half_x_high;
   logic signed [21:0] half_y_high;
   logic               sum_valid;
   logic               sum_ok;
+  logic               sum_second;
   logic signed [26:0] sum_x;
   logic signed [26:0] sum_y;
   logic signed [16:0] whole_x;
@@ -128,6 +141,7 @@
   logic signed [16:0] range_signed;
   logic               s2_valid;
   logic               s2_ok;
+  logic               s2_second;
   logic signed [7:0]  s2_x;
   logic signed [6:0]  s2_y;
   logic signed [13:0] origin_x;
@@ -135,15 +149,18 @@
   logic [11:0]        window_x;
   logic [11:0]        window_y;
   logic               duplicate;
+  logic               room;
   logic               append;
 
   // Candidate list
-  logic [7:0]  list_mvx [6];
-  logic [6:0]  list_mvy [6];
-  logic [11:0] list_x [6];
-  logic [11:0] list_y [6];
-  logic [2:0]  list_count;
+  logic [7:0]  list_mvx [8];
+  logic [6:0]  list_mvy [8];
+  logic [11:0] list_x [8];
+  logic [11:0] list_y [8];
+  logic [3:0]  list_count;
+  logic [1:0]  second_count;
   logic [2:0]  emit_index;
+  logic        emit_last;
 
   logic [7:0]  next_mvx;
   logic [6:0]  next_mvy;
@@ -169,7 +186,8 @@
   assign pair = block[7:1];
 
   // Control
-  assign brow_done = (state == EMIT) && send && (emit_index == list_count - 3'd1) && last_block;
+  assign emit_last = ({1'b0, emit_index} == list_count - 4'd1);
+  assign brow_done = (state == EMIT) && send && emit_last && last_block;
   assign hint_cfg_take = (state == IDLE) && hint_cfg_valid && !rst;
 
   always_ff @(posedge clk) begin
@@ -186,6 +204,8 @@
       height_brows <= '0;
       height_rows <= '0;
       scale <= '0;
+      scale_l1 <= '0;
+      second_on <= 1'b0;
     end else begin
       if (settle != 2'd0) begin
         settle <= settle - 2'd1;
@@ -199,6 +219,8 @@
             height_brows <= hint_cfg_height_brows;
             height_rows <= {hint_cfg_height_brows, 4'd0};
             scale <= hint_cfg_scale;
+            scale_l1 <= hint_cfg_scale_l1;
+            second_on <= hint_cfg_has_ref && (hint_cfg_dist_l1 != 8'd0);
             brow <= '0;
             block <= '0;
             settle <= 2'd3;
@@ -232,13 +254,13 @@
         end
         SCAN: begin
           step <= step + 4'd1;
-          if (step == 4'd11) begin
+          if (step == 4'd15) begin
             step <= '0;
             state <= EMIT;
           end
         end
         EMIT: begin
-          if (send && (emit_index == list_count - 3'd1)) begin
+          if (send && emit_last) begin
             if (!last_block) begin
               block <= block + 8'd1;
               state <= BLOCK_START;
@@ -349,6 +371,18 @@
       source_ok[3] <= read_bottom_data[BLOCK1] && has_ref;
       source_x[3] <= read_bottom_data[BLOCK1 + 15:BLOCK1 + 2];
       source_y[3] <= read_bottom_data[BLOCK1 + 29:BLOCK1 + 16];
+      source_ok[6] <= read_top_data[1] && second_on;
+      source_x[6] <= read_top_data[L1_X + 13:L1_X];
+      source_y[6] <= read_top_data[L1_Y + 13:L1_Y];
+      source_ok[7] <= read_top_data[BLOCK1 + 1] && second_on;
+      source_x[7] <= read_top_data[BLOCK1 + L1_X + 13:BLOCK1 + L1_X];
+      source_y[7] <= read_top_data[BLOCK1 + L1_Y + 13:BLOCK1 + L1_Y];
+      source_ok[8] <= read_bottom_data[1] && second_on;
+      source_x[8] <= read_bottom_data[L1_X + 13:L1_X];
+      source_y[8] <= read_bottom_data[L1_Y + 13:L1_Y];
+      source_ok[9] <= read_bottom_data[BLOCK1 + 1] && second_on;
+      source_x[9] <= read_bottom_data[BLOCK1 + L1_X + 13:BLOCK1 + L1_X];
+      source_y[9] <= read_bottom_data[BLOCK1 + L1_Y + 13:BLOCK1 + L1_Y];
     end
     if (return_tag == 2'd2) begin
       source_ok[4] <= read_top_data[BLOCK1] && has_ref && (block != 8'd0);
@@ -362,24 +396,35 @@
     end
   end
 
-  // S0: source select, the zero vector last
+  // S0: source select, the zero vector after the first list
   always_ff @(posedge clk) begin
     if (rst) begin
       s0_valid <= 1'b0;
     end else begin
-      s0_valid <= (state == SCAN) && (step < 4'd7);
+      s0_valid <= (state == SCAN) && (step < 4'd11);
     end
   end
 
+  // A second-list vector is negated into 15 bits, so -8192 becomes +8192
   always_ff @(posedge clk) begin
     if (step < 4'd6) begin
-      s0_ok <= source_ok[step[2:0]];
-      s0_x <= source_x[step[2:0]];
-      s0_y <= source_y[step[2:0]];
+      s0_ok <= source_ok[step];
+      s0_second <= 1'b0;
+      s0_x <= 15'(signed'(source_x[step]));
+      s0_y <= 15'(signed'(source_y[step]));
+      s0_scale <= scale;
+    end else if ((step >= 4'd7) && (step < 4'd11)) begin
+      s0_ok <= source_ok[step - 4'd1];
+      s0_second <= 1'b1;
+      s0_x <= -15'(signed'(source_x[step - 4'd1]));
+      s0_y <= -15'(signed'(source_y[step - 4'd1]));
+      s0_scale <= scale_l1;
     end else begin
       s0_ok <= 1'b1;
+      s0_second <= 1'b0;
       s0_x <= '0;
       s0_y <= '0;
+      s0_scale <= scale;
     end
   end
 
@@ -398,15 +443,17 @@
 
   always_ff @(posedge clk) begin
     s1_ok <= s0_ok;
+    s1_second <= s0_second;
     for (int k = 0; k < 4; k++) begin
-      s1_x_part[k] <= s0_x * $signed({1'b0, scale[3*k +: 3]});
-      s1_y_part[k] <= s0_y * $signed({1'b0, scale[3*k +: 3]});
+      s1_x_part[k] <= s0_x * $signed({1'b0, s0_scale[3*k +: 3]});
+      s1_y_part[k] <= s0_y * $signed({1'b0, s0_scale[3*k +: 3]});
     end
   end
 
   // Pairs of partial products, the rounding constant in the low pair
   always_ff @(posedge clk) begin
     half_ok <= s1_ok;
+    half_second <= s1_second;
     half_x_low <= (22'(s1_x_part[1]) <<< 3) + 22'(s1_x_part[0]) + 22'sd512;
     half_y_low <= (22'(s1_y_part[1]) <<< 3) + 22'(s1_y_part[0]) + 22'sd512;
     half_x_high <= (22'(s1_x_part[3]) <<< 3) + 22'(s1_x_part[2]);
@@ -416,6 +463,7 @@
   // Full product
   always_ff @(posedge clk) begin
     sum_ok <= half_ok;
+    sum_second <= half_second;
     sum_x <= (27'(half_x_high) <<< 6) + 27'(half_x_low);
     sum_y <= (27'(half_y_high) <<< 6) + 27'(half_y_low);
   end
@@ -435,6 +483,7 @@
 
   always_ff @(posedge clk) begin
     s2_ok <= sum_ok;
+    s2_second <= sum_second;
     if (whole_x > REACH_X) begin
       s2_x <= REACH_X[7:0];
     end else if (whole_x < -REACH_X) begin
@@ -454,14 +503,16 @@
   // S3: duplicate removal and window origin
   always_comb begin
     duplicate = 1'b0;
-    for (int i = 0; i < 6; i++) begin
-      if ((3'(i) < list_count) && (list_mvx[i] == s2_x) && (list_mvy[i] == s2_y)) begin
+    for (int i = 0; i < 8; i++) begin
+      if ((4'(i) < list_count) && (list_mvx[i] == s2_x) && (list_mvy[i] == s2_y)) begin
         duplicate = 1'b1;
       end
     end
   end
 
-  assign append = s2_valid && s2_ok && !duplicate && (list_count < 3'd6);
+  // Six places for the first list and the zero vector, two for the second list
+  assign room = s2_second ? (second_count < 2'd2) : (list_count < 4'd6);
+  assign append = s2_valid && s2_ok && !duplicate && room;
   assign origin_x = $signed({2'd0, block_x}) + 14'(s2_x) - 14'sd8;
   assign origin_y = $signed({2'd0, block_y}) + 14'(s2_y) - 14'sd8;
 
@@ -485,19 +536,24 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       list_count <= '0;
+      second_count <= '0;
     end else if (state == READ) begin
       list_count <= '0;
+      second_count <= '0;
     end else if (append) begin
-      list_count <= list_count + 3'd1;
+      list_count <= list_count + 4'd1;
+      if (s2_second) begin
+        second_count <= second_count + 2'd1;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
     if (append) begin
-      list_mvx[list_count] <= s2_x;
-      list_mvy[list_count] <= s2_y;
-      list_x[list_count] <= window_x;
-      list_y[list_count] <= window_y;
+      list_mvx[list_count[2:0]] <= s2_x;
+      list_mvy[list_count[2:0]] <= s2_y;
+      list_x[list_count[2:0]] <= window_x;
+      list_y[list_count[2:0]] <= window_y;
     end
   end
 
@@ -508,7 +564,7 @@
     if (rst) begin
       emit_index <= '0;
     end else if (send) begin
-      if (emit_index == list_count - 3'd1) begin
+      if (emit_last) begin
         emit_index <= '0;
       end else begin
         emit_index <= emit_index + 3'd1;
@@ -521,7 +577,7 @@
     next_mvy = list_mvy[0];
     next_x = list_x[0];
     next_y = list_y[0];
-    for (int i = 1; i < 6; i++) begin
+    for (int i = 1; i < 8; i++) begin
       if (emit_index == 3'(i)) begin
         next_mvx = list_mvx[i];
         next_mvy = list_mvy[i];
@@ -531,7 +587,7 @@
     end
   end
 
-  assign send_beat = {next_mvx, next_mvy, next_x, next_y, emit_index, range, emit_index == list_count - 3'd1};
+  assign send_beat = {next_mvx, next_mvy, next_x, next_y, emit_index, range, emit_last};
 
   // Output register at the port, with a spare for the beat sent while it is held
   assign send_room = !spare_valid && !port_rst;
@@ -575,7 +631,8 @@
   assign enc_hint_valid = out_valid && !port_rst;
   assign {enc_hint_mvx, enc_hint_mvy, enc_hint_x, enc_hint_y, enc_hint_index, enc_hint_range, enc_hint_last} = out_beat & {BEAT_BITS{!payload_rst}};
 
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) (state == EMIT) |-> (list_count != 3'd0));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) (state == EMIT) |-> (list_count != 4'd0));
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) (list_count <= 4'd8) && (second_count <= 2'd2));
   assert property (@(posedge clk) disable iff (port_rst !== 1'b0) !(send && spare_valid));
 
 endmodule
diff -ru a/rtl/rse.sv b/rtl/rse.sv
--- a/rtl/rse.sv
+++ b/rtl/rse.sv
@@ -341,6 +341,8 @@
     .hint_cfg_width_words(hint_cfg.width_words),
     .hint_cfg_height_brows(hint_cfg.height_brows),
     .hint_cfg_scale(hint_cfg.scale_l0),
+    .hint_cfg_scale_l1(hint_cfg.scale_l1),
+    .hint_cfg_dist_l1(hint_cfg.dist_l1),
     .hint_cfg_take(hint_cfg_take),
     .token_pic(token_pic),
     .token_rows(token_rows),
