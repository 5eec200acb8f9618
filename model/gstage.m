-- G stage, window reads and refill writes of the reference window, one rule
-- firing per clock edge. One model row stands for a 16-row block row, one
-- lane reads a two-row window in two beats, and the two column banks are
-- the only banks.

const
  H: 3;
  WC: 3;
  NSLOT: 4;
  BAND: 3;
  NQ: 2;
  WAITMAX: 4;
  -- word-column slot from the column alone, as in the plan's address map
  MAP_PLAN: false;

type
  row_t: 0..H-1;
  count_t: 0..H;
  col_t: 0..WC-1;
  slot_t: 0..NSLOT-1;
  pos_t: 0..BAND-1;
  loaded_t: 0..BAND;
  bank_t: 0..1;

  word_t: record
    col: col_t;
    row: row_t;
  end;

  slot_rec_t: record
    used: boolean;
    col: col_t;
    band: row_t;
    loaded: loaded_t;
    requested: loaded_t;
  end;

  win_req_t: record
    c0: col_t;
    span: 0..1;
    y: row_t;
  end;

  verdict_t: enum { V_ERROR, V_WAIT, V_SERVE };

var
  -- sibling count, registered at the edge that takes the token
  sib_rows: count_t;

  -- current pair
  win_b: row_t;
  win_p: col_t;
  finished: boolean;

  -- slot table and memory
  slot: array [slot_t] of slot_rec_t;
  mem: array [slot_t] of array [pos_t] of word_t;

  -- request queue
  wq: array [0..NQ-1] of win_req_t;
  wq_n: 0..NQ;

  -- beat sequencer after the grant
  seq_valid: boolean;
  seq_req: win_req_t;
  seq_beat: 0..1;

  -- refill request outstanding and the word waiting for its bank
  out_valid: boolean;
  out_slot: slot_t;
  out_col: col_t;
  out_band: row_t;
  out_row: row_t;
  out_left: loaded_t;
  rf_valid: boolean;
  rf_slot: slot_t;
  rf_col: col_t;
  rf_band: row_t;
  rf_row: row_t;
  rf_wait: 0..WAITMAX;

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

-- Slot of a column; the fix counts word columns on across block rows
function slot_of(c: col_t; band: row_t): slot_t;
begin
  if MAP_PLAN then
    return c % NSLOT;
  endif;
  return (band * WC + c) % NSLOT;
end;

function bank_of(s: slot_t): bank_t;
begin
  return s % 2;
end;

function holds(s: slot_t; c: col_t; band: row_t): boolean;
begin
  return slot[s].used & slot[s].col = c & slot[s].band = band;
end;

function avail(s: slot_t): loaded_t;
var top: row_t;
var bottom: count_t;
begin
  top := band_top(slot[s].band);
  bottom := band_end(slot[s].band) + 1;
  if sib_rows < bottom then
    bottom := sib_rows;
  endif;
  if bottom <= top then
    return 0;
  endif;
  return bottom - top;
end;

-- Next slot to refill: resident slots first, then the ahead slot
function next_refill(): 0..NSLOT;
begin
  for s: slot_t do
    if slot[s].used & !is_ahead(slot[s].col, slot[s].band) & slot[s].requested < avail(s) then
      return s;
    endif;
  end;
  for s: slot_t do
    if slot[s].used & slot[s].requested < avail(s) then
      return s;
    endif;
  end;
  return NSLOT;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].used := false;
  undefine slot[s].col;
  undefine slot[s].band;
  undefine slot[s].loaded;
  undefine slot[s].requested;
  undefine mem[s];
end;

procedure assign_slots();
var s: slot_t;
begin
  for i: slot_t do
    if slot[i].used then
      if !needed(slot[i].col, slot[i].band) then
        clear_slot(i);
      endif;
    endif;
  end;
  for band: row_t do
    for c: col_t do
      if needed(c, band) then
        s := slot_of(c, band);
        if !holds(s, c, band) then
          assert !slot[s].used "slot taken while its column is still held";
          slot[s].used := true;
          slot[s].col := c;
          slot[s].band := band;
          slot[s].loaded := 0;
          slot[s].requested := 0;
        endif;
      endif;
    end;
  end;
end;

-- Readiness compare on the registered state of this cycle
function verdict(r: win_req_t): verdict_t;
var c1: 0..WC;
var s: slot_t;
begin
  c1 := r.c0 + r.span;
  if c1 > WC - 1 | r.y > H - 2 then
    return V_ERROR;
  endif;
  if r.c0 + 1 < win_p | c1 > win_p + 2 then
    return V_ERROR;
  endif;
  if r.y + 1 < win_b | r.y + 1 > win_b + 1 then
    return V_ERROR;
  endif;
  if sib_rows != H & sib_rows < win_b + 2 then
    return V_WAIT;
  endif;
  for c := r.c0 to c1 do
    s := slot_of(c, win_b);
    if !holds(s, c, win_b) then
      return V_WAIT;
    endif;
    if r.y + 2 > band_top(win_b) + slot[s].loaded then
      return V_WAIT;
    endif;
  end;
  return V_SERVE;
end;

-- Column banks read by the sequencer's beat in this cycle
function reads_bank(k: bank_t): boolean;
begin
  if !seq_valid then
    return false;
  endif;
  for c := seq_req.c0 to seq_req.c0 + seq_req.span do
    if bank_of(slot_of(c, win_b)) = k then
      return true;
    endif;
  end;
  return false;
end;

procedure reset_state();
begin
  sib_rows := 0;
  win_b := 0;
  win_p := 0;
  finished := false;
  for s: slot_t do
    clear_slot(s);
  end;
  assign_slots();
  wq_n := 0;
  undefine wq;
  seq_valid := false;
  undefine seq_req;
  undefine seq_beat;
  out_valid := false;
  undefine out_slot;
  undefine out_col;
  undefine out_band;
  undefine out_row;
  undefine out_left;
  rf_valid := false;
  undefine rf_slot;
  undefine rf_col;
  undefine rf_band;
  undefine rf_row;
  undefine rf_wait;
end;

startstate
  reset_state();
endstartstate;

-- One clock edge. Inputs: a window request of one of four kinds (4 = none),
-- a sibling token for one more row, a refill word, and a done token.
ruleset k: 0..4; sib: boolean; word: boolean; done: boolean do
rule "clock edge"
  !finished
  & (sib -> sib_rows < H)
  & (word -> (out_valid & !rf_valid))
  & (k < 4 -> wq_n < NQ)
  & (done -> (wq_n = 0 & !seq_valid))
==>
var r: win_req_t;
var v: verdict_t;
var grant: boolean;
var issue: boolean;
var write: boolean;
var stall: boolean;
var s: 0..NSLOT;
var pos: pos_t;
var next_wq: array [0..NQ-1] of win_req_t;
var next_n: 0..NQ;
begin
  -- refill write: a word that has waited WAITMAX cycles takes its bank and
  -- the beat of this cycle waits one cycle
  write := false;
  stall := false;
  if rf_valid then
    if !reads_bank(bank_of(rf_slot)) then
      write := true;
    elsif rf_wait = WAITMAX then
      write := true;
      stall := true;
    endif;
  endif;

  -- beat read, sampled by the SRAMs at this edge
  issue := seq_valid & !stall;
  if issue then
    for c := seq_req.c0 to seq_req.c0 + seq_req.span do
      s := slot_of(c, win_b);
      pos := (seq_req.y + seq_beat) % BAND;
      assert holds(s, c, win_b) "window read from a slot that holds another column";
      assert !isundefined(mem[s][pos].col) "window read of a word never written";
      assert mem[s][pos].col = c & mem[s][pos].row = seq_req.y + seq_beat "window read of the wrong column or row";
      if write then
        assert bank_of(rf_slot) != bank_of(s) "bank conflict";
      endif;
    end;
  endif;

  -- G stage: judge the head on this cycle's registers; the next window may
  -- be granted in the cycle of the last beat
  grant := false;
  next_wq := wq;
  next_n := wq_n;
  if wq_n > 0 & (!seq_valid | (issue & seq_beat = 1)) then
    v := verdict(wq[0]);
    if v != V_WAIT then
      r := wq[0];
      for i := 0 to NQ - 2 do
        next_wq[i] := wq[i + 1];
      end;
      undefine next_wq[NQ - 1];
      next_n := wq_n - 1;
      grant := v = V_SERVE;
    endif;
  endif;

  -- refill write into the slot table at this edge
  if write then
    if holds(rf_slot, rf_col, rf_band) then
      pos := rf_row % BAND;
      assert rf_row = band_top(rf_band) + slot[rf_slot].loaded "refill rows out of order";
      -- ownership: rows loaded are read-only until the slot is given up
      mem[rf_slot][pos].col := rf_col;
      mem[rf_slot][pos].row := rf_row;
      slot[rf_slot].loaded := slot[rf_slot].loaded + 1;
    endif;
    rf_valid := false;
    undefine rf_slot;
    undefine rf_col;
    undefine rf_band;
    undefine rf_row;
    undefine rf_wait;
  elsif rf_valid then
    rf_wait := rf_wait + 1;
  endif;

  -- sequencer
  if issue then
    if seq_beat = 0 then
      seq_beat := 1;
    else
      seq_valid := false;
      undefine seq_req;
      undefine seq_beat;
    endif;
  endif;
  if grant then
    seq_valid := true;
    seq_req := r;
    seq_beat := 0;
  endif;

  -- request queue
  wq := next_wq;
  wq_n := next_n;
  if k < 4 then
    r.c0 := win_p;
    r.span := 0;
    r.y := 0;
    if k = 0 then
      if win_b <= H - 2 then
        r.y := win_b;
      else
        r.y := H - 2;
      endif;
    elsif k = 1 then
      r.span := 1;
      if win_b > 0 then
        r.y := win_b - 1;
      endif;
    elsif k = 2 then
      if win_p < WC - 1 then
        r.c0 := win_p + 1;
      endif;
      r.span := 1;
      if win_b > 0 then
        r.y := win_b - 1;
      endif;
    else
      r.c0 := 0;
    endif;
    wq[wq_n] := r;
    wq_n := wq_n + 1;
  endif;

  -- refill word from the frame store into the waiting register
  if word then
    rf_valid := true;
    rf_slot := out_slot;
    rf_col := out_col;
    rf_band := out_band;
    rf_row := out_row;
    rf_wait := 0;
    if out_left = 1 then
      out_valid := false;
      undefine out_slot;
      undefine out_col;
      undefine out_band;
      undefine out_row;
      undefine out_left;
    else
      out_left := out_left - 1;
      out_row := out_row + 1;
    endif;
  elsif !out_valid then
    -- new refill request, from this cycle's table
    s := next_refill();
    if s != NSLOT then
      out_valid := true;
      out_slot := s;
      out_col := slot[s].col;
      out_band := slot[s].band;
      out_row := band_top(slot[s].band) + slot[s].requested;
      out_left := avail(s) - slot[s].requested;
      assert out_row + out_left <= sib_rows "refill of rows not reported";
      slot[s].requested := avail(s);
    endif;
  endif;

  -- done token moves the pair and frees the slots left behind
  if done then
    if win_p < WC - 1 then
      win_p := win_p + 1;
      assign_slots();
    elsif win_b < H - 1 then
      win_b := win_b + 1;
      win_p := 0;
      assign_slots();
    else
      finished := true;
    endif;
  endif;

  -- sibling token, seen by the G stage from the next cycle
  if sib then
    sib_rows := sib_rows + 1;
  endif;
end;
end;

rule "next picture"
  finished
==>
begin
  reset_state();
end;

liveness "window requests answered" wq_n = 0 & !seq_valid;
liveness "refill word written" !rf_valid;
liveness "picture finished" finished;
