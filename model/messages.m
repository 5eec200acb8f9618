-- Token protocol of the row-synchronization engine at message level.
-- One model row stands for a 16-row block row, so a window is two rows tall
-- and reaches one block row up and one down; see the specification's section
-- on the protocol models for the scaling.

const
  H: 3;
  WC: 2;
  RING: 2;
  BEATS: 2;
  FIFO: 1;
  NSLOT: 4;
  BAND: 3;
  NREQ: 1;
  NOUT: 2;
  FSQ: 3;
  NTAG: 2;
  NPIC: 6;
  -- frame store drops what it holds for the engine when it takes a flush
  FLUSH_DROPS: true;
  -- pictures without reference
  NOREF: false;
  -- resets of the run: 0 none, 1 core, 2 decoder (the Makefile runs each)
  MODE: 1;

type
  pic_t: 0..NPIC-1;
  row_t: 0..H-1;
  count_t: 0..H;
  col_t: 0..WC-1;
  beat_t: 0..BEATS-1;
  slot_t: 0..NSLOT-1;
  ring_t: 0..RING-1;
  tag_t: 0..NTAG-1;
  pos_t: 0..BAND-1;
  loaded_t: 0..BAND;

  -- luma beat; pic, row and beat are the symbolic data
  luma_t: record
    pic: pic_t;
    row: row_t;
    beat: beat_t;
    sop: boolean;
    has_ref: boolean;
    first: boolean;
  end;

  ring_state_t: enum { R_FREE, R_WRITING, R_READY, R_SERVED };

  ring_slot_t: record
    state: ring_state_t;
    pic: pic_t;
    row: row_t;
  end;

  ref_slot_t: record
    used: boolean;
    col: col_t;
    band: row_t;
    loaded: loaded_t;
    requested: loaded_t;
    data: array [pos_t] of pic_t;
  end;

  fs_req_t: record
    flush: boolean;
    tag: tag_t;
    pic: pic_t;
    col: col_t;
    row: row_t;
    count: loaded_t;
    sent: loaded_t;
  end;

  out_t: record
    tag: tag_t;
    slot: slot_t;
    col: col_t;
    band: row_t;
    pic: pic_t;
    row: row_t;
    left: loaded_t;
    live: boolean;
  end;

  win_req_t: record
    c0: col_t;
    span: 0..1;
    y: row_t;
  end;

  flush_t: enum { F_IDLE, F_SEND, F_WAIT };
  verdict_t: enum { V_ERROR, V_WAIT, V_SERVE };

var
  -- resets left in this run
  core_resets: 0..1;
  dec_resets: 0..1;
  second_ok: boolean;

  -- decoder, position of the next beat to send
  dec_pic: pic_t;
  dec_row: row_t;
  dec_beat: beat_t;
  dec_has_ref: boolean;

  -- decoder-side ingress and crossing FIFO
  ing_first: boolean;
  fifo: array [0..FIFO-1] of luma_t;
  fifo_n: 0..FIFO;

  -- packer and source ring
  pk_sync: boolean;
  pk_pic: pic_t;
  pk_row: row_t;
  pk_beat: beat_t;
  pk_has_ref: boolean;
  ring: array [ring_t] of ring_slot_t;
  ring_wp: ring_t;
  ring_rp: ring_t;
  rel_valid: boolean;
  rel_pic: pic_t;
  rel_rows: count_t;

  -- configuration waiting for the window side
  cfg_valid: boolean;
  cfg_pic: pic_t;
  cfg_has_ref: boolean;

  -- sibling core and the engine's copy of its token
  sib_pic: pic_t;
  sib_rows: count_t;
  sibc_valid: boolean;
  sibc_pic: pic_t;
  sibc_rows: count_t;

  -- window side
  win_active: boolean;
  win_pic: pic_t;
  win_has_ref: boolean;
  win_b: row_t;
  win_p: col_t;
  slot: array [slot_t] of ref_slot_t;
  wq: array [0..NREQ-1] of win_req_t;
  wq_n: 0..NREQ;

  -- refill requests, engine side and frame store side
  flush: flush_t;
  tag_next: tag_t;
  oq: array [0..NOUT-1] of out_t;
  oq_n: 0..NOUT;
  fsq: array [0..FSQ-1] of fs_req_t;
  fsq_n: 0..FSQ;

  -- encoder
  enc_active: boolean;
  enc_pic: pic_t;
  enc_b: row_t;
  enc_p: col_t;
  enc_src: boolean;
  enc_sent: 0..NREQ;
  encr_valid: boolean;
  encr_pic: pic_t;
  encr_rows: count_t;

-- Picture numbers

function after(a: pic_t; b: pic_t): boolean;
var d: 0..NPIC-1;
begin
  d := (a + NPIC - b) % NPIC;
  return d >= 1 & d < NPIC / 2;
end;

function ref_pic(): pic_t;
begin
  return (win_pic + NPIC - 1) % NPIC;
end;

-- True when the row (pic, row) lies below a released-row token
function released(tpic: pic_t; trows: count_t; pic: pic_t; row: row_t): boolean;
begin
  return after(tpic, pic) | (tpic = pic & row < trows);
end;

-- Reference rows present, from the engine's copy of the sibling token
function present(): count_t;
begin
  if !sibc_valid then
    return 0;
  endif;
  if sibc_pic = ref_pic() then
    return sibc_rows;
  endif;
  if after(sibc_pic, ref_pic()) then
    return H;
  endif;
  return 0;
end;

-- Rows that the sibling has really reported, for the checks
function true_present(): count_t;
begin
  if sib_pic = ref_pic() then
    return sib_rows;
  endif;
  if after(sib_pic, ref_pic()) then
    return H;
  endif;
  return 0;
end;

function range_ok(): boolean;
begin
  return present() = H | present() >= win_b + 2;
end;

-- Band of block row b
function band_top(b: row_t): row_t;
begin
  if b = 0 then
    return 0;
  endif;
  return b - 1;
end;

function band_end(b: row_t): row_t;
begin
  if b = H - 1 then
    return H - 1;
  endif;
  return b + 1;
end;

-- Columns held for the current pair
function is_ahead(c: col_t; band: row_t): boolean;
begin
  if win_p + 2 <= WC - 1 then
    return band = win_b & c = win_p + 2;
  endif;
  if win_b = H - 1 then
    return false;
  endif;
  -- the columns already taken from the next block row stay held
  return band = win_b + 1 & c <= win_p + 2 - WC;
end;

function is_resident(c: col_t; band: row_t): boolean;
begin
  return band = win_b & c + 1 >= win_p & c <= win_p + 1;
end;

function needed(c: col_t; band: row_t): boolean;
begin
  return is_resident(c, band) | is_ahead(c, band);
end;

function held(c: col_t; band: row_t): boolean;
begin
  for s: slot_t do
    if slot[s].used & slot[s].col = c & slot[s].band = band then
      return true;
    endif;
  end;
  return false;
end;

-- Rows that a slot may ask for now
function avail(s: slot_t): loaded_t;
var top: row_t;
var bottom: count_t;
begin
  top := band_top(slot[s].band);
  bottom := band_end(slot[s].band) + 1;
  if present() < bottom then
    bottom := present();
  endif;
  if bottom <= top then
    return 0;
  endif;
  return bottom - top;
end;

function resident_needs(): boolean;
begin
  for s: slot_t do
    if slot[s].used & is_resident(slot[s].col, slot[s].band) & slot[s].requested < avail(s) then
      return true;
    endif;
  end;
  return false;
end;

-- Lowest slot that needs rows, among the resident or the ahead slots
function first_needing(ahead: boolean): 0..NSLOT;
begin
  for s: slot_t do
    if slot[s].used & is_ahead(slot[s].col, slot[s].band) = ahead & slot[s].requested < avail(s) then
      return s;
    endif;
  end;
  return NSLOT;
end;

-- Words still due for a slot that is given up are dropped, so a slot is never
-- matched to old data by its column, band or picture number
procedure clear_slot(s: slot_t);
begin
  for i := 0 to NOUT - 1 do
    if i < oq_n then
      if oq[i].slot = s then
        oq[i].live := false;
      endif;
    endif;
  end;
  slot[s].used := false;
  undefine slot[s].col;
  undefine slot[s].band;
  undefine slot[s].loaded;
  undefine slot[s].requested;
  undefine slot[s].data;
end;

-- Free the slots that the current pair no longer needs and give the new
-- columns the lowest free slots
procedure assign_slots();
var found: boolean;
begin
  for s: slot_t do
    if slot[s].used then
      if !needed(slot[s].col, slot[s].band) then
        clear_slot(s);
      endif;
    endif;
  end;
  for band: row_t do
    for c: col_t do
      if needed(c, band) & !held(c, band) then
        found := false;
        for s: slot_t do
          if !found & !slot[s].used then
            found := true;
            slot[s].used := true;
            slot[s].col := c;
            slot[s].band := band;
            slot[s].loaded := 0;
            slot[s].requested := 0;
          endif;
        end;
        assert found "no free word-column slot";
      endif;
    end;
  end;
end;

-- Slot that holds column c of band b, NSLOT when none
function find_slot(c: col_t; band: row_t): 0..NSLOT;
begin
  for s: slot_t do
    if slot[s].used & slot[s].col = c & slot[s].band = band then
      return s;
    endif;
  end;
  return NSLOT;
end;

-- Window request rules, in the order of the interface
function verdict(): verdict_t;
var r: win_req_t;
var c1: 0..WC;
var s: 0..NSLOT;
begin
  r := wq[0];
  c1 := r.c0 + r.span;
  if !win_has_ref then
    return V_ERROR;
  endif;
  if c1 > WC - 1 | r.y > H - 2 then
    return V_ERROR;
  endif;
  if r.c0 + 1 < win_p | c1 > win_p + 2 then
    return V_ERROR;
  endif;
  if r.y + 1 < win_b | r.y + 1 > win_b + 1 then
    return V_ERROR;
  endif;
  if !range_ok() then
    return V_WAIT;
  endif;
  for c := r.c0 to c1 do
    s := find_slot(c, win_b);
    if s = NSLOT then
      return V_WAIT;
    endif;
    if r.y + 2 > band_top(win_b) + slot[s].loaded then
      return V_WAIT;
    endif;
  end;
  return V_SERVE;
end;

-- Free the ring rows below the engine's copy of the released-row token
procedure apply_release();
begin
  for i: ring_t do
    if ring[i].state = R_SERVED then
      if released(rel_pic, rel_rows, ring[i].pic, ring[i].row) then
        -- ownership: the encoder has released the row itself
        assert encr_valid "ring row freed before its release";
        assert released(encr_pic, encr_rows, ring[i].pic, ring[i].row) "ring row freed before its release";
        ring[i].state := R_FREE;
        undefine ring[i].pic;
        undefine ring[i].row;
      endif;
    endif;
  end;
end;

-- Clear all core state
procedure core_reset_state();
begin
  ing_first := true;
  fifo_n := 0;
  undefine fifo;
  pk_sync := false;
  undefine pk_pic;
  undefine pk_row;
  undefine pk_beat;
  undefine pk_has_ref;
  for i: ring_t do
    ring[i].state := R_FREE;
    undefine ring[i].pic;
    undefine ring[i].row;
  end;
  ring_wp := 0;
  ring_rp := 0;
  rel_valid := false;
  undefine rel_pic;
  undefine rel_rows;
  cfg_valid := false;
  undefine cfg_pic;
  undefine cfg_has_ref;
  sibc_valid := false;
  undefine sibc_pic;
  undefine sibc_rows;
  win_active := false;
  undefine win_pic;
  undefine win_has_ref;
  undefine win_b;
  undefine win_p;
  for s: slot_t do
    clear_slot(s);
  end;
  wq_n := 0;
  undefine wq;
  flush := F_SEND;
  tag_next := 0;
  oq_n := 0;
  undefine oq;
  -- the encoder starts again with the next picture that the engine applies
  enc_active := false;
  undefine enc_pic;
  undefine enc_b;
  undefine enc_p;
  undefine enc_src;
  undefine enc_sent;
end;

-- Engine side of a refill beat
procedure take_refill(tag: tag_t; ack: boolean; last: boolean; dpic: pic_t; dcol: col_t; drow: row_t);
var e: out_t;
var s: slot_t;
begin
  if flush = F_SEND then
    -- dropped, including an old acknowledge
    return;
  endif;
  if flush = F_WAIT then
    if ack then
      flush := F_IDLE;
    endif;
    return;
  endif;

  if ack then
    -- acknowledge of an earlier flush after back-to-back core resets
    assert oq_n = 0 | oq[0].tag != tag "acknowledge taken for data";
    return;
  endif;

  assert oq_n > 0 "refill beat with no request outstanding";
  -- a second core reset may come only before the first answer is taken
  if second_ok then
    second_ok := false;
    core_resets := 0;
  endif;
  e := oq[0];
  assert e.tag = tag "refill beat out of order";
  assert last = (e.left = 1) "refill response length";

  s := e.slot;
  if e.live then
    assert win_active & slot[s].used & slot[s].col = e.col & slot[s].band = e.band "refill for a slot given up";
    assert dpic = ref_pic() & dcol = slot[s].col "refill data of the wrong picture or column";
    assert drow = band_top(slot[s].band) + slot[s].loaded "refill rows out of order";
    slot[s].data[slot[s].loaded] := dpic;
    slot[s].loaded := slot[s].loaded + 1;
  endif;

  if e.left = 1 then
    for i := 0 to NOUT - 2 do
      oq[i] := oq[i + 1];
    end;
    undefine oq[NOUT - 1];
    oq_n := oq_n - 1;
  else
    oq[0].left := e.left - 1;
    oq[0].row := e.row + 1;
  endif;
end;

-- Start of a run: every run begins with a core reset. A run holds no other
-- reset, or one lone core reset, which a second may follow until the engine
-- takes its first refill beat, or one lone decoder reset.
startstate
  core_resets := 0;
  dec_resets := 0;
  second_ok := false;
  if MODE = 1 then
    core_resets := 1;
  endif;
  if MODE = 2 then
    dec_resets := 1;
  endif;

  dec_pic := 0;
  dec_row := 0;
  dec_beat := 0;
  dec_has_ref := true;
  sib_pic := NPIC - 1;
  sib_rows := 0;
  fsq_n := 0;
  undefine fsq;
  oq_n := 0;
  undefine oq;
  encr_valid := false;
  undefine encr_pic;
  undefine encr_rows;
  core_reset_state();
endstartstate;

-- Decoder

ruleset h: boolean do
rule "decoder beat"
  fifo_n < FIFO
  & ((dec_row = H - 1 & dec_beat = BEATS - 1) -> after(dec_pic, sib_pic))
  & (h = false | (NOREF & dec_row = H - 1 & dec_beat = BEATS - 1))
==>
var b: luma_t;
begin
  b.pic := dec_pic;
  b.row := dec_row;
  b.beat := dec_beat;
  b.sop := dec_row = 0 & dec_beat = 0;
  b.has_ref := dec_has_ref;
  b.first := ing_first;
  fifo[fifo_n] := b;
  fifo_n := fifo_n + 1;
  ing_first := dec_beat = BEATS - 1;

  if dec_beat < BEATS - 1 then
    dec_beat := dec_beat + 1;
  elsif dec_row < H - 1 then
    dec_beat := 0;
    dec_row := dec_row + 1;
  else
    -- the decoder keeps within one picture of the sibling
    dec_beat := 0;
    dec_row := 0;
    dec_pic := (dec_pic + 2) % NPIC;
    dec_has_ref := !h;
  endif;
end;
end;

rule "decoder reset"
  dec_resets > 0
==>
begin
  dec_resets := dec_resets - 1;
  ing_first := true;
  dec_beat := 0;
end;

-- Packer: a beat flagged first starts its row again from beat 0

function pk_blocked(): boolean;
var b: luma_t;
var s: ring_slot_t;
begin
  b := fifo[0];
  if !pk_sync & !b.sop then
    return false;
  endif;
  s := ring[ring_wp];
  if s.state = R_READY | s.state = R_SERVED then
    return true;
  endif;
  if b.beat = BEATS - 1 & !b.first & cfg_valid then
    if pk_row = 0 then
      return true;
    endif;
  endif;
  return false;
end;

rule "packer beat"
  fifo_n > 0 & !pk_blocked()
==>
var b: luma_t;
var i: 0..FIFO;
begin
  b := fifo[0];
  i := 0;
  while i + 1 < FIFO do
    fifo[i] := fifo[i + 1];
    i := i + 1;
  end;
  undefine fifo[FIFO - 1];
  fifo_n := fifo_n - 1;

  if !pk_sync & !b.sop then
    -- dropped until a start of picture
  else
    if b.first then
      if b.sop then
        pk_sync := true;
        pk_pic := b.pic;
        pk_row := 0;
        pk_has_ref := b.has_ref;
      endif;
      pk_beat := 0;
    endif;
    assert !isundefined(pk_beat) "luma beat continues no row";
    assert b.pic = pk_pic & b.row = pk_row & b.beat = pk_beat "luma data in the wrong ring row";

    assert ring[ring_wp].state = R_FREE | ring[ring_wp].state = R_WRITING "ring slot written while in use";
    ring[ring_wp].state := R_WRITING;
    ring[ring_wp].pic := pk_pic;
    ring[ring_wp].row := pk_row;

    if pk_beat = BEATS - 1 then
      ring[ring_wp].state := R_READY;
      ring_wp := (ring_wp + 1) % RING;
      if pk_row = 0 then
        assert !cfg_valid "configuration queue overrun";
        cfg_valid := true;
        cfg_pic := pk_pic;
        cfg_has_ref := pk_has_ref;
        undefine pk_has_ref;
      endif;
      if pk_row < H - 1 then
        pk_row := pk_row + 1;
      endif;
      undefine pk_beat;
    else
      pk_beat := pk_beat + 1;
    endif;
  endif;
end;

-- Tokens, offered again until the engine holds the latest

rule "released-row token"
  encr_valid & (!rel_valid | rel_pic != encr_pic | rel_rows != encr_rows)
==>
begin
  if rel_valid then
    -- tokens never move back
    assert !after(rel_pic, encr_pic) & (rel_pic != encr_pic | rel_rows <= encr_rows) "released-row token moved back";
  endif;
  rel_valid := true;
  rel_pic := encr_pic;
  rel_rows := encr_rows;
  apply_release();
end;

-- The engine takes a token at once outside reset, so a held copy moves too
rule "sibling row"
  sib_rows < H & (win_active -> !after(sib_pic, ref_pic()))
==>
begin
  sib_rows := sib_rows + 1;
  if sibc_valid then
    sibc_rows := sib_rows;
    sibc_pic := sib_pic;
  endif;
end;

rule "sibling next picture"
  sib_rows = H & after(dec_pic, (sib_pic + 2) % NPIC)
==>
begin
  sib_pic := (sib_pic + 2) % NPIC;
  sib_rows := 0;
  if sibc_valid then
    sibc_rows := sib_rows;
    sibc_pic := sib_pic;
  endif;
end;

rule "sibling token"
  !sibc_valid | sibc_pic != sib_pic | sibc_rows != sib_rows
==>
begin
  sibc_valid := true;
  sibc_pic := sib_pic;
  sibc_rows := sib_rows;
end;

-- Window side applies the next configuration once the encoder has finished

rule "apply configuration"
  !win_active & cfg_valid
==>
begin
  win_active := true;
  win_pic := cfg_pic;
  win_has_ref := cfg_has_ref;
  win_b := 0;
  win_p := 0;
  cfg_valid := false;
  undefine cfg_pic;
  undefine cfg_has_ref;
  for s: slot_t do
    clear_slot(s);
  end;
  assign_slots();

  enc_active := true;
  enc_pic := win_pic;
  enc_b := 0;
  enc_p := 0;
  enc_src := false;
  enc_sent := 0;
end;

-- Refill requests

rule "flush request"
  flush = F_SEND & (fsq_n < FSQ | FLUSH_DROPS)
==>
begin
  -- Without this, the acknowledge of the flush sent before an earlier core
  -- reset ends the flush of the next one, and that run's data is then taken
  -- for new requests.
  if FLUSH_DROPS then
    undefine fsq;
    fsq_n := 0;
  endif;
  fsq[fsq_n].flush := true;
  fsq[fsq_n].tag := tag_next;
  fsq[fsq_n].pic := 0;
  fsq[fsq_n].col := 0;
  fsq[fsq_n].row := 0;
  fsq[fsq_n].count := 1;
  fsq[fsq_n].sent := 0;
  fsq_n := fsq_n + 1;
  tag_next := (tag_next + 1) % NTAG;
  flush := F_WAIT;
end;

ruleset s: slot_t do
rule "refill request"
  win_active & win_has_ref & flush = F_IDLE & oq_n < NOUT & fsq_n < FSQ
  & slot[s].used
  & slot[s].requested < avail(s)
  & (is_ahead(slot[s].col, slot[s].band) -> !resident_needs())
  & first_needing(is_ahead(slot[s].col, slot[s].band)) = s
==>
var first: row_t;
var count: loaded_t;
begin
  first := band_top(slot[s].band) + slot[s].requested;
  count := avail(s) - slot[s].requested;
  assert first + count <= true_present() "refill of rows that the sibling has not reported";

  fsq[fsq_n].flush := false;
  fsq[fsq_n].tag := tag_next;
  fsq[fsq_n].pic := ref_pic();
  fsq[fsq_n].col := slot[s].col;
  fsq[fsq_n].row := first;
  fsq[fsq_n].count := count;
  fsq[fsq_n].sent := 0;
  fsq_n := fsq_n + 1;

  oq[oq_n].tag := tag_next;
  oq[oq_n].slot := s;
  oq[oq_n].col := slot[s].col;
  oq[oq_n].band := slot[s].band;
  oq[oq_n].pic := ref_pic();
  oq[oq_n].row := first;
  oq[oq_n].left := count;
  oq[oq_n].live := true;
  oq_n := oq_n + 1;

  tag_next := (tag_next + 1) % NTAG;
  slot[s].requested := avail(s);
end;
end;

-- Frame store answers its oldest request, one beat a row

rule "frame store beat"
  fsq_n > 0
==>
var r: fs_req_t;
var last: boolean;
begin
  r := fsq[0];
  last := r.flush | r.sent + 1 = r.count;
  if last then
    for i := 0 to FSQ - 2 do
      fsq[i] := fsq[i + 1];
    end;
    undefine fsq[FSQ - 1];
    fsq_n := fsq_n - 1;
  else
    fsq[0].sent := r.sent + 1;
  endif;
  take_refill(r.tag, r.flush, last, r.pic, r.col, r.row + r.sent);
end;

-- Window requests, answered in order

rule "window answer"
  win_active & wq_n > 0 & verdict() != V_WAIT
==>
var i: 0..NREQ;
var r: win_req_t;
var s: 0..NSLOT;
begin
  r := wq[0];
  if verdict() = V_SERVE then
    for c := r.c0 to r.c0 + r.span do
      s := find_slot(c, win_b);
      for y := r.y to r.y + 1 do
        assert y - band_top(win_b) < slot[s].loaded "window row not loaded";
        assert slot[s].data[y - band_top(win_b)] = ref_pic() "window row of the wrong picture";
      end;
    end;
  endif;
  i := 0;
  while i + 1 < NREQ do
    wq[i] := wq[i + 1];
    i := i + 1;
  end;
  undefine wq[NREQ - 1];
  wq_n := wq_n - 1;
end;

-- Encoder

rule "source block row"
  enc_active & !enc_src & ring[ring_rp].state = R_READY
==>
begin
  assert ring[ring_rp].pic = enc_pic & ring[ring_rp].row = enc_b "source row of the wrong picture or row";
  ring[ring_rp].state := R_SERVED;
  ring_rp := (ring_rp + 1) % RING;
  enc_src := true;
end;

-- Four kinds of request, placed from the current pair and block row: one in
-- the pair's own column, one across into the next column, one reaching the
-- column ahead, and one at the top left that errs by rule 3 or 4 late in a
-- row or picture (only rule 4 at two columns)
-- At two columns the third kind always errs by rule 2 like the second kind
-- in the last pair, so it is left out
ruleset k: 0..3 do
rule "window request"
  enc_active & enc_src & enc_sent < NREQ & wq_n < NREQ
  & (WC > 2 | k != 2)
==>
var r: win_req_t;
begin
  r.c0 := enc_p;
  r.span := 0;
  r.y := 0;
  if k = 0 then
    if enc_b <= H - 2 then
      r.y := enc_b;
    else
      r.y := H - 2;
    endif;
  elsif k = 1 then
    r.span := 1;
    if enc_b > 0 then
      r.y := enc_b - 1;
    endif;
  elsif k = 2 then
    if enc_p < WC - 1 then
      r.c0 := enc_p + 1;
    endif;
    r.span := 1;
    if enc_b > 0 then
      r.y := enc_b - 1;
    endif;
  else
    r.c0 := 0;
  endif;
  wq[wq_n] := r;
  wq_n := wq_n + 1;
  enc_sent := enc_sent + 1;
end;
end;

-- enc_done_ready needs an empty request queue. The encoder searches every
-- pair, so it asks at least one window.
rule "block pair done"
  enc_active & enc_src & wq_n = 0 & enc_sent > 0
==>
begin
  assert win_active & win_b = enc_b & win_p = enc_p "window side follows another pair";
  enc_sent := 0;
  if enc_p < WC - 1 then
    enc_p := enc_p + 1;
    win_p := win_p + 1;
    assign_slots();
  else
    encr_valid := true;
    encr_pic := enc_pic;
    encr_rows := enc_b + 1;
    if rel_valid then
      rel_pic := encr_pic;
      rel_rows := encr_rows;
      apply_release();
    endif;
    if enc_b < H - 1 then
      enc_b := enc_b + 1;
      enc_p := 0;
      enc_src := false;
      win_b := win_b + 1;
      win_p := 0;
      assign_slots();
    else
      enc_active := false;
      undefine enc_pic;
      undefine enc_b;
      undefine enc_p;
      undefine enc_src;
      undefine enc_sent;
      win_active := false;
      undefine win_pic;
      undefine win_has_ref;
      undefine win_b;
      undefine win_p;
      for s: slot_t do
        clear_slot(s);
      end;
    endif;
  endif;
end;

rule "core reset"
  core_resets > 0
==>
begin
  core_resets := 0;
  if !second_ok then
    second_ok := true;
    core_resets := 1;
  else
    second_ok := false;
  endif;
  core_reset_state();
end;

-- Every request is answered, every picture ends, every flush is acknowledged
liveness "window requests answered" wq_n = 0;
liveness "picture finished" !enc_active;
liveness "flush acknowledged" flush = F_IDLE;
