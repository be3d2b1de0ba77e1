-- Accumulate pipeline of one rail slice

const
  SHARED_BEATS: 4;
  RETAKE_BEATS: 2;
  OTHER_BEATS: 2;
  WORST_LATENCY: 14;
  ALL_BEATS: SHARED_BEATS + RETAKE_BEATS;

type
  Slot: 0..1;
  Line: 0..1;
  Generation: 0..1;
  BeatCount: 0..ALL_BEATS;
  Age: 0..WORST_LATENCY;

  -- A sum is the list of beats added into one word so far. Because every
  -- correct list is the first n beats of the word in acceptance order, it is
  -- kept as n, with the chunk's generation to tell a re-taken slot apart.
  ValueKind: enum { sum, stale, garbage, bad };

  Value: record
    kind: ValueKind;
    generation: Generation;
    count: BeatCount;
  end;

  Beat: record
    valid: boolean;
    slot: Slot;
    line: Line;
    generation: Generation;
    index: BeatCount;
    age: Age;
    masked: boolean;
    data: Value;
  end;

  Write: record
    valid: boolean;
    slot: Slot;
    line: Line;
    data: Value;
  end;

  Offer: enum { idle, shared_line, neighbour_line, other_slot, free_slot };

var
  skid: Beat;
  stage: array[0..7] of Beat;
  history: array[1..2] of Write;
  memory: array[Slot] of array[Line] of Value;
  written: array[Slot] of array[Line] of boolean;
  generation: array[Slot] of Generation;
  offered: array[Slot] of array[Line] of BeatCount;
  accepted: array[Slot] of array[Line] of BeatCount;
  retaken: boolean;
  stalled_once: boolean;

-- Words and budgets

function Same(a_slot: Slot; a_line: Line; b_slot: Slot; b_line: Line): boolean;
begin
  return a_slot = b_slot & a_line = b_line;
end;

function Budget(slot: Slot; line: Line): BeatCount;
begin
  if slot = 0 & line = 0 then
    return retaken ? ALL_BEATS : SHARED_BEATS;
  elsif slot = 1 & line = 1 then
    return 0;
  else
    return OTHER_BEATS;
  end;
end;

function Bubble(): Beat;
var b: Beat;
begin
  undefine b;
  b.valid := false;
  return b;
end;

function NoWrite(): Write;
var w: Write;
begin
  undefine w;
  w.valid := false;
  return w;
end;

function Identity(g: Generation): Value;
var v: Value;
begin
  v.kind := sum;
  v.generation := g;
  v.count := 0;
  return v;
end;

-- Add one beat to an operand. The result is a correct sum only when the
-- operand holds exactly the earlier beats of the same chunk.
function Add(operand: Value; g: Generation; index: BeatCount): Value;
var v: Value;
begin
  if operand.kind = sum & operand.generation = g & operand.count + 1 = index then
    v.kind := sum;
    v.generation := g;
    v.count := index;
  else
    undefine v;
    v.kind := bad;
  end;
  return v;
end;

-- S1 hazard: the same word is still in S2 or S3
function Stalled(): boolean;
begin
  return stage[1].valid &
         ((stage[2].valid & Same(stage[2].slot, stage[2].line, stage[1].slot, stage[1].line)) |
          (stage[3].valid & Same(stage[3].slot, stage[3].line, stage[1].slot, stage[1].line)));
end;

-- S4 operand: newest of S7, W1 and W2 that matches, then the mask
function Operand(): Value;
begin
  alias b: stage[4] do
    if stage[7].valid & Same(stage[7].slot, stage[7].line, b.slot, b.line) then
      return stage[7].data;
    end;
    for h := 1 to 2 do
      if history[h].valid & Same(history[h].slot, history[h].line, b.slot, b.line) then
        return history[h].data;
      end;
    end;
    if b.masked then
      return b.data;
    end;
    return Identity(b.generation);
  end;
end;

function SlotBusy(s: Slot): boolean;
begin
  if skid.valid & skid.slot = s then
    return true;
  end;
  for i := 0 to 7 do
    if stage[i].valid & stage[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

-- A beat of a closed flow is dropped at S1, so a freed slot has no beat
-- bound to it from S1 on and none in the write history.
function InFlight(s: Slot): boolean;
begin
  return (exists i: 1..7 do stage[i].valid & stage[i].slot = s end) |
         (exists h: 1..2 do history[h].valid & history[h].slot = s end);
end;

function Empty(): boolean;
begin
  return !skid.valid & (forall i: 0..7 do !stage[i].valid end) &
         (forall h: 1..2 do !history[h].valid end);
end;

function Older(b: Beat): Beat;
var o: Beat;
begin
  o := b;
  if o.valid then
    assert o.age < WORST_LATENCY "beat older than the stated worst latency";
    o.age := o.age + 1;
  end;
  return o;
end;

procedure Initialise();
begin
  skid := Bubble();
  for i := 0 to 7 do
    stage[i] := Bubble();
  end;
  for h := 1 to 2 do
    history[h] := NoWrite();
  end;
  for s: Slot do
    for l: Line do
      undefine memory[s][l];
      memory[s][l].kind := stale;
      written[s][l] := false;
      offered[s][l] := 0;
      accepted[s][l] := 0;
    end;
    generation[s] := 0;
  end;
  retaken := false;
  stalled_once := false;
end;

startstate "empty"
  Initialise();
end;

-- One rising edge of core_clk

procedure Edge(offer: Offer);
var incoming: Beat;
var read: Beat;
var write: Write;
var stall: boolean;
var s0_free: boolean;
var next: array[0..7] of Beat;
var next_skid: Beat;
begin
  stall := Stalled();
  if stall then
    stalled_once := true;
  end;

  -- rx takes a beat while the skid buffer is empty
  incoming := Bubble();
  if offer = shared_line | offer = neighbour_line | offer = other_slot then
    assert !skid.valid "beat offered while rx_ready is low";
    incoming.valid := true;
    switch offer
    case shared_line:
      incoming.slot := 0;
      incoming.line := 0;
    case neighbour_line:
      incoming.slot := 0;
      incoming.line := 1;
    case other_slot:
      incoming.slot := 1;
      incoming.line := 0;
    end;
    offered[incoming.slot][incoming.line] := offered[incoming.slot][incoming.line] + 1;
    incoming.age := 0;
  end;

  -- write of S7 lands on this edge
  if stage[7].valid then
    write.valid := true;
    write.slot := stage[7].slot;
    write.line := stage[7].line;
    write.data := stage[7].data;
    assert write.data.kind = sum "bad sum written";
    assert stage[7].age < WORST_LATENCY "sum written later than the stated worst latency";
    assert stalled_once | stage[7].age = 7 "sum written later than 8 cycles without a stall";
  else
    write := NoWrite();
  end;

  -- S6 to S7, S5 to S6
  next[7] := Older(stage[6]);
  next[6] := Older(stage[5]);

  -- S4 to S5 with the addition
  next[5] := Older(stage[4]);
  if stage[4].valid then
    next[5].data := Add(Operand(), stage[4].generation, stage[4].index);
    next[5].masked := false;
  end;

  -- S3 to S4 with the macro data
  next[4] := Older(stage[3]);

  -- S2 to S3: the read is sampled on this edge, so a write of the same
  -- word on the same edge returns an undefined word
  read := Older(stage[2]);
  if read.valid then
    read.masked := written[read.slot][read.line];
    if write.valid & Same(write.slot, write.line, read.slot, read.line) then
      undefine read.data;
      read.data.kind := garbage;
    else
      read.data := memory[read.slot][read.line];
    end;
  end;
  next[3] := read;

  -- S1 holds on a hazard and sends a bubble on
  -- S0 to S1 binds the beat to its slot's chunk and numbers it in order
  if stall then
    next[2] := Bubble();
    next[1] := Older(stage[1]);
  else
    next[2] := Older(stage[1]);
    next[1] := Older(stage[0]);
    if next[1].valid then
      alias b: next[1] do
        b.generation := generation[b.slot];
        accepted[b.slot][b.line] := accepted[b.slot][b.line] + 1;
        b.index := accepted[b.slot][b.line];
      end;
    end;
  end;

  -- S0 and the skid buffer
  s0_free := !stage[0].valid | !stall;
  if s0_free then
    if skid.valid then
      next[0] := Older(skid);
      next_skid := incoming;
    else
      next[0] := incoming;
      next_skid := Bubble();
    end;
  else
    next[0] := Older(stage[0]);
    if skid.valid then
      next_skid := Older(skid);
    else
      next_skid := incoming;
    end;
  end;
  assert !(skid.valid & incoming.valid) "skid buffer overflow";

  -- written mask is set by the beat in S4
  if stage[4].valid then
    written[stage[4].slot][stage[4].line] := true;
  end;

  -- staging write and write history
  if write.valid then
    memory[write.slot][write.line] := write.data;
  end;
  history[2] := history[1];
  history[1] := write;

  for i := 0 to 7 do
    stage[i] := next[i];
  end;
  skid := next_skid;
end;

ruleset offer: Offer do
  rule "edge"
    (offer = idle & !Empty()) |
    ((offer = shared_line | offer = neighbour_line | offer = other_slot) & !skid.valid &
     (offer = shared_line -> offered[0][0] < Budget(0, 0)) &
     (offer = neighbour_line -> offered[0][1] < Budget(0, 1)) &
     (offer = other_slot -> offered[1][0] < Budget(1, 0))) |
    (offer = free_slot & !retaken & !InFlight(0))
  ==>
  begin
    if offer = free_slot then
      -- free slot 0 for a new chunk
      retaken := true;
      generation[0] := 1;
      for l: Line do
        written[0][l] := false;
        accepted[0][l] := 0;
      end;
    end;
    Edge(offer);
  end;
end;

rule "start over"
  Empty() & retaken & offered[0][0] = ALL_BEATS &
  offered[0][1] = OTHER_BEATS & offered[1][0] = OTHER_BEATS
==>
begin
  Initialise();
end;

-- Checks

invariant "no bad sum in the adder"
  forall i: 5..7 do stage[i].valid -> stage[i].data.kind = sum end;

invariant "each word holds its beats in acceptance order"
  forall s: Slot do forall l: Line do
    (accepted[s][l] > 0 & !SlotBusy(s)) ->
      (memory[s][l].kind = sum &
       memory[s][l].generation = generation[s] &
       memory[s][l].count = accepted[s][l])
  end end;

-- Spacings the run must reach

cover "read meets a write of its word"
  stage[2].valid & stage[7].valid &
  Same(stage[2].slot, stage[2].line, stage[7].slot, stage[7].line);

cover "operand from S7"
  stage[4].valid & stage[7].valid & Same(stage[4].slot, stage[4].line, stage[7].slot, stage[7].line);

cover "operand from W1"
  stage[4].valid & history[1].valid & Same(stage[4].slot, stage[4].line, history[1].slot, history[1].line) &
  !(stage[7].valid & Same(stage[4].slot, stage[4].line, stage[7].slot, stage[7].line));

cover "operand from W2 over an undefined read"
  stage[4].valid & stage[4].masked & stage[4].data.kind = garbage;

cover "stall behind S2" stage[1].valid & stage[2].valid & Same(stage[1].slot, stage[1].line, stage[2].slot, stage[2].line);
cover "stall behind S3" stage[1].valid & stage[3].valid & Same(stage[1].slot, stage[1].line, stage[3].slot, stage[3].line);
cover "skid buffer in use" skid.valid;
cover "re-taken slot among beats in flight"
  stage[1].valid & stage[1].slot = 0 & stage[1].generation = 1 & stage[1].index = 1 &
  (exists i: 2..7 do stage[i].valid end);
cover "worst latency" stage[7].valid & stage[7].age = WORST_LATENCY - 1;
