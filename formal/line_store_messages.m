-- Line store protocol messages

const
  NPORT: 4;
  -- Line store columns, and the width of pictures from 2 on
  NCOL: 3;
  NREC: 2;
  NROW: 6;
  NPIC: 2;
  LAG: 2;

  -- Rows of pictures 0 and 1, NROW for any later one
  NROW0: NROW;
  NROW1: NROW;

  -- Columns of pictures 0 and 1, at most NCOL
  NCOL0: NCOL;
  NCOL1: NCOL;

  -- 0 separate run and fetch channels with the run hold
  -- 1 one in-order channel per port, runs queued behind fetches
  -- 2 as 0 without the row-0 rule
  -- 3 as 0 with runs held on any pending fetch of their column
  -- 4 as 1 without the next-row prefetch
  -- 5 as 0 with fetches released on any last row
  -- 6 as 0 with fetches held while their port has a run queued
  -- 7 as 0 with a picture start held while the partition has a run queued
  -- 8 as 6 with row 0 held for the other parity, and the columns right of a
  --   picture marked as its last row by the end run of its last column
  VARIANT: 0;

  FETCH_DEPTH: 4;
  RUN_DEPTH: 2;
  QUEUE_DEPTH: 6;
  RESET_ROW: 63;

type
  port_t: 0..NPORT-1;
  col_t: 0..NCOL-1;
  rec_t: 0..NREC-1;
  row_t: 0..NROW-1;
  pic_t: 0..NPIC-1;
  sb_row_t: 0..RESET_ROW;
  tag_t: 0..NPIC*NROW;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;

  kind_t: enum { FETCH, RUN };

  message_t: record
    kind: kind_t;
    col: col_t;
    first: rec_t;
    final: rec_t;
    row: row_t;
    pic: pic_t;
    wait_col: col_t;
    end_flag: boolean;
    last_row: boolean;
    last_col: boolean;
  end;

  phase_t: enum { CTU_START, CTU_BODY, FINISHED };

  partition_t: record
    phase: phase_t;
    pic: pic_t;
    row: row_t;
    ctu: col_t;
    needs_data: boolean;
    split: boolean;
    got_line: array [col_t] of boolean;
    got_right: array [col_t] of boolean;
    next_line: boolean;
    next_right: boolean;
    queue: array [slot_t] of message_t;
    count: count_t;
  end;

  column_t: record
    row: sb_row_t;
    parity: 0..1;
    last: boolean;
  end;

var
  part: array [port_t] of partition_t;
  board: array [col_t] of column_t;
  line: array [col_t] of array [rec_t] of tag_t;
  -- Ghost state: line tag of the last whole-line fetch of each column
  fetched: array [col_t] of tag_t;
  -- Ghost state: line tag of the row each column shows
  shown: array [col_t] of tag_t;

-- Ghost tag of a bottom line, 0 before any write
function tag(p: pic_t; r: row_t): tag_t;
begin
  return p * NROW + r + 1;
end;

-- Index of the last row of picture p
function bottom_row(p: pic_t): row_t;
begin
  if p = 0 then
    return NROW0 - 1;
  elsif p = 1 then
    return NROW1 - 1;
  else
    return NROW - 1;
  end;
end;

-- First picture from p on in which partition k has a row, NPIC if none
function first_picture(k: port_t; p: 0..NPIC): 0..NPIC;
begin
  for q: pic_t do
    if q >= p & k <= bottom_row(q) then
      return q;
    end;
  end;
  return NPIC;
end;

-- Index of the last column of picture p
function right_column(p: pic_t): col_t;
begin
  if p = 0 then
    return NCOL0 - 1;
  elsif p = 1 then
    return NCOL1 - 1;
  else
    return NCOL - 1;
  end;
end;

function wait_column(c: col_t; p: pic_t): col_t;
begin
  if c + LAG - 1 > right_column(p) then
    return right_column(p);
  else
    return c + LAG - 1;
  end;
end;

function kind_count(k: port_t; kind: kind_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < part[k].count then
      if part[k].queue[i].kind = kind then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Count the fetches a CTU start issues
function new_fetches(k: port_t): count_t;
var n: count_t;
begin
  n := 0;
  alias p: part[k] do
    if p.row > 0 & p.ctu = 0 & (p.row = k | VARIANT = 4) then
      n := n + 1;
      if right_column(p.pic) > 0 then n := n + 1; end;
    end;
    if p.row > 0 & p.ctu < right_column(p.pic) then
      n := n + 1;
      if p.ctu + 2 <= right_column(p.pic) then n := n + 1; end;
    end;
    if p.ctu = right_column(p.pic) & p.row + NPORT <= bottom_row(p.pic) & VARIANT != 4 then
      n := n + 1;
      if right_column(p.pic) > 0 then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure push(k: port_t; m: message_t);
begin
  assert part[k].count < QUEUE_DEPTH "queue overflow";
  part[k].queue[part[k].count] := m;
  part[k].count := part[k].count + 1;
end;

procedure pop(k: port_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < part[k].count then
      part[k].queue[j] := part[k].queue[j + 1];
    end;
  end;
  part[k].count := part[k].count - 1;
  undefine part[k].queue[part[k].count];
end;

procedure push_fetch(k: port_t; p: pic_t; r: row_t; c: col_t; whole: boolean);
var m: message_t;
begin
  undefine m;
  m.kind := FETCH;
  m.col := c;
  m.first := 0;
  if whole then m.final := NREC - 1; else m.final := 0; end;
  m.row := r;
  m.pic := p;
  m.wait_col := wait_column(c, p);
  push(k, m);
end;

procedure push_run(k: port_t; first: rec_t; final: rec_t; end_flag: boolean);
var m: message_t;
begin
  undefine m;
  m.kind := RUN;
  m.col := part[k].ctu;
  m.first := first;
  m.final := final;
  m.row := part[k].row;
  m.pic := part[k].pic;
  m.end_flag := end_flag;
  m.last_row := (part[k].row = bottom_row(part[k].pic));
  m.last_col := (part[k].ctu = right_column(part[k].pic));
  push(k, m);
end;

procedure clear_row(k: port_t);
begin
  for c: col_t do
    part[k].got_line[c] := false;
    part[k].got_right[c] := false;
  end;
  part[k].next_line := false;
  part[k].next_right := false;
end;

-- Move to the next CTU, row or picture
procedure advance(k: port_t);
var line0: boolean; right1: boolean; next: 0..NPIC;
begin
  alias p: part[k] do
    undefine p.needs_data;
    undefine p.split;
    if p.ctu < right_column(p.pic) then
      p.ctu := p.ctu + 1;
      p.phase := CTU_START;
    elsif p.row + NPORT <= bottom_row(p.pic) then
      line0 := p.next_line;
      right1 := p.next_right;
      clear_row(k);
      p.got_line[0] := line0;
      if right_column(p.pic) > 0 then p.got_right[1] := right1; end;
      p.row := p.row + NPORT;
      p.ctu := 0;
      p.phase := CTU_START;
    elsif first_picture(k, p.pic + 1) < NPIC then
      next := first_picture(k, p.pic + 1);
      clear_row(k);
      p.pic := next;
      p.row := k;
      p.ctu := 0;
      p.phase := CTU_START;
    else
      clear_row(k);
      undefine p.pic;
      undefine p.row;
      undefine p.ctu;
      p.phase := FINISHED;
    end;
  end;
end;

-- Hold a run in the partition
function run_may_leave(k: port_t): boolean;
var pending: boolean;
begin
  alias p: part[k] do
    if p.row = 0 then
      return true;
    end;
    if VARIANT = 1 | VARIANT = 4 then
      return true;
    end;
    if VARIANT = 3 then
      pending := false;
      for i: slot_t do
        if i < p.count then
          if p.queue[i].kind = FETCH & p.queue[i].col = p.ctu then
            pending := true;
          end;
        end;
      end;
      return !pending;
    end;
    return p.got_line[p.ctu];
  end;
end;

-- Data the core waits for before it commits the CTU
function core_may_commit(k: port_t): boolean;
begin
  alias p: part[k] do
    if p.row = 0 | !p.needs_data then
      return true;
    end;
    return p.got_line[p.ctu] & (p.ctu = right_column(p.pic) | p.got_right[p.ctu + 1]);
  end;
end;

function eligible(k: port_t; i: slot_t): boolean;
begin
  if i >= part[k].count then
    return false;
  end;
  if VARIANT = 1 | VARIANT = 4 then
    return i = 0;
  end;
  for j: slot_t do
    if j < i then
      if part[k].queue[j].kind = part[k].queue[i].kind then
        return false;
      end;
    end;
  end;
  return true;
end;

function board_shows(c: col_t; r: row_t; p: pic_t): boolean;
begin
  return board[c].row = r & board[c].parity = p % 2;
end;

-- A row marked last never releases a fetch. A partition that skipped short
-- pictures can otherwise meet the last row of the picture before last.
function fetch_released(k: port_t; m: message_t): boolean;
begin
  if VARIANT = 6 & kind_count(k, RUN) > 0 then
    return false;
  end;
  return board_shows(m.wait_col, m.row, m.pic) & (!board[m.wait_col].last | VARIANT = 5);
end;

-- A last row has no reader left, whichever picture wrote the column
function previous_picture_done(c: col_t; p: pic_t): boolean;
begin
  if VARIANT = 8 then
    return board[c].last & board[c].parity != p % 2;
  end;
  return board[c].last;
end;

-- Last row of the latest picture before p that covers column c, 0 if none
function covered_before(p: 0..NPIC; c: col_t): tag_t;
var t: tag_t;
begin
  t := 0;
  for q: pic_t do
    if q < p & right_column(q) >= c then
      t := tag(q, bottom_row(q));
    end;
  end;
  return t;
end;

-- Line the write of row r at column c expects to replace
function predecessor(p: pic_t; r: row_t; c: col_t): tag_t;
begin
  if r > 0 then
    return tag(p, r - 1);
  else
    return covered_before(p, c);
  end;
end;

function run_may_enter(m: message_t): boolean;
begin
  if m.row = 0 & VARIANT != 2 then
    return previous_picture_done(m.col, m.pic);
  end;
  return true;
end;

startstate
begin
  for k: port_t do
    undefine part[k];
    clear_row(k);
    part[k].count := 0;
    if first_picture(k, 0) < NPIC then
      part[k].phase := CTU_START;
      part[k].pic := first_picture(k, 0);
      part[k].row := k;
      part[k].ctu := 0;
    else
      part[k].phase := FINISHED;
    end;
  end;
  for c: col_t do
    board[c].row := RESET_ROW;
    board[c].parity := 1;
    board[c].last := true;
    fetched[c] := 0;
    shown[c] := 0;
    for x: rec_t do
      line[c][x] := 0;
    end;
  end;
end;

-- Start a CTU and issue its fetches
ruleset k: port_t; needs: boolean do
  rule "ctu start"
    part[k].phase = CTU_START
    & (part[k].row > 0 | !needs)
    & kind_count(k, FETCH) + new_fetches(k) <= FETCH_DEPTH
    & (VARIANT != 7 | part[k].row != k | part[k].ctu != 0 | kind_count(k, RUN) = 0)
  ==>
  begin
    alias p: part[k] do
      if p.row > 0 & p.ctu = 0 & (p.row = k | VARIANT = 4) then
        push_fetch(k, p.pic, p.row - 1, 0, true);
        if right_column(p.pic) > 0 then push_fetch(k, p.pic, p.row - 1, 1, false); end;
      end;
      if p.row > 0 & p.ctu < right_column(p.pic) then
        push_fetch(k, p.pic, p.row - 1, p.ctu + 1, true);
        if p.ctu + 2 <= right_column(p.pic) then push_fetch(k, p.pic, p.row - 1, p.ctu + 2, false); end;
      end;
      if p.ctu = right_column(p.pic) & p.row + NPORT <= bottom_row(p.pic) & VARIANT != 4 then
        push_fetch(k, p.pic, p.row + NPORT - 1, 0, true);
        if right_column(p.pic) > 0 then push_fetch(k, p.pic, p.row + NPORT - 1, 1, false); end;
      end;
      p.needs_data := needs;
      p.split := false;
      p.phase := CTU_BODY;
    end;
  end;
end;

-- Commit the bottom line as one or two runs
ruleset k: port_t; two: boolean do
  rule "bottom line run"
    part[k].phase = CTU_BODY
    & kind_count(k, RUN) < RUN_DEPTH
    & core_may_commit(k)
    & run_may_leave(k)
    & (NREC > 1 | !two)
    & (!part[k].split | !two)
  ==>
  begin
    if part[k].split then
      push_run(k, 1, NREC - 1, true);
      advance(k);
    elsif two then
      push_run(k, 0, 0, false);
      part[k].split := true;
    else
      push_run(k, 0, NREC - 1, true);
      advance(k);
    end;
  end;
end;

-- Grant a fetch at the crossbar
ruleset k: port_t; i: slot_t do
  rule "fetch grant"
    eligible(k, i)
    & part[k].queue[i].kind = FETCH
    & fetch_released(k, part[k].queue[i])
  ==>
  var m: message_t;
  begin
    m := part[k].queue[i];
    pop(k, i);

    -- Check the line read
    for x: rec_t do
      if x >= m.first & x <= m.final then
        if line[m.col][x] != tag(m.pic, m.row) then
          error "data: fetch returned another line";
        end;
      end;
    end;
    if m.final = NREC - 1 then
      fetched[m.col] := tag(m.pic, m.row);
    end;

    -- Return the data to the partition
    alias p: part[k] do
      if p.phase != FINISHED & p.pic = m.pic & p.row = m.row + 1 then
        if m.final = NREC - 1 then
          p.got_line[m.col] := true;
        else
          p.got_right[m.col] := true;
        end;
      elsif m.final = NREC - 1 then
        p.next_line := true;
      else
        p.next_right := true;
      end;
    end;
  end;
end;

-- Accept a run at the crossbar and write it
ruleset k: port_t; i: slot_t do
  rule "run accept"
    eligible(k, i)
    & part[k].queue[i].kind = RUN
    & run_may_enter(part[k].queue[i])
  ==>
  var m: message_t;
  begin
    m := part[k].queue[i];
    pop(k, i);

    -- Check ownership and order
    for x: rec_t do
      if x >= m.first & x <= m.final then
        if line[m.col][x] != predecessor(m.pic, m.row, m.col) then
          error "ownership: run overwrites a line that is not the one above";
        end;
      end;
    end;
    if m.row > 0 & fetched[m.col] != tag(m.pic, m.row - 1) then
      error "order: run written before its own fetch of the column";
    end;

    -- Write the records
    for x: rec_t do
      if x >= m.first & x <= m.final then
        line[m.col][x] := tag(m.pic, m.row);
      end;
    end;

    -- Advance the scoreboard
    if m.end_flag then
      if shown[m.col] != predecessor(m.pic, m.row, m.col) then
        error "unexpected end run: column does not show the row above";
      end;
      board[m.col].row := m.row;
      board[m.col].parity := m.pic % 2;
      board[m.col].last := m.last_row;
      shown[m.col] := tag(m.pic, m.row);
      if VARIANT = 8 & m.last_row & m.last_col then
        for c: col_t do
          if c > m.col then
            board[c].row := m.row;
            board[c].parity := m.pic % 2;
            board[c].last := true;
          end;
        end;
      end;
    end;
  end;
end;

-- Idle after the last picture
rule "all pictures done"
  forall k: port_t do part[k].phase = FINISHED & part[k].count = 0 end
==>
begin
end;

invariant "no fetch waits on a column that has passed its row"
  forall k: port_t do
    forall i: slot_t do
      (i < part[k].count & part[k].queue[i].kind = FETCH)
      ->
      shown[part[k].queue[i].wait_col] <= tag(part[k].queue[i].pic, part[k].queue[i].row)
    end
  end;

invariant "every picture completes"
  (forall k: port_t do part[k].phase = FINISHED & part[k].count = 0 end)
  ->
  forall c: col_t do
    shown[c] = covered_before(NPIC, c)
    & forall x: rec_t do line[c][x] = covered_before(NPIC, c) end
  end;
