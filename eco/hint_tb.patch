--- a/tb/hint_unit_tb.sv
+++ b/tb/hint_unit_tb.sv
@@ -0,0 +1,553 @@
+// Directed test of the hint unit with second-list candidates
+//
+// The hint unit runs alone against a model of the vector store. Each block's
+// hints are compared with a model of the interface specification (Motion
+// hints), and the blocks of its examples and edge cases also with fixed
+// expected vectors. The test ends with HINT TEST PASS or a list of misses.
+`timescale 1ns / 1ps
+
+module hint_unit_tb;
+
+  typedef struct {
+    int width_words;
+    int height_brows;
+    bit has_ref;
+    int scale_l0;
+    int scale_l1;
+    int dist_l1;
+    int rows_first;
+    bit backpressure;
+  } picture_t;
+
+  typedef struct {
+    int mvx;
+    int mvy;
+    int wx;
+    int wy;
+  } candidate_t;
+
+  localparam int PICTURES = 8;
+
+  logic clk = 1'b0;
+  logic rst = 1'b1;
+
+  logic        cfg_valid;
+  logic [7:0]  cfg_ref_pic;
+  logic        cfg_has_ref;
+  logic [6:0]  cfg_width_words;
+  logic [7:0]  cfg_height_brows;
+  logic [11:0] cfg_scale;
+  logic [11:0] cfg_scale_l1;
+  logic [7:0]  cfg_dist_l1;
+  logic        cfg_take;
+  logic [7:0]  token_pic;
+  logic [11:0] token_rows;
+  logic        brow_done;
+  logic        read_valid;
+  logic [7:0]  read_top_addr;
+  logic [7:0]  read_bottom_addr;
+  logic [127:0] read_top_data;
+  logic [127:0] read_bottom_data;
+  logic        hint_valid;
+  logic        hint_ready;
+  logic [7:0]  hint_mvx;
+  logic [6:0]  hint_mvy;
+  logic [11:0] hint_x;
+  logic [11:0] hint_y;
+  logic [2:0]  hint_index;
+  logic [5:0]  hint_range;
+  logic        hint_last;
+
+  picture_t pictures [PICTURES];
+  int picture_now;
+  int brow_now;
+  int errors;
+  int blocks_checked;
+  int fixed_checked;
+  int cycle;
+
+  always #0.35 clk = !clk;
+
+  hint_unit dut (
+    .clk(clk),
+    .rst(rst),
+    .port_rst(rst),
+    .payload_rst(rst),
+    .hint_cfg_valid(cfg_valid),
+    .hint_cfg_ref_pic(cfg_ref_pic),
+    .hint_cfg_has_ref(cfg_has_ref),
+    .hint_cfg_width_words(cfg_width_words),
+    .hint_cfg_height_brows(cfg_height_brows),
+    .hint_cfg_scale(cfg_scale),
+    .hint_cfg_scale_l1(cfg_scale_l1),
+    .hint_cfg_dist_l1(cfg_dist_l1),
+    .hint_cfg_take(cfg_take),
+    .token_pic(token_pic),
+    .token_rows(token_rows),
+    .token_seen(1'b1),
+    .brow_ready(1'b1),
+    .brow_done(brow_done),
+    .read_valid(read_valid),
+    .read_top_addr(read_top_addr),
+    .read_bottom_addr(read_bottom_addr),
+    .read_top_data(read_top_data),
+    .read_bottom_data(read_bottom_data),
+    .enc_hint_valid(hint_valid),
+    .enc_hint_ready(hint_ready),
+    .enc_hint_mvx(hint_mvx),
+    .enc_hint_mvy(hint_mvy),
+    .enc_hint_x(hint_x),
+    .enc_hint_y(hint_y),
+    .enc_hint_index(hint_index),
+    .enc_hint_range(hint_range),
+    .enc_hint_last(hint_last)
+  );
+
+  // Pictures
+  // 0 to 2: the interface's examples of eight, seven and six hints, at
+  // block 16 of block row 10. 3: edge cases in block row 2. 4: second list
+  // off by distance. 5: no reference. 6: R = 16 at block row 10, full
+  // scales. 7: a small picture with an odd width. 5 to 7 with backpressure.
+  initial begin
+    pictures[0] = '{12, 14, 1'b1, 256, 512, 1, 224, 1'b0};
+    pictures[1] = '{12, 14, 1'b1, 256, 512, 1, 224, 1'b0};
+    pictures[2] = '{12, 14, 1'b1, 256, 512, 1, 224, 1'b0};
+    pictures[3] = '{12, 14, 1'b1, 256, 256, 2, 224, 1'b0};
+    pictures[4] = '{12, 14, 1'b1, 300, 700, 0, 224, 1'b0};
+    pictures[5] = '{12, 14, 1'b0, 256, 256, 1, 0, 1'b1};
+    pictures[6] = '{12, 14, 1'b1, 4095, 4095, 255, 192, 1'b1};
+    pictures[7] = '{5, 4, 1'b1, 333, 1021, 1, 64, 1'b1};
+  end
+
+  // Record fields
+  function automatic logic [57:0] block8(bit l0_valid, int l0x, int l0y, bit l1_valid, int l1x, int l1y);
+    return {14'(l1y), 14'(l1x), 14'(l0y), 14'(l0x), l1_valid, l0_valid};
+  endfunction
+
+  function automatic logic [127:0] record(logic [57:0] left, logic [57:0] right);
+    return {12'd0, right, left};
+  endfunction
+
+  function automatic int unsigned mix(int unsigned value);
+    value = value ^ (value >> 16);
+    value = value * 32'h7feb352d;
+    value = value ^ (value >> 15);
+    value = value * 32'h846ca68b;
+    value = value ^ (value >> 16);
+    return value;
+  endfunction
+
+  // Small values give duplicates after scaling; the rest reach the clamps
+  function automatic int component(int unsigned bits);
+    case (bits[2:0])
+      3'd0, 3'd1, 3'd2: return int'(bits[8:3]) - 32;
+      3'd3: return int'(bits[12:3]) - 512;
+      3'd4: return int'(bits[16:3]) - 8192;
+      3'd5: return -8192;
+      3'd6: return 8191;
+      default: return int'(bits[4:3]) - 2;
+    endcase
+  endfunction
+
+  function automatic logic [57:0] random_block8(int picture, int brow, int block, int half, int side);
+    int unsigned seed;
+    seed = mix(picture * 1000003 + brow * 10007 + block * 101 + half * 11 + side + 1);
+    return block8(seed[0] | seed[1], component(mix(seed + 1)), component(mix(seed + 2)),
+                  seed[2], component(mix(seed + 3)), component(mix(seed + 4)));
+  endfunction
+
+  // The vector store's contents: lower selects the bottom vector row
+  function automatic logic [127:0] stored(int picture, int brow, int block, bit lower);
+    if (picture <= 2 && brow == 10 && block == 15 && !lower) begin
+      return record(random_block8(picture, brow, block, 0, 0), block8(1, 100, -20, 1, 5, 5));
+    end
+    if (picture <= 2 && brow == 10 && block == 17 && !lower) begin
+      return record(block8(1, (picture == 2) ? 8 : 0, (picture == 2) ? -8 : 0, 1, 7, 7),
+                    random_block8(picture, brow, block, 0, 1));
+    end
+    if (picture <= 1 && brow == 10 && block == 16) begin
+      if (!lower) begin
+        return record(block8(1, 16, 8, 1, -6, -4), block8(1, 20, 8, picture == 0, 10, 0));
+      end
+      return record(block8(1, 16, 12, 0, 99, 99), block8(1, -40, 0, 0, 99, 99));
+    end
+    if (picture == 2 && brow == 10 && block == 16) begin
+      if (!lower) begin
+        return record(block8(1, 16, 8, 1, 1, 0), block8(1, 16, 8, 1, -6, -4));
+      end
+      return record(block8(1, 16, 8, 1, 10, 0), block8(0, 99, 99, 1, 40, 40));
+    end
+    if (picture == 3 && brow == 2 && block >= 3 && block <= 11) begin
+      if (lower || block[0]) begin
+        return '0;
+      end
+      case (block)
+        4: return record(block8(1, -384, 0, 1, -8192, 0), '0);
+        6: return record(block8(1, 0, -160, 1, 0, -8192), '0);
+        8: return record(block8(0, 0, 0, 1, 8191, 8191), '0);
+        10: return record(block8(0, 0, 0, 1, 2, 0), block8(0, 0, 0, 1, -2, 0));
+        default: return '0;
+      endcase
+    end
+    return record(random_block8(picture, brow, block, lower, 0), random_block8(picture, brow, block, lower, 1));
+  endfunction
+
+  // Vector store: one cycle of read latency, data held between reads
+  always_ff @(posedge clk) begin
+    if (read_valid) begin
+      read_top_data <= stored(picture_now, brow_now, int'(read_top_addr), 1'b0);
+      read_bottom_data <= stored(picture_now, brow_now, int'(read_bottom_addr), 1'b1);
+    end
+  end
+
+  // Model of the interface specification
+  function automatic int scaled(int value, int scale, bit negate);
+    longint n;
+    longint p;
+    n = negate ? -longint'(value) : longint'(value);
+    p = n * longint'(scale) + 512;
+    return int'(p >>> 10);
+  endfunction
+
+  function automatic int clamp(int value, int low, int high);
+    if (value < low) return low;
+    if (value > high) return high;
+    return value;
+  endfunction
+
+  function automatic int field(logic [127:0] data, int offset);
+    return int'($signed(data[offset +: 14]));
+  endfunction
+
+  function automatic bit listed(candidate_t list [$], int mvx, int mvy);
+    foreach (list[i]) begin
+      if (list[i].mvx == mvx && list[i].mvy == mvy) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void expected(int picture, int brow, int block, int range, output candidate_t list [$]);
+    picture_t config_now;
+    logic [127:0] top;
+    logic [127:0] bottom;
+    logic [57:0] first [6];
+    bit present [6];
+    logic [57:0] second [4];
+    int blocks;
+    int q;
+    int x0;
+    int y0;
+    int width;
+    int height;
+    int low_x;
+    int high_x;
+    int low_y;
+    int high_y;
+    int taken;
+    candidate_t item;
+    config_now = pictures[picture];
+    list.delete();
+    blocks = 2 * config_now.width_words;
+    width = 32 * config_now.width_words;
+    height = 16 * config_now.height_brows;
+    x0 = 16 * block;
+    y0 = 16 * brow;
+    q = block / 2;
+    if (!config_now.has_ref) begin
+      item = '{0, 0, clamp(x0 - 8, 0, width - 32), clamp(y0 - 8, 0, height - 32)};
+      list.push_back(item);
+      return;
+    end
+    top = stored(picture, brow, block, 1'b0);
+    bottom = stored(picture, brow, block, 1'b1);
+    first[0] = top[57:0];
+    first[1] = top[115:58];
+    first[2] = bottom[57:0];
+    first[3] = bottom[115:58];
+    first[4] = (block > 0) ? stored(picture, brow, block - 1, 1'b0) >> 58 : '0;
+    first[5] = (block < blocks - 1) ? stored(picture, brow, block + 1, 1'b0) : '0;
+    second[0] = first[0];
+    second[1] = first[1];
+    second[2] = first[2];
+    second[3] = first[3];
+    present = '{1, 1, 1, 1, block > 0, block < blocks - 1};
+    low_x = (32 * (q - 3) > 0) ? 32 * (q - 3) : 0;
+    high_x = ((width < 32 * (q + 4)) ? width : 32 * (q + 4)) - 32;
+    low_y = (y0 - 40 > 0) ? y0 - 40 : 0;
+    high_y = ((height < y0 + 16 + range) ? height : y0 + 16 + range) - 32;
+    for (int i = 0; i < 6; i++) begin
+      if (present[i] && first[i][0]) begin
+        item.mvx = clamp(scaled(int'($signed(first[i][15:2])), config_now.scale_l0, 1'b0), -96, 96);
+        item.mvy = clamp(scaled(int'($signed(first[i][29:16])), config_now.scale_l0, 1'b0), -range, range);
+        if (!listed(list, item.mvx, item.mvy) && list.size() < 6) begin
+          list.push_back(item);
+        end
+      end
+    end
+    if (!listed(list, 0, 0) && list.size() < 6) begin
+      item.mvx = 0;
+      item.mvy = 0;
+      list.push_back(item);
+    end
+    taken = 0;
+    if (config_now.dist_l1 != 0) begin
+      for (int i = 0; i < 4; i++) begin
+        if (second[i][1] && taken < 2) begin
+          item.mvx = clamp(scaled(int'($signed(second[i][43:30])), config_now.scale_l1, 1'b1), -96, 96);
+          item.mvy = clamp(scaled(int'($signed(second[i][57:44])), config_now.scale_l1, 1'b1), -range, range);
+          if (!listed(list, item.mvx, item.mvy)) begin
+            list.push_back(item);
+            taken++;
+          end
+        end
+      end
+    end
+    foreach (list[i]) begin
+      list[i].wx = clamp(x0 + list[i].mvx - 8, low_x, high_x);
+      list[i].wy = clamp(y0 + list[i].mvy - 8, low_y, high_y);
+    end
+  endfunction
+
+  // Fixed expectations: the interface's examples and the edge cases
+  function automatic bit fixed(int picture, int brow, int block, output int values [$]);
+    values.delete();
+    if (picture == 0 && brow == 10 && block == 16) begin
+      values = '{4, 2, 252, 154, 5, 2, 253, 154, 4, 3, 252, 155, -10, 0, 238, 152,
+                 25, -5, 273, 147, 0, 0, 248, 152, 3, 2, 251, 154, -5, 0, 243, 152};
+    end else if (picture == 1 && brow == 10 && block == 16) begin
+      values = '{4, 2, 252, 154, 5, 2, 253, 154, 4, 3, 252, 155, -10, 0, 238, 152,
+                 25, -5, 273, 147, 0, 0, 248, 152, 3, 2, 251, 154};
+    end else if (picture == 2 && brow == 10 && block == 16) begin
+      values = '{4, 2, 252, 154, 25, -5, 273, 147, 2, -2, 250, 150, 0, 0, 248, 152,
+                 3, 2, 251, 154, -5, 0, 243, 152};
+    end else if (picture == 3 && brow == 2 && block == 4) begin
+      values = '{-96, 0, -1, -1, 0, 0, -1, -1, 96, 0, -1, -1};
+    end else if (picture == 3 && brow == 2 && block == 6) begin
+      values = '{0, -40, -1, -1, 0, 0, -1, -1, 0, 40, -1, -1};
+    end else if (picture == 3 && brow == 2 && block == 8) begin
+      values = '{0, 0, -1, -1, -96, -40, -1, -1};
+    end else if (picture == 3 && brow == 2 && block == 10) begin
+      values = '{0, 0, -1, -1, 1, 0, -1, -1};
+    end
+    return values.size() > 0;
+  endfunction
+
+  // Reset, then one configuration a picture
+  initial begin
+    cfg_valid = 1'b0;
+    cfg_ref_pic = '0;
+    cfg_has_ref = 1'b0;
+    cfg_width_words = '0;
+    cfg_height_brows = '0;
+    cfg_scale = '0;
+    cfg_scale_l1 = '0;
+    cfg_dist_l1 = '0;
+    token_pic = 8'd0;
+    token_rows = '0;
+    repeat (8) @(posedge clk);
+    rst <= 1'b0;
+    for (int p = 0; p < PICTURES; p++) begin
+      cfg_valid <= 1'b1;
+      cfg_ref_pic <= 8'(p);
+      cfg_has_ref <= pictures[p].has_ref;
+      cfg_width_words <= 7'(pictures[p].width_words);
+      cfg_height_brows <= 8'(pictures[p].height_brows);
+      cfg_scale <= 12'(pictures[p].scale_l0);
+      cfg_scale_l1 <= 12'(pictures[p].scale_l1);
+      cfg_dist_l1 <= 8'(pictures[p].dist_l1);
+      token_pic <= 8'(p);
+      token_rows <= 12'(pictures[p].rows_first);
+      @(posedge clk);
+      while (!cfg_take) @(posedge clk);
+      cfg_valid <= 1'b0;
+      while (picture_now == p) @(posedge clk);
+    end
+  end
+
+  // Position of the unit, from its block-row done pulses
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      picture_now <= 0;
+      brow_now <= 0;
+    end else if (brow_done) begin
+      if (brow_now == pictures[picture_now].height_brows - 1) begin
+        brow_now <= 0;
+        picture_now <= picture_now + 1;
+      end else begin
+        brow_now <= brow_now + 1;
+      end
+    end
+  end
+
+  // Rows of the R = 16 picture complete once its block row 10 is done
+  always @(posedge clk) begin
+    if (!rst && picture_now == 6 && brow_now == 11) begin
+      token_rows <= 12'd224;
+    end
+  end
+
+  // Encoder's ready
+  int unsigned ready_bits;
+
+  always_ff @(posedge clk) begin
+    cycle <= cycle + 1;
+    ready_bits = mix(cycle);
+    if (picture_now < PICTURES && pictures[picture_now].backpressure) begin
+      hint_ready <= ready_bits[1:0] != 2'd0;
+    end else begin
+      hint_ready <= 1'b1;
+    end
+  end
+
+  // Beats of a block
+  int beat_picture;
+  int beat_brow;
+  int beat_block;
+  int first_range;
+  int last_end;
+  int longest [9];
+  candidate_t beats [$];
+  logic [48:0] held;
+  logic held_valid;
+
+  // Misses against the fixed expectations are always shown
+  task automatic miss(string text, bit always_show = 1'b0);
+    errors++;
+    if (errors <= 20 || always_show) begin
+      $display("MISS picture %0d block row %0d block %0d: %s", beat_picture, beat_brow, beat_block, text);
+    end
+  endtask
+
+  // R of a block from the rows present
+  function automatic int range_of(int picture, int brow);
+    int rows;
+    rows = (picture == 6 && brow > 10) ? 224 : pictures[picture].rows_first;
+    if (!pictures[picture].has_ref) return 0;
+    if (rows >= 16 * pictures[picture].height_brows) return 40;
+    return clamp(rows - 16 * brow - 16, 0, 40);
+  endfunction
+
+  task automatic check_block();
+    candidate_t want [$];
+    int values [$];
+    int range;
+    range = range_of(beat_picture, beat_brow);
+    if (first_range != range) begin
+      miss($sformatf("range %0d, expected %0d", first_range, range));
+    end
+    expected(beat_picture, beat_brow, beat_block, range, want);
+    if (want.size() != beats.size()) begin
+      miss($sformatf("%0d hints, expected %0d", beats.size(), want.size()));
+    end
+    foreach (want[i]) begin
+      if (i < beats.size() && want[i] != beats[i]) begin
+        miss($sformatf("hint %0d is (%0d, %0d) at (%0d, %0d), expected (%0d, %0d) at (%0d, %0d)", i,
+             beats[i].mvx, beats[i].mvy, beats[i].wx, beats[i].wy, want[i].mvx, want[i].mvy, want[i].wx, want[i].wy));
+      end
+    end
+    if (fixed(beat_picture, beat_brow, beat_block, values)) begin
+      fixed_checked++;
+      if (values.size() != 4 * beats.size()) begin
+        miss($sformatf("%0d hints against the fixed %0d", beats.size(), values.size() / 4), 1'b1);
+      end
+      foreach (beats[i]) begin
+        if (4 * i + 3 < values.size()) begin
+          if (beats[i].mvx != values[4 * i] || beats[i].mvy != values[4 * i + 1] ||
+              (values[4 * i + 2] >= 0 && (beats[i].wx != values[4 * i + 2] || beats[i].wy != values[4 * i + 3]))) begin
+            miss($sformatf("hint %0d is (%0d, %0d) at (%0d, %0d) against the fixed (%0d, %0d)", i,
+                 beats[i].mvx, beats[i].mvy, beats[i].wx, beats[i].wy, values[4 * i], values[4 * i + 1]), 1'b1);
+          end
+        end
+      end
+    end
+    blocks_checked++;
+  endtask
+
+  // Cycles from the last beat of one block to the last beat of the next, in
+  // one block row with the encoder always ready, by the block's hint count
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      beat_picture <= 0;
+      beat_brow <= 0;
+      beat_block <= 0;
+      held_valid <= 1'b0;
+      last_end <= 0;
+      for (int n = 0; n < 9; n++) begin
+        longest[n] <= 0;
+      end
+    end else begin
+      held_valid <= hint_valid && !hint_ready;
+      held <= {hint_mvx, hint_mvy, hint_x, hint_y, hint_index, hint_range, hint_last};
+      if (held_valid && (!hint_valid || held != {hint_mvx, hint_mvy, hint_x, hint_y, hint_index, hint_range, hint_last})) begin
+        miss("a held beat changed");
+      end
+      if (hint_valid && hint_ready) begin
+        if (beats.size() == 0) begin
+          first_range = int'(hint_range);
+        end else if (int'(hint_range) != first_range) begin
+          miss("the range changed inside a block");
+        end
+        if (int'(hint_index) != beats.size()) begin
+          miss($sformatf("index %0d on beat %0d", hint_index, beats.size()));
+        end
+        beats.push_back('{int'($signed(hint_mvx)), int'($signed(hint_mvy)), int'(hint_x), int'(hint_y)});
+        if (hint_last) begin
+          check_block();
+          if (!pictures[beat_picture].backpressure && beat_block > 0 && beats.size() <= 8 &&
+              cycle - last_end > longest[beats.size()]) begin
+            longest[beats.size()] <= cycle - last_end;
+          end
+          last_end <= cycle;
+          beats.delete();
+          if (beat_block == 2 * pictures[beat_picture].width_words - 1) begin
+            beat_block <= 0;
+            if (beat_brow == pictures[beat_picture].height_brows - 1) begin
+              beat_brow <= 0;
+              beat_picture <= beat_picture + 1;
+            end else begin
+              beat_brow <= beat_brow + 1;
+            end
+          end else begin
+            beat_block <= beat_block + 1;
+          end
+        end
+      end
+    end
+  end
+
+  // End of the test
+  int total_blocks;
+
+  initial begin
+    total_blocks = 0;
+    #1;
+    for (int p = 0; p < PICTURES; p++) begin
+      total_blocks += 2 * pictures[p].width_words * pictures[p].height_brows;
+    end
+    fork
+      wait (beat_picture == PICTURES);
+      #2_000_000;
+    join_any
+    repeat (4) @(posedge clk);
+    $display("FIGURE hint_blocks_checked %0d", blocks_checked);
+    $display("FIGURE hint_fixed_blocks %0d", fixed_checked);
+    for (int n = 1; n <= 8; n++) begin
+      $display("FIGURE hint_block_cycles_%0d %0d", n, longest[n]);
+    end
+    if (blocks_checked != total_blocks) begin
+      errors++;
+      $display("MISS %0d of %0d blocks checked", blocks_checked, total_blocks);
+    end
+    if (fixed_checked != 7) begin
+      errors++;
+      $display("MISS %0d of 7 fixed blocks checked", fixed_checked);
+    end
+    if (errors == 0) begin
+      $display("HINT TEST PASS");
+    end else begin
+      $error("HINT TEST FAIL, %0d misses", errors);
+    end
+    $finish;
+  end
+
+endmodule
