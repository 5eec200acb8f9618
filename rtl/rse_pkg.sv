// Row-synchronization engine: sizes, record formats and shared functions
package rse_pkg;

  // Window lanes (accepted 2 to 6)
  parameter int LANES = 5;
  parameter int WIN_BEATS = (32 + LANES - 1) / LANES;

  // Picture limits
  parameter int MAX_WIDTH = 3840;
  parameter int MAX_HEIGHT = 2160;
  parameter int WORDS_PER_ROW = MAX_WIDTH / 32;
  parameter int RING_ROWS = 19;

  // Reference window
  parameter int BAND_ABOVE = 40;
  parameter int BAND_BELOW = 40;
  parameter int BAND_ROWS = 96;
  parameter int RANGE_FLOOR = 16;
  parameter int REACH_X = 96;
  parameter int SLOTS = 8;

  // Field widths
  parameter int XW = 12;
  parameter int PICW = 8;
  parameter int ROWW = 12;
  parameter int COLW = 7;
  parameter int TAGW = 4;
  parameter int MVW = 14;

  // Configuration packet (mv_data[127] = 1)
  typedef struct packed {
    logic [7:0] dist_l1;
    logic [11:0] scale_l1;
    logic [7:0] dist_l0;
    logic [11:0] scale_l0;
    logic [7:0] height_brows;
    logic [6:0] width_words;
    logic has_ref;
    logic [PICW-1:0] ref_pic;
    logic [PICW-1:0] pic;
  } cfg_t;

  parameter int CFG_BITS = $bits(cfg_t);

  // One 8x8 block of a vector record
  typedef struct packed {
    logic signed [MVW-1:0] l1_mvy;
    logic signed [MVW-1:0] l1_mvx;
    logic signed [MVW-1:0] l0_mvy;
    logic signed [MVW-1:0] l0_mvx;
    logic l1_valid;
    logic l0_valid;
  } mv8_t;

  parameter int MV8_BITS = $bits(mv8_t);

  // True when picture number a comes after b (modulo 256)
  function automatic logic pic_after(input logic [PICW-1:0] a, input logic [PICW-1:0] b);
    logic [PICW-1:0] diff;
    diff = a - b;
    return (diff != '0) && !diff[PICW-1];
  endfunction

  // Reference rows present for picture ref_pic, from the latest sibling token
  function automatic logic [ROWW-1:0] rows_present(
      input logic [PICW-1:0] sib_pic,
      input logic [ROWW-1:0] sib_rows,
      input logic [PICW-1:0] ref_pic,
      input logic [ROWW-1:0] height_rows);
    if (pic_after(sib_pic, ref_pic))
      return height_rows;
    if (sib_pic == ref_pic)
      return (sib_rows > height_rows) ? height_rows : sib_rows;
    return '0;
  endfunction

endpackage
