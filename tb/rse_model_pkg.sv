// Reference model of the row-synchronization engine, from its interface specification
package rse_model_pkg;

  import rse_pkg::*;

  parameter int WIN_BITS = LANES * 256;

  // Picture configuration as the testbench keeps it
  typedef struct {
    int pic;
    int ref_pic;
    bit has_ref;
    int width;
    int height;
    int scale_l0;
    int dist_l0;
    int scale_l1;
    int dist_l1;
  } picture_t;

  // One motion hint
  typedef struct {
    int mvx;
    int mvy;
    int x;
    int y;
  } hint_t;

  typedef hint_t hint_list_t[$];

  // Outcome of a window request
  typedef enum int {
    WINDOW_SERVED,
    WINDOW_ERROR
  } verdict_t;

  // Window beat contents
  typedef struct {
    logic [WIN_BITS-1:0] data;
    int rows;
    bit last;
  } window_beat_t;

  // Integer helpers
  function automatic int min2(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Arithmetic shift right that rounds toward minus infinity for negatives
  function automatic int shift_floor(input int value, input int bits);
    return value >>> bits;
  endfunction

  // Hash of picture and position
  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned h;
    h = a * 32'h9E3779B1;
    h = h ^ (b * 32'h85EBCA77);
    h = h ^ (c * 32'hC2B2AE3D);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Picture numbers
  function automatic bit picture_after(input int a, input int b);
    int diff;
    diff = (a - b) & 255;
    return (diff >= 1) && (diff <= 127);
  endfunction

  // Decoded source sample, 10 bits; some near full scale to reach saturation
  function automatic int source_sample(input int pic, input int x, input int y);
    int unsigned h;
    h = mix(pic + 1, x, y + 7);
    if ((h & 32'h1F) == 0)
      return 1020 + ((h >> 5) & 3);
    return (h >> 8) & 1023;
  endfunction

  function automatic int round_sample(input int sample);
    return min2(255, (sample + 2) >> 2);
  endfunction

  function automatic int source_pixel(input int pic, input int x, input int y);
    return round_sample(source_sample(pic, x, y));
  endfunction

  // Reference picture pixel as the frame store holds it
  function automatic int reference_pixel(input int pic, input int x, input int y);
    int unsigned h;
    h = mix(pic + 1000, x + 3, y);
    return (h >> 4) & 255;
  endfunction

  // Luma beat: eight samples from pixel x of row y
  function automatic logic [79:0] luma_beat(input int pic, input int x, input int y);
    logic [79:0] beat;
    for (int k = 0; k < 8; k++)
      beat[10*k +: 10] = 10'(source_sample(pic, x + k, y));
    return beat;
  endfunction

  // Source block beat k of block j in block row b
  function automatic logic [127:0] source_beat(input int pic, input int block, input int block_row, input int k);
    logic [127:0] beat;
    for (int i = 0; i < 16; i++)
      beat[8*i +: 8] = 8'(source_pixel(pic, 16 * block + i, 16 * block_row + k));
    return beat;
  endfunction

  // Frame store beat: half 0 is pixels 0 to 15 of the word, half 1 pixels 16 to 31
  function automatic logic [127:0] refill_beat(input int pic, input int column, input int row, input int half);
    logic [127:0] beat;
    for (int i = 0; i < 16; i++)
      beat[8*i +: 8] = 8'(reference_pixel(pic, 32 * column + 16 * half + i, row));
    return beat;
  endfunction

  // Vector of an 8x8 block; x8 and y8 count 8x8 blocks
  function automatic mv8_t block_vector(input int pic, input int x8, input int y8);
    mv8_t v;
    int unsigned h;
    int unsigned shared;
    int kind;
    h = mix(pic + 77, x8, y8);
    shared = mix(pic + 77, x8 >> 1, (y8 >> 1) + 5000);
    kind = h & 15;
    v = '0;
    v.l0_valid = (kind != 0);
    v.l1_valid = h[20];
    if (kind <= 2) begin
      v.l0_mvx = '0;
      v.l0_mvy = '0;
    end
    else if (kind <= 5) begin
      // same vector as the other blocks of the 16x16 block
      v.l0_mvx = MVW'($signed(int'((shared >> 4) & 511)) - 256);
      v.l0_mvy = MVW'($signed(int'((shared >> 13) & 255)) - 128);
    end
    else if (kind <= 8) begin
      // far outside the range, so that clamping acts
      v.l0_mvx = MVW'($signed(int'((h >> 4) & 16383)) - 8192);
      v.l0_mvy = MVW'($signed(int'((h >> 18) & 16383)) - 8192);
    end
    else begin
      v.l0_mvx = MVW'($signed(int'((h >> 4) & 1023)) - 512);
      v.l0_mvy = MVW'($signed(int'((h >> 14) & 511)) - 256);
    end
    v.l1_mvx = MVW'(h >> 7);
    v.l1_mvy = MVW'(h >> 17);
    return v;
  endfunction

  // Vector record m of vector row r: 8x8 blocks 2m and 2m + 1
  function automatic logic [127:0] vector_record(input int pic, input int m, input int r);
    logic [127:0] record;
    record = '0;
    record[57:0] = block_vector(pic, 2 * m, r);
    record[115:58] = block_vector(pic, 2 * m + 1, r);
    return record;
  endfunction

  function automatic logic [127:0] config_packet(input picture_t p);
    cfg_t c;
    logic [127:0] packet;
    c.pic = PICW'(p.pic);
    c.ref_pic = PICW'(p.ref_pic);
    c.has_ref = p.has_ref;
    c.width_words = 7'(p.width / 32);
    c.height_brows = 8'(p.height / 16);
    c.scale_l0 = 12'(p.scale_l0);
    c.dist_l0 = 8'(p.dist_l0);
    c.scale_l1 = 12'(p.scale_l1);
    c.dist_l1 = 8'(p.dist_l1);
    packet = '0;
    packet[CFG_BITS-1:0] = c;
    packet[127] = 1'b1;
    return packet;
  endfunction

  // Reference rows present, from the latest sibling token
  function automatic int reference_rows(input int sibling_pic, input int sibling_rows, input bit sibling_known,
                                      input int ref_pic, input int height);
    if (!sibling_known)
      return 0;
    if (picture_after(sibling_pic, ref_pic))
      return height;
    if (sibling_pic == ref_pic)
      return min2(sibling_rows, height);
    return 0;
  endfunction

  // Vertical range R of block row b
  function automatic int vertical_range(input int present, input int height, input int block_row);
    if (present >= height)
      return BAND_BELOW;
    return min2(BAND_BELOW, max2(0, present - 16 * block_row - 16));
  endfunction

  // Candidate scaling: quarter pixels to whole pixels
  function automatic int scale_vector(input int v, input int scale);
    return shift_floor(v * scale + 512, 10);
  endfunction

  function automatic int vector_x(input mv8_t v);
    return int'($signed(v.l0_mvx));
  endfunction

  function automatic int vector_y(input mv8_t v);
    return int'($signed(v.l0_mvy));
  endfunction

  // Hints of block j in block row b at range R
  function automatic hint_list_t block_hints(input picture_t p, input int block_row, input int block, input int range);
    hint_list_t list;
    hint_t h;
    int blocks;
    int x0;
    int y0;
    int q;
    int sx[6];
    int sy[6];
    bit present[6];
    mv8_t v;
    bit duplicate;
    bit zero_seen;
    int X;
    int Y;
    int low;
    int high;

    list = {};
    blocks = p.width / 16;
    X = 16 * block;
    Y = 16 * block_row;
    q = block / 2;

    if (!p.has_ref) begin
      h.mvx = 0;
      h.mvy = 0;
      h.x = clamp(X - 8, 0, p.width - 32);
      h.y = clamp(Y - 8, 0, p.height - 32);
      list.push_back(h);
      return list;
    end

    // co-located, left and right neighbours
    x0 = 2 * block;
    y0 = 2 * block_row;
    for (int i = 0; i < 6; i++) begin
      int cx;
      int cy;
      case (i)
        0: begin cx = x0; cy = y0; end
        1: begin cx = x0 + 1; cy = y0; end
        2: begin cx = x0; cy = y0 + 1; end
        3: begin cx = x0 + 1; cy = y0 + 1; end
        4: begin cx = x0 - 1; cy = y0; end
        default: begin cx = x0 + 2; cy = y0; end
      endcase
      present[i] = (cx >= 0) && (cx < 2 * blocks);
      if (present[i]) begin
        v = block_vector(p.pic, cx, cy);
        present[i] = v.l0_valid;
        sx[i] = clamp(scale_vector(vector_x(v), p.scale_l0), -REACH_X, REACH_X);
        sy[i] = clamp(scale_vector(vector_y(v), p.scale_l0), -range, range);
      end
    end

    zero_seen = 0;
    for (int i = 0; i < 6; i++) begin
      if (present[i]) begin
        duplicate = 0;
        foreach (list[k])
          if ((list[k].mvx == sx[i]) && (list[k].mvy == sy[i]))
            duplicate = 1;
        if (!duplicate) begin
          h.mvx = sx[i];
          h.mvy = sy[i];
          list.push_back(h);
          if ((sx[i] == 0) && (sy[i] == 0))
            zero_seen = 1;
        end
      end
    end
    if (!zero_seen && (list.size() < 6)) begin
      h.mvx = 0;
      h.mvy = 0;
      list.push_back(h);
    end

    // window origins
    foreach (list[k]) begin
      low = max2(0, 32 * (q - 3));
      high = min2(p.width, 32 * (q + 4)) - 32;
      list[k].x = clamp(X + list[k].mvx - 8, low, high);
      low = max2(0, Y - BAND_ABOVE);
      high = min2(p.height, Y + 16 + range) - 32;
      list[k].y = clamp(Y + list[k].mvy - 8, low, high);
    end
    return list;
  endfunction

  // Judgement of request (x, y) while the window side is at pair p of block row b
  function automatic verdict_t judge_request(input picture_t p, input int pair, input int block_row,
                                             input int x, input int y);
    int c0;
    int c1;
    int Y;
    if (!p.has_ref)
      return WINDOW_ERROR;
    if ((x > p.width - 32) || (y > p.height - 32))
      return WINDOW_ERROR;
    c0 = x / 32;
    c1 = (x + 31) / 32;
    if ((c0 < pair - 3) || (c1 > pair + 4))
      return WINDOW_ERROR;
    Y = 16 * block_row;
    if ((y < Y - BAND_ABOVE) || (y + 31 > Y + 16 + BAND_BELOW - 1))
      return WINDOW_ERROR;
    return WINDOW_SERVED;
  endfunction

  // One row of 32 reference pixels
  function automatic logic [255:0] window_row(input int ref_pic, input int x, input int y);
    logic [255:0] row;
    for (int i = 0; i < 32; i++)
      row[8*i +: 8] = 8'(reference_pixel(ref_pic, x + i, y));
    return row;
  endfunction

  // Beat k of a served window
  function automatic window_beat_t window_beat(input int ref_pic, input int x, input int y, input int k);
    window_beat_t beat;
    int row;
    beat.data = '0;
    beat.rows = 0;
    for (int i = 0; i < LANES; i++) begin
      row = k * LANES + i;
      if (row < 32) begin
        beat.data[256*i +: 256] = window_row(ref_pic, x, y + row);
        beat.rows++;
      end
    end
    beat.last = (k == WIN_BEATS - 1);
    return beat;
  endfunction

endpackage
