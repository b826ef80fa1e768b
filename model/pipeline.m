-- Bank pipeline, cycle by cycle, against a one-at-a-time reference

const
  LINES: 2;
  FILLED_LINES: 2;
  DUPLICATE_FILLS: false;
  WINDOW: 3;
  MODULUS: 8;
  HALF: 4;
  EVENT_DEPTH: 2;
  EVICT_DEPTH: 2;
  BUFFER_DEPTH: 2;

  -- Fault switches. make model-faults sets one at a time to its bad value
  -- and expects a named property to fail.
  HOLD: true;
  HOLD_NEAR_HALF: true;
  ADVANCE_FROM_AHEAD: true;
  DRAIN_PAST_MATCH: true;
  KEEP_MATCHED_ENTRY: true;
  CLOSE_PAIR_WHEN_FULL: true;
  CLOSE_ON_B3_REGISTER: true;
  RESERVE_EVENTS: true;
  RESERVE_EVICTIONS: true;
  FORWARD_NACK: true;
  FORWARD_FROM_B3: true;
  FILL_FORWARDS: true;

type
  Line: scalarset(LINES);
  Tag: scalarset(2);
  Seq: 0 .. MODULUS - 1;
  Bits: 0 .. (1 << WINDOW) - 1;
  Count: 0 .. WINDOW;

  State: record
    valid: boolean;
    tag: Tag;
    base: Seq;
    window: Bits;
    length: Count;
    count: Count;
    nack: boolean;
  end;

  Kind: enum { ARRIVAL, FILL };
  Source: enum { FROM_SRAM, FROM_B2, FROM_B3, FROM_BUFFER };
  Outcome: enum { MISSED, DUPLICATE, BEYOND, RECORDED, INSTALLED, DROPPED };
  EventKind: enum { NO_EVENT, ACK, NACK, ACK_NACK, DUPLICATE_EVENT, BEYOND_EVENT, MISS };

  Op: record
    kind: Kind;
    line: Line;
    tag: Tag;
    psn: Seq;
    word: State;
    skipped: boolean;
    source: Source;
    outcome: Outcome;
    advanced: boolean;
    state: State;
    victim: State;
    expectEvent: EventKind;
    expectState: State;
    expectVictim: State;
  end;

  Slot: record
    full: boolean;
    op: Op;
  end;

  Entry: record
    line: Line;
    state: State;
  end;

  Result: record
    valid: boolean;
    line: Line;
    base: Seq;
    nack: boolean;
  end;

var
  sram: array [Line] of State;
  buffer: array [0 .. BUFFER_DEPTH - 1] of Entry;
  bufferCount: 0 .. BUFFER_DEPTH;
  b1: Slot;
  b2: Slot;
  b3: Slot;
  results: array [0 .. 1] of Result;
  eventCount: 0 .. EVENT_DEPTH;
  evictCount: 0 .. EVICT_DEPTH;

  reference: array [Line] of State;

-- Bits are tested with shifts and sums, because this rumur rejects & and |
-- on variables of a named range type.

function Bit(value: Bits; index: 0 .. WINDOW): boolean;
begin
  return (value >> index) % 2 = 1;
end;

function Distance(origin: Seq; target: Seq): Seq;
begin
  return (target + MODULUS - origin) % MODULUS;
end;

function Same(a: State; b: State): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = b.tag & a.base = b.base & a.window = b.window
         & a.length = b.length & a.count = b.count & a.nack = b.nack;
end;

-- update rule: classify the arrival and set its bit

procedure Merge(var state: State; psn: Seq; var outcome: Outcome);
var
  offset: Seq;
begin
  offset := Distance(state.base, psn);
  if offset >= HALF then
    outcome := DUPLICATE;
  elsif offset >= WINDOW then
    outcome := BEYOND;
  elsif Bit(state.window, offset) then
    outcome := DUPLICATE;
  else
    outcome := RECORDED;
    state.window := state.window + (1 << offset);
    state.count := state.count + 1;
    if state.length < offset + 1 then
      state.length := offset + 1;
    end;
  end;
end;

-- realign at the first zero, returns the shift
function Realign(var state: State): 0 .. WINDOW;
var
  shift: 0 .. WINDOW;
begin
  shift := 0;
  if state.valid then
    while shift < WINDOW & Bit(state.window, shift) do
      shift := shift + 1;
    end;
    state.window := state.window >> shift;
    state.base := (state.base + shift) % MODULUS;
    state.length := state.length - shift;
    state.count := state.count - shift;
    if shift > 0 then
      state.nack := false;
    end;
  end;
  return shift;
end;

-- NACK report and event kind
function Report(var state: State; advanced: boolean): EventKind;
var
  report: boolean;
begin
  report := state.length > state.count & !state.nack;
  if report then
    state.nack := true;
  end;
  if state.length = state.count then
    state.nack := false;
  end;
  if advanced & report then
    return ACK_NACK;
  elsif advanced then
    return ACK;
  elsif report then
    return NACK;
  end;
  return NO_EVENT;
end;

-- one-at-a-time reference, applied in B0 order

procedure Expect(var op: Op);
var
  state: State;
  outcome: Outcome;
  shift: 0 .. WINDOW;
begin
  state := reference[op.line];
  undefine op.expectVictim;
  if op.kind = FILL then
    if op.word.valid & state.valid & state.tag = op.word.tag then
      op.expectVictim.valid := false;
    else
      op.expectVictim := state;
      state := op.word;
    end;
    op.expectEvent := NO_EVENT;
  elsif !state.valid | state.tag != op.tag then
    op.expectEvent := MISS;
  else
    Merge(state, op.psn, outcome);
    switch outcome
    case DUPLICATE:
      op.expectEvent := DUPLICATE_EVENT;
    case BEYOND:
      op.expectEvent := BEYOND_EVENT;
    else
      shift := Realign(state);
      op.expectEvent := Report(state, shift > 0);
    end;
  end;
  op.expectState := state;
  reference[op.line] := state;
end;

-- write buffer

function BufferIndex(line: Line): 0 .. BUFFER_DEPTH;
begin
  for i: 0 .. BUFFER_DEPTH - 1 do
    if i < bufferCount then
      if buffer[i].line = line then
        return i;
      end;
    end;
  end;
  return BUFFER_DEPTH;
end;

procedure Drain(index: 0 .. BUFFER_DEPTH - 1);
var
  i: 0 .. BUFFER_DEPTH;
begin
  sram[buffer[index].line] := buffer[index].state;
  i := index;
  while i + 1 < bufferCount do
    buffer[i] := buffer[i + 1];
    i := i + 1;
  end;
  undefine buffer[i];
  bufferCount := bufferCount - 1;
end;

procedure WriteBack(line: Line; state: State);
var
  index: 0 .. BUFFER_DEPTH;
begin
  index := BufferIndex(line);
  if index < BUFFER_DEPTH then
    buffer[index].state := state;
  else
    assert bufferCount < BUFFER_DEPTH "write buffer overflow";
    buffer[bufferCount].line := line;
    buffer[bufferCount].state := state;
    bufferCount := bufferCount + 1;
    cover "write buffer full" bufferCount = BUFFER_DEPTH;
  end;
end;

-- B4 takes the NACK state of the youngest of its last two results for the
-- line, and keeps it only at an equal base.
procedure ForwardNack(line: Line; var state: State);
begin
  if !FORWARD_NACK | !state.valid then
    return;
  end;
  for i: 0 .. 1 do
    if results[i].valid then
      if results[i].line = line then
        cover "NACK state taken from an earlier result" results[i].base = state.base;
        cover "NACK state dropped at a new base" results[i].base != state.base;
        state.nack := results[i].base = state.base & results[i].nack;
        return;
      end;
    end;
  end;
end;

-- pipeline stages

procedure StageB4(var op: Op);
var
  event: EventKind;
  evicts: boolean;
begin
  if op.kind = ARRIVAL | op.outcome = DROPPED then
    ForwardNack(op.line, op.state);
  end;
  event := NO_EVENT;
  switch op.outcome
  case MISSED:
    event := MISS;
  case DUPLICATE:
    event := DUPLICATE_EVENT;
  case BEYOND:
    event := BEYOND_EVENT;
  case RECORDED:
    event := Report(op.state, op.advanced);
  case INSTALLED, DROPPED:
    ForwardNack(op.line, op.victim);
  end;

  assert event = op.expectEvent "event differs from the reference";
  assert Same(op.state, op.expectState) "line state differs from the reference";
  if event != NO_EVENT then
    assert eventCount < EVENT_DEPTH "event queue overflow";
    eventCount := eventCount + 1;
  end;

  if op.kind = FILL then
    evicts := op.outcome = INSTALLED & op.victim.valid;
    assert evicts = op.expectVictim.valid "eviction differs from the reference";
    if evicts then
      assert Same(op.victim, op.expectVictim) "evicted word differs from the reference";
      assert evictCount < EVICT_DEPTH "eviction buffer overflow";
      evictCount := evictCount + 1;
    end;
  end;

  results[1] := results[0];
  results[0].valid := op.state.valid;
  results[0].line := op.line;
  if op.state.valid then
    results[0].base := op.state.base;
    results[0].nack := op.state.nack;
  else
    undefine results[0].base;
    undefine results[0].nack;
  end;
end;

procedure StageB3(var op: Op; ahead: Slot);
var
  shift: 0 .. WINDOW;
begin
  shift := Realign(op.state);
  op.advanced := shift > 0;
  -- A state taken from B2 is in the frame of the operation ahead, which is
  -- now in the B3 register, so the advance is counted from its new base.
  if ADVANCE_FROM_AHEAD & op.kind = ARRIVAL & op.source = FROM_B2 & op.state.valid then
    assert ahead.full & ahead.op.line = op.line "B2 holder is not ahead in B3";
    op.advanced := op.state.base != ahead.op.state.base;
    cover "B3 realigns without an advance of its own" shift > 0 & !op.advanced;
  end;
  if op.kind = FILL then
    shift := Realign(op.victim);
  end;
  undefine op.source;
end;

-- Lookup in B1/B2: take the line state from the youngest holder.
function Holder(op: Op): Source;
begin
  if !op.skipped then
    return FROM_SRAM;
  end;
  if b2.full then
    if b2.op.line = op.line then
      return FROM_B2;
    end;
  end;
  if b3.full & FORWARD_FROM_B3 then
    if b3.op.line = op.line then
      return FROM_B3;
    end;
  end;
  assert BufferIndex(op.line) < BUFFER_DEPTH "operation skipped its read and no holder has its line";
  return FROM_BUFFER;
end;

function Held(op: Op): boolean;
var
  offset: Seq;
begin
  if !HOLD | op.kind != ARRIVAL | Holder(op) != FROM_B2 then
    return false;
  end;
  if !b2.op.state.valid | b2.op.state.tag != op.tag then
    return false;
  end;
  offset := Distance(b2.op.state.base, op.psn);
  if HOLD_NEAR_HALF then
    cover "arrival below the unaligned base is held" offset >= HALF & offset < HALF + WINDOW;
    return offset >= WINDOW & offset < HALF + WINDOW;
  end;
  return offset >= WINDOW & offset < HALF;
end;

procedure Lookup(var op: Op);
var
  state: State;
begin
  op.source := Holder(op);
  switch op.source
  case FROM_SRAM:
    assert !isundefined(sram[op.line].valid) "SRAM read while a newer copy is in flight";
    state := sram[op.line];
  case FROM_B2:
    state := b2.op.state;
    cover "state taken from B2" state.valid;
  case FROM_B3:
    state := b3.op.state;
    cover "state taken from B3" state.valid;
  case FROM_BUFFER:
    state := buffer[BufferIndex(op.line)].state;
    assert !isundefined(state.valid) "buffer entry read while a newer copy is in flight";
    cover "state taken from the write buffer" state.valid;
  end;

  undefine op.victim;
  if op.kind = FILL then
    if op.word.valid & state.valid & state.tag = op.word.tag then
      op.outcome := DROPPED;
      op.victim.valid := false;
    else
      cover "fill evicts an occupant taken from B2"
        state.valid & op.source = FROM_B2;
      op.outcome := INSTALLED;
      op.victim := state;
      state := op.word;
    end;
    cover "fill for the connection the line holds is dropped, or not offered"
      !DUPLICATE_FILLS | op.outcome = DROPPED;
  elsif !state.valid | state.tag != op.tag then
    op.outcome := MISSED;
  else
    Merge(state, op.psn, op.outcome);
  end;
  op.state := state;
  undefine op.tag;
  undefine op.psn;
  undefine op.word;
  undefine op.skipped;
end;

-- B0

function Matches(line: Line): boolean;
begin
  if b1.full then
    if b1.op.line = line then
      return true;
    end;
  end;
  if b2.full then
    if b2.op.line = line then
      return true;
    end;
  end;
  if b3.full then
    if b3.op.line = line then
      return true;
    end;
  end;
  return BufferIndex(line) < BUFFER_DEPTH;
end;

function ArrivalsInFlight(): 0 .. 3;
var
  count: 0 .. 3;
begin
  count := 0;
  if b1.full then
    if b1.op.kind = ARRIVAL then
      count := count + 1;
    end;
  end;
  if b2.full then
    if b2.op.kind = ARRIVAL then
      count := count + 1;
    end;
  end;
  if b3.full then
    if b3.op.kind = ARRIVAL then
      count := count + 1;
    end;
  end;
  return count;
end;

function FillsInFlight(): 0 .. 3;
begin
  return (b1.full ? 1 : 0) + (b2.full ? 1 : 0) + (b3.full ? 1 : 0) - ArrivalsInFlight();
end;

-- The pair is closed to reads when the buffer is full and the operation in
-- the B3 register will add an entry at the end of this cycle.
function PairClosed(): boolean;
begin
  if !CLOSE_PAIR_WHEN_FULL | bufferCount < BUFFER_DEPTH then
    return false;
  end;
  if !CLOSE_ON_B3_REGISTER then
    return b2.full & BufferIndex(b2.op.line) = BUFFER_DEPTH;
  end;
  return b3.full & BufferIndex(b3.op.line) = BUFFER_DEPTH;
end;

function Admissible(kind: Kind; line: Line): boolean;
begin
  if kind = ARRIVAL then
    if eventCount + (RESERVE_EVENTS ? ArrivalsInFlight() : 0) >= EVENT_DEPTH then
      return false;
    end;
  else
    if evictCount + (RESERVE_EVICTIONS ? FillsInFlight() : 0) >= EVICT_DEPTH then
      return false;
    end;
  end;
  return Matches(line) | !PairClosed();
end;

-- Sequence numbers of each line are kept relative to the reference base,
-- which removes states that differ only by a rotation of one line's numbers.

procedure RotateState(var state: State; delta: Seq);
begin
  if !isundefined(state.valid) then
    if state.valid then
      state.base := Distance(delta, state.base);
    end;
  end;
end;

procedure RotateOp(var op: Op; delta: Seq);
begin
  if isundefined(op.outcome) then
    if op.kind = ARRIVAL then
      op.psn := Distance(delta, op.psn);
    else
      RotateState(op.word, delta);
    end;
  end;
end;

procedure RotateSlot(var slot: Slot; line: Line; delta: Seq);
begin
  if slot.full then
    if slot.op.line = line then
      RotateOp(slot.op, delta);
      if !isundefined(slot.op.outcome) then
        RotateState(slot.op.state, delta);
        if slot.op.kind = FILL then
          RotateState(slot.op.victim, delta);
        end;
      end;
      RotateState(slot.op.expectState, delta);
      if slot.op.kind = FILL then
        RotateState(slot.op.expectVictim, delta);
      end;
    end;
  end;
end;

procedure Normalize();
var
  delta: Seq;
begin
  for line: Line do
    if reference[line].valid then
      delta := reference[line].base;
      if delta != 0 then
        RotateState(reference[line], delta);
        RotateState(sram[line], delta);
        for i: 0 .. BUFFER_DEPTH - 1 do
          if i < bufferCount then
            if buffer[i].line = line then
              RotateState(buffer[i].state, delta);
            end;
          end;
        end;
        RotateSlot(b1, line, delta);
        RotateSlot(b2, line, delta);
        RotateSlot(b3, line, delta);
        for i: 0 .. 1 do
          if results[i].valid then
            if results[i].line = line then
              results[i].base := Distance(delta, results[i].base);
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Values that no later step can read are dropped, so that states that
-- differ only in them compare equal. The SRAM word of a line is dead while a
-- newer copy is in B2, B3 or the write buffer, a buffer entry is dead while
-- B2 or B3 holds its line, and a B4 result is dead once no operation of its
-- line is left to take its NACK state.

function InStage(slot: Slot; line: Line): boolean;
begin
  if slot.full then
    return slot.op.line = line;
  end;
  return false;
end;

procedure DropDeadValues();
begin
  for line: Line do
    if BufferIndex(line) < BUFFER_DEPTH | InStage(b2, line) | InStage(b3, line) then
      undefine sram[line];
    end;
  end;
  for i: 0 .. BUFFER_DEPTH - 1 do
    if i < bufferCount then
      if InStage(b2, buffer[i].line) | InStage(b3, buffer[i].line) then
        undefine buffer[i].state;
      end;
    end;
  end;
  if results[1].valid then
    if !InStage(b3, results[1].line) then
      results[1].valid := false;
      undefine results[1].line;
      undefine results[1].base;
      undefine results[1].nack;
    end;
  end;
  if results[0].valid then
    if !InStage(b3, results[0].line) & !InStage(b2, results[0].line) then
      results[0].valid := false;
      undefine results[0].line;
      undefine results[0].base;
      undefine results[0].nack;
    end;
  end;
end;

-- start: every line invalid after the sweep

startstate
begin
  for line: Line do
    sram[line].valid := false;
    undefine sram[line].tag;
    undefine sram[line].base;
    undefine sram[line].window;
    undefine sram[line].length;
    undefine sram[line].count;
    undefine sram[line].nack;
    reference[line] := sram[line];
  end;
  undefine buffer;
  bufferCount := 0;
  b1.full := false;
  undefine b1.op;
  b2 := b1;
  b3 := b1;
  for i: 0 .. 1 do
    results[i].valid := false;
    undefine results[i].line;
    undefine results[i].base;
    undefine results[i].nack;
  end;
  eventCount := 0;
  evictCount := 0;
end;

-- one clock cycle, with the operation at the head of the input FIFOs

procedure Clock(var candidate: Slot);
var
  hold: boolean;
  started: boolean;
  reads: boolean;
  next2: Slot;
  next3: Slot;
  entry: 0 .. BUFFER_DEPTH;
begin
  hold := false;
  if b1.full then
    hold := Held(b1.op);
  end;

  -- B4
  if b3.full then
    StageB4(b3.op);
  else
    results[1] := results[0];
    results[0].valid := false;
    undefine results[0].line;
    undefine results[0].base;
    undefine results[0].nack;
  end;

  -- B3
  next3 := b2;
  if next3.full then
    StageB3(next3.op, b3);
  end;

  -- lookup, or a bubble behind a held arrival
  if hold then
    next2.full := false;
    undefine next2.op;
  else
    next2 := b1;
    if next2.full then
      Lookup(next2.op);
    end;
  end;

  -- B0
  started := candidate.full;
  reads := false;
  if started then
    candidate.op.skipped := Matches(candidate.op.line)
                            & (FILL_FORWARDS | candidate.op.kind = ARRIVAL);
    reads := !candidate.op.skipped;
  end;

  -- write buffer drain, then the write-back from B4
  if !reads & bufferCount > 0 then
    entry := 0;
    if started & KEEP_MATCHED_ENTRY then
      if buffer[0].line = candidate.op.line then
        if DRAIN_PAST_MATCH & bufferCount > 1 then
          cover "drain passes the entry of the operation in B0" true;
          entry := 1;
        else
          entry := BUFFER_DEPTH;
        end;
      end;
    end;
    if entry < BUFFER_DEPTH then
      Drain(entry);
    end;
  end;
  if b3.full then
    WriteBack(b3.op.line, b3.op.state);
  end;

  -- registers
  b3 := next3;
  b2 := next2;
  if !hold then
    if started then
      b1 := candidate;
      Expect(b1.op);
    else
      b1.full := false;
      undefine b1.op;
    end;
  end;

  Normalize();
  DropDeadValues();
end;

rule "event taken"
  eventCount > 0
==>
begin
  eventCount := eventCount - 1;
end;

rule "eviction taken"
  evictCount > 0
==>
begin
  evictCount := evictCount - 1;
end;

rule "clock, nothing offered"
  true
==>
var
  candidate: Slot;
begin
  candidate.full := false;
  undefine candidate.op;
  Clock(candidate);
end;

-- An arrival that misses in the reference gives the same result for every
-- psn, so only psn 0 is offered for it. An operation that B0 cannot admit is
-- the same as none.
ruleset line: Line; tag: Tag; psn: Seq do
  rule "clock, arrival offered"
    (psn = 0 | (reference[line].valid & reference[line].tag = tag))
    & Admissible(ARRIVAL, line)
  ==>
  var
    candidate: Slot;
  begin
    undefine candidate;
    candidate.full := true;
    candidate.op.kind := ARRIVAL;
    candidate.op.line := line;
    candidate.op.tag := tag;
    candidate.op.psn := psn;
    Clock(candidate);
  end;
end;

-- At most FILLED_LINES lines hold a connection at a time. The others still
-- take misses and flush steps, whose write-backs fill the write buffer. A
-- fill for the connection that the line holds is offered only when
-- DUPLICATE_FILLS is set, because it halves the state count to leave it out.
function ValidLines(): 0 .. LINES;
var
  count: 0 .. LINES;
begin
  count := 0;
  for line: Line do
    if reference[line].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

ruleset line: Line; tag: Tag do
  rule "clock, fill offered"
    Admissible(FILL, line) & (reference[line].valid | ValidLines() < FILLED_LINES)
    & (DUPLICATE_FILLS | !(reference[line].valid & reference[line].tag = tag))
  ==>
  var
    candidate: Slot;
  begin
    undefine candidate;
    candidate.full := true;
    candidate.op.kind := FILL;
    candidate.op.line := line;
    candidate.op.word.valid := true;
    candidate.op.word.tag := tag;
    candidate.op.word.base := 0;
    candidate.op.word.window := 0;
    candidate.op.word.length := 0;
    candidate.op.word.count := 0;
    candidate.op.word.nack := false;
    Clock(candidate);
  end;
end;

ruleset line: Line do
  rule "clock, flush step offered"
    Admissible(FILL, line)
  ==>
  var
    candidate: Slot;
  begin
    undefine candidate;
    candidate.full := true;
    candidate.op.kind := FILL;
    candidate.op.line := line;
    candidate.op.word.valid := false;
    Clock(candidate);
  end;
end;

-- properties

function InFlight(line: Line): boolean;
begin
  return (b1.full & b1.op.line = line) | (b2.full & b2.op.line = line)
         | (b3.full & b3.op.line = line);
end;

function Settled(line: Line): boolean;
var
  index: 0 .. BUFFER_DEPTH;
begin
  if InFlight(line) then
    return true;
  end;
  index := BufferIndex(line);
  if index < BUFFER_DEPTH then
    return Same(buffer[index].state, reference[line]);
  end;
  return Same(sram[line], reference[line]);
end;

-- With no operation in flight for a line, its stored state is the reference.
invariant "stored state equals the reference"
  forall line: Line do Settled(line) end;
