--- a/tb/rse_tb.sv
+++ b/tb/rse_tb.sv
@@ -227,6 +227,8 @@
   int measure_block_row = 0;
   int measure_pair = 0;
   bit require_range_cover = 0;
+  int example_block_row = -1;
+  int example_block = -1;
   int turn_pairs = 0;
   bit require_turns = 0;
   int trail_seq = -1;
@@ -369,6 +371,13 @@
   bit fs_hold_ack = 0;
   bit fs_hold_data = 0;
   bit fs_req_block = 0;
+  int fs_hold_cycles = 0;
+  int fs_hold_left = 0;
+  int fs_hold_pic = -1;
+  int fs_open_left = 0;
+  int fs_open_taken = 0;
+  longint fs_holds = 0;
+  int fs_hold_backlog = 0;
 
   // Encoder: source blocks
   int src_seq = 0;
@@ -397,6 +406,28 @@
   longint hints_at_full = 0;
   longint hints_at_edge = 0;
 
+  // Encoder: second-list hints
+  int candidates_max = 0;
+  longint blocks_with[9];
+  longint second_bipredicted = 0;
+  longint second_backward = 0;
+  longint second_skipped = 0;
+  longint second_zero_skipped = 0;
+  longint second_lowest_x = 0;
+  longint second_lowest_y = 0;
+  longint second_highest_x = 0;
+  longint second_highest_y = 0;
+  longint second_half_rounded = 0;
+  longint second_x_clamped = 0;
+  longint second_y_at_floor = 0;
+  longint second_y_at_full = 0;
+  longint second_window_clamped = 0;
+  longint first_only_blocks = 0;
+  longint blocks_without_second = 0;
+  longint examples_checked = 0;
+  bit require_second_cover = 0;
+  int require_candidates = 0;
+
   // Encoder: windows
   int pair_state = PAIR_IDLE;
   int pair_seq = 0;
@@ -684,7 +715,7 @@
     if (mv_index == 0)
       mv_data <= config_packet(p);
     else
-      mv_data <= vector_record(p.pic, (mv_index - 1) % per_row, (mv_index - 1) / per_row);
+      mv_data <= vector_record(p, (mv_index - 1) % per_row, (mv_index - 1) / per_row);
   endtask
 
   // Sibling core: reports rows of the reference that the hint side needs next
@@ -879,9 +910,35 @@
     if (fs_queue.size() != 0)
       fs_idle_since = cycle;
 
+    // Request port held off at the first refill of each reference, then
+    // open for four cycles, which count the requests that were waiting
+    if (fs_open_left > 0) begin
+      if (fs_req_ready && fs_req_valid)
+        fs_open_taken++;
+      else
+        fs_open_left = 1;
+      fs_open_left--;
+      if (fs_open_left == 0)
+        fs_hold_backlog = max2(fs_hold_backlog, fs_open_taken);
+    end
+    if (fs_hold_left > 0) begin
+      fs_hold_left--;
+      if (fs_hold_left == 0) begin
+        fs_open_left = 4;
+        fs_open_taken = 0;
+      end
+    end
+    else if ((fs_hold_cycles > 0) && fs_checking && (fs_open_left == 0) && fs_req_valid && !fs_req_flush &&
+             (fs_req_pic != fs_hold_pic)) begin
+      fs_hold_pic = fs_req_pic;
+      fs_hold_left = fs_hold_cycles;
+      fs_holds++;
+    end
+
     // the flush after a core reset waits a little, so that older answers still arrive
-    fs_req_ready <= models_on && !fs_req_block && (!fs_expect_flush || (cycle >= fs_flush_take_cycle)) &&
-                    chance(fs_req_ready_rate);
+    fs_req_ready <= models_on && !fs_req_block && (fs_hold_left == 0) &&
+                    (!fs_expect_flush || (cycle >= fs_flush_take_cycle)) &&
+                    ((fs_open_left > 0) || chance(fs_req_ready_rate));
     if (fs_tvalid && !transfer && !fs_withdraw)
       return;
     fs_withdraw = 0;
@@ -1008,6 +1065,94 @@
     end
   endtask
 
+  // Second-list hints: which of the directed cases a checked hint came from
+  task automatic second_list_cover(input picture_t p, input hint_t h);
+    mv8_t v;
+    int cx;
+    int cy;
+    int scale;
+    int top;
+    if (h.source < SOURCE_SECOND)
+      return;
+    source_block(hint_row, hint_block, h.source - SOURCE_SECOND, cx, cy);
+    v = picture_vector(p, cx, cy);
+    if (v.l0_valid)
+      second_bipredicted++;
+    else
+      second_backward++;
+    if (h.stored_x == -8192)
+      second_lowest_x++;
+    if (h.stored_y == -8192)
+      second_lowest_y++;
+    if (h.stored_x == 8191)
+      second_highest_x++;
+    if (h.stored_y == 8191)
+      second_highest_y++;
+    // negating after the product would round these the other way
+    scale = p.scale_l1 & 4095;
+    if ((((h.stored_x * scale) & 1023) == 512) || (((h.stored_y * scale) & 1023) == 512))
+      second_half_rounded++;
+    if ((h.mvx == REACH_X) || (h.mvx == -REACH_X))
+      second_x_clamped++;
+    if ((hint_range == RANGE_FLOOR) && ((h.mvy == hint_range) || (h.mvy == -hint_range)))
+      second_y_at_floor++;
+    if ((hint_range == BAND_BELOW) && ((h.mvy == hint_range) || (h.mvy == -hint_range)))
+      second_y_at_full++;
+    top = min2(p.height, 16 * hint_row + 16 + hint_range) - 32;
+    if ((h.y == top) && (16 * hint_row + h.mvy - 8 > top))
+      second_window_clamped++;
+  endtask
+
+  // Blocks by candidate count, and second-list sources that a duplicate removed
+  task automatic block_cover(input picture_t p, input int candidates);
+    mv8_t v;
+    int cx;
+    int cy;
+    int second;
+    int first;
+    int mvx;
+    int mvy;
+    bit emitted;
+    bit any_second;
+    candidates_max = max2(candidates_max, candidates);
+    blocks_with[min2(candidates, 8)]++;
+    if (!p.has_ref)
+      return;
+    if ((p.dist_l1 & 255) == 0) begin
+      blocks_without_second++;
+      return;
+    end
+    second = 0;
+    first = 0;
+    any_second = 0;
+    foreach (hint_expected[k])
+      if (hint_expected[k].source < SOURCE_ZERO)
+        first++;
+    for (int i = 0; i < 4; i++) begin
+      source_block(hint_row, hint_block, i, cx, cy);
+      v = picture_vector(p, cx, cy);
+      any_second |= v.l1_valid;
+      if (v.l1_valid && (second < 2)) begin
+        emitted = 0;
+        foreach (hint_expected[k])
+          if (hint_expected[k].source == SOURCE_SECOND + i)
+            emitted = 1;
+        if (emitted) begin
+          second++;
+        end
+        else begin
+          second_skipped++;
+          mvx = second_list_component(int'($signed(v.l1_mvx)), p.scale_l1 & 4095);
+          mvy = second_list_component(int'($signed(v.l1_mvy)), p.scale_l1 & 4095);
+          if ((mvx == 0) && (mvy == 0))
+            second_zero_skipped++;
+        end
+      end
+    end
+    if (!any_second && (first > 0))
+      first_only_blocks++;
+  endtask
+
   // Encoder: hints, checked against the model at the range that the engine reports
   task automatic hint_step();
     picture_t p;
@@ -1085,8 +1230,15 @@
                            hint_beat == hint_expected.size() - 1));
           if (p.has_ref && (hint_range > 0) && ((mvy == hint_range) || (mvy == -hint_range)))
             hints_at_edge++;
+          second_list_cover(p, hint_expected[hint_beat]);
         end
         if (enc_hint_last) begin
+          block_cover(p, hint_beat + 1);
+          if ((example_block_row >= 0) && (hint_row == example_block_row) && (hint_block == example_block)) begin
+            examples_checked++;
+            if (hint_range != BAND_BELOW)
+              fail($sformatf("example block of picture %0d at R = %0d, expected 40", p.pic, hint_range));
+          end
           if (hint_beat + 1 < hint_expected.size())
             fail($sformatf("hint list of picture %0d block row %0d block %0d ends after %0d of %0d candidates",
                            p.pic, hint_row, hint_block, hint_beat + 1, hint_expected.size()));
@@ -1558,8 +1710,9 @@
     p.height = height;
     p.scale_l0 = scale;
     p.dist_l0 = distance;
-    p.scale_l1 = 4095 - scale;
+    p.scale_l1 = scale;
     p.dist_l1 = distance + 1;
+    p.vectors = VECTORS_HASHED;
     return p;
   endfunction
 
@@ -1568,6 +1721,81 @@
       pics.push_back(make_picture(pics.size(), width, height, 1, 1, 256));
   endtask
 
+  function automatic mv8_t record_block(input bit l0_valid, input int l0_x, input int l0_y,
+                                        input bit l1_valid, input int l1_x, input int l1_y);
+    mv8_t v;
+    v.l0_valid = l0_valid;
+    v.l0_mvx = MVW'(l0_x);
+    v.l0_mvy = MVW'(l0_y);
+    v.l1_valid = l1_valid;
+    v.l1_mvx = MVW'(l1_x);
+    v.l1_mvy = MVW'(l1_y);
+    return v;
+  endfunction
+
+  function automatic hint_t example_hint(input int mvx, input int mvy, input int x, input int y);
+    hint_t h;
+    h.mvx = mvx;
+    h.mvy = mvy;
+    h.x = x;
+    h.y = y;
+    return h;
+  endfunction
+
+  // The interface's examples of eight, seven and six hints (Motion hints,
+  // second-list candidates): block 16 of block row 10 at R = 40, scale_l0 256,
+  // scale_l1 512. A 320 by 192 picture clamps origins to wx 160 to 288 and wy
+  // 120 to 160, which leaves every origin of the examples as it is. The
+  // neighbours' second-list fields are not used, so they hold vectors that
+  // would be candidates.
+  task automatic add_example(input int example);
+    picture_t p;
+    hint_list_t expected;
+    hint_list_t formed;
+    int x8;
+    int y8;
+    p = make_picture(pics.size(), 320, 192, 1, 1, 256);
+    p.scale_l1 = 512;
+    p.dist_l1 = 1;
+    x8 = 2 * example_block;
+    y8 = 2 * example_block_row;
+    if (example < 2) begin
+      vector_override[vector_key(p.pic, x8, y8)] = record_block(1, 16, 8, 1, -6, -4);
+      vector_override[vector_key(p.pic, x8 + 1, y8)] = record_block(1, 20, 8, example == 0, 10, 0);
+      vector_override[vector_key(p.pic, x8, y8 + 1)] = record_block(1, 16, 12, 0, 40, 40);
+      vector_override[vector_key(p.pic, x8 + 1, y8 + 1)] = record_block(1, -40, 0, 0, -8192, 8191);
+      vector_override[vector_key(p.pic, x8 + 2, y8)] = record_block(1, 0, 0, 1, -200, 60);
+      expected = {example_hint(4, 2, 252, 154), example_hint(5, 2, 253, 154), example_hint(4, 3, 252, 155),
+                  example_hint(-10, 0, 238, 152), example_hint(25, -5, 273, 147), example_hint(0, 0, 248, 152),
+                  example_hint(3, 2, 251, 154)};
+      if (example == 0)
+        expected.push_back(example_hint(-5, 0, 243, 152));
+    end
+    else begin
+      vector_override[vector_key(p.pic, x8, y8)] = record_block(1, 16, 8, 1, 1, 0);
+      vector_override[vector_key(p.pic, x8 + 1, y8)] = record_block(1, 16, 8, 1, -6, -4);
+      vector_override[vector_key(p.pic, x8, y8 + 1)] = record_block(1, 16, 8, 1, 10, 0);
+      vector_override[vector_key(p.pic, x8 + 1, y8 + 1)] = record_block(0, 16, 8, 1, 40, 40);
+      vector_override[vector_key(p.pic, x8 + 2, y8)] = record_block(1, 8, -8, 1, -200, 60);
+      expected = {example_hint(4, 2, 252, 154), example_hint(25, -5, 273, 147), example_hint(2, -2, 250, 150),
+                  example_hint(0, 0, 248, 152), example_hint(3, 2, 251, 154), example_hint(-5, 0, 243, 152)};
+    end
+    vector_override[vector_key(p.pic, x8 - 1, y8)] = record_block(1, 100, -20, 1, 300, -300);
+    pics.push_back(p);
+
+    // the model must give the interface's beats
+    formed = block_hints(p, example_block_row, example_block, BAND_BELOW);
+    if (formed.size() != expected.size())
+      fail($sformatf("model: %0d hints in the example of %0d, expected %0d", formed.size(), expected.size(),
+                     expected.size()));
+    foreach (expected[k])
+      if ((k < formed.size()) && ((formed[k].mvx != expected[k].mvx) || (formed[k].mvy != expected[k].mvy) ||
+                                  (formed[k].x != expected[k].x) || (formed[k].y != expected[k].y)))
+        fail($sformatf("model: example of %0d hints, index %0d: (%0d, %0d, %0d, %0d), expected (%0d, %0d, %0d, %0d)",
+                       expected.size(), k, formed[k].mvx, formed[k].mvy, formed[k].x, formed[k].y,
+                       expected[k].mvx, expected[k].mvy, expected[k].x, expected[k].y));
+  endtask
+
   task automatic configure();
     int n;
     void'($value$plusargs("test=%s", test_name));
@@ -1666,6 +1894,57 @@
         add_pictures(24, 128, 64);
         fs_latency_max = 60;
       end
+      "second_list": begin
+        // directed vectors at the largest and smallest scales, a picture
+        // without second-list distance and one without reference
+        pics.push_back(make_picture(0, 128, 64, 1, 1, 256));
+        pics.push_back(make_picture(1, 128, 64, 1, 2, 4095));
+        pics.push_back(make_picture(2, 128, 64, 1, 1, 256));
+        pics.push_back(make_picture(3, 64, 64, 1, 3, 0));
+        pics.push_back(make_picture(4, 128, 64, 1, 1, 256));
+        pics.push_back(make_picture(5, 128, 64, 0, 1, 256));
+        pics.push_back(make_picture(6, 128, 64, 1, 1, 512));
+        pics.push_back(make_picture(7, 128, 64, 1, 1, 256));
+        pics[0].scale_l1 = 256;
+        pics[1].scale_l1 = 4095;
+        pics[2].scale_l1 = 0;
+        pics[3].scale_l1 = 1;
+        pics[4].dist_l1 = 0;
+        pics[6].scale_l1 = 768;
+        pics[6].dist_l1 = 255;
+        pics[7].scale_l1 = 256;
+        foreach (pics[i])
+          pics[i].vectors = VECTORS_DIRECTED;
+        directed_per_pair = 1;
+        hint_request_rate = 60;
+        sib_margin = 32;
+        require_second_cover = 1;
+      end
+      "sustained": begin
+        // every 8x8 block bi-predicted, so blocks reach the cap of eight
+        add_pictures(4, 256, 96);
+        foreach (pics[i]) begin
+          pics[i].vectors = VECTORS_BIPREDICTED;
+          pics[i].scale_l1 = 256;
+        end
+        directed_per_pair = 1;
+        measure_seq = 1;
+        measure_block_row = 2;
+        measure_pair = 3;
+        require_candidates = 8;
+      end
+      "examples": begin
+        example_block_row = 10;
+        example_block = 16;
+        for (int i = 0; i < 3; i++)
+          add_example(i);
+        luma_rate = 100;
+        mv_rate = 100;
+        src_ready_rate = 100;
+        hint_ready_rate = 100;
+        directed_per_pair = 0;
+        hint_request_rate = 30;
+      end
       "stress": begin
         for (int i = 0; i < 8; i++)
           pics.push_back(make_picture(i, 64 * (1 + random_below(4)), 64, (i % 3) != 2, 1 + random_below(3),
@@ -1677,6 +1956,7 @@
         win_ready_rate = 40;
         req_rate = 40;
         fs_req_ready_rate = 30;
+        fs_hold_cycles = 48;
         fs_data_rate = 40;
         fs_latency_max = 90;
         fs_stale_rate = 10;
@@ -1695,6 +1975,7 @@
     fs_keep_on_flush = $test$plusargs("fs_keep_on_flush");
     void'($value$plusargs("turn_pairs=%d", turn_pairs));
     void'($value$plusargs("trail_rows=%d", trail_rows));
+    void'($value$plusargs("fs_hold_cycles=%d", fs_hold_cycles));
     last_seq = pics.size() - 1;
     n = 0;
     foreach (pics[i])
@@ -2237,6 +2518,20 @@
     sib_margin = 96;
   endtask
 
+  // Second-list candidates at the floor, at full range and in between
+  task automatic second_list_run();
+    int margins[8];
+    margins = '{32, 56, 40, 96, 96, 96, 48, 32};
+    while (!synced)
+      @(posedge clk);
+    for (int s = 0; s <= last_seq; s++) begin
+      sib_margin = margins[s];
+      while ((hint_seq == s) || !synced)
+        @(posedge clk);
+    end
+    sib_margin = 96;
+  endtask
+
   task automatic finish_run();
     if (finishing)
       return;
@@ -2260,8 +2555,35 @@
           fail($sformatf("first row after %0d cycles, limit 7", first_row_max));
         if (window_cycles > real'(WIN_BEATS))
           fail($sformatf("%0.3f cycles a window back to back, expected %0d", window_cycles, WIN_BEATS));
+        $display("FIGURE hint_candidates_max %0d", candidates_max);
       end
     end
+    $display("blocks with 1 to 8 hints: %0d %0d %0d %0d %0d %0d %0d %0d; second-list hints bi-predicted %0d, backward %0d; sources skipped as duplicates %0d (zero %0d); first-list-only blocks %0d; blocks without second-list distance %0d",
+             blocks_with[1], blocks_with[2], blocks_with[3], blocks_with[4], blocks_with[5], blocks_with[6],
+             blocks_with[7], blocks_with[8], second_bipredicted, second_backward, second_skipped,
+             second_zero_skipped, first_only_blocks, blocks_without_second);
+    $display("second-list hints from -8192 in x %0d and y %0d, from 8191 in x %0d and y %0d, rounded at a half %0d, x at 96 %0d, y at R = 16 %0d, y at R = 40 %0d, window moved to the rows present %0d",
+             second_lowest_x, second_lowest_y, second_highest_x, second_highest_y, second_half_rounded,
+             second_x_clamped, second_y_at_floor, second_y_at_full, second_window_clamped);
+    if (candidates_max < require_candidates)
+      fail($sformatf("at most %0d hints in a block, expected %0d", candidates_max, require_candidates));
+    if ((errors == 0) && require_second_cover) begin
+      if ((second_bipredicted == 0) || (second_backward == 0) || (first_only_blocks == 0) ||
+          (second_skipped == 0) || (second_zero_skipped == 0) || (second_lowest_x == 0) || (second_lowest_y == 0) ||
+          (second_highest_x == 0) || (second_highest_y == 0) ||
+          (second_half_rounded == 0) || (second_x_clamped == 0) || (second_y_at_floor == 0) ||
+          (second_y_at_full == 0) || (second_window_clamped == 0) || (blocks_without_second == 0) ||
+          (blocks_with[7] == 0) || (blocks_with[8] == 0))
+        fail("second-list run did not reach every directed case");
+    end
+    if (fs_hold_cycles > 0) begin
+      $display("request port held %0d times for %0d cycles; at most %0d requests taken on consecutive edges after a hold",
+               fs_holds, fs_hold_cycles, fs_hold_backlog);
+      if ((errors == 0) && (fs_hold_backlog < 3))
+        fail("no hold of the request port ended with three refill requests waiting");
+    end
+    if ((example_block_row >= 0) && (examples_checked != 3))
+      fail($sformatf("%0d of the 3 example blocks checked", examples_checked));
     if ((errors == 0) && require_range_cover) begin
       if ((hints_at_floor == 0) || (hints_at_full == 0) || (hints_at_edge == 0) || (windows_late == 0))
         fail("range run did not reach R = 16, R = 40, a candidate at the range edge and a late window");
@@ -2316,6 +2638,7 @@
       end
       "flush_reset": back_to_back_run();
       "range": range_run();
+      "second_list": second_list_run();
       "release": release_run();
       default: begin
       end
