-- Miss, fill and eviction protocol between one bank line, the context manager and its store

const
  PACKETS: 3;
  WINDOW: 2;
  ARRIVAL_DEPTH: 1;
  FILL_DEPTH: 1;
  EVENT_DEPTH: 2;
  EVICT_DEPTH: 2;
  RESEND_DEPTH: 1;
  RESETS: 1;

  -- Fault switches. make model-faults sets one at a time to its bad value
  -- and expects a named property to fail.
  RECORD_ACKS: true;
  RECORD_HIGHEST: true;
  ACK_EVERY_BASE: true;
  TAKE_BACK: true;
  FILL_READY_AFTER_RESET: true;
  RESEND_WHILE_OFFERED: true;
  EVENTS_WAIT_FOR_CREDIT: false;

type
  Conn: scalarset(2);
  Psn: 0 .. PACKETS - 1;
  Base: 0 .. PACKETS;
  Offset: 0 .. PACKETS;
  Window: 0 .. 3;
  BitField: 0 .. 7;

  Context: record
    base: Base;
    window: Window;
  end;

  LineWord: record
    conn: Conn;
    context: Context;
  end;

  Arrival: record
    conn: Conn;
    psn: Psn;
  end;

  EventKind: enum { ACK_EVENT, MISS_EVENT, OTHER_EVENT, RESET_EVENT };

  Event: record
    kind: EventKind;
    conn: Conn;
    base: Base;
    psn: Psn;
    stale: boolean;
  end;

  Outcome: enum { ADVANCED, RECORDED, DUPLICATE, BEYOND };

  Phase: enum { RUNNING, SWEEPING, ANNOUNCING };

var
  -- cache
  phase: Phase;
  line: record
    valid: boolean;
    word: LineWord;
  end;
  arrivals: array [0 .. ARRIVAL_DEPTH - 1] of Arrival;
  arrivalCount: 0 .. ARRIVAL_DEPTH;
  fills: array [0 .. FILL_DEPTH - 1] of LineWord;
  fillCount: 0 .. FILL_DEPTH;
  events: array [0 .. EVENT_DEPTH - 1] of Event;
  eventCount: 0 .. EVENT_DEPTH;
  evictions: array [0 .. EVICT_DEPTH - 1] of LineWord;
  evictCount: 0 .. EVICT_DEPTH;

  -- context manager and store
  lent: array [Conn] of boolean;
  copy: array [Conn] of Context;
  ackBase: array [Conn] of Base;
  offer: record
    valid: boolean;
    word: LineWord;
  end;
  resend: array [0 .. RESEND_DEPTH - 1] of Arrival;
  resendCount: 0 .. RESEND_DEPTH;

  -- remote sender
  acked: array [Conn] of Base;

  -- checker only
  lost: array [Conn] of boolean;
  resetsLeft: 0 .. RESETS;

-- Bits are tested with shifts and sums, because this rumur rejects & and |
-- on variables of a named range type.

function Bit(value: BitField; index: Offset): boolean;
begin
  return (value >> index) % 2 = 1;
end;

-- update rule

procedure Apply(var context: Context; psn: Psn; var outcome: Outcome);
var
  offset: Offset;
begin
  if psn < context.base then
    outcome := DUPLICATE;
    return;
  end;
  offset := psn - context.base;
  if offset >= WINDOW then
    outcome := BEYOND;
  elsif Bit(context.window, offset) then
    outcome := DUPLICATE;
  else
    context.window := context.window + (1 << offset);
    outcome := RECORDED;
    while Bit(context.window, 0) do
      context.window := context.window >> 1;
      context.base := context.base + 1;
      outcome := ADVANCED;
    end;
  end;
end;

-- queues

procedure PushEvent(kind: EventKind; conn: Conn; base: Base; psn: Psn);
begin
  assert eventCount < EVENT_DEPTH "event queue overflow";
  events[eventCount].kind := kind;
  events[eventCount].stale := false;
  events[eventCount].conn := conn;
  if kind != MISS_EVENT then
    events[eventCount].base := base;
  end;
  if kind = MISS_EVENT then
    events[eventCount].psn := psn;
  end;
  eventCount := eventCount + 1;
end;

procedure PushReset();
begin
  assert eventCount = 0 "RESET behind another event";
  events[0].kind := RESET_EVENT;
  events[0].stale := false;
  eventCount := 1;
end;

procedure PopEvent();
var
  i: 0 .. EVENT_DEPTH;
begin
  i := 0;
  while i + 1 < eventCount do
    events[i] := events[i + 1];
    i := i + 1;
  end;
  undefine events[i];
  eventCount := eventCount - 1;
end;

procedure PushArrival(conn: Conn; psn: Psn);
begin
  arrivals[arrivalCount].conn := conn;
  arrivals[arrivalCount].psn := psn;
  arrivalCount := arrivalCount + 1;
end;

procedure PopArrival();
var
  i: 0 .. ARRIVAL_DEPTH;
begin
  i := 0;
  while i + 1 < arrivalCount do
    arrivals[i] := arrivals[i + 1];
    i := i + 1;
  end;
  undefine arrivals[i];
  arrivalCount := arrivalCount - 1;
end;

procedure PopFill();
var
  i: 0 .. FILL_DEPTH;
begin
  i := 0;
  while i + 1 < fillCount do
    fills[i] := fills[i + 1];
    i := i + 1;
  end;
  undefine fills[i];
  fillCount := fillCount - 1;
end;

procedure PushEviction(word: LineWord);
begin
  assert evictCount < EVICT_DEPTH "eviction buffer overflow";
  evictions[evictCount] := word;
  evictCount := evictCount + 1;
end;

procedure PopEviction();
var
  i: 0 .. EVICT_DEPTH;
begin
  i := 0;
  while i + 1 < evictCount do
    evictions[i] := evictions[i + 1];
    i := i + 1;
  end;
  undefine evictions[i];
  evictCount := evictCount - 1;
end;

procedure PopResend();
var
  i: 0 .. RESEND_DEPTH;
begin
  i := 0;
  while i + 1 < resendCount do
    resend[i] := resend[i + 1];
    i := i + 1;
  end;
  undefine resend[i];
  resendCount := resendCount - 1;
end;

procedure Acknowledge(conn: Conn; base: Base);
begin
  if base > acked[conn] then
    acked[conn] := base;
  end;
end;

-- checks

function Owners(conn: Conn): 0 .. 8;
var
  count: 0 .. 8;
begin
  count := 0;
  if !lent[conn] then
    count := count + 1;
  end;
  if line.valid then
    if line.word.conn = conn then
      count := count + 1;
    end;
  end;
  for i: 0 .. FILL_DEPTH - 1 do
    if i < fillCount then
      if fills[i].conn = conn then
        count := count + 1;
      end;
    end;
  end;
  for i: 0 .. EVICT_DEPTH - 1 do
    if i < evictCount then
      if evictions[i].conn = conn then
        count := count + 1;
      end;
    end;
  end;
  if lost[conn] then
    count := count + 1;
  end;
  return count;
end;

-- Every packet below the cumulative ack must still be held.
function Sound(conn: Conn; context: Context): boolean;
begin
  return context.base >= acked[conn];
end;

function AllSound(conn: Conn): boolean;
var
  restart: Context;
begin
  if !lent[conn] then
    if !Sound(conn, copy[conn]) then
      return false;
    end;
  end;
  if offer.valid then
    if offer.word.conn = conn & !Sound(conn, offer.word.context) then
      return false;
    end;
  end;
  if line.valid then
    if line.word.conn = conn & !Sound(conn, line.word.context) then
      return false;
    end;
  end;
  for i: 0 .. FILL_DEPTH - 1 do
    if i < fillCount then
      if fills[i].conn = conn & !Sound(conn, fills[i].context) then
        return false;
      end;
    end;
  end;
  for i: 0 .. EVICT_DEPTH - 1 do
    if i < evictCount then
      if evictions[i].conn = conn & !Sound(conn, evictions[i].context) then
        return false;
      end;
    end;
  end;
  if lost[conn] then
    restart.base := ackBase[conn];
    restart.window := 0;
    if !Sound(conn, restart) then
      return false;
    end;
  end;
  return true;
end;

-- The manager sends a returned arrival again while the connection is lent,
-- and also while its fill is offered, because the offered word can no longer
-- take the update.
function ResendsMiss(conn: Conn): boolean;
begin
  if lent[conn] then
    return true;
  end;
  if RESEND_WHILE_OFFERED & offer.valid then
    return offer.word.conn = conn;
  end;
  return false;
end;

function WaitsForCredit(): boolean;
begin
  if !EVENTS_WAIT_FOR_CREDIT | eventCount = 0 | arrivalCount < ARRIVAL_DEPTH then
    return false;
  end;
  if events[0].kind != MISS_EVENT then
    return false;
  end;
  return ResendsMiss(events[0].conn);
end;

-- start

startstate "idle, both connections owned by the manager"
begin
  phase := RUNNING;
  line.valid := false;
  undefine line.word;
  undefine arrivals;
  arrivalCount := 0;
  undefine fills;
  fillCount := 0;
  undefine events;
  eventCount := 0;
  undefine evictions;
  evictCount := 0;
  for conn: Conn do
    lent[conn] := false;
    copy[conn].base := 0;
    copy[conn].window := 0;
    undefine ackBase[conn];
    acked[conn] := 0;
    lost[conn] := false;
  end;
  offer.valid := false;
  undefine offer.word;
  undefine resend;
  resendCount := 0;
  resetsLeft := RESETS;
end;

-- remote sender

ruleset conn: Conn; psn: Psn do
  rule "sender sends a packet"
    phase = RUNNING & arrivalCount < ARRIVAL_DEPTH & psn >= acked[conn]
  ==>
  begin
    PushArrival(conn, psn);
  end;
end;

-- bank

-- With a window of two bits only offset 1 can be recorded out of order, and
-- its NACK is always reported because the NACK state is clear at every base.
rule "bank takes an arrival"
  phase = RUNNING & arrivalCount > 0 & eventCount < EVENT_DEPTH
==>
var
  arrival: Arrival;
  outcome: Outcome;
begin
  arrival := arrivals[0];
  PopArrival();
  if line.valid & line.word.conn = arrival.conn then
    Apply(line.word.context, arrival.psn, outcome);
    if outcome = ADVANCED then
      PushEvent(ACK_EVENT, arrival.conn, line.word.context.base, arrival.psn);
    else
      PushEvent(OTHER_EVENT, arrival.conn, line.word.context.base, arrival.psn);
    end;
  else
    PushEvent(MISS_EVENT, arrival.conn, 0, arrival.psn);
  end;
end;

rule "bank takes a fill"
  phase = RUNNING & fillCount > 0 & evictCount < EVICT_DEPTH
==>
var
  word: LineWord;
begin
  word := fills[0];
  PopFill();
  if line.valid then
    assert line.word.conn != word.conn "fill for the connection the line holds";
    PushEviction(line.word);
    cover "fill evicts the other connection" true;
  end;
  line.valid := true;
  line.word := word;
end;

rule "core reset"
  resetsLeft > 0
==>
begin
  cover "core reset with a lent line and a queued eviction"
    line.valid & evictCount > 0;
  cover "core reset with a fill on its way to the line" fillCount > 0;
  resetsLeft := resetsLeft - 1;
  phase := SWEEPING;
  line.valid := false;
  undefine line.word;
  undefine arrivals;
  arrivalCount := 0;
  undefine fills;
  fillCount := 0;
  undefine events;
  eventCount := 0;
  undefine evictions;
  evictCount := 0;
  for conn: Conn do
    if lent[conn] then
      lost[conn] := true;
    end;
  end;
end;

rule "sweep done"
  phase = SWEEPING
==>
begin
  phase := ANNOUNCING;
  PushReset();
end;

-- context manager and store

rule "manager takes an event"
  eventCount > 0 & !WaitsForCredit()
==>
var
  event: Event;
  outcome: Outcome;
begin
  event := events[0];
  PopEvent();
  switch event.kind
  case RESET_EVENT:
    assert phase = ANNOUNCING "RESET outside a core reset";
    phase := RUNNING;
    if TAKE_BACK then
      for conn: Conn do
        if lent[conn] then
          lent[conn] := false;
          copy[conn].base := ackBase[conn];
          copy[conn].window := 0;
          undefine ackBase[conn];
          lost[conn] := false;
        end;
      end;
    end;

  case ACK_EVENT:
    if lent[event.conn] then
      cover "ACK from an earlier lending" event.stale;
      if !event.stale then
        assert event.base >= ackBase[event.conn] "ACK of one lending moved back";
      end;
      if RECORD_ACKS & (!RECORD_HIGHEST | event.base > ackBase[event.conn]) then
        ackBase[event.conn] := event.base;
      end;
    else
      assert event.stale "ACK for a connection that is not lent";
    end;
    Acknowledge(event.conn, event.base);

  case MISS_EVENT:
    if !ResendsMiss(event.conn) then
      Apply(copy[event.conn], event.psn, outcome);
      if ACK_EVERY_BASE | outcome = ADVANCED then
        Acknowledge(event.conn, copy[event.conn].base);
      end;
    elsif EVENTS_WAIT_FOR_CREDIT then
      PushArrival(event.conn, event.psn);
    elsif resendCount < RESEND_DEPTH then
      resend[resendCount].conn := event.conn;
      resend[resendCount].psn := event.psn;
      resendCount := resendCount + 1;
    else
      cover "full resend queue drops a returned arrival" true;
    end;

  case OTHER_EVENT:
    if ACK_EVERY_BASE then
      Acknowledge(event.conn, event.base);
    end;
  end;
end;

rule "manager resends a returned arrival"
  phase = RUNNING & resendCount > 0 & arrivalCount < ARRIVAL_DEPTH
==>
begin
  PushArrival(resend[0].conn, resend[0].psn);
  PopResend();
end;

ruleset conn: Conn do
  rule "manager offers a fill"
    !lent[conn] & !offer.valid & !WaitsForCredit()
  ==>
  begin
    offer.valid := true;
    offer.word.conn := conn;
    offer.word.context := copy[conn];
  end;
end;

rule "cache accepts the fill"
  offer.valid & fillCount < FILL_DEPTH
  & (phase = RUNNING | (!FILL_READY_AFTER_RESET & phase = ANNOUNCING))
==>
var
  conn: Conn;
begin
  conn := offer.word.conn;
  fills[fillCount] := offer.word;
  fillCount := fillCount + 1;
  lent[conn] := true;
  undefine copy[conn];
  ackBase[conn] := offer.word.context.base;
  offer.valid := false;
  undefine offer.word;
end;

rule "store takes an eviction"
  evictCount > 0
==>
var
  word: LineWord;
begin
  word := evictions[0];
  PopEviction();
  assert lent[word.conn] "eviction of a connection that is not lent";
  lent[word.conn] := false;
  copy[word.conn] := word.context;
  undefine ackBase[word.conn];
  for i: 0 .. EVENT_DEPTH - 1 do
    if i < eventCount then
      if events[i].kind != RESET_EVENT then
        if events[i].conn = word.conn then
          events[i].stale := true;
        end;
      end;
    end;
  end;
end;

-- properties

invariant "ownership"
  forall conn: Conn do Owners(conn) = 1 end;

invariant "data"
  forall conn: Conn do AllSound(conn) end;

invariant "lost only while lent"
  forall conn: Conn do lost[conn] -> lent[conn] end;

liveness "every packet can be acknowledged"
  forall conn: Conn do acked[conn] = PACKETS end;

liveness "the cache can drain"
  phase = RUNNING & arrivalCount = 0 & fillCount = 0 & eventCount = 0
  & evictCount = 0 & resendCount = 0 & !offer.valid;
