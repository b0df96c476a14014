-- ILTX queue pipeline, cycle by cycle

const
  NCH: 2;
  ROWS: 4;
  BANKS: 2;
  RS_MACROS: 1;
  WQ_DEPTH: 3;
  RSQ_DEPTH: 2;
  CREDITS: 2;
  KINDS: 2;
  SEG_CHOICES: 1 + NCH * KINDS;
  XON_SETS: 4;

type
  ch_t: 0..NCH-1;
  row_t: 0..ROWS-1;
  count_t: 0..ROWS;
  alloc_t: 0..ROWS+WQ_DEPTH+1;
  ahead_t: 0..WQ_DEPTH+1;
  bank_t: 0..BANKS-1;
  addr_t: 0..NCH*ROWS/BANKS-1;
  pair_t: 0..ROWS/2-1;
  macro_t: 0..RS_MACROS-1;
  burst_t: 1..ROWS;

  -- What a row carries: its own index, end flag and whether its end row has eight words
  payload_t: record
    row: row_t;
    last: boolean;
    full: boolean;
  end;

  flags_t: record
    last: boolean;
    full: boolean;
  end;

  segment_t: record
    ch: ch_t;
    last: boolean;
    full: boolean;
  end;

  entry_t: record
    ch: ch_t;
    row: row_t;
    data: payload_t;
    ahead: ahead_t;
  end;

  pair_entry_t: record
    ch: ch_t;
    pair: pair_t;
    even: payload_t;
    odd: payload_t;
  end;

  half_pair_t: record
    even: payload_t;
    odd: payload_t;
  end;

var
  -- burst settings in rows
  burst_max: burst_t;
  burst_min: burst_t;

  -- segment input
  in_valid: boolean;
  in_seg: segment_t;
  wq: array [0..WQ_DEPTH-1] of entry_t;
  wq_n: 0..WQ_DEPTH;
  seg_ready: boolean;
  tail: array [ch_t] of row_t;
  alloc: array [ch_t] of alloc_t;

  -- write register, staged a cycle before the buffer write
  wr_valid: boolean;
  wr_row: entry_t;

  -- buffer, a slot a row, empty once read
  slot: array [bank_t] of array [addr_t] of payload_t;

  -- row store
  even_pend: array [ch_t] of boolean;
  even_pair: array [ch_t] of pair_t;
  even_rec: array [ch_t] of payload_t;
  rsq: array [0..RSQ_DEPTH-1] of pair_entry_t;
  rsq_n: 0..RSQ_DEPTH;
  store: array [ch_t] of array [pair_t] of half_pair_t;
  kept_valid: array [ch_t] of boolean;
  kept_rec: array [ch_t] of payload_t;

  -- scheduler
  head: array [ch_t] of row_t;
  cnt: array [ch_t] of count_t;
  flag: array [ch_t] of array [row_t] of flags_t;
  last_ch: ch_t;
  b_active: boolean;
  b_ch: ch_t;
  b_left: 1..ROWS;
  credits: 0..CREDITS;

  -- registered grant, and rows in the framer's input buffer
  g_valid: boolean;
  g_ch: ch_t;
  g_row: row_t;
  g_start: boolean;
  g_end: boolean;
  framer_n: 0..CREDITS;

  -- checker
  out_row: array [ch_t] of row_t;
  ob_open: boolean;
  ob_ch: ch_t;
  ob_rows: burst_t;
  cont: array [ch_t] of boolean;


-- Address maps, scaled from 8 banks of 16-row queues and 2 row-store macros
function bank_of(c: ch_t; r: row_t): bank_t;
begin
  return ((r % BANKS) + (c % BANKS)) % BANKS;
end;

function addr_of(c: ch_t; r: row_t): addr_t;
begin
  return c * (ROWS / BANKS) + r / BANKS;
end;

function macro_of(c: ch_t): macro_t;
begin
  return c % RS_MACROS;
end;

function xon_of(x: 0..XON_SETS-1; c: ch_t): boolean;
var
  v: 0..XON_SETS-1;
begin
  v := x;
  for i: ch_t do
    if i < c then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

-- Row-store queue entry of a pair, or -1
function rsq_find(c: ch_t; k: pair_t): -1..RSQ_DEPTH-1;
var
  found: -1..RSQ_DEPTH-1;
begin
  found := -1;
  for j: 0..RSQ_DEPTH-1 do
    if j < rsq_n then
      if rsq[j].ch = c & rsq[j].pair = k then
        assert "the row-store queue holds one entry of a pair at most" found = -1;
        found := j;
      end;
    end;
  end;
  return found;
end;

-- Room for a row on channel 1, which holds one row at most
function small_room(): boolean;
var
  rows: 0..ROWS+WQ_DEPTH+2;
begin
  rows := alloc[1];
  if in_valid then
    if in_seg.ch = 1 then
      rows := rows + 1;
    end;
  end;
  return rows < 1;
end;

-- Committed rows of a channel, with the commit of this cycle
function total_of(c: ch_t; cm: boolean; cm_ch: ch_t): 0..ROWS;
begin
  if cm & cm_ch = c then
    return cnt[c] + 1;
  end;
  return cnt[c];
end;

-- Rows from the head to the first committed end, 0 when there is none
function end_distance(c: ch_t; cm: boolean; cm_ch: ch_t; cm_last: boolean): 0..ROWS;
var
  n: 0..ROWS;
begin
  n := 0;
  for i: 0..ROWS-1 do
    if n = 0 & i < cnt[c] then
      if flag[c][(head[c] + i) % ROWS].last then
        n := i + 1;
      end;
    end;
  end;
  if n = 0 & cm & cm_ch = c & cm_last then
    n := cnt[c] + 1;
  end;
  return n;
end;

function eligible(c: ch_t; xon: 0..XON_SETS-1; cm: boolean; cm_ch: ch_t; cm_last: boolean): boolean;
var
  total: 0..ROWS;
begin
  total := total_of(c, cm, cm_ch);
  if !xon_of(xon, c) | total = 0 then
    return false;
  end;
  return end_distance(c, cm, cm_ch, cm_last) > 0 | total >= burst_max + burst_min;
end;

-- Burst length with the scheduling enhancement, in rows
function burst_length(n: 0..ROWS): burst_t;
begin
  if n > 0 & n <= burst_max then
    return n;
  end;
  if n > 0 & n <= burst_max + burst_min then
    return n - burst_min - 1;
  end;
  return burst_max;
end;

-- Another row of the same channel, or a row waiting for room, is older than slot j
function held_back(j: 0..WQ_DEPTH): boolean;
var
  held: boolean;
begin
  held := false;
  for i: 0..WQ_DEPTH-1 do
    if i < j & i < wq_n then
      if wq[i].ahead > 0 then
        held := true;
      end;
      if j < wq_n then
        if wq[i].ch = wq[j].ch then
          held := true;
        end;
      end;
    end;
  end;
  return held;
end;

-- A slot holds a row of channel c
function slot_of(c: ch_t): boolean;
begin
  return exists i: 0..WQ_DEPTH-1 do i < wq_n & wq[i].ch = c endexists;
end;


ruleset bmax: 2..3 do
startstate "reset"
begin
  burst_max := bmax;
  burst_min := 1;

  in_valid := false;
  undefine in_seg;
  wr_valid := false;
  undefine wr_row;
  undefine wq;
  wq_n := 0;
  seg_ready := true;
  for c: ch_t do
    tail[c] := 0;
    alloc[c] := 0;
    even_pend[c] := false;
    kept_valid[c] := false;
    head[c] := 0;
    cnt[c] := 0;
    out_row[c] := 0;
    cont[c] := false;
  end;

  undefine slot;
  undefine even_pair;
  undefine even_rec;
  undefine rsq;
  rsq_n := 0;
  undefine store;
  undefine kept_rec;

  undefine flag;
  last_ch := NCH - 1;
  b_active := false;
  undefine b_ch;
  undefine b_left;
  credits := CREDITS;

  g_valid := false;
  undefine g_ch;
  undefine g_row;
  undefine g_start;
  undefine g_end;
  framer_n := 0;

  ob_open := false;
  undefine ob_ch;
  undefine ob_rows;
end;
end;


-- One core cycle. seg is the segment offered (0 none, else channel and
-- kind), xon the calendar and credit a framer credit pulse. Channel 1
-- carries one-row packets, holds one row at most and is never XOFF alone,
-- to keep the run short.
ruleset seg: 0..SEG_CHOICES-1; xon: 1..XON_SETS-1; credit: boolean do
rule "cycle"
  (seg = 0 | (seg_ready & (seg <= KINDS | ((seg - 1) % KINDS > 0 & small_room()))))
  & (!credit | framer_n > 0)
  & xon != 1 & (xon = XON_SETS - 1 | (!b_active & credits > 0))
==>
var
  s_ch: ch_t;
  s_last: boolean;
  s_full: boolean;

  rd_c: ch_t;
  rd_r: row_t;
  rd_k: pair_t;
  stored: payload_t;
  d: payload_t;
  rec: payload_t;
  fl: flags_t;
  j: -1..RSQ_DEPTH-1;
  rs_busy: boolean;
  rs_busy_macro: macro_t;
  keep: boolean;
  keep_rec: payload_t;

  cand: entry_t;
  write: boolean;
  next_known: boolean;
  next_bank: bank_t;
  skipped: boolean;
  stage: boolean;
  stage_free: boolean;
  from_wq: boolean;
  staged: entry_t;
  pick_slot: -1..WQ_DEPTH-1;
  cm_ch: ch_t;
  cm_last: boolean;

  issue: boolean;
  i_ch: ch_t;
  i_start: boolean;
  i_end: boolean;
  pick: -1..NCH-1;
  c: ch_t;
  n: 0..ROWS;
  len: burst_t;
  drain: boolean;
  old_g: boolean;
  freed: boolean;
  in_ahead: ahead_t;
  push: boolean;
begin
  -- Decode the offered segment
  if seg > 0 then
    s_ch := (seg - 1) / KINDS;
    s_last := (seg - 1) % KINDS > 0;
    s_full := !s_last;
  end;

  -- Resolve the read of the registered grant, buffer and row store
  rs_busy := false;
  keep := false;
  if g_valid then
    rd_c := g_ch;
    rd_r := g_row;
    rd_k := rd_r / 2;
    stored := slot[bank_of(rd_c, rd_r)][addr_of(rd_c, rd_r)];
    d := stored;
    fl := flag[rd_c][rd_r];
    j := rsq_find(rd_c, rd_k);
    if rd_r % 2 = 0 then
      if even_pend[rd_c] & even_pair[rd_c] = rd_k then
        rec := even_rec[rd_c];
        undefine even_rec[rd_c];
      elsif j >= 0 then
        rec := rsq[j].even;
        keep := true;
        keep_rec := rsq[j].odd;
        undefine rsq[j].even;
      else
        rec := store[rd_c][rd_k].even;
        keep := true;
        keep_rec := store[rd_c][rd_k].odd;
        undefine store[rd_c][rd_k].even;
        rs_busy := true;
        rs_busy_macro := macro_of(rd_c);
      end;
    else
      if kept_valid[rd_c] then
        rec := kept_rec[rd_c];
        if j >= 0 then
          undefine rsq[j].odd;
        else
          undefine store[rd_c][rd_k].odd;
        end;
      elsif j >= 0 then
        rec := rsq[j].odd;
        undefine rsq[j].odd;
      else
        rec := store[rd_c][rd_k].odd;
        undefine store[rd_c][rd_k].odd;
        rs_busy := true;
        rs_busy_macro := macro_of(rd_c);
      end;
    end;
  end;

  -- Write the staged row unless the read of this cycle takes its bank
  write := false;
  if wr_valid & rsq_n < RSQ_DEPTH then
    cand := wr_row;
    write := true;
    if g_valid then
      if bank_of(cand.ch, cand.row) = bank_of(rd_c, rd_r) then
        write := false;
        cover "a staged write is dropped for the read of its bank" true;
      end;
    end;
  end;
  if write then
    if g_valid then
      assert "a write never meets the read of its bank"
        bank_of(cand.ch, cand.row) != bank_of(rd_c, rd_r);
    end;
    assert "no row is overwritten before its read"
      isundefined(slot[bank_of(cand.ch, cand.row)][addr_of(cand.ch, cand.row)].row);
    assert "rows commit in queue order" cand.row = (head[cand.ch] + cnt[cand.ch]) % ROWS;
  end;

  -- Bank of a read that may continue a burst, taken also in the cycle after
  -- a one-row burst starts
  next_known := false;
  next_bank := 0;
  if credits > 0 then
    if b_active then
      next_known := true;
      next_bank := bank_of(b_ch, head[b_ch]);
    elsif g_valid then
      if g_start & g_end then
        next_known := true;
        next_bank := bank_of(g_ch, head[g_ch]);
      end;
    end;
  end;

  -- Stage the oldest row that its bank, its queue and the rows ahead of it
  -- allow, when the write register is written or empty at this edge
  stage_free := !wr_valid | write;
  stage := false;
  from_wq := false;
  skipped := false;
  pick_slot := -1;
  for q: 0..WQ_DEPTH-1 do
    if pick_slot = -1 & q < wq_n then
      if wq[q].ahead = 0 & !held_back(q) then
        if !next_known | bank_of(wq[q].ch, wq[q].row) != next_bank then
          pick_slot := q;
          cover "a row passes an older row that waits for its bank" skipped;
        else
          skipped := true;
          cover "a row waits for the read of its bank" true;
        end;
      end;
    end;
  end;
  if pick_slot >= 0 then
    stage := stage_free;
    from_wq := true;
    staged := wq[pick_slot];
  elsif in_valid then
    if alloc[in_seg.ch] < ROWS & !slot_of(in_seg.ch) & !held_back(wq_n) then
      staged.ch := in_seg.ch;
      staged.row := tail[in_seg.ch];
      staged.data.row := tail[in_seg.ch];
      staged.data.last := in_seg.last;
      staged.data.full := in_seg.full;
      staged.ahead := 0;
      stage := stage_free;
      if next_known & bank_of(staged.ch, staged.row) = next_bank then
        stage := false;
      end;
    end;
  end;
  cm_ch := 0;
  cm_last := false;
  if write then
    cm_ch := cand.ch;
    cm_last := cand.data.last;
  end;

  -- Continue the open burst, or pick one with the commit of this cycle
  issue := false;
  if b_active then
    if credits > 0 then
      assert "a burst row is committed when it is issued" cnt[b_ch] > 0;
      issue := true;
      i_ch := b_ch;
      i_start := false;
      i_end := b_left = 1;
    end;
  elsif credits > 0 then
    pick := -1;
    for k: 1..NCH do
      c := (last_ch + k) % NCH;
      if pick = -1 & eligible(c, xon, write, cm_ch, cm_last) then
        pick := c;
      end;
    end;
    if pick >= 0 then
      issue := true;
      i_ch := pick;
      i_start := true;
      n := end_distance(i_ch, write, cm_ch, cm_last);
      len := burst_length(n);
      assert "a burst starts with all its rows committed" len <= total_of(i_ch, write, cm_ch);
      i_end := len = 1;
      cover "enhancement cut" n > burst_max & len < burst_max;
    end;
  end;

  -- Check the row that the macros sample at this edge
  if g_valid then
    assert "rows of a channel leave in order" rd_r = out_row[rd_c];
    assert "no read of a row that is not committed" !isundefined(stored.row);
    assert "the row read is the one written" d.row = rd_r;
    assert "no record read misses its write" !isundefined(rec.row);
    assert "the record read is the one written"
      rec.row = d.row & rec.last = d.last & rec.full = d.full;
    assert "end flag and word count are the row's"
      !isundefined(fl.last) & fl.last = d.last & fl.full = d.full;
    out_row[rd_c] := (out_row[rd_c] + 1) % ROWS;

    -- Check the burst rules
    if g_start then
      assert "bursts never interleave" !ob_open;
      ob_open := true;
      ob_ch := rd_c;
      ob_rows := 1;
    else
      assert "bursts never interleave" ob_open & ob_ch = rd_c;
      assert "a burst carries at most BurstMax" ob_rows < burst_max;
      ob_rows := ob_rows + 1;
    end;
    assert "a burst ends at the end of its packet" !d.last | g_end;
    if g_end then
      if !d.last then
        assert "a burst that does not end its packet carries BurstMax - BurstMin or more"
          ob_rows >= burst_max - burst_min;
        cont[rd_c] := true;
      elsif cont[rd_c] then
        assert "the last burst of a long packet carries BurstMin or more"
          ob_rows >= burst_min + 1;
      end;
      ob_open := false;
      undefine ob_ch;
      undefine ob_rows;
    end;
    if d.last then
      cont[rd_c] := false;
    end;
  end;

  -- Buffer: free the row read, write the row of this cycle
  if g_valid then
    undefine slot[bank_of(rd_c, rd_r)][addr_of(rd_c, rd_r)];
  end;
  if write then
    slot[bank_of(cand.ch, cand.row)][addr_of(cand.ch, cand.row)] := cand.data;
  end;

  -- Row store: kept odd record, queue drain, record write
  if g_valid then
    kept_valid[rd_c] := keep;
    if keep then
      kept_rec[rd_c] := keep_rec;
    else
      undefine kept_rec[rd_c];
    end;
  end;
  drain := rsq_n > 0;
  if drain & rs_busy then
    drain := macro_of(rsq[0].ch) != rs_busy_macro;
  end;
  if drain then
    assert "no record is overwritten before its read"
      isundefined(store[rsq[0].ch][rsq[0].pair].even.row)
      & isundefined(store[rsq[0].ch][rsq[0].pair].odd.row);
    store[rsq[0].ch][rsq[0].pair].even := rsq[0].even;
    store[rsq[0].ch][rsq[0].pair].odd := rsq[0].odd;
    for q: 0..RSQ_DEPTH-2 do
      rsq[q] := rsq[q + 1];
    end;
    undefine rsq[RSQ_DEPTH-1];
    rsq_n := rsq_n - 1;
  end;
  if write then
    if cand.row % 2 = 0 then
      assert "no even record is overwritten" !even_pend[cand.ch];
      even_pend[cand.ch] := true;
      even_pair[cand.ch] := cand.row / 2;
      even_rec[cand.ch] := cand.data;
    else
      assert "an odd record finds its even record"
        even_pend[cand.ch] & even_pair[cand.ch] = cand.row / 2;
      rsq[rsq_n].ch := cand.ch;
      rsq[rsq_n].pair := cand.row / 2;
      rsq[rsq_n].even := even_rec[cand.ch];
      rsq[rsq_n].odd := cand.data;
      rsq_n := rsq_n + 1;
      even_pend[cand.ch] := false;
      undefine even_pair[cand.ch];
      undefine even_rec[cand.ch];
    end;
  end;

  -- Scheduler: commit, then issue
  if write then
    assert "a committed row has no live flags" isundefined(flag[cand.ch][cand.row].last);
    flag[cand.ch][cand.row].last := cand.data.last;
    flag[cand.ch][cand.row].full := cand.data.full;
    cnt[cand.ch] := cnt[cand.ch] + 1;
  end;
  if g_valid then
    undefine flag[rd_c][rd_r];
  end;
  old_g := g_valid;
  if issue then
    g_valid := true;
    g_ch := i_ch;
    g_row := head[i_ch];
    g_start := i_start;
    g_end := i_end;
    head[i_ch] := (head[i_ch] + 1) % ROWS;
    cnt[i_ch] := cnt[i_ch] - 1;
    credits := credits - 1;
    if i_start then
      last_ch := i_ch;
      if !i_end then
        b_active := true;
        b_ch := i_ch;
        b_left := len - 1;
      end;
    elsif i_end then
      b_active := false;
      undefine b_ch;
      undefine b_left;
    else
      b_left := b_left - 1;
    end;
  else
    g_valid := false;
    undefine g_ch;
    undefine g_row;
    undefine g_start;
    undefine g_end;
  end;

  -- Framer input buffer and its credits
  if old_g then
    framer_n := framer_n + 1;
  end;
  if credit then
    framer_n := framer_n - 1;
    credits := credits + 1;
  end;

  -- Segment input: count down the rows each waiting row needs freed
  freed := old_g;
  for q: 0..WQ_DEPTH-1 do
    if q < wq_n & freed then
      if wq[q].ch = rd_c & wq[q].ahead > 0 then
        wq[q].ahead := wq[q].ahead - 1;
      end;
    end;
  end;

  -- Write register
  if write then
    wr_valid := false;
    undefine wr_row;
  end;
  if stage then
    assert "the write register is free" !wr_valid;
    wr_valid := true;
    wr_row := staged;
    wr_row.ahead := 0;
  end;

  -- Leave the write queue, take the input register's row, accept
  if stage & from_wq then
    for q: 0..WQ_DEPTH-2 do
      if q >= pick_slot & q + 1 < wq_n then
        wq[q] := wq[q + 1];
      end;
    end;
    undefine wq[wq_n - 1];
    wq_n := wq_n - 1;
  end;
  push := false;
  if in_valid then
    c := in_seg.ch;
    in_ahead := 0;
    if freed & rd_c = c then
      if alloc[c] - 1 > ROWS - 1 then
        in_ahead := alloc[c] - 1 - (ROWS - 1);
      end;
    elsif alloc[c] > ROWS - 1 then
      in_ahead := alloc[c] - (ROWS - 1);
    end;
    cover "a row waits for its queue to free a row" in_ahead > 0;
    push := !(stage & !from_wq);
    if push then
      assert "the write queue has room for the input register" wq_n < WQ_DEPTH;
      wq[wq_n].ch := c;
      wq[wq_n].row := tail[c];
      wq[wq_n].data.row := tail[c];
      wq[wq_n].data.last := in_seg.last;
      wq[wq_n].data.full := in_seg.full;
      wq[wq_n].ahead := in_ahead;
      wq_n := wq_n + 1;
    end;
    tail[c] := (tail[c] + 1) % ROWS;
    alloc[c] := alloc[c] + 1;
  end;
  if freed then
    alloc[rd_c] := alloc[rd_c] - 1;
  end;
  in_valid := seg > 0;
  if seg > 0 then
    in_seg.ch := s_ch;
    in_seg.last := s_last;
    in_seg.full := s_full;
  else
    undefine in_seg;
  end;
  seg_ready := wq_n < WQ_DEPTH - 1 | (wq_n = WQ_DEPTH - 1 & seg = 0);

  -- Fold the ring position of an empty queue onto rows 0 and 1. Rows two
  -- apart share their bank and differ only in address and record pair, so
  -- the folded state behaves exactly as the original.
  for e: ch_t do
    if alloc[e] = 0 & !(g_valid & g_ch = e) & head[e] >= BANKS then
      assert "an empty queue has its head at its tail"
        tail[e] = head[e] & out_row[e] = head[e] & cnt[e] = 0 & !kept_valid[e];
      for k: pair_t do
        assert "an empty queue holds no record"
          isundefined(store[e][k].even.row) & isundefined(store[e][k].odd.row);
      end;
      head[e] := head[e] - BANKS;
      tail[e] := tail[e] - BANKS;
      out_row[e] := out_row[e] - BANKS;
      if even_pend[e] then
        even_pair[e] := (even_pair[e] + 1) % (ROWS / 2);
      end;
      for j: 0..RSQ_DEPTH-1 do
        if j < rsq_n then
          if rsq[j].ch = e then
            rsq[j].pair := (rsq[j].pair + 1) % (ROWS / 2);
          end;
        end;
      end;
    end;
  end;
end;
end;


-- A full queue of one packet that already sent a burst holds a packet
-- longer than the queue
cover "a packet longer than the queue"
  exists c: ch_t do
    cnt[c] = ROWS & cont[c]
    & forall r: row_t do !flag[c][r].last endforall
  endexists;

invariant "credits are conserved"
  credits + framer_n + (g_valid ? 1 : 0) = CREDITS;

liveness "every queue drains"
  !in_valid & !wr_valid & wq_n = 0 & !b_active & !g_valid
  & forall c: ch_t do alloc[c] = 0 endforall;
