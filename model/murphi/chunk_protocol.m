-- Chunk protocol of one rail slice

const
  SLOTS: 2;
  FLOWS: 2;
  CHUNKS: 3;
  LINES: 3;
  CONTRIBUTIONS: 2;
  WRITES: 2;
  CD_OUT_DEPTH: 2;
  REPORT_DEPTH: 2;

type
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Flow: scalarset(FLOWS);
  Chunk: 0..CHUNKS-1;
  ChunkCount: 0..CHUNKS;
  Line: 0..LINES-1;
  BeatCount: 0..LINES;
  Count: 0..CONTRIBUTIONS;
  Holders: 0..CONTRIBUTIONS+1;
  WriteIndex: 0..WRITES-1;
  WriteCount: 0..WRITES;
  ReportIndex: 0..REPORT_DEPTH-1;
  ReportCount: 0..REPORT_DEPTH;

  Source: enum { local, peer };

  -- one fault of the rail side is chosen for each run
  Fault: enum { no_fault, corrupt_header, short_frame, long_frame, restart,
                stray_beat, slow_rail, held_tx };

  SlotState: enum { free, collecting, stopping, complete, draining };
  FlowState: enum { idle, open, orphaned, discarding };
  Progress: enum { waiting, sending, finished, abandoned };

  Report: enum { done, timed_out, failed, stalled, opened, joined,
                 bad_header, framing, no_slot, excess, closed };

  Token: record
    chunk: Chunk;
    source: Source;
  end;

  SlotEntry: record
    state: SlotState;
    key: Chunk;
    started: Count;
    counted: Count;
    written: array[Line] of array[Source] of boolean;
    order: ChunkCount;
    reason: Report;
  end;

  FlowEntry: record
    state: FlowState;
    key: Chunk;
    slot: Slot;
    beats: BeatCount;
  end;

  RailFlow: record
    busy: boolean;
    token: Token;
    next: BeatCount;
    tail: boolean;
  end;

  Write: record
    slot: Slot;
    line: Line;
    token: Token;
    last: boolean;
  end;

  Event: record
    kind: Report;
    chunk: Chunk;
  end;

  Drain: record
    active: boolean;
    slot: Slot;
    line: Line;
  end;

var
  plan: Fault;
  fault_used: boolean;
  damaged: array[Chunk] of boolean;

  slots: array[Slot] of SlotEntry;
  flows: array[Flow] of FlowEntry;
  writes: array[WriteIndex] of Write;
  write_count: WriteCount;

  ready_queue: array[Slot] of Slot;
  ready_count: SlotCount;
  completions: ChunkCount;
  drain: Drain;
  frames: ChunkCount;

  descriptor_next: ChunkCount;
  descriptor_sent: ChunkCount;

  reports: array[ReportIndex] of Event;
  report_count: ReportCount;

  rail: array[Flow] of RailFlow;
  progress: array[Chunk] of array[Source] of Progress;
  holders: array[Chunk] of Holders;
  drained: array[Chunk] of boolean;
  ended: array[Chunk] of boolean;

-- Reports

procedure Post(kind: Report; chunk: Chunk);
begin
  assert report_count < REPORT_DEPTH "report queue overflow";
  reports[report_count].kind := kind;
  reports[report_count].chunk := chunk;
  report_count := report_count + 1;
end;

procedure PostStray();
begin
  assert report_count < REPORT_DEPTH "report queue overflow";
  reports[report_count].kind := framing;
  undefine reports[report_count].chunk;
  report_count := report_count + 1;
end;

-- Slot table

function FindKey(chunk: Chunk): SlotCount;
begin
  for s: Slot do
    if slots[s].state != free & slots[s].key = chunk then
      return s;
    end;
  end;
  return SLOTS;
end;

function FindFree(): SlotCount;
begin
  for s: Slot do
    if slots[s].state = free then
      return s;
    end;
  end;
  return SLOTS;
end;

function WritesPending(s: Slot): boolean;
begin
  for i: WriteIndex do
    if i < write_count & writes[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

procedure Take(s: Slot; chunk: Chunk);
begin
  assert slots[s].state = free "slot taken while in use";
  assert !WritesPending(s) "slot taken with writes in flight";
  for f: Flow do
    assert !(flows[f].state = open & flows[f].slot = s) "slot taken while a flow is bound to it";
  end;

  slots[s].state := collecting;
  slots[s].key := chunk;
  slots[s].started := 0;
  slots[s].counted := 0;
  for l: Line do
    for o: Source do
      slots[s].written[l][o] := false;
    end;
  end;
end;

procedure Release(s: Slot);
begin
  undefine slots[s];
  slots[s].state := free;
end;

-- Close the other flows as soon as the slot stops collecting. A closed flow
-- keeps its slot number only to hold its next beat until the slot is freed.
procedure Stop(s: Slot; reason: Report);
begin
  slots[s].state := stopping;
  slots[s].reason := reason;
  damaged[slots[s].key] := true;
  for f: Flow do
    if flows[f].state = open & flows[f].slot = s then
      flows[f].state := orphaned;
      undefine flows[f].beats;
    end;
  end;
end;

-- Slice receive side

procedure SetIdle(f: Flow);
begin
  undefine flows[f];
  flows[f].state := idle;
end;

procedure SetDiscarding(f: Flow; eop: boolean);
begin
  if eop then
    SetIdle(f);
  else
    undefine flows[f];
    flows[f].state := discarding;
  end;
end;

procedure Sum(f: Flow; token: Token; last: boolean);
begin
  assert write_count < WRITES "write pipeline overflow";
  writes[write_count].slot := flows[f].slot;
  writes[write_count].line := flows[f].beats;
  writes[write_count].token := token;
  writes[write_count].last := last;
  write_count := write_count + 1;
  flows[f].beats := flows[f].beats + 1;
end;

procedure BreakFraming(f: Flow);
var s: Slot;
begin
  s := flows[f].slot;
  if slots[s].state != collecting then
    error "framing broken on a slot that is not collecting";
  end;
  flows[f].state := idle;
  Stop(s, failed);
end;

procedure Lookup(f: Flow; eop: boolean; good: boolean; token: Token);
var s: SlotCount;
begin
  if eop then
    -- a one-beat contribution breaks framing at once and harms no slot
    PostStray();
    damaged[token.chunk] := true;
    SetIdle(f);
    return;
  end;

  if !good then
    Post(bad_header, token.chunk);
    damaged[token.chunk] := true;
    SetDiscarding(f, false);
    return;
  end;

  s := FindKey(token.chunk);
  if s != SLOTS then
    if slots[s].state != collecting | slots[s].started = CONTRIBUTIONS then
      Post(excess, token.chunk);
      damaged[token.chunk] := true;
      SetDiscarding(f, false);
      return;
    end;
  else
    s := FindFree();
    if s = SLOTS then
      Post(no_slot, token.chunk);
      damaged[token.chunk] := true;
      SetDiscarding(f, false);
      return;
    end;
    Take(s, token.chunk);
    Post(opened, token.chunk);
  end;

  slots[s].started := slots[s].started + 1;
  flows[f].state := open;
  flows[f].key := token.chunk;
  flows[f].slot := s;
  flows[f].beats := 0;
  Sum(f, token, false);
end;

procedure Receive(f: Flow; sop: boolean; eop: boolean; good: boolean; token: Token);
var s: Slot;
begin
  if sop then
    switch flows[f].state
    case open:
      BreakFraming(f);
    case orphaned:
      Post(closed, flows[f].key);
    case idle, discarding:
    end;
    Lookup(f, eop, good, token);
    return;
  end;

  switch flows[f].state
  case idle:
    PostStray();
    SetDiscarding(f, eop);

  case discarding:
    SetDiscarding(f, eop);

  case orphaned:
    Post(closed, flows[f].key);
    SetDiscarding(f, eop);

  case open:
    s := flows[f].slot;
    if slots[s].state != collecting then
      error "beat for a slot that is no longer collecting";
    end;
    if flows[f].beats = LINES - 1 then
      if eop then
        Sum(f, token, true);
        SetIdle(f);
      else
        BreakFraming(f);
        SetDiscarding(f, false);
      end;
    else
      if eop then
        BreakFraming(f);
        SetIdle(f);
      else
        Sum(f, token, false);
      end;
    end;
  end;
end;

-- Rail side

function Eligible(chunk: Chunk; source: Source): boolean;
begin
  if progress[chunk][source] != waiting then
    return false;
  end;
  if source = local then
    return chunk < descriptor_sent;
  end;

  -- window: every chunk before the previous SLOTS-1 has drained or ended
  for c: Chunk do
    if c + SLOTS <= chunk & !(drained[c] | ended[c]) then
      return false;
    end;
  end;
  return true;
end;

function RxReady(): boolean;
begin
  return report_count = 0 & write_count < WRITES;
end;

-- next beat of a closed flow waits at classification until its slot is freed
function Held(f: Flow): boolean;
begin
  return flows[f].state = orphaned & slots[flows[f].slot].state = stopping;
end;

function MakeToken(chunk: Chunk; source: Source): Token;
var token: Token;
begin
  token.chunk := chunk;
  token.source := source;
  return token;
end;

procedure SetRailIdle(f: Flow);
begin
  undefine rail[f];
  rail[f].busy := false;
end;

procedure Finish(f: Flow);
begin
  progress[rail[f].token.chunk][rail[f].token.source] := finished;
  SetRailIdle(f);
end;

procedure UseFault(chunk: Chunk);
begin
  assert !fault_used "second fault";
  fault_used := true;
  damaged[chunk] := true;
end;

-- Start of a run

procedure Initialise(chosen: Fault);
begin
  plan := chosen;
  fault_used := false;

  for s: Slot do
    undefine slots[s];
    slots[s].state := free;
  end;
  for f: Flow do
    SetIdle(f);
    SetRailIdle(f);
  end;
  undefine writes;
  write_count := 0;

  undefine ready_queue;
  ready_count := 0;
  completions := 0;
  undefine drain;
  drain.active := false;
  frames := 0;

  descriptor_next := 0;
  descriptor_sent := 0;

  undefine reports;
  report_count := 0;

  for c: Chunk do
    for o: Source do
      progress[c][o] := waiting;
    end;
    holders[c] := 1;
    damaged[c] := false;
    drained[c] := false;
    ended[c] := false;
  end;
end;

ruleset chosen: Fault do
  startstate "run"
    Initialise(chosen);
  end;
end;

-- Contributions on the rail

ruleset f: Flow; c: Chunk; o: Source do
  rule "send sop"
    RxReady() & !rail[f].busy & Eligible(c, o)
  ==>
  begin
    progress[c][o] := sending;
    rail[f].busy := true;
    rail[f].token := MakeToken(c, o);
    rail[f].next := 1;
    rail[f].tail := false;
    Receive(f, true, false, true, rail[f].token);
  end;

  rule "send sop, corrupt header"
    plan = corrupt_header & !fault_used &
    RxReady() & !rail[f].busy & Eligible(c, o)
  ==>
  begin
    UseFault(c);
    progress[c][o] := sending;
    rail[f].busy := true;
    rail[f].token := MakeToken(c, o);
    rail[f].next := 1;
    rail[f].tail := false;
    Receive(f, true, false, false, rail[f].token);
  end;

  rule "send one-beat contribution"
    plan = short_frame & !fault_used &
    RxReady() & !rail[f].busy & Eligible(c, o)
  ==>
  begin
    UseFault(c);
    progress[c][o] := finished;
    Receive(f, true, true, true, MakeToken(c, o));
  end;
end;

-- A sender may give up a chunk that the tracker has seen fail
ruleset c: Chunk; o: Source do
  rule "abandon contribution"
    progress[c][o] = waiting & ended[c]
  ==>
  begin
    progress[c][o] := abandoned;
  end;
end;

ruleset f: Flow do
  rule "send beat"
    RxReady() & !Held(f) & rail[f].busy & !rail[f].tail
  ==>
  var eop: boolean;
  begin
    eop := rail[f].next = LINES - 1;
    Receive(f, false, eop, true, rail[f].token);
    if eop then
      Finish(f);
    else
      rail[f].next := rail[f].next + 1;
    end;
  end;

  rule "send tail"
    RxReady() & !Held(f) & rail[f].busy & rail[f].tail
  ==>
  begin
    Receive(f, false, true, true, rail[f].token);
    Finish(f);
  end;

  rule "send early eop"
    plan = short_frame & !fault_used &
    RxReady() & !Held(f) & rail[f].busy & !rail[f].tail & rail[f].next < LINES - 1
  ==>
  begin
    UseFault(rail[f].token.chunk);
    Receive(f, false, true, true, rail[f].token);
    Finish(f);
  end;

  rule "send last beat without eop"
    plan = long_frame & !fault_used &
    RxReady() & !Held(f) & rail[f].busy & !rail[f].tail & rail[f].next = LINES - 1
  ==>
  begin
    UseFault(rail[f].token.chunk);
    Receive(f, false, false, true, rail[f].token);
    rail[f].tail := true;
  end;

  rule "restart contribution"
    plan = restart & !fault_used &
    RxReady() & !Held(f) & rail[f].busy & !rail[f].tail
  ==>
  begin
    UseFault(rail[f].token.chunk);
    Receive(f, true, false, true, rail[f].token);
    rail[f].next := 1;
  end;

  rule "send stray beat"
    plan = stray_beat & !fault_used &
    RxReady() & !rail[f].busy
  ==>
  begin
    assert !fault_used "second fault";
    fault_used := true;
    Receive(f, false, true, true, MakeToken(0, peer));
  end;
end;

-- Staging writes

rule "land write"
  write_count > 0
==>
var w: Write;
begin
  w := writes[0];
  for i: WriteIndex do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];

  alias slot: slots[w.slot] do
    if slot.state != collecting & slot.state != stopping then
      error "write landed in a slot that is not collecting";
    end;
    assert slot.key = w.token.chunk "write landed in another chunk's slot";
    assert !slot.written[w.line][w.token.source] "contribution summed twice into a line";
    slot.written[w.line][w.token.source] := true;

    if w.last & slot.state = collecting then
      slot.counted := slot.counted + 1;
      if slot.counted = CONTRIBUTIONS then
        slot.state := complete;
        slot.order := completions;
        completions := completions + 1;
        ready_queue[ready_count] := w.slot;
        ready_count := ready_count + 1;
      end;
    end;
  end;
end;

-- Slot timeout and release

function DescriptorCanMove(): boolean;
begin
  return descriptor_next < CHUNKS &
         descriptor_next - descriptor_sent < CD_OUT_DEPTH &
         (FindKey(descriptor_next) != SLOTS | FindFree() != SLOTS);
end;

-- Only a timer can move. The timeout is long against every other step, so
-- after a fault a healthy slot times out only from such a state.
function Stuck(): boolean;
begin
  if report_count != 0 | write_count != 0 | drain.active | ready_count != 0 |
     DescriptorCanMove() | descriptor_sent != descriptor_next then
    return false;
  end;
  for s: Slot do
    if slots[s].state = stopping then
      return false;
    end;
  end;
  for f: Flow do
    if rail[f].busy then
      return false;
    end;
  end;
  for c: Chunk do
    for o: Source do
      if Eligible(c, o) | (progress[c][o] = waiting & ended[c]) then
        return false;
      end;
    end;
  end;
  return true;
end;

ruleset s: Slot do
  -- A healthy slot times out at any time only under the slow-rail fault.
  -- A slot whose chunk lost a contribution can time out at any time.
  rule "slot timeout"
    report_count = 0 & slots[s].state = collecting &
    (damaged[slots[s].key] | (plan = slow_rail & !fault_used) |
     (fault_used & Stuck()))
  ==>
  begin
    if !fault_used then
      UseFault(slots[s].key);
    end;
    Stop(s, timed_out);
  end;

  rule "free stopped slot"
    report_count = 0 & slots[s].state = stopping & !WritesPending(s)
  ==>
  var reason: Report;
  var key: Chunk;
  begin
    reason := slots[s].reason;
    key := slots[s].key;
    Release(s);
    Post(reason, key);
  end;
end;

-- Chunk descriptors

rule "look up descriptor"
  report_count = 0 & DescriptorCanMove()
==>
var s: SlotCount;
begin
  s := FindKey(descriptor_next);
  if s != SLOTS then
    Post(joined, descriptor_next);
  else
    Take(FindFree(), descriptor_next);
  end;
  descriptor_next := descriptor_next + 1;
end;

rule "transmitter takes descriptor"
  descriptor_sent < descriptor_next
==>
begin
  descriptor_sent := descriptor_sent + 1;
end;

-- Drain

rule "start drain"
  !drain.active & ready_count > 0
==>
var s: Slot;
begin
  s := ready_queue[0];
  for i: Slot do
    if i + 1 < ready_count then
      ready_queue[i] := ready_queue[i + 1];
    end;
  end;
  ready_count := ready_count - 1;
  undefine ready_queue[ready_count];

  if slots[s].state != complete then
    error "drain of a slot that is not complete";
  end;
  slots[s].state := draining;
  drain.active := true;
  drain.slot := s;
  drain.line := 0;
end;

rule "report drain stall"
  plan = held_tx & !fault_used & report_count = 0 & drain.active
==>
begin
  assert !fault_used "second fault";
  fault_used := true;
  Post(stalled, slots[drain.slot].key);
end;

rule "take tx beat"
  report_count = 0 & drain.active
==>
var s: Slot;
var key: Chunk;
begin
  s := drain.slot;
  key := slots[s].key;

  -- check the beat as the rail transmitter sees it
  if slots[s].state != draining then
    error "tx beat from a slot that is not draining";
  end;
  assert slots[s].order = frames "frames out of completion order";
  assert slots[s].counted = CONTRIBUTIONS "drained chunk not fully counted";
  for o: Source do
    assert slots[s].written[drain.line][o] "drained line misses a contribution";
  end;
  assert !drained[key] "chunk drained twice";

  if drain.line = LINES - 1 then
    drained[key] := true;
    frames := frames + 1;
    Release(s);
    undefine drain;
    drain.active := false;
    Post(done, key);
  else
    drain.line := drain.line + 1;
  end;
end;

-- Tracker

rule "tracker takes report"
  report_count > 0
==>
var e: Event;
begin
  e := reports[0];
  for i: ReportIndex do
    if i + 1 < report_count then
      reports[i] := reports[i + 1];
    end;
  end;
  report_count := report_count - 1;
  undefine reports[report_count];

  switch e.kind
  case done, joined:
    if holders[e.chunk] = 0 then
      error "report for a chunk with no slot or descriptor";
    end;
    holders[e.chunk] := holders[e.chunk] - 1;

  case timed_out, failed:
    if !fault_used then
      error "slot lost without a fault";
    end;
    if holders[e.chunk] = 0 then
      error "report for a chunk with no slot or descriptor";
    end;
    holders[e.chunk] := holders[e.chunk] - 1;
    ended[e.chunk] := true;

  case opened:
    holders[e.chunk] := holders[e.chunk] + 1;

  case stalled:

  case bad_header, framing, no_slot, excess, closed:
    if !fault_used then
      error "contribution dropped without a fault";
    end;
  end;
end;

-- End of a run

function Quiet(): boolean;
begin
  if report_count != 0 | write_count != 0 | drain.active | ready_count != 0 then
    return false;
  end;
  if descriptor_sent != CHUNKS then
    return false;
  end;
  for s: Slot do
    if slots[s].state != free then
      return false;
    end;
  end;
  for f: Flow do
    if rail[f].busy | flows[f].state != idle then
      return false;
    end;
  end;
  for c: Chunk do
    for o: Source do
      if progress[c][o] = waiting | progress[c][o] = sending then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "start next run"
  Quiet()
==>
begin
  for c: Chunk do
    if fault_used then
      assert drained[c] | ended[c] "chunk neither drained nor reported lost";
    else
      assert drained[c] "chunk not drained in a run without a fault";
    end;
  end;
  Initialise(plan);
end;

-- Ownership

invariant "one slot for each key"
  forall a: Slot do forall b: Slot do
    (a < b & slots[a].state != free & slots[b].state != free) -> slots[a].key != slots[b].key
  end end;

invariant "open flow bound to its own collecting slot"
  forall f: Flow do
    flows[f].state = open ->
      (slots[flows[f].slot].state = collecting &
       slots[flows[f].slot].key = flows[f].key)
  end;

invariant "write in flight to a live slot"
  forall i: WriteIndex do
    i < write_count ->
      (slots[writes[i].slot].state != free &
       slots[writes[i].slot].key = writes[i].token.chunk)
  end;

invariant "counts in range"
  forall s: Slot do
    slots[s].state != free ->
      (slots[s].counted <= slots[s].started &
       (slots[s].state = complete | slots[s].state = draining) =
         (slots[s].counted = CONTRIBUTIONS))
  end;

-- Tracker accounting

invariant "tracker counts every slot and descriptor"
  report_count = 0 ->
    forall c: Chunk do
      holders[c] =
        (exists s: Slot do slots[s].state != free & slots[s].key = c end ? 1 : 0) +
        (c >= descriptor_next ? 1 : 0)
    end;

-- Collisions the run must reach

function Posted(kind: Report): boolean;
begin
  return exists i: ReportIndex do i < report_count & reports[i].kind = kind end;
end;

cover "two flows open on one slot"
  exists a: Flow do exists b: Flow do
    a != b & flows[a].state = open & flows[b].state = open & flows[a].slot = flows[b].slot
  end end;

cover "descriptor waits for a slot"
  descriptor_next < CHUNKS & descriptor_next - descriptor_sent < CD_OUT_DEPTH &
  FindKey(descriptor_next) = SLOTS & FindFree() = SLOTS;

cover "descriptor joins an open slot" Posted(joined);
cover "slot stops with a write in flight"
  exists s: Slot do slots[s].state = stopping & WritesPending(s) end;
cover "complete slot waits behind a drain" drain.active & ready_count > 0;
cover "flow cut off by a stopped slot" exists f: Flow do flows[f].state = orphaned end;
cover "beat held until its slot is freed" exists f: Flow do rail[f].busy & Held(f) end;
cover "no-slot drop" Posted(no_slot);
cover "excess drop" Posted(excess);
cover "closed drop" Posted(closed);
cover "bad header drop" Posted(bad_header);
cover "framing drop" Posted(framing);
cover "failed slot" Posted(failed);
cover "drain stall" Posted(stalled);
