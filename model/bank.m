-- Cycle model of one store bank, its request queues and the slice's steering to it.

-- SIZE
const
  ROWS: 2;                -- words of the bank
  VMIN: -1;               -- stored values saturate to VMIN .. VMAX
  VMAX: 1;
  CMB_Q: 3;               -- bank request queue depths
  RD_Q: 2;
  TR_Q: 2;
  WR_Q: 2;
  CMB_N: 3;               -- requests the environment issues
  RD_N: 2;
  TR_N: 1;
  WR_N: 1;
  CLEAR_N: 1;

  -- Hazard rules of the descriptor unit, each kept by the environment when true
  READ_AFTER_REPORT: true;     -- read a word only when its combines and writes are reported
  COMBINE_AFTER_CLEAR: true;   -- combine into a row only when its clear is reported

  -- Bypasses of the combine pipeline
  FORWARD_NEAR: true;     -- adder output register into the next add
  FORWARD_FAR: true;      -- write-back register into the add two behind

type
  row_t: 0..ROWS-1;
  value_t: VMIN..VMAX;
  addend_t: -1..1;
  wide_t: VMIN-1..VMAX+1;
  kind_t: enum { IDLE, COMBINE, READ_RD, READ_TR };

  cmb_entry_t: record
    row: row_t;
    addend: addend_t;
    expect: value_t;      -- reference sum after this combine
  end;

  read_entry_t: record
    row: row_t;
    expect: value_t;      -- reference value when issued
  end;

  wr_entry_t: record
    row: row_t;
    data: value_t;
  end;

  -- read grant stage, while the macro reads
  stage1_t: record
    kind: kind_t;
    row: row_t;
    addend: addend_t;
    expect: value_t;
    data: value_t;        -- macro output in the next cycle
  end;

  -- capture stage, macro output registered beside the macro
  stage2_t: record
    kind: kind_t;
    row: row_t;
    addend: addend_t;
    expect: value_t;
    near: boolean;        -- word equals the one now adding
    far: boolean;         -- word equals the one now writing back
  end;

  -- adder output register, written back in the next cycle
  stage3_t: record
    valid: boolean;
    row: row_t;
    sum: value_t;
    expect: value_t;
  end;

var
  -- BANK
  mem: array [row_t] of value_t;
  cmb_queue: array [0..CMB_Q-1] of cmb_entry_t;
  cmb_count: 0..CMB_Q;
  rd_queue: array [0..RD_Q-1] of read_entry_t;
  rd_count: 0..RD_Q;
  tr_queue: array [0..TR_Q-1] of read_entry_t;
  tr_count: 0..TR_Q;
  wr_queue: array [0..WR_Q-1] of wr_entry_t;
  wr_count: 0..WR_Q;
  stage1: stage1_t;
  capture: value_t;
  stage2: stage2_t;
  stage3: stage3_t;
  writeback: value_t;     -- sum written in the last cycle
  clear_busy: boolean;
  clear_row: row_t;
  clear_last: row_t;
  pop_cmb: boolean;       -- registered queue pops, returned to the slice
  pop_rd: boolean;
  pop_tr: boolean;
  pop_wr: boolean;
  rd_want1: boolean;      -- registered read-permit requests
  rd_want2: boolean;
  tr_want1: boolean;
  tr_want2: boolean;
  rd_permit: boolean;     -- permits for this cycle, from the slice
  tr_permit: boolean;

  -- SLICE
  phase: 0..3;
  cmb_credit: 0..CMB_Q;
  rd_credit: 0..RD_Q;
  tr_credit: 0..TR_Q;
  wr_credit: 0..WR_Q;
  cmb_steer: cmb_entry_t; cmb_steer_valid: boolean;
  rd_steer: read_entry_t; rd_steer_valid: boolean;
  tr_steer: read_entry_t; tr_steer_valid: boolean;
  wr_steer: wr_entry_t; wr_steer_valid: boolean;
  cmb_next: cmb_entry_t; cmb_next_valid: boolean;
  rd_next: read_entry_t; rd_next_valid: boolean;
  tr_next: read_entry_t; tr_next_valid: boolean;
  wr_next: wr_entry_t; wr_next_valid: boolean;
  rd_permit_next: boolean;
  tr_permit_next: boolean;

  -- ENVIRONMENT
  reference: array [row_t] of value_t;
  cmb_left: 0..CMB_N;
  rd_left: 0..RD_N;
  tr_left: 0..TR_N;
  wr_left: 0..WR_N;
  clear_left: 0..CLEAR_N;
  cmb_open: array [row_t] of 0..CMB_N;    -- issued, not yet reported
  rd_open: array [row_t] of 0..RD_N;
  tr_open: array [row_t] of 0..TR_N;
  wr_open: array [row_t] of 0..WR_N;
  clear_open: boolean;
  clear_first: row_t;
  clear_end: row_t;

-- HELPERS
function saturate(x: wide_t): value_t;
begin
  if x < VMIN then return VMIN; end;
  if x > VMAX then return VMAX; end;
  return x;
end;

function cleared(r: row_t): boolean;
begin
  return clear_open & clear_first <= r & r <= clear_end;
end;

function row_quiet(r: row_t): boolean;
begin
  return cmb_open[r] = 0 & rd_open[r] = 0 & tr_open[r] = 0 & wr_open[r] = 0 & !cleared(r);
end;

function drained(): boolean;
begin
  return cmb_left = 0 & rd_left = 0 & tr_left = 0 & wr_left = 0 & clear_left = 0
    & (forall r: row_t do row_quiet(r) end)
    & cmb_count = 0 & rd_count = 0 & tr_count = 0 & wr_count = 0
    & !cmb_steer_valid & !rd_steer_valid & !tr_steer_valid & !wr_steer_valid
    & !clear_busy & stage1.kind = IDLE & stage2.kind = IDLE & !stage3.valid;
end;

procedure clear_stage1();
begin
  undefine stage1;
  stage1.kind := IDLE;
end;

procedure clear_stage2();
begin
  undefine stage2;
  stage2.kind := IDLE;
end;

procedure clear_stage3();
begin
  undefine stage3;
  stage3.valid := false;
end;

-- REQUESTS
-- Phase 0 chooses the slice's combine and read hand-offs of this cycle, phase 1 the write
-- hand-off and a clear, phase 2 the read permits of the next cycle; phase 3 is the clock edge.

rule "no combine or read hand-off"
  phase = 0
==>
  phase := 1;
end;

ruleset r: row_t; a: addend_t do
  rule "hand off combine"
    phase = 0 & a != 0 & cmb_left > 0 & cmb_credit > 0
    & wr_open[r] = 0 & rd_open[r] = 0 & tr_open[r] = 0
    & (!COMBINE_AFTER_CLEAR | !cleared(r))
  ==>
    cmb_next.row := r;
    cmb_next.addend := a;
    cmb_next.expect := saturate(reference[r] + a);
    cmb_next_valid := true;
    reference[r] := cmb_next.expect;
    cmb_left := cmb_left - 1;
    cmb_credit := cmb_credit - 1;
    cmb_open[r] := cmb_open[r] + 1;
    phase := 1;
  end;
end;

ruleset r: row_t; k: 1..2 do
  rule "hand off read"
    phase = 0
    & (k != 1 | (rd_left > 0 & rd_credit > 0))
    & (k != 2 | (tr_left > 0 & tr_credit > 0))
    & (!READ_AFTER_REPORT | (cmb_open[r] = 0 & wr_open[r] = 0 & !cleared(r)))
  ==>
    if k = 1 then
      rd_next.row := r;
      rd_next.expect := reference[r];
      rd_next_valid := true;
      rd_left := rd_left - 1;
      rd_credit := rd_credit - 1;
      rd_open[r] := rd_open[r] + 1;
    else
      tr_next.row := r;
      tr_next.expect := reference[r];
      tr_next_valid := true;
      tr_left := tr_left - 1;
      tr_credit := tr_credit - 1;
      tr_open[r] := tr_open[r] + 1;
    end;
    phase := 1;
  end;
end;

-- A combine and a read in the same cycle
ruleset r: row_t; a: addend_t; s: row_t; k: 1..2 do
  rule "hand off combine and read"
    phase = 0 & a != 0 & cmb_left > 0 & cmb_credit > 0 & r != s
    & wr_open[r] = 0 & rd_open[r] = 0 & tr_open[r] = 0
    & (!COMBINE_AFTER_CLEAR | !cleared(r))
    & (k != 1 | (rd_left > 0 & rd_credit > 0))
    & (k != 2 | (tr_left > 0 & tr_credit > 0))
    & (!READ_AFTER_REPORT | (cmb_open[s] = 0 & wr_open[s] = 0 & !cleared(s)))
  ==>
    cmb_next.row := r;
    cmb_next.addend := a;
    cmb_next.expect := saturate(reference[r] + a);
    cmb_next_valid := true;
    reference[r] := cmb_next.expect;
    cmb_left := cmb_left - 1;
    cmb_credit := cmb_credit - 1;
    cmb_open[r] := cmb_open[r] + 1;
    if k = 1 then
      rd_next.row := s;
      rd_next.expect := reference[s];
      rd_next_valid := true;
      rd_left := rd_left - 1;
      rd_credit := rd_credit - 1;
      rd_open[s] := rd_open[s] + 1;
    else
      tr_next.row := s;
      tr_next.expect := reference[s];
      tr_next_valid := true;
      tr_left := tr_left - 1;
      tr_credit := tr_credit - 1;
      tr_open[s] := tr_open[s] + 1;
    end;
    phase := 1;
  end;
end;

rule "no write hand-off"
  phase = 1
==>
  phase := 2;
end;

ruleset r: row_t; d: value_t do
  rule "hand off write"
    phase = 1 & d != 0 & wr_left > 0 & wr_credit > 0
    & cmb_open[r] = 0 & rd_open[r] = 0 & tr_open[r] = 0 & !cleared(r)
  ==>
    wr_next.row := r;
    wr_next.data := d;
    wr_next_valid := true;
    reference[r] := d;
    wr_left := wr_left - 1;
    wr_credit := wr_credit - 1;
    wr_open[r] := wr_open[r] + 1;
    phase := 2;
  end;
end;

-- The clear engine starts at the next edge; the descriptor unit keeps one clear open at a time.
ruleset f: row_t; e: row_t do
  rule "start clear"
    phase = 1 & f <= e & clear_left > 0 & !clear_open
    & (forall r: row_t do (r < f | e < r) | row_quiet(r) end)
  ==>
    clear_open := true;
    clear_first := f;
    clear_end := e;
    for r: row_t do
      if f <= r & r <= e then
        reference[r] := 0;
      end;
    end;
    clear_left := clear_left - 1;
    phase := 2;
  end;
end;

-- The slice's round-robin arbiter gives a permit only to an eligible bank, and may give it to
-- another bank instead.
ruleset pr: boolean; pt: boolean do
  rule "read permits"
    phase = 2
    & (!pr | (rd_permit ? rd_want2 : rd_want1))
    & (!pt | (tr_permit ? tr_want2 : tr_want1))
  ==>
    rd_permit_next := pr;
    tr_permit_next := pt;
    phase := 3;
  end;
end;

-- CLOCK EDGE
rule "clock"
  phase = 3
==>
var
  wb: boolean;
  grant_tr: boolean;
  grant_rd: boolean;
  grant_cmb: boolean;
  grant_wr: boolean;
  grant_clear: boolean;
  free: boolean;
  writeback_soon: boolean;
  operand: value_t;
  s1: stage1_t;
  s2: stage2_t;
  s3: stage3_t;
begin
  -- arbiter
  wb := stage3.valid;
  assert !tr_permit | (tr_count > 0 & !wb) "read permit without a request or during a write-back";
  assert !rd_permit | (rd_count > 0 & !wb) "read permit without a request or during a write-back";
  grant_tr := tr_permit;
  grant_rd := rd_permit & !tr_permit;
  free := !wb & !tr_permit & !rd_permit;
  grant_cmb := free & cmb_count > 0;
  grant_wr := free & cmb_count = 0 & wr_count > 0;
  grant_clear := free & cmb_count = 0 & wr_count = 0 & clear_busy;

  -- A combine granted in the last cycle writes back two cycles from now, so no permit is
  -- requested for that cycle.
  writeback_soon := stage1.kind = COMBINE;

  -- read grant stage
  undefine s1;
  s1.kind := IDLE;
  if grant_tr then
    s1.kind := READ_TR;
    s1.row := tr_queue[0].row;
    s1.expect := tr_queue[0].expect;
    s1.data := mem[tr_queue[0].row];
  elsif grant_rd then
    s1.kind := READ_RD;
    s1.row := rd_queue[0].row;
    s1.expect := rd_queue[0].expect;
    s1.data := mem[rd_queue[0].row];
  elsif grant_cmb then
    s1.kind := COMBINE;
    s1.row := cmb_queue[0].row;
    s1.addend := cmb_queue[0].addend;
    s1.expect := cmb_queue[0].expect;
    s1.data := mem[cmb_queue[0].row];
  end;

  -- capture stage and forwarding flags
  undefine s2;
  s2.kind := stage1.kind;
  if stage1.kind != IDLE then
    s2.row := stage1.row;
    s2.expect := stage1.expect;
  end;
  if stage1.kind = COMBINE then
    s2.addend := stage1.addend;
    s2.near := FORWARD_NEAR & stage2.kind = COMBINE & stage2.row = stage1.row;
    s2.far := FORWARD_FAR & stage3.valid & stage3.row = stage1.row;
  end;

  -- adder
  undefine s3;
  s3.valid := false;
  if stage2.kind = COMBINE then
    if stage2.near then
      operand := stage3.sum;
    elsif stage2.far then
      operand := writeback;
    else
      operand := capture;
    end;
    s3.valid := true;
    s3.row := stage2.row;
    s3.sum := saturate(operand + stage2.addend);
    s3.expect := stage2.expect;
  end;

  -- read responses
  if stage2.kind = READ_RD | stage2.kind = READ_TR then
    assert capture = stage2.expect "read returned a value other than that of every earlier write";
    if stage2.kind = READ_RD then
      rd_open[stage2.row] := rd_open[stage2.row] - 1;
    else
      tr_open[stage2.row] := tr_open[stage2.row] - 1;
    end;
  end;

  -- macro write
  if wb then
    assert stage3.sum = stage3.expect "combine sum differs from the reference in request order";
    mem[stage3.row] := stage3.sum;
    cmb_open[stage3.row] := cmb_open[stage3.row] - 1;
  elsif grant_wr then
    mem[wr_queue[0].row] := wr_queue[0].data;
    wr_open[wr_queue[0].row] := wr_open[wr_queue[0].row] - 1;
  elsif grant_clear then
    mem[clear_row] := 0;
    if clear_row = clear_last then
      clear_busy := false;
      undefine clear_row;
      undefine clear_last;
      clear_open := false;
      undefine clear_first;
      undefine clear_end;
    else
      clear_row := clear_row + 1;
    end;
  end;

  -- capture register and write-back register
  if stage1.kind != IDLE then
    capture := stage1.data;
  else
    undefine capture;
  end;
  if wb then
    writeback := stage3.sum;
  else
    undefine writeback;
  end;
  stage1 := s1;
  stage2 := s2;
  stage3 := s3;

  -- queue pops
  if grant_cmb then
    for i: 0..CMB_Q-2 do cmb_queue[i] := cmb_queue[i+1]; end;
    undefine cmb_queue[CMB_Q-1];
    cmb_count := cmb_count - 1;
  end;
  if grant_rd then
    for i: 0..RD_Q-2 do rd_queue[i] := rd_queue[i+1]; end;
    undefine rd_queue[RD_Q-1];
    rd_count := rd_count - 1;
  end;
  if grant_tr then
    for i: 0..TR_Q-2 do tr_queue[i] := tr_queue[i+1]; end;
    undefine tr_queue[TR_Q-1];
    tr_count := tr_count - 1;
  end;
  if grant_wr then
    for i: 0..WR_Q-2 do wr_queue[i] := wr_queue[i+1]; end;
    undefine wr_queue[WR_Q-1];
    wr_count := wr_count - 1;
  end;

  -- queue pushes from the steering registers
  if cmb_steer_valid then
    assert cmb_count < CMB_Q "combine queue overflow";
    cmb_queue[cmb_count] := cmb_steer;
    cmb_count := cmb_count + 1;
  end;
  if rd_steer_valid then
    assert rd_count < RD_Q "read queue overflow";
    rd_queue[rd_count] := rd_steer;
    rd_count := rd_count + 1;
  end;
  if tr_steer_valid then
    assert tr_count < TR_Q "read queue overflow";
    tr_queue[tr_count] := tr_steer;
    tr_count := tr_count + 1;
  end;
  if wr_steer_valid then
    assert wr_count < WR_Q "write queue overflow";
    wr_queue[wr_count] := wr_steer;
    wr_count := wr_count + 1;
  end;

  -- slice credits for the bank queues, returned one cycle after the pop
  if pop_cmb then cmb_credit := cmb_credit + 1; end;
  if pop_rd then rd_credit := rd_credit + 1; end;
  if pop_tr then tr_credit := tr_credit + 1; end;
  if pop_wr then wr_credit := wr_credit + 1; end;
  pop_cmb := grant_cmb;
  pop_rd := grant_rd;
  pop_tr := grant_tr;
  pop_wr := grant_wr;

  -- permit requests
  rd_want1 := rd_count >= 1 & !writeback_soon;
  rd_want2 := rd_count >= 2 & !writeback_soon;
  tr_want1 := tr_count >= 1 & !writeback_soon;
  tr_want2 := tr_count >= 2 & !writeback_soon;
  rd_permit := rd_permit_next;
  tr_permit := tr_permit_next;
  undefine rd_permit_next;
  undefine tr_permit_next;

  -- clear engine start
  if clear_open & !clear_busy then
    clear_busy := true;
    clear_row := clear_first;
    clear_last := clear_end;
  end;

  -- steering registers
  cmb_steer_valid := cmb_next_valid;
  cmb_steer := cmb_next;
  rd_steer_valid := rd_next_valid;
  rd_steer := rd_next;
  tr_steer_valid := tr_next_valid;
  tr_steer := tr_next;
  wr_steer_valid := wr_next_valid;
  wr_steer := wr_next;
  cmb_next_valid := false;
  undefine cmb_next;
  rd_next_valid := false;
  undefine rd_next;
  tr_next_valid := false;
  undefine tr_next;
  wr_next_valid := false;
  undefine wr_next;
  phase := 0;
end;

-- RESET
startstate "reset"
begin
  for r: row_t do
    mem[r] := 0;
    reference[r] := 0;
    cmb_open[r] := 0;
    rd_open[r] := 0;
    tr_open[r] := 0;
    wr_open[r] := 0;
  end;
  undefine cmb_queue;
  undefine rd_queue;
  undefine tr_queue;
  undefine wr_queue;
  cmb_count := 0;
  rd_count := 0;
  tr_count := 0;
  wr_count := 0;
  clear_stage1();
  clear_stage2();
  clear_stage3();
  undefine capture;
  undefine writeback;
  clear_busy := false;
  undefine clear_row;
  undefine clear_last;
  pop_cmb := false;
  pop_rd := false;
  pop_tr := false;
  pop_wr := false;
  rd_want1 := false;
  rd_want2 := false;
  tr_want1 := false;
  tr_want2 := false;
  rd_permit := false;
  tr_permit := false;
  phase := 0;
  cmb_credit := CMB_Q;
  rd_credit := RD_Q;
  tr_credit := TR_Q;
  wr_credit := WR_Q;
  cmb_steer_valid := false;
  undefine cmb_steer;
  rd_steer_valid := false;
  undefine rd_steer;
  tr_steer_valid := false;
  undefine tr_steer;
  wr_steer_valid := false;
  undefine wr_steer;
  cmb_next_valid := false;
  undefine cmb_next;
  rd_next_valid := false;
  undefine rd_next;
  tr_next_valid := false;
  undefine tr_next;
  wr_next_valid := false;
  undefine wr_next;
  undefine rd_permit_next;
  undefine tr_permit_next;
  cmb_left := CMB_N;
  rd_left := RD_N;
  tr_left := TR_N;
  wr_left := WR_N;
  clear_left := CLEAR_N;
  clear_open := false;
  undefine clear_first;
  undefine clear_end;
end;

-- PROPERTIES
invariant "a quiet word holds the reference value"
  forall r: row_t do
    (cmb_open[r] = 0 & wr_open[r] = 0 & !cleared(r)) -> mem[r] = reference[r]
  end;

invariant "credits and queue entries add up to the queue depth"
  cmb_credit + cmb_count + (cmb_steer_valid ? 1 : 0) + (cmb_next_valid ? 1 : 0)
    + (pop_cmb ? 1 : 0) = CMB_Q
  & rd_credit + rd_count + (rd_steer_valid ? 1 : 0) + (rd_next_valid ? 1 : 0)
    + (pop_rd ? 1 : 0) = RD_Q
  & tr_credit + tr_count + (tr_steer_valid ? 1 : 0) + (tr_next_valid ? 1 : 0)
    + (pop_tr ? 1 : 0) = TR_Q
  & wr_credit + wr_count + (wr_steer_valid ? 1 : 0) + (wr_next_valid ? 1 : 0)
    + (pop_wr ? 1 : 0) = WR_Q;

liveness "every request is granted and reported"
  drained();

cover "three combines into one word in consecutive cycles"
  stage1.kind = COMBINE & stage2.kind = COMBINE & stage3.valid
  & stage1.row = stage2.row & stage2.row = stage3.row;

cover "a combine takes the write-back register"
  stage2.kind = COMBINE & !stage2.near & stage2.far;

cover "a read is granted between a combine read and its write-back"
  (stage1.kind = READ_RD | stage1.kind = READ_TR) & stage2.kind = COMBINE;

cover "a clear row waits behind a combine"
  clear_busy & cmb_count > 0;
