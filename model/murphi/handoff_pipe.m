#ifndef SET_BLOCKS
#define SET_BLOCKS 2
#endif
#ifndef CORE_INPUTS
#define CORE_INPUTS 5
#endif

const
  K: SET_BLOCKS;        -- blocks a set
  INPUTS: CORE_INPUTS;  -- core inputs that may fire in one cycle

type
  bank_t: 0..1;
  blk_t:  0..K-1;
  cnt_t:  0..K;

  ch_state_t: enum { CH_FREE, CH_WRITING, CH_FULL, CH_READING };
  q_state_t:  enum { Q_IDLE, Q_RUN, Q_SEND, Q_ORPHAN, Q_ORPHAN_GO };
  est_in_t:   enum { EST_NONE, EST_START, EST_DONE, EST_DROP };
  pre_in_t:   enum { PRE_NONE, PRE_FREEZE, PRE_SLOT };
  load_in_t:  enum { LOAD_NONE, LOAD_REQ, LOAD_END };
  eng_in_t:   enum { ENG_NONE, ENG_STEP };

  -- gen is model only: the write generation of the bank the set lives in
  set_t: record
    valid: boolean;
    num:   boolean;
    bank:  bank_t;
    gen:   boolean;
  end;

  reader_t: record
    valid: boolean;
    hold:  boolean;
    num:   boolean;
    bank:  bank_t;
    gen:   boolean;
  end;

  load_t: record
    busy: boolean;
    bank: bank_t;
  end;


var
  core_rst: boolean;
  qr_rst:   boolean;

  -- CORE_CLK FLOPS
  link_c_meta: boolean;   -- crossing reset, core end
  link_c:      boolean;
  qr_down_meta: boolean;
  qr_down:      boolean;
  go_toggle:   boolean;
  go_ack_meta: boolean;
  go_ack:      boolean;
  done_meta:   boolean;
  done_sync:   boolean;
  done_seen:   boolean;
  ch:          array [bank_t] of ch_state_t;
  busy:        boolean;
  stale:       boolean;
  job_c:       bank_t;
  job_w:       bank_t;
  job_n:       boolean;
  newest:      set_t;
  last_num:    boolean;
  det:         reader_t;
  pre:         reader_t;
  frozen:      set_t;
  det_load:    load_t;
  det_load_seen: load_t;  -- copy of the store load flag in the handoff

  -- QR_CLK FLOPS
  link_q_meta: boolean;   -- crossing reset, qr end
  link_q:      boolean;
  core_down_meta: boolean;
  core_down:      boolean;
  go_meta:     boolean;
  go_sync:     boolean;
  go_seen:     boolean;
  done_toggle: boolean;
  done_ack_meta: boolean;
  done_ack:    boolean;
  qs:          q_state_t;
  q_c:         bank_t;
  q_w:         bank_t;
  q_n:         boolean;
  q_gen:       boolean;   -- model only
  q_blk:       cnt_t;
  q_orphan:    boolean;   -- model only, the core was reset since this job started
  done_n:      boolean;
  done_gen:    boolean;   -- model only

  -- GHOST STATE
  quiet:   boolean;   -- no further reset, relock or pilot
  wgen:    array [bank_t] of boolean;
  wdata:   array [bank_t] of array [blk_t] of boolean;   -- write generation a block
  wold:    array [bank_t] of boolean;   -- some block computed before the last relock
  ch_ok:   array [bank_t] of boolean;   -- channel bank holds one whole pilot
  ch_old:  array [bank_t] of boolean;

-- HELPERS

function set_intact(bank: bank_t; gen: boolean): boolean;
begin
  if wold[bank] then return false; end;
  for i: blk_t do
    if isundefined(wdata[bank][i]) then return false; end;
    if wdata[bank][i] != gen then return false; end;
  end;
  return true;
end;

function wbank_held(w: bank_t): boolean;
begin
  return (det.hold & det.bank = w) | (pre.hold & pre.bank = w)
       | (frozen.valid & frozen.bank = w) | (newest.valid & newest.bank = w)
       | (det_load.busy & det_load.bank = w);
end;

procedure clear_set(var s: set_t);
begin
  s.valid := false;
  undefine s.num;
  undefine s.bank;
  undefine s.gen;
end;

procedure clear_reader(var r: reader_t);
begin
  r.valid := false;
  r.hold := false;
  undefine r.num;
  undefine r.bank;
  undefine r.gen;
end;

procedure clear_load(var l: load_t);
begin
  l.busy := false;
  undefine l.bank;
end;

procedure reset_core_flops();
begin
  qr_down_meta := true;
  qr_down := true;
  for c: bank_t do ch[c] := CH_FREE; end;
  busy := false;
  stale := false;
  undefine job_c;
  undefine job_w;
  undefine job_n;
  clear_set(newest);
  last_num := false;
  clear_reader(det);
  clear_reader(pre);
  clear_set(frozen);
  clear_load(det_load);
  clear_load(det_load_seen);
end;

procedure reset_qr_flops();
begin
  core_down_meta := true;
  core_down := true;
  qs := Q_IDLE;
  undefine q_c;
  undefine q_w;
  undefine q_n;
  undefine q_gen;
  undefine q_blk;
  q_orphan := false;
end;

-- Either reset holds both ends of both crossings, asynchronously.
procedure reset_crossing();
begin
  link_c_meta := true;
  link_c := true;
  go_toggle := false;
  go_ack_meta := false;
  go_ack := false;
  done_meta := false;
  done_sync := false;
  done_seen := false;
  link_q_meta := true;
  link_q := true;
  go_meta := false;
  go_sync := false;
  go_seen := false;
  done_toggle := false;
  done_ack_meta := false;
  done_ack := false;
  undefine done_n;
  undefine done_gen;
end;

function acceptable(r: reader_t; s: set_t): boolean;
begin
  if !s.valid then return false; end;
  if r.valid then
#ifdef BUG_SKIP_ORDER
    return s.num != r.num;
#else
    return s.num = !r.num;
#endif
  end;
  return true;
end;

procedure apply_set(var r: reader_t; s: set_t);
begin
  assert set_intact(s.bank, s.gen) "reader applies a mixed, partial or pre-relock set";
  if r.valid then
    assert s.num = !r.num "reader set number out of sequence";
  end;
  r.valid := true;
  r.hold := true;
  r.num := s.num;
  r.bank := s.bank;
  r.gen := s.gen;
end;

-- IDLE FIELDS
-- Every rule ends here. A field that no rule or invariant reads before it is written
-- again is undefined, so that states differing only in such a field are one state.
-- A wrong entry here shows up as a read of an undefined value, never as a lost error.
procedure forget_idle();
begin
  if done_toggle = done_seen then
    undefine done_n;
    undefine done_gen;
  end;

  if qs = Q_IDLE | qs = Q_ORPHAN then
    undefine q_c; undefine q_w; undefine q_n; undefine q_gen;
    q_orphan := false;
  end;
  if q_orphan then undefine q_n; end;
#ifdef BUG_FORGET_LIVE
  if qs = Q_RUN then undefine q_c; end;
#endif

  if !det.valid then undefine det.num; undefine det.gen; end;
  if !pre.valid then undefine pre.num; undefine pre.gen; end;

  for c: bank_t do
    if ch[c] = CH_FREE
       & !(((qs = Q_RUN & q_blk < K) | qs = Q_ORPHAN_GO) & q_c = c) then
      undefine ch_ok[c];
      undefine ch_old[c];
    end;
  end;

  -- Set numbers are only copied, negated and compared, so a state and its image with
  -- every number inverted behave alike. Keep the image with last_num false.
  if last_num then
    last_num := false;
    if !isundefined(job_n) then job_n := !job_n; end;
    if !isundefined(q_n) then q_n := !q_n; end;
    if !isundefined(done_n) then done_n := !done_n; end;
    if newest.valid then newest.num := !newest.num; end;
    if frozen.valid then frozen.num := !frozen.num; end;
    if det.valid then det.num := !det.num; end;
    if pre.valid then pre.num := !pre.num; end;
  end;

  -- The same holds for the write generations of each weight bank. Keep the image with
  -- wgen false. A generation in flight goes with q_w on the QR side and with job_w once
  -- done is sent. The two guard invariants check that these name the same bank.
  for b: bank_t do
    if wgen[b] then
      wgen[b] := false;
      for i: blk_t do
        if !isundefined(wdata[b][i]) then wdata[b][i] := !wdata[b][i]; end;
      end;
      if newest.valid & newest.bank = b then newest.gen := !newest.gen; end;
      if frozen.valid & frozen.bank = b then frozen.gen := !frozen.gen; end;
      if det.valid & det.bank = b then det.gen := !det.gen; end;
      if pre.valid & pre.bank = b then pre.gen := !pre.gen; end;
      if !isundefined(q_gen) then
        if q_w = b then q_gen := !q_gen; end;
      end;
      if !isundefined(done_gen) then
        if job_w = b then done_gen := !done_gen; end;
      end;
    end;
  end;
end;

-- INPUTS STOP
#ifdef PIPE_LIVENESS
-- Progress is asked of the states after this rule. Without it a reset, a relock or a
-- new pilot would meet every progress property by clearing the sets and banks.
rule "inputs stop"
  !quiet
==>
begin
  quiet := true;
end;
#endif

-- RESETS

rule "core_clk reset asserts"
  !core_rst & !quiet
==>
begin
  core_rst := true;
  if qs != Q_IDLE then q_orphan := true; end;
  reset_core_flops();
  reset_crossing();
  forget_idle();
end;

rule "core_clk reset releases"
  core_rst
==>
begin
  core_rst := false;
end;

rule "qr_clk reset asserts"
  !qr_rst & !quiet
==>
begin
  qr_rst := true;
  reset_qr_flops();
  reset_crossing();
  forget_idle();
end;

rule "qr_clk reset releases"
  qr_rst
==>
begin
  qr_rst := false;
end;

-- CORE_CLK EDGE
-- One edge computes every core flop from the values before the edge, in the order of
-- the RTL: go, link and done, estimator, relock, readers. The go decision reads only the
-- flops before the edge, and later steps see the results of earlier ones in the same cycle.

ruleset est_in: est_in_t; det_slot: boolean; pre_in: pre_in_t; relock: boolean;
        load_in: load_in_t do
rule "core_clk edge"
  !core_rst
  & !(quiet & (est_in != EST_NONE | relock))
  & (est_in != EST_NONE ? 1 : 0) + (det_slot ? 1 : 0) + (pre_in != PRE_NONE ? 1 : 0)
    + (relock ? 1 : 0) + (load_in != LOAD_NONE ? 1 : 0) <= INPUTS
  & !(load_in = LOAD_REQ & (det_load.busy | !det.valid))
  & !(load_in = LOAD_END & !det_load.busy)
==>
var
  n_link_c_meta, n_link_c, n_qr_down_meta, n_qr_down: boolean;
  n_go_toggle, n_go_ack_meta, n_go_ack: boolean;
  n_done_meta, n_done_sync, n_done_seen: boolean;
  done_pulse, go_busy: boolean;
  t, other: bank_t;
  found, wfound, was_busy: boolean;
  w: bank_t;
  ch_before: array [bank_t] of ch_state_t;
  load_before: load_t;
begin
  ch_before := ch;
  was_busy := busy;
  load_before := det_load;

  -- crossing flops
#ifdef BUG_EARLY_DONE
  done_pulse := done_meta != done_sync;
#else
  done_pulse := done_sync != done_seen;
#endif
  go_busy := link_c | go_toggle != go_ack;
  n_link_c_meta := false;
  n_link_c := link_c_meta;
  n_qr_down_meta := link_c;
  n_qr_down := qr_down_meta;
  n_go_ack_meta := go_seen;
  n_go_ack := go_ack_meta;
  n_done_meta := done_toggle;
  n_done_sync := done_meta;
  n_done_seen := done_sync;
  n_go_toggle := go_toggle;
  if qr_rst then
    n_link_c_meta := true;
    n_link_c := true;
  end;
  if link_c then
    n_go_ack_meta := false; n_go_ack := false;
    n_done_meta := false; n_done_sync := false; n_done_seen := false;
    n_go_toggle := false;
  end;

  -- go, on the flops before the edge, with the copy of the load flag in the handoff
  if !busy & !qr_down & !go_busy & (ch[0] = CH_FULL | ch[1] = CH_FULL) then
    wfound := false;
    for b: bank_t do
      if !wfound & !((det.hold & det.bank = b) | (pre.hold & pre.bank = b)
                     | (frozen.valid & frozen.bank = b) | (newest.valid & newest.bank = b)
#ifndef BUG_IGNORE_LOAD
                     | (det_load_seen.busy & det_load_seen.bank = b)
#endif
#ifdef BUG_GO_NEEDS_BOTH_FREE
                     | wbank_held(1 - b)
#endif
                     ) then
        w := b; wfound := true;
      end;
    end;
    if wfound then
      if ch[0] = CH_FULL then job_c := 0; else job_c := 1; end;
      job_w := w;
      job_n := !last_num;
      busy := true;
      stale := false;
      ch[job_c] := CH_READING;
      n_go_toggle := !go_toggle;
    end;
  end;

  -- link down or done, of a job started before this edge
  if qr_down then
    if was_busy then
      other := 1 - job_c;
#ifdef BUG_ABORT_KEEPS_STALE
      if ch[other] = CH_FULL then
#else
      if stale | ch[other] = CH_FULL then
#endif
        ch[job_c] := CH_FREE;
      else
        ch[job_c] := CH_FULL;
      end;
      busy := false;
      stale := false;
      undefine job_c; undefine job_w; undefine job_n;
    end;
  elsif done_pulse then
    if !was_busy then error "done that the core does not expect"; end;
    assert done_n = job_n "done for another set";
    if !stale then
      assert job_n = !last_num "set published out of sequence";
      newest.valid := true;
      newest.num := job_n;
      newest.bank := job_w;
      newest.gen := done_gen;
      last_num := job_n;
    end;
    ch[job_c] := CH_FREE;
    busy := false;
    stale := false;
    undefine job_c; undefine job_w; undefine job_n;
  end;

  -- estimator; est_bank is decoded from the flops before this edge
  found := false;
  for c: bank_t do
    if !found & ch_before[c] = CH_FREE then t := c; found := true; end;
  end;
  for c: bank_t do
    if !found & ch_before[c] = CH_WRITING then t := c; found := true; end;
  end;
#ifndef BUG_PILOT_OVER_READING
  for c: bank_t do
    if !found & ch_before[c] = CH_FULL then t := c; found := true; end;
  end;
#else
  for c: bank_t do
    if !found then t := c; found := true; end;
  end;
#endif
  switch est_in
  case EST_START:
    for c: bank_t do
      if ch[c] = CH_WRITING then ch[c] := CH_FREE; end;
    end;
    assert found "no channel bank for a pilot";
    assert !((qs = Q_RUN | qs = Q_SEND) & q_c = t & !q_orphan) "channel bank written while the QR engine reads it";
    ch[t] := CH_WRITING;
    ch_ok[t] := false;
    ch_old[t] := false;
  case EST_DONE:
    for c: bank_t do
      if ch[c] = CH_WRITING then
        for d: bank_t do
          if ch[d] = CH_FULL then ch[d] := CH_FREE; end;
        end;
        ch[c] := CH_FULL;
        ch_ok[c] := true;
      end;
    end;
  case EST_DROP:
    for c: bank_t do
      if ch[c] = CH_WRITING then ch[c] := CH_FREE; end;
    end;
  endswitch;

  -- relock
  if relock then
    for c: bank_t do
      if ch[c] = CH_FULL | ch[c] = CH_WRITING then ch[c] := CH_FREE; end;
      ch_old[c] := true;
      wold[c] := true;
    end;
#ifndef BUG_RELOCK_KEEPS_JOB
    if busy then stale := true; end;
#endif
    clear_set(newest);
    det.valid := false;
    pre.valid := false;
    clear_set(frozen);
  end;

  -- readers
  if det_slot then
    if acceptable(det, newest) then
      apply_set(det, newest);
    elsif !det.valid then
      det.hold := false;
      undefine det.num; undefine det.bank; undefine det.gen;
    end;
  end;
  switch pre_in
  case PRE_FREEZE:
    if acceptable(pre, newest) then frozen := newest; else clear_set(frozen); end;
  case PRE_SLOT:
#ifdef BUG_PRE_IGNORES_FROZEN
    if false then
#else
    if frozen.valid then
#endif
      apply_set(pre, frozen);
      clear_set(frozen);
    elsif !pre.valid then
      pre.hold := false;
      undefine pre.num; undefine pre.bank; undefine pre.gen;
    end;
  endswitch;

  -- detector block load, on the bank active in this cycle
  switch load_in
  case LOAD_REQ:
    if det.valid then
      det_load.busy := true;
      det_load.bank := det.bank;
    end;
  case LOAD_END:
    clear_load(det_load);
  endswitch;

  if load_before.busy then
    det_load_seen := load_before;
  else
    clear_load(det_load_seen);
  end;

  link_c_meta := n_link_c_meta;
  link_c := n_link_c;
  qr_down_meta := n_qr_down_meta;
  qr_down := n_qr_down;
  go_toggle := n_go_toggle;
  go_ack_meta := n_go_ack_meta;
  go_ack := n_go_ack;
  done_meta := n_done_meta;
  done_sync := n_done_sync;
  done_seen := n_done_seen;
  forget_idle();
end;
end;

-- QR_CLK EDGE

ruleset eng_in: eng_in_t do
rule "qr_clk edge"
  !qr_rst
==>
var
  n_link_q_meta, n_link_q, n_core_down_meta, n_core_down: boolean;
  n_go_meta, n_go_sync, n_go_seen: boolean;
  n_done_toggle, n_done_ack_meta, n_done_ack: boolean;
  go_pulse, done_busy: boolean;
begin
  go_pulse := go_sync != go_seen;
  done_busy := link_q | done_toggle != done_ack;
  n_link_q_meta := false;
  n_link_q := link_q_meta;
  n_core_down_meta := link_q;
  n_core_down := core_down_meta;
  n_go_meta := go_toggle;
  n_go_sync := go_meta;
  n_go_seen := go_sync;
  n_done_ack_meta := done_seen;
  n_done_ack := done_ack_meta;
  n_done_toggle := done_toggle;
  if core_rst then
    n_link_q_meta := true;
    n_link_q := true;
  end;
  if link_q then
    n_go_meta := false; n_go_sync := false; n_go_seen := false;
    n_done_ack_meta := false; n_done_ack := false;
    n_done_toggle := false;
  end;

  -- link down first, so that a go in the same cycle belongs to the new link
  if core_down then
    switch qs
    case Q_RUN, Q_ORPHAN_GO:
      qs := Q_ORPHAN;
      undefine q_blk;
    case Q_SEND:
      qs := Q_IDLE;
      undefine q_c; undefine q_w; undefine q_n; undefine q_gen; undefine q_blk;
    endswitch;
  end;

  if go_pulse then
    switch qs
    case Q_IDLE:
      qs := Q_RUN;
      q_blk := 0;
    case Q_ORPHAN:
      qs := Q_ORPHAN_GO;
    else
      error "go that the QR side does not expect";
    endswitch;
    q_c := job_c;
#ifdef BUG_QR_OTHER_BANK
    q_w := 1 - job_w;
#else
    q_w := job_w;
#endif
    q_n := job_n;
    undefine q_gen;
    q_orphan := false;
  end;

  -- engine
  if eng_in = ENG_STEP then
    switch qs
    case Q_RUN:
      if q_blk < K then
        assert !wbank_held(q_w) "weight bank written while a reader holds it";
        assert q_orphan | ch_ok[q_c] "QR engine reads a channel bank that is not one whole pilot";
        if q_blk = 0 then
          wgen[q_w] := !wgen[q_w];
          q_gen := wgen[q_w];
          wold[q_w] := false;
        end;
        wdata[q_w][q_blk] := q_gen;
        if ch_old[q_c] then wold[q_w] := true; end;
        q_blk := q_blk + 1;
      else
        qs := Q_SEND;
      end;
    case Q_ORPHAN:
      qs := Q_IDLE;
      undefine q_c; undefine q_w; undefine q_n; undefine q_gen; undefine q_blk;
    case Q_ORPHAN_GO:
      qs := Q_RUN;
      q_blk := 0;
    endswitch;
  end;

  if qs = Q_SEND & !done_busy & !core_down then
    n_done_toggle := !done_toggle;
    done_n := q_n;
    done_gen := q_gen;
    qs := Q_IDLE;
    undefine q_c; undefine q_w; undefine q_n; undefine q_gen; undefine q_blk;
  end;

  link_q_meta := n_link_q_meta;
  link_q := n_link_q;
  core_down_meta := n_core_down_meta;
  core_down := n_core_down;
  go_meta := n_go_meta;
  go_sync := n_go_sync;
  go_seen := n_go_seen;
  done_toggle := n_done_toggle;
  done_ack_meta := n_done_ack_meta;
  done_ack := n_done_ack;
  forget_idle();
end;
end;

-- START

startstate "both domains in reset"
begin
  quiet := false;
  core_rst := true;
  qr_rst := true;
  reset_core_flops();
  reset_qr_flops();
  reset_crossing();
  for c: bank_t do
    wgen[c] := false;
    ch_ok[c] := false;
    ch_old[c] := false;
    wold[c] := false;
    for i: blk_t do undefine wdata[c][i]; end;
  end;
  forget_idle();
end;

-- PROPERTIES

invariant "one set in progress, on one channel bank"
  (busy -> ch[job_c] = CH_READING)
  & forall c: bank_t do ch[c] = CH_READING -> (busy & job_c = c) endforall;

-- Guards of the generation symmetry in forget_idle
invariant "done in flight belongs to the core's job"
  !isundefined(done_gen) -> busy;

invariant "QR job is the core's job"
  ((qs = Q_RUN | qs = Q_SEND) & !q_orphan) -> (busy & job_w = q_w);

invariant "detector set intact"
  det.valid -> set_intact(det.bank, det.gen);

invariant "precoder set intact"
  pre.valid -> set_intact(pre.bank, pre.gen);

invariant "frozen set intact"
  frozen.valid -> set_intact(frozen.bank, frozen.gen);

invariant "newest set intact"
  newest.valid -> set_intact(newest.bank, newest.gen);

-- Progress holds once the inputs stop. The proof is slower than the exploration, so
-- only the one-block form runs it (-DPIPE_LIVENESS).
#ifdef PIPE_LIVENESS
liveness "readers reach the newest set"
  quiet & (!newest.valid
           | (det.valid & det.num = newest.num & pre.valid & pre.num = newest.num));

liveness "channel sets are consumed"
  quiet & !busy & ch[0] != CH_FULL & ch[1] != CH_FULL;
#endif
