-- Descriptor ordering, engine done messages and the spill and fill credit links.

const
  TABLE: 3;                   -- in-flight descriptors
  ROWS: 2;
  DEPTH: 2;                   -- credits of the fill link, the largest depth of the spill link
  SPILL_BEATS: 1;             -- data beats of a spill transfer after its header
  FILL_BEATS: 1;              -- data beats of a fill transfer after its header
  SLOTS: 2;                   -- combine slots
  CORE_RESET: false;          -- our side may reset (the liveness check is then weaker)
  DRAIN_CHECK: false;          -- check that the table can always drain (slow beyond 2 entries)

type
  cb_t: scalarset(2);
  row_t: scalarset(ROWS);
  index_t: 0..TABLE-1;
  count_t: 0..TABLE;
  writer_t: 0..TABLE;         -- TABLE: a finished descriptor
  credit_t: 0..DEPTH;
  depth_t: 1..DEPTH;
  place_t: 0..DEPTH-1;
  beat_count_t: 0..FILL_BEATS+1;

  op_t: enum { OPEN, COMBINE, TRANSMIT, SPILL, FILL, RELEASE };
  kind_t: enum { K_COMBINE, K_TXOPEN, K_TRANSMIT, K_SPILL, K_FILL, K_OTHER };
  dir_t: enum { RX, TX };
  rows_t: array [row_t] of boolean;

  -- WAITING: in the table, not started
  -- QUEUED: job handed to its engine, which has not taken it
  -- ACTIVE: engine working (receive OPEN: clear outstanding)
  -- LANDING: COMBINE packet consumed at once, combines not yet written back
  -- DELIVERING: COMBINE delivery reads running
  phase_t: enum { WAITING, QUEUED, ACTIVE, LANDING, DELIVERING };

  entry_t: record
    op: op_t;
    cb: cb_t;
    dir: dir_t;               -- OPEN only
    bad: boolean;             -- OPEN that fails the parameter check
    rows: rows_t;             -- rows held against later OPEN and FILL
    phase: phase_t;
    discard: boolean;         -- discard job of a rejected descriptor
    packet: boolean;          -- its stream packet has been consumed
  end;

  state_t: enum { FREE, OPENED, INVALID };
  context_t: record
    state: state_t;
    dir: dir_t;
    rows: rows_t;
  end;

  -- Ghost contents of one row of the store
  store_t: record
    owned: boolean;           -- holds data of owner
    owner: cb_t;
    complete: boolean;        -- the last write to it has landed
    writing: boolean;
    writer: writer_t;
  end;

  beat_kind_t: enum { HEADER, DATA };
  beat_t: record
    kind: beat_kind_t;
    cb: cb_t;                 -- header only
  end;
  fifo_t: record
    beats: array [place_t] of beat_t;
    count: credit_t;
  end;

  -- Our fill side while a FILL runs
  parse_t: enum { P_HEADER, P_DATA, P_LANDING, P_CUT_LANDING };

var
  table: array [index_t] of entry_t;
  count: count_t;
  context: array [cb_t] of context_t;
  store: array [row_t] of store_t;
  scheduled: array [cb_t] of rows_t;      -- rows the scheduler has opened, in issue order

  -- spill link: we send, the memory receives
  spill_up: boolean;
  spill_peer_up: boolean;
  spill_credits: credit_t;
  spill_depth: depth_t;                   -- memory: its buffer's depth, chosen at each link-up
  spill_ramp: credit_t;                   -- memory: link-up credits still to grant
  spill_ramped: boolean;                  -- sender: the link-up run of credits has ended
  spill_learnt: depth_t;                  -- sender: the length of that run
  spill_wire: fifo_t;                     -- beats in flight or in the memory's buffer
  spill_sent: beat_count_t;               -- beats of the running SPILL's transfer sent
  spill_taken: beat_count_t;              -- beats of the current transfer the memory has taken
  spill_lost: boolean;                    -- a finished SPILL's transfer is not yet whole at the memory

  -- fill link: the memory sends, we receive
  fill_up: boolean;
  fill_peer_up: boolean;
  fill_credits: credit_t;                 -- held by the memory
  fill_wire: fifo_t;
  fill_sent: beat_count_t;                -- memory: beats of its current transfer sent
  fill_source: cb_t;                      -- memory: codeblock of its current transfer
  fill_parse: parse_t;
  fill_beats: beat_count_t;               -- data beats of the current transfer taken
  fill_skip: boolean;                     -- dropping a foreign transfer after its FILL ended

-- TABLE QUERIES

function Kind(e: entry_t): kind_t;
begin
  if e.op = COMBINE then return K_COMBINE; endif;
  if e.op = TRANSMIT then return K_TRANSMIT; endif;
  if e.op = OPEN & e.dir = TX then return K_TXOPEN; endif;
  if e.op = SPILL then return K_SPILL; endif;
  if e.op = FILL then return K_FILL; endif;
  return K_OTHER;
end;

function Overlap(a: rows_t; b: rows_t): boolean;
begin
  return exists r: row_t do a[r] & b[r] endexists;
end;

function RowSet(first: row_t; both: boolean): rows_t;
var rows: rows_t;
begin
  for r: row_t do rows[r] := both | r = first; endfor;
  return rows;
end;

function NoRows(): rows_t;
var rows: rows_t;
begin
  for r: row_t do rows[r] := false; endfor;
  return rows;
end;

-- Rows of a new descriptor: those of the latest valid OPEN of its codeblock still in the
-- table, else those of the context entry.
function RowsOf(c: cb_t): rows_t;
var rows: rows_t;
begin
  if context[c].state = FREE then
    rows := NoRows();
  else
    rows := context[c].rows;
  endif;
  for j: index_t do
    if j < count then
      if table[j].cb = c & table[j].op = OPEN & !table[j].bad then
        rows := table[j].rows;
      endif;
    endif;
  endfor;
  return rows;
end;

function Reading(j: index_t): boolean;
begin
  if j >= count then return false; endif;
  if table[j].op = TRANSMIT then
    return !table[j].discard & table[j].phase = ACTIVE;
  endif;
  if table[j].op = COMBINE then
    return !table[j].discard & (table[j].phase = LANDING | table[j].phase = DELIVERING);
  endif;
  if table[j].op = SPILL then
    return table[j].phase = ACTIVE;
  endif;
  return false;
end;

function SlotsUsed(): count_t;
var n: count_t;
begin
  n := 0;
  for j: index_t do
    if j < count then
      if table[j].op = COMBINE & !table[j].discard & table[j].phase != WAITING then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function ClearBusy(): boolean;
begin
  return exists j: index_t do
    j < count & table[j].op = OPEN & table[j].dir = RX & table[j].phase = ACTIVE
  endexists;
end;

function Valid(c: cb_t; d: dir_t): boolean;
begin
  return context[c].state = OPENED & context[c].dir = d;
end;

-- The descriptor unit's start rule
function CanStart(i: index_t): boolean;
var k: kind_t;
begin
  k := Kind(table[i]);
  for j: index_t do
    if j < i then
      -- A TRANSMIT follows an earlier one of its codeblock by kind order alone.
      if table[j].cb = table[i].cb & !(table[i].op = TRANSMIT & table[j].op = TRANSMIT) then
        return false;
      endif;
      if ((table[i].op = OPEN & !table[i].bad) | table[i].op = FILL) & Overlap(table[j].rows, table[i].rows) then
        return false;
      endif;
      if k != K_OTHER & Kind(table[j]) = k & table[j].phase = WAITING then return false; endif;
    endif;
  endfor;
  if table[i].op = COMBINE & Valid(table[i].cb, RX) & SlotsUsed() = SLOTS then return false; endif;
  if table[i].op = OPEN & !table[i].bad & table[i].dir = RX & ClearBusy() then return false; endif;
  return true;
end;

-- Oldest job of kind k that its engine has not taken
function Oldest(i: index_t; o: op_t; p: phase_t): boolean;
begin
  return i < count & table[i].op = o & table[i].phase = p
       & !exists j: index_t do j < i & table[j].op = o & table[j].phase = p endexists;
end;

function Busy(o: op_t): boolean;
begin
  return exists j: index_t do j < count & table[j].op = o & table[j].phase = ACTIVE endexists;
end;

-- Oldest descriptor of its kind whose packet has not been consumed
function StreamHead(i: index_t): boolean;
var k: kind_t;
begin
  k := Kind(table[i]);
  return !exists j: index_t do j < i & Kind(table[j]) = k & !table[j].packet endexists;
end;

-- STORE CHECKS

procedure ReadBegin(i: index_t);
begin
  for r: row_t do
    if table[i].rows[r] then
      assert store[r].owned "a read finds a row that no codeblock wrote";
      assert store[r].owner = table[i].cb "a read finds another codeblock's data";
      assert !store[r].writing & store[r].complete "a read finds a write in progress";
      assert store[r].writer = TABLE | store[r].writer = i "a read finds the write of an unfinished descriptor";
    endif;
  endfor;
end;

procedure WriteBegin(i: index_t);
begin
  for r: row_t do
    if table[i].rows[r] then
      assert !store[r].writing "two engines write one row";
      for j: index_t do
        if j != i & Reading(j) then
          assert !table[j].rows[r] "a row is written while another descriptor reads it";
        endif;
      endfor;
      store[r].owned := true;
      store[r].owner := table[i].cb;
      store[r].complete := false;
      store[r].writing := true;
      store[r].writer := i;
    endif;
  endfor;
end;

procedure WriteEnd(i: index_t; landed: boolean);
begin
  for r: row_t do
    if table[i].rows[r] then
      assert store[r].writing & store[r].writer = i "a write ends that was not running";
      store[r].writing := false;
      store[r].complete := landed;
    endif;
  endfor;
end;

-- TABLE UPDATES

procedure Finish(i: index_t);
begin
  for r: row_t do
    if store[r].writer = i then
      assert !store[r].writing "a descriptor finishes with writes outstanding";
      store[r].writer := TABLE;
    elsif store[r].writer != TABLE & store[r].writer > i then
      store[r].writer := store[r].writer - 1;
    endif;
  endfor;
  for j: index_t do
    if j >= i & j + 1 < count then
      table[j] := table[j + 1];
    endif;
  endfor;
  undefine table[count - 1];
  count := count - 1;
end;

procedure Issue(o: op_t; c: cb_t; d: dir_t; bad: boolean; rows: rows_t);
begin
  table[count].op := o;
  table[count].cb := c;
  if o = OPEN then
    table[count].dir := d;
  endif;
  table[count].bad := bad;
  table[count].rows := rows;
  table[count].phase := WAITING;
  table[count].discard := false;
  table[count].packet := false;
  count := count + 1;
end;

procedure Start(i: index_t);
var c: cb_t;
begin
  c := table[i].cb;
  if table[i].op != OPEN & context[c].state != FREE then
    for r: row_t do
      assert table[i].rows[r] = context[c].rows[r] "rows taken at issue differ from the context";
    endfor;
  endif;

  switch table[i].op
  case OPEN:
    if table[i].bad then
      if table[i].dir = TX then
        table[i].discard := true;
        table[i].phase := QUEUED;
      else
        Finish(i);
      endif;
    else
      context[c].state := OPENED;
      context[c].dir := table[i].dir;
      context[c].rows := table[i].rows;
      if table[i].dir = RX then
        WriteBegin(i);
        table[i].phase := ACTIVE;
      else
        table[i].phase := QUEUED;
      endif;
    endif;
  case COMBINE:
    table[i].discard := !Valid(c, RX);
    table[i].phase := QUEUED;
  case TRANSMIT:
    table[i].discard := !Valid(c, TX);
    table[i].phase := QUEUED;
  case SPILL:
    if context[c].state = OPENED then
      table[i].phase := QUEUED;
    else
      Finish(i);
    endif;
  case FILL:
    if context[c].state != FREE then
      table[i].phase := QUEUED;
    else
      Finish(i);
    endif;
  case RELEASE:
    if context[c].state != FREE then
      for r: row_t do
        if context[c].rows[r] then
          store[r].owned := false;
          undefine store[r].owner;
          store[r].complete := false;
        endif;
      endfor;
      context[c].state := FREE;
      undefine context[c].dir;
      context[c].rows := NoRows();
    endif;
    Finish(i);
  endswitch;
end;

-- LINK HELPERS

procedure Push(var f: fifo_t; k: beat_kind_t; c: cb_t; depth: credit_t);
begin
  assert f.count < depth "a beat arrives at a full receiver buffer";
  f.beats[f.count].kind := k;
  if k = HEADER then
    f.beats[f.count].cb := c;
  endif;
  f.count := f.count + 1;
end;

procedure Pop(var f: fifo_t);
begin
  for n: place_t do
    if n + 1 < f.count then
      f.beats[n] := f.beats[n + 1];
    endif;
  endfor;
  undefine f.beats[f.count - 1];
  f.count := f.count - 1;
end;

procedure Flush(var f: fifo_t);
begin
  undefine f.beats;
  f.count := 0;
end;

function RunningSpill(): count_t;
begin
  for j: index_t do
    if j < count then
      if table[j].op = SPILL & table[j].phase = ACTIVE then return j; endif;
    endif;
  endfor;
  return TABLE;
end;

function RunningFill(): count_t;
begin
  for j: index_t do
    if j < count then
      if table[j].op = FILL & table[j].phase = ACTIVE then return j; endif;
    endif;
  endfor;
  return TABLE;
end;

-- Both sides of the spill link drop partial transfers and credits.
procedure SpillDrop();
var i: count_t;
begin
  assert !spill_lost "a finished SPILL's transfer is dropped by the memory";
  spill_credits := 0;
  spill_ramp := 0;
  spill_ramped := false;
  undefine spill_learnt;
  Flush(spill_wire);
  spill_taken := 0;
  i := RunningSpill();
  if i != TABLE then
    spill_sent := 0;
  endif;
end;

-- Ends the running FILL after a cut, once the writes it issued have landed.
procedure FillCut(i: index_t);
begin
  context[table[i].cb].state := INVALID;
  Finish(i);
  undefine fill_parse;
  undefine fill_beats;
end;

procedure FillDrop();
var i: count_t;
begin
  fill_credits := 0;
  Flush(fill_wire);
  fill_sent := 0;
  undefine fill_source;
  if fill_skip then
    fill_skip := false;
    undefine fill_beats;
  endif;
  i := RunningFill();
  if i != TABLE then
    if fill_parse = P_DATA & fill_beats > 0 then
      fill_parse := P_CUT_LANDING;
    elsif fill_parse = P_HEADER | fill_parse = P_DATA then
      FillCut(i);
    endif;
  endif;
end;

procedure Reset();
begin
  undefine table;
  count := 0;
  for c: cb_t do
    context[c].state := FREE;
    undefine context[c].dir;
    context[c].rows := NoRows();
    scheduled[c] := NoRows();
  endfor;
  for r: row_t do
    store[r].owned := false;
    undefine store[r].owner;
    store[r].complete := false;
    store[r].writing := false;
    store[r].writer := TABLE;
  endfor;
  spill_up := false;
  spill_credits := 0;
  spill_ramp := 0;
  spill_ramped := false;
  undefine spill_learnt;
  Flush(spill_wire);
  undefine spill_sent;
  spill_taken := 0;
  spill_lost := false;
  fill_up := false;
  fill_credits := 0;
  Flush(fill_wire);
  fill_sent := 0;
  undefine fill_source;
  undefine fill_parse;
  undefine fill_beats;
  fill_skip := false;
end;

startstate "reset"
begin
  Reset();
  spill_peer_up := false;
  undefine spill_depth;
  fill_peer_up := false;
end;

-- SCHEDULER
-- Software never opens a codeblock on rows of another open codeblock.

ruleset c: cb_t; d: dir_t; first: row_t; both: boolean do
  rule "issue OPEN"
    count < TABLE & forall o: cb_t do o = c | !Overlap(scheduled[o], RowSet(first, both)) endforall
  ==>
  begin
    Issue(OPEN, c, d, false, RowSet(first, both));
    scheduled[c] := RowSet(first, both);
  end;
end;

ruleset c: cb_t; o: op_t do
  rule "issue"
    count < TABLE & o != OPEN
  ==>
  begin
    Issue(o, c, RX, false, RowsOf(c));
    if o = RELEASE then
      scheduled[c] := NoRows();
    endif;
  end;
end;

-- DESCRIPTOR UNIT

ruleset i: index_t do
  rule "start"
    i < count & table[i].phase = WAITING & CanStart(i)
  ==>
  begin
    Start(i);
  end;
end;

-- RATE DEMATCHER AND DELIVERY

ruleset i: index_t do
  rule "dematcher takes an rx job and its packet"
    Oldest(i, COMBINE, QUEUED)
  ==>
  begin
    assert StreamHead(i) "a demapper packet goes to the wrong COMBINE";
    table[i].packet := true;
    if table[i].discard then
      Finish(i);
    else
      ReadBegin(i);
      WriteBegin(i);
      table[i].phase := LANDING;
    endif;
  end;

  rule "combines written back, delivery starts"
    i < count & table[i].op = COMBINE & table[i].phase = LANDING
  ==>
  begin
    WriteEnd(i, true);
    ReadBegin(i);
    table[i].phase := DELIVERING;
  end;

  rule "deliver done"
    i < count & table[i].op = COMBINE & table[i].phase = DELIVERING
  ==>
  begin
    Finish(i);
  end;
end;

-- ENCODER WRITE ENGINE

ruleset i: index_t do
  rule "encoder write engine takes a job"
    i < count & Kind(table[i]) = K_TXOPEN & table[i].phase = QUEUED
    & !exists j: index_t do j < i & Kind(table[j]) = K_TXOPEN & table[j].phase = QUEUED endexists
    & !exists j: index_t do j < count & Kind(table[j]) = K_TXOPEN & table[j].phase = ACTIVE endexists
  ==>
  begin
    assert StreamHead(i) "an encoder packet goes to the wrong OPEN";
    table[i].packet := true;
    table[i].phase := ACTIVE;
    if !table[i].discard then
      WriteBegin(i);
    endif;
  end;

  rule "encoder writes landed"
    i < count & Kind(table[i]) = K_TXOPEN & table[i].phase = ACTIVE
  ==>
  begin
    if !table[i].discard then
      WriteEnd(i, true);
    endif;
    Finish(i);
  end;
end;

-- RATE MATCHER

ruleset i: index_t do
  rule "rate matcher takes a tx job"
    Oldest(i, TRANSMIT, QUEUED) & !Busy(TRANSMIT)
  ==>
  begin
    assert StreamHead(i) "a modulator packet comes out of order";
    table[i].packet := true;
    table[i].phase := ACTIVE;
    if !table[i].discard then
      ReadBegin(i);
    endif;
  end;

  rule "last modulator beat sent"
    i < count & table[i].op = TRANSMIT & table[i].phase = ACTIVE
  ==>
  begin
    Finish(i);
  end;
end;

-- CLEAR

ruleset i: index_t do
  rule "clear done in every slice"
    i < count & table[i].op = OPEN & table[i].dir = RX & table[i].phase = ACTIVE
  ==>
  begin
    WriteEnd(i, true);
    Finish(i);
  end;
end;

-- SPILL SENDER

ruleset i: index_t do
  rule "spill engine takes a job"
    Oldest(i, SPILL, QUEUED) & !Busy(SPILL)
  ==>
  begin
    assert !exists j: index_t do j < i & table[j].op = SPILL endexists "a SPILL goes ahead of an earlier one";
    ReadBegin(i);
    table[i].phase := ACTIVE;
    spill_sent := 0;
  end;

  rule "spill sends a beat"
    i < count & table[i].op = SPILL & table[i].phase = ACTIVE
    & spill_up & spill_peer_up & spill_ramped & spill_credits > 0 & spill_sent < SPILL_BEATS + 1
  ==>
  begin
    spill_credits := spill_credits - 1;
    if spill_sent = 0 then
      Push(spill_wire, HEADER, table[i].cb, spill_depth);
    else
      Push(spill_wire, DATA, table[i].cb, spill_depth);
    endif;
    spill_sent := spill_sent + 1;
  end;

  -- The SPILL ends when the memory has taken every beat, that is when the sender holds the
  -- depth that it learnt at link-up again.
  rule "spill done"
    i < count & table[i].op = SPILL & table[i].phase = ACTIVE
    & spill_up & spill_peer_up & spill_ramped
    & spill_sent = SPILL_BEATS + 1 & spill_credits = spill_learnt
  ==>
  begin
    spill_lost := spill_taken != 0 | spill_wire.count != 0;
    Finish(i);
    undefine spill_sent;
  end;
end;

-- MEMORY SPILL RECEIVER

rule "memory takes a spill beat"
  spill_up & spill_peer_up & spill_wire.count > 0
==>
begin
  if spill_taken = 0 then
    assert spill_wire.beats[0].kind = HEADER "memory: data beat without a header";
    spill_taken := 1;
  else
    assert spill_wire.beats[0].kind = DATA "memory: header inside a transfer";
    if spill_taken = SPILL_BEATS then
      spill_taken := 0;
      spill_lost := false;
    else
      spill_taken := spill_taken + 1;
    endif;
  endif;
  Pop(spill_wire);
  spill_credits := spill_credits + 1;
end;

-- The memory grants its depth one credit a cycle after link-up, and the sender takes the
-- length of that run as the depth. It sees the run end with the last credit, since the
-- memory grants its depth in consecutive cycles and nothing is sent before.
rule "memory grants a link-up credit"
  spill_up & spill_peer_up & spill_ramp > 0
==>
begin
  spill_credits := spill_credits + 1;
  spill_ramp := spill_ramp - 1;
  if spill_ramp = 0 then
    spill_ramped := true;
    spill_learnt := spill_credits;
  endif;
end;

-- MEMORY FILL SENDER

-- The memory sends a codeblock only while a FILL of it is issued. A header of another
-- codeblock than the running FILL's still comes when two FILLs are in the table.
ruleset c: cb_t do
  rule "memory sends a fill header"
    fill_up & fill_peer_up & fill_credits > 0 & fill_sent = 0
    & exists j: index_t do j < count & table[j].op = FILL & table[j].cb = c endexists
  ==>
  begin
    fill_credits := fill_credits - 1;
    Push(fill_wire, HEADER, c, DEPTH);
    fill_sent := 1;
    fill_source := c;
  end;
end;

rule "memory sends a fill data beat"
  fill_up & fill_peer_up & fill_credits > 0 & fill_sent > 0
==>
begin
  fill_credits := fill_credits - 1;
  Push(fill_wire, DATA, fill_source, DEPTH);
  if fill_sent = FILL_BEATS then
    fill_sent := 0;
    undefine fill_source;
  else
    fill_sent := fill_sent + 1;
  endif;
end;

-- FILL RECEIVER

rule "fill side drops a foreign data beat"
  fill_skip & fill_up & fill_peer_up & fill_wire.count > 0
==>
begin
  assert fill_wire.beats[0].kind = DATA "fill: header inside a dropped transfer";
  Pop(fill_wire);
  fill_credits := fill_credits + 1;
  fill_beats := fill_beats + 1;
  if fill_beats = FILL_BEATS then
    fill_skip := false;
    undefine fill_beats;
  endif;
end;

ruleset i: index_t do
  rule "fill engine takes a job"
    Oldest(i, FILL, QUEUED) & !Busy(FILL) & !fill_skip
  ==>
  begin
    assert !exists j: index_t do j < i & table[j].op = FILL endexists "a FILL goes ahead of an earlier one";
    table[i].phase := ACTIVE;
    fill_parse := P_HEADER;
    fill_beats := 0;
  end;

  rule "fill takes a beat"
    i < count & table[i].op = FILL & table[i].phase = ACTIVE
    & fill_up & fill_peer_up & fill_wire.count > 0
    & (fill_parse = P_HEADER | fill_parse = P_DATA)
  ==>
  begin
    switch fill_parse
    case P_HEADER:
      assert fill_wire.beats[0].kind = HEADER "fill: data beat without a header";
      fill_beats := 0;
      if fill_wire.beats[0].cb = table[i].cb then
        fill_parse := P_DATA;
      else
        -- A foreign header ends the FILL and leaves the codeblock as it was. Its data
        -- beats are dropped before the fill side takes another job.
        Finish(i);
        undefine fill_parse;
        fill_skip := true;
      endif;
    case P_DATA:
      assert fill_wire.beats[0].kind = DATA "fill: header inside a transfer";
      if fill_beats = 0 then
        WriteBegin(i);
      endif;
      fill_beats := fill_beats + 1;
      if fill_beats = FILL_BEATS then
        fill_parse := P_LANDING;
      endif;
    endswitch;
    Pop(fill_wire);
    fill_credits := fill_credits + 1;
  end;

  rule "fill writes landed"
    i < count & table[i].op = FILL & table[i].phase = ACTIVE
    & (fill_parse = P_LANDING | fill_parse = P_CUT_LANDING)
  ==>
  begin
    if fill_parse = P_LANDING then
      WriteEnd(i, true);
      context[table[i].cb].state := OPENED;
      Finish(i);
      undefine fill_parse;
      undefine fill_beats;
    else
      WriteEnd(i, false);
      FillCut(i);
    endif;
  end;
end;

-- UP LEVELS AND RESETS
-- A side's up, credits and beats pass the same number of register stages, so every message
-- arrives with the level it was sent under and a drop is seen at once on both sides.

rule "our side comes up"
  !spill_up | !fill_up
==>
begin
  if !spill_up then
    spill_up := true;
    if spill_peer_up then spill_ramp := spill_depth; endif;
  endif;
  if !fill_up then
    fill_up := true;
    if fill_peer_up then fill_credits := DEPTH; endif;
  endif;
end;

ruleset d: depth_t do
  rule "memory spill side comes up"
    !spill_peer_up
  ==>
  begin
    spill_peer_up := true;
    spill_depth := d;
    if spill_up then spill_ramp := d; endif;
  end;
end;

rule "memory fill side comes up"
  !fill_peer_up
==>
begin
  fill_peer_up := true;
  if fill_up then fill_credits := DEPTH; endif;
end;

-- The memory resets a link only while a SPILL or FILL is issued. A reset of an idle link
-- leaves the same state as one just after the next SPILL or FILL is issued.
rule "memory spill side resets"
  spill_peer_up & exists j: index_t do j < count & table[j].op = SPILL endexists
==>
begin
  spill_peer_up := false;
  SpillDrop();
  undefine spill_depth;
end;

rule "memory fill side resets"
  fill_peer_up & exists j: index_t do j < count & table[j].op = FILL endexists
==>
begin
  fill_peer_up := false;
  FillDrop();
end;

rule "core reset"
  CORE_RESET & (count > 0 | spill_up | fill_up)
==>
begin
  assert !spill_lost "a finished SPILL's transfer is dropped by the memory";
  Reset();
end;

-- PROPERTIES

invariant "spill credits are conserved"
  (spill_up & spill_peer_up) -> spill_credits + spill_wire.count + spill_ramp = spill_depth;

invariant "the spill sender learns the memory's depth"
  spill_ramped -> (spill_up & spill_peer_up & spill_learnt = spill_depth);

invariant "no spill beat before the depth is learnt"
  !spill_ramped -> (spill_wire.count = 0 & spill_taken = 0);

invariant "no spill credits while the link is down"
  !(spill_up & spill_peer_up) -> (spill_credits = 0 & spill_wire.count = 0 & spill_ramp = 0);

invariant "fill credits are conserved"
  (fill_up & fill_peer_up) -> fill_credits + fill_wire.count = DEPTH;

invariant "no fill credits while the link is down"
  !(fill_up & fill_peer_up) -> (fill_credits = 0 & fill_wire.count = 0);

-- The oldest descriptor waits only for running ones, which finish without waiting.
invariant "the oldest descriptor can start"
  (count > 0 & table[0].phase = WAITING) ->
    (CanStart(0) | (table[0].op = COMBINE & SlotsUsed() = SLOTS) | (table[0].op = OPEN & ClearBusy()));

liveness "every descriptor finishes"
  !DRAIN_CHECK | count = 0;
