const
  K:   2;   -- blocks a set, two are enough to half-write a bank
  NUM: 4;   -- set number modulus
  TOK: 3;   -- attempt tokens, model only

type
  bank_t:  0..1;
  blk_t:   0..K-1;
  cnt_t:   0..K;
  num_t:   0..NUM-1;
  tok_t:   0..TOK-1;

  ch_state_t: enum { CH_FREE, CH_WRITING, CH_FULL, CH_READING };
  q_state_t:  enum { Q_IDLE, Q_RUN, Q_ORPHAN, Q_ORPHAN_GO };

  job_t: record
    c:   bank_t;
    w:   bank_t;
    n:   num_t;
    tok: tok_t;
  end;

  set_t: record
    valid: boolean;
    num:   num_t;
    bank:  bank_t;
    tok:   tok_t;
  end;

  reader_t: record
    valid: boolean;   -- a set is applied
    hold:  boolean;   -- its bank is still held
    num:   num_t;
    bank:  bank_t;
    tok:   tok_t;
  end;

  wblk_t: record
    tok: tok_t;
    old: boolean;     -- computed from a pilot before the last relock
  end;

  chdata_t: record
    complete: boolean;
    old:      boolean;
  end;

var
  -- CORE SIDE
  ch:         array [bank_t] of ch_state_t;
  core_busy:  boolean;
  core_job:   job_t;
  core_stale: boolean;
  newest:     set_t;
  last_num:   num_t;
  det:        reader_t;
  pre:        reader_t;
  frozen:     set_t;

  -- CROSSING
  go_msg:   record valid: boolean; job: job_t; end;
  done_msg: record valid: boolean; n: num_t; tok: tok_t; end;

  -- QR SIDE
  qs:   q_state_t;
  qjob: job_t;
  qblk: cnt_t;

  -- GHOST STATE
  quiet:    boolean;   -- no further reset, relock or pilot
  tok_next: tok_t;
  wdata:    array [bank_t] of array [blk_t] of wblk_t;
  chdata:   array [bank_t] of chdata_t;

-- HELPERS

procedure clear_set(var s: set_t);
begin
  s.valid := false;
  undefine s.num;
  undefine s.bank;
  undefine s.tok;
end;

procedure clear_reader(var r: reader_t);
begin
  r.valid := false;
  r.hold := false;
  undefine r.num;
  undefine r.bank;
  undefine r.tok;
end;

procedure release_reader(var r: reader_t);
begin
  r.hold := false;
  undefine r.num;
  undefine r.bank;
  undefine r.tok;
end;

procedure clear_core_job();
begin
  core_busy := false;
  core_stale := false;
  undefine core_job;
end;

function set_intact(bank: bank_t; tok: tok_t): boolean;
begin
  for i: blk_t do
    if isundefined(wdata[bank][i].tok) then return false; end;
    if wdata[bank][i].tok != tok | wdata[bank][i].old then return false; end;
  end;
  return true;
end;

function acceptable(r: reader_t): boolean;
begin
  if !newest.valid then return false; end;
  if r.valid then
#ifdef BUG_SKIP_ORDER
    return newest.num != r.num;
#else
    return newest.num = (r.num + 1) % NUM;
#endif
  end;
  return true;
end;

-- A bank is free for the QR engine when no reader holds it, the precoder has not
-- frozen it and it does not hold the newest complete set.
function wbank_free(w: bank_t): boolean;
begin
  if det.hold & det.bank = w then return false; end;
  if pre.hold & pre.bank = w then return false; end;
#ifndef BUG_IGNORE_FROZEN
  if frozen.valid & frozen.bank = w then return false; end;
#endif
  if newest.valid & newest.bank = w then return false; end;
  return true;
end;

function wbank_held(w: bank_t): boolean;
begin
  return (det.hold & det.bank = w) | (pre.hold & pre.bank = w)
       | (frozen.valid & frozen.bank = w) | (newest.valid & newest.bank = w);
end;

-- Set numbers only grow between resets (checked at publication), so a reader that takes
-- the newest set, or the set that was newest at its freeze, never goes back.
procedure apply_set(var r: reader_t; s: set_t);
begin
  assert set_intact(s.bank, s.tok) "reader applies a mixed, partial or pre-relock set";
  if r.valid then
    assert s.num = (r.num + 1) % NUM "reader set number out of sequence";
  end;
  r.valid := true;
  r.hold := true;
  r.num := s.num;
  r.bank := s.bank;
  r.tok := s.tok;
end;

procedure flush_crossing();
begin
  go_msg.valid := false;
  undefine go_msg.job;
  done_msg.valid := false;
  undefine done_msg.n;
  undefine done_msg.tok;
end;

-- INPUTS STOP
-- Progress is asked of the states after this rule. Without it a reset, a relock or a
-- new pilot would meet every progress property by clearing the sets and banks.
rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;

-- ESTIMATOR

rule "estimator starts a pilot"
  !quiet
==>
var t: bank_t; found: boolean;
begin
  for c: bank_t do
    if ch[c] = CH_WRITING then ch[c] := CH_FREE; end;
  end;
  found := false;
  for c: bank_t do
    if !found & ch[c] = CH_FREE then t := c; found := true; end;
  end;
  for c: bank_t do
#ifdef BUG_PILOT_OVER_READING
    if !found & ch[c] != CH_FREE then t := c; found := true; end;
#else
    if !found & ch[c] = CH_FULL then t := c; found := true; end;
#endif
  end;
  assert found "no channel bank for a pilot";
  assert !(qs = Q_RUN & qjob.c = t) "channel bank written while the QR engine reads it";
  ch[t] := CH_WRITING;
  chdata[t].complete := false;
  chdata[t].old := false;
end;

rule "estimator completes the pilot"
  exists c: bank_t do ch[c] = CH_WRITING endexists
==>
begin
  for c: bank_t do
    if ch[c] = CH_FULL then ch[c] := CH_FREE; end;
  end;
  for c: bank_t do
    if ch[c] = CH_WRITING then
      ch[c] := CH_FULL;
      chdata[c].complete := true;
    end;
  end;
end;

rule "estimator drops the pilot"
  exists c: bank_t do ch[c] = CH_WRITING endexists
==>
begin
  for c: bank_t do
    if ch[c] = CH_WRITING then ch[c] := CH_FREE; end;
  end;
end;

-- CORE SIDE DECISIONS

ruleset c: bank_t; w: bank_t do
  rule "core starts a set"
    !core_busy & ch[c] = CH_FULL & wbank_free(w)
#ifdef BUG_GO_NEEDS_BOTH_FREE
    & wbank_free(1 - w)
#endif
    & (w = 0 | !wbank_free(0))
  ==>
  begin
    assert !go_msg.valid "go while a go is in flight";
    core_busy := true;
    core_stale := false;
    core_job.c := c;
    core_job.w := w;
    core_job.n := (last_num + 1) % NUM;
    core_job.tok := tok_next;
    tok_next := (tok_next + 1) % TOK;
    ch[c] := CH_READING;
    go_msg.valid := true;
    go_msg.job := core_job;
  end;
end;

rule "core takes done"
  done_msg.valid
==>
begin
  if !core_busy | done_msg.tok != core_job.tok | done_msg.n != core_job.n then
    error "done that the core does not expect";
  end;
  if !core_stale then
    assert core_job.n = (last_num + 1) % NUM "set published out of sequence";
    newest.valid := true;
    newest.num := core_job.n;
    newest.bank := core_job.w;
    newest.tok := core_job.tok;
    last_num := core_job.n;
  end;
  ch[core_job.c] := CH_FREE;
  clear_core_job();
  done_msg.valid := false;
  undefine done_msg.n;
  undefine done_msg.tok;
end;

-- READERS

rule "detector slot boundary"
  true
==>
begin
  if acceptable(det) then
    assert newest.num = last_num "detector takes a set that is not the newest";
    apply_set(det, newest);
  elsif !det.valid then
    release_reader(det);
  end;
end;

rule "precoder freeze"
  true
==>
begin
  if acceptable(pre) then
    frozen := newest;
  else
    clear_set(frozen);
  end;
end;

rule "precoder slot boundary"
  true
==>
begin
#ifdef BUG_PRE_IGNORES_FROZEN
  if false then
#else
  if frozen.valid then
#endif
    apply_set(pre, frozen);
    clear_set(frozen);
  elsif !pre.valid then
    release_reader(pre);
  end;
end;

-- QR SIDE

rule "QR side takes go"
  go_msg.valid
==>
begin
  switch qs
  case Q_IDLE:
    qs := Q_RUN;
    qblk := 0;
  case Q_ORPHAN:
    qs := Q_ORPHAN_GO;
  else
    error "go that the QR side does not expect";
  endswitch;
  qjob := go_msg.job;
  go_msg.valid := false;
  undefine go_msg.job;
end;

rule "QR engine writes a block"
  qs = Q_RUN & qblk < K
==>
begin
  assert !wbank_held(qjob.w) "weight bank written while a reader holds it";
  assert chdata[qjob.c].complete "QR engine reads an incomplete channel set";
  wdata[qjob.w][qblk].tok := qjob.tok;
  wdata[qjob.w][qblk].old := chdata[qjob.c].old;
  qblk := qblk + 1;
end;

rule "QR side reports done"
  qs = Q_RUN & qblk = K
==>
begin
  assert !done_msg.valid "done while a done is in flight";
  done_msg.valid := true;
  done_msg.n := qjob.n;
  done_msg.tok := qjob.tok;
  qs := Q_IDLE;
  undefine qjob;
  undefine qblk;
end;

rule "orphaned QR engine finishes"
  qs = Q_ORPHAN | qs = Q_ORPHAN_GO
==>
begin
  if qs = Q_ORPHAN_GO then
    qs := Q_RUN;
    qblk := 0;
  else
    qs := Q_IDLE;
    undefine qjob;
  end;
end;

-- RELOCK AND RESETS

rule "RF relock"
  !quiet
==>
begin
  for c: bank_t do
    if ch[c] = CH_FULL | ch[c] = CH_WRITING then ch[c] := CH_FREE; end;
    chdata[c].old := true;
    for i: blk_t do wdata[c][i].old := true; end;
  end;
#ifndef BUG_RELOCK_KEEPS_JOB
  if core_busy then core_stale := true; end;
#endif
  clear_set(newest);
  det.valid := false;
  pre.valid := false;
  clear_set(frozen);
end;

rule "core_clk reset"
  !quiet
==>
begin
  for c: bank_t do ch[c] := CH_FREE; end;
  clear_core_job();
  clear_set(newest);
  last_num := 0;
  clear_reader(det);
  clear_reader(pre);
  clear_set(frozen);
  flush_crossing();
  if qs = Q_RUN | qs = Q_ORPHAN_GO then qs := Q_ORPHAN; undefine qblk; end;
end;

rule "qr_clk reset"
  !quiet
==>
var other: bank_t;
begin
  qs := Q_IDLE;
  undefine qjob;
  undefine qblk;
  flush_crossing();
  if core_busy then
#ifdef BUG_QR_RESET_PUBLISHES
    if !core_stale then
      newest.valid := true;
      newest.num := core_job.n;
      newest.bank := core_job.w;
      newest.tok := core_job.tok;
      last_num := core_job.n;
    end;
    ch[core_job.c] := CH_FREE;
#else
    other := 1 - core_job.c;
    if core_stale | ch[other] = CH_FULL then
      ch[core_job.c] := CH_FREE;
    else
      ch[core_job.c] := CH_FULL;
    end;
#endif
    clear_core_job();
  end;
end;

-- START

startstate "all in reset"
begin
  quiet := false;
  for c: bank_t do
    ch[c] := CH_FREE;
    chdata[c].complete := false;
    chdata[c].old := false;
    for i: blk_t do undefine wdata[c][i]; end;
  end;
  clear_core_job();
  clear_set(newest);
  last_num := 0;
  clear_reader(det);
  clear_reader(pre);
  clear_set(frozen);
  flush_crossing();
  qs := Q_IDLE;
  undefine qjob;
  undefine qblk;
  tok_next := 0;
end;

-- PROPERTIES

invariant "one set in progress, on one channel bank"
  (core_busy -> ch[core_job.c] = CH_READING)
  & forall c: bank_t do ch[c] = CH_READING -> (core_busy & core_job.c = c) endforall;

invariant "one full and one written channel set at most"
  !(ch[0] = CH_FULL & ch[1] = CH_FULL) & !(ch[0] = CH_WRITING & ch[1] = CH_WRITING);

invariant "detector set intact"
  det.valid -> set_intact(det.bank, det.tok);

invariant "precoder set intact"
  pre.valid -> set_intact(pre.bank, pre.tok);

invariant "frozen set intact"
  frozen.valid -> set_intact(frozen.bank, frozen.tok);

invariant "newest set intact"
  newest.valid -> set_intact(newest.bank, newest.tok);

invariant "readers at most one set apart"
  (det.valid & pre.valid)
  -> (det.num = pre.num | det.num = (pre.num + 1) % NUM | pre.num = (det.num + 1) % NUM);

liveness "readers reach the newest set"
  quiet & (!newest.valid
           | (det.valid & det.num = newest.num & pre.valid & pre.num = newest.num));

liveness "channel sets are consumed"
  quiet & !core_busy & ch[0] != CH_FULL & ch[1] != CH_FULL;
