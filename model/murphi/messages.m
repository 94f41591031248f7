const
  QUEUE_DEPTH: 1;
  BANK_TOKENS: 1;
  BANK_FILL_SLOTS: 1;
  MESSAGE_DEPTH: 2;
  EVICTION_SLOTS: 2;
  -- a credit holds two entries, and R2 needs three reads at once
  ENTRIES: 4;
  -- two, so that a hit response can wait in the merge while the bank goes on
  MERGE_BANK_DEPTH: 2;
  MERGE_TRACKER_DEPTH: 1;
  HA_RSP_CREDITS: 1;
  ORDER_DEPTH: 4;

type
  Cluster: scalarset(2);
  Line: scalarset(2);
  Entry: scalarset(ENTRIES);
  ReplySlot: scalarset(2);

  Opcode: enum { RD_SHARED, RD_OWN, EVICT };
  Holding: enum { HOLD_I, HOLD_S, HOLD_E };
  State: enum { ST_I, ST_S, ST_E, ST_P };
  Meta: enum { META_INVALID, META_ANY, META_SHARED, META_FROM_RESULT };
  Stage: enum { FREE, TOKEN, PARKED, REPLAY_READY, REPLAY_SENT,
                READ_WAITING, READ_SENT, RESPONSE_QUEUED, FILL_READY, FILL_SENT,
                INVALIDATE_WAITING, INVALIDATE_SENT };
  MessageKind: enum { MISS, PHIT, RELEASE, FILL_DONE };
  FillKind: enum { FILL, REPLAY };
  M2sKind: enum { MEM_RD, MEM_INV };
  S2mKind: enum { DRS, NDR };

  Vector: array[Cluster] of boolean;

  Request: record
    opcode: Opcode;
    cluster: Cluster;
    line: Line;
  end;

  Response: record
    opcode: Opcode;
    cluster: Cluster;
    line: Line;
    snoop: Vector;
    entry: Entry;
    ahead: 0..MERGE_BANK_DEPTH;
  end;

  Way: record
    state: State;
    line: Line;
    sharers: Vector;
    entry: Entry;
  end;

  Message: record
    kind: MessageKind;
    entry: Entry;
    wait: Entry;
    opcode: Opcode;
    cluster: Cluster;
    line: Line;
    victim_state: State;
    victim_line: Line;
    victim_entry: Entry;
  end;

  FillItem: record
    kind: FillKind;
    entry: Entry;
    line: Line;
    state: State;
    sharers: Vector;
    opcode: Opcode;
    cluster: Cluster;
  end;

  M2sItem: record
    kind: M2sKind;
    entry: Entry;
    line: Line;
    meta: Meta;
  end;

  S2mItem: record
    kind: S2mKind;
    entry: Entry;
    meta: Meta;
  end;

  TrackerEntry: record
    stage: Stage;
    line: Line;
    opcode: Opcode;
    cluster: Cluster;
    wait: Entry;
    fill_state: State;
    fill_sharers: Vector;
    meta: Meta;
  end;

  EvictionSlot: record
    owner: Entry;
    line: Line;
    meta: Meta;
  end;

  RequestQueue: record
    items: array[0..QUEUE_DEPTH - 1] of Request;
    count: 0..QUEUE_DEPTH;
  end;

  MessageQueue: record
    items: array[0..MESSAGE_DEPTH - 1] of Message;
    count: 0..MESSAGE_DEPTH;
  end;

  FillQueue: record
    items: array[0..BANK_FILL_SLOTS - 1] of FillItem;
    count: 0..BANK_FILL_SLOTS;
  end;

  EvictionQueue: record
    items: array[0..EVICTION_SLOTS - 1] of EvictionSlot;
    count: 0..EVICTION_SLOTS;
  end;

  BankBuffer: record
    items: array[0..MERGE_BANK_DEPTH - 1] of Response;
    count: 0..MERGE_BANK_DEPTH;
  end;

  TrackerBuffer: record
    items: array[0..MERGE_TRACKER_DEPTH - 1] of Response;
    count: 0..MERGE_TRACKER_DEPTH;
  end;

  ResponseChannel: record
    items: array[0..HA_RSP_CREDITS - 1] of Response;
    count: 0..HA_RSP_CREDITS;
  end;

  WriteOrder: record
    items: array[0..ORDER_DEPTH - 1] of M2sKind;
    count: 0..ORDER_DEPTH;
  end;

var
  holding: array[Cluster] of array[Line] of Holding;
  pending: array[Cluster] of array[Line] of Opcode;
  bank_queue: RequestQueue;
  way: Way;
  tokens: array[Entry] of boolean;
  fill_queue: FillQueue;
  messages: MessageQueue;
  tracker: array[Entry] of TrackerEntry;
  reservations: 0..ENTRIES;
  evictions: EvictionQueue;
  fill_outstanding: 0..BANK_FILL_SLOTS;
  merge_bank: BankBuffer;
  merge_tracker: TrackerBuffer;
  ha_rsp: ResponseChannel;
  ha_rsp_credits: 0..HA_RSP_CREDITS;
  s2m: array[ReplySlot] of S2mItem;
  meta: array[Line] of Meta;
  write_order: array[Line] of WriteOrder;
  host_done: boolean;

-- queue helpers

procedure push_message(m: Message);
begin
  assert messages.count < MESSAGE_DEPTH "tracker queue for the bank overflows";
  messages.items[messages.count] := m;
  messages.count := messages.count + 1;
end;

procedure pop_message();
begin
  for i := 0 to MESSAGE_DEPTH - 1 do
    if i + 1 < messages.count then messages.items[i] := messages.items[i + 1]; end;
  end;
  undefine messages.items[messages.count - 1];
  messages.count := messages.count - 1;
end;

procedure pop_request();
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < bank_queue.count then bank_queue.items[i] := bank_queue.items[i + 1]; end;
  end;
  undefine bank_queue.items[bank_queue.count - 1];
  bank_queue.count := bank_queue.count - 1;
end;

procedure push_fill(f: FillItem);
begin
  assert fill_queue.count < BANK_FILL_SLOTS "fill queue overflows";
  fill_queue.items[fill_queue.count] := f;
  fill_queue.count := fill_queue.count + 1;
end;

procedure pop_fill();
begin
  for i := 0 to BANK_FILL_SLOTS - 1 do
    if i + 1 < fill_queue.count then fill_queue.items[i] := fill_queue.items[i + 1]; end;
  end;
  undefine fill_queue.items[fill_queue.count - 1];
  fill_queue.count := fill_queue.count - 1;
end;

procedure push_bank_response(r: Response);
begin
  assert merge_bank.count < MERGE_BANK_DEPTH "bank merge buffer overflows";
  merge_bank.items[merge_bank.count] := r;
  merge_bank.count := merge_bank.count + 1;
end;

procedure push_order(l: Line; k: M2sKind);
begin
  assert write_order[l].count < ORDER_DEPTH "write order record overflows";
  write_order[l].items[write_order[l].count] := k;
  write_order[l].count := write_order[l].count + 1;
end;

procedure pop_order(l: Line);
begin
  for i := 0 to ORDER_DEPTH - 1 do
    if i + 1 < write_order[l].count then write_order[l].items[i] := write_order[l].items[i + 1]; end;
  end;
  undefine write_order[l].items[write_order[l].count - 1];
  write_order[l].count := write_order[l].count - 1;
end;

procedure remove_eviction(i: 0..EVICTION_SLOTS - 1);
begin
  for j := 0 to EVICTION_SLOTS - 1 do
    if j >= i & j + 1 < evictions.count then evictions.items[j] := evictions.items[j + 1]; end;
  end;
  undefine evictions.items[evictions.count - 1];
  evictions.count := evictions.count - 1;
end;

-- tracker queries

function is_pending(s: Stage): boolean;
begin
  return s = READ_WAITING | s = READ_SENT | s = RESPONSE_QUEUED
       | s = FILL_READY | s = FILL_SENT
       | s = INVALIDATE_WAITING | s = INVALIDATE_SENT;
end;

function is_read(s: Stage): boolean;
begin
  return s = READ_WAITING | s = READ_SENT | s = RESPONSE_QUEUED
       | s = FILL_READY | s = FILL_SENT;
end;

function line_pending(l: Line): boolean;
begin
  return exists e: Entry do is_pending(tracker[e].stage) & tracker[e].line = l end;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if tracker[e].stage = FREE then n := n + 1; end;
  end;
  return n;
end;

function token_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if tracker[e].stage = TOKEN then n := n + 1; end;
  end;
  return n;
end;

-- the tail of a line is its pending entry that no other entry waits on
function line_tail(l: Line): Entry;
var tail: Entry;
    found: boolean;
begin
  found := false;
  for e: Entry do
    if is_pending(tracker[e].stage) & tracker[e].line = l
       & !(exists f: Entry do is_pending(tracker[f].stage) & !isundefined(tracker[f].wait)
                             & tracker[f].wait = e end) then
      assert !found "line has two chain tails";
      found := true;
      tail := e;
    end;
  end;
  assert found "pending line has no chain tail";
  return tail;
end;

function needs_entry(m: Message): boolean;
begin
  if m.kind != MISS then return false; end;
  if m.victim_state != ST_S & m.victim_state != ST_E then return false; end;
  return !line_pending(m.victim_line);
end;

-- bank operation

procedure bank_operation(opcode: Opcode; c: Cluster; l: Line; e: Entry; replay: boolean);
var r: Response;
    m: Message;
begin
  undefine r;
  undefine m;
  r.opcode := opcode;
  r.cluster := c;
  r.line := l;
  for k: Cluster do r.snoop[k] := false; end;

  if opcode = EVICT then
    assert !replay "eviction notice replayed";
    cover way.state = ST_P & way.line = l "eviction notice finds P";
    if (way.state = ST_S | way.state = ST_E) & way.line = l then
      way.sharers[c] := false;
      if !(exists k: Cluster do way.sharers[k] end) then
        undefine way;
        way.state := ST_I;
      end;
    end;
    push_bank_response(r);

  elsif (way.state = ST_S | way.state = ST_E) & way.line = l then
    if opcode = RD_SHARED then
      if way.state = ST_E & !way.sharers[c] then
        for k: Cluster do r.snoop[k] := way.sharers[k]; end;
        way.state := ST_S;
      end;
      way.sharers[c] := true;
    else
      for k: Cluster do
        r.snoop[k] := way.sharers[k] & k != c;
        way.sharers[k] := false;
      end;
      way.sharers[c] := true;
      way.state := ST_E;
    end;
    push_bank_response(r);
    if replay then
      m.kind := RELEASE;
      m.entry := e;
      push_message(m);
    end;

  elsif way.state = ST_P & way.line = l then
    m.kind := PHIT;
    m.entry := e;
    m.wait := way.entry;
    m.opcode := opcode;
    m.cluster := c;
    m.line := l;
    m.victim_state := ST_I;
    push_message(m);
    if !replay then tokens[e] := false; end;

  else
    m.kind := MISS;
    m.entry := e;
    m.opcode := opcode;
    m.cluster := c;
    m.line := l;
    m.victim_state := way.state;
    if way.state != ST_I then
      m.victim_line := way.line;
      push_order(way.line, MEM_INV);
    end;
    if way.state = ST_P then
      m.victim_entry := way.entry;
    end;
    push_order(l, MEM_RD);
    undefine way;
    way.state := ST_P;
    way.line := l;
    way.entry := e;
    push_message(m);
    if !replay then tokens[e] := false; end;
  end;
end;

-- tracker retirement

procedure retire(x: Entry);
var first: 0..EVICTION_SLOTS;
    slot: EvictionSlot;
begin
  for y: Entry do
    if tracker[y].stage = PARKED & tracker[y].wait = x then
      tracker[y].stage := REPLAY_READY;
      undefine tracker[y].wait;
    end;
  end;

  first := EVICTION_SLOTS;
  for i := EVICTION_SLOTS - 1 to 0 by -1 do
    if i < evictions.count then
      if evictions.items[i].owner = x then first := i; end;
    end;
  end;

  if first < EVICTION_SLOTS then
    slot := evictions.items[first];
    assert slot.line = tracker[x].line "queued eviction on another line";
    if slot.meta = META_FROM_RESULT then
      cover true "evicted P way written with the meta-state of its result";
      assert tracker[x].stage = FILL_SENT "eviction from a result without a result";
      if tracker[x].fill_state = ST_S then
        slot.meta := META_SHARED;
      else
        slot.meta := META_ANY;
      end;
    end;
    remove_eviction(first);
    undefine tracker[x];
    tracker[x].stage := INVALIDATE_WAITING;
    tracker[x].line := slot.line;
    tracker[x].meta := slot.meta;
  else
    undefine tracker[x];
    tracker[x].stage := FREE;
    for y: Entry do
      if !isundefined(tracker[y].wait) then
        if tracker[y].wait = x then
          assert tracker[y].stage = READ_WAITING | tracker[y].stage = INVALIDATE_WAITING
                 "freed entry still waited on";
          undefine tracker[y].wait;
        end;
      end;
    end;
  end;
end;

-- tracker message handling

procedure take_answer(e: Entry);
begin
  if tracker[e].stage = REPLAY_SENT then
    fill_outstanding := fill_outstanding - 1;
  else
    assert tracker[e].stage = TOKEN "message names an entry without a credit";
  end;
end;

procedure tracker_message(m: Message);
var slot: EvictionSlot;
    wait: Entry;
    has_wait: boolean;
begin

  switch m.kind
  case MISS:
    cover tracker[m.entry].stage = REPLAY_SENT & (m.victim_state = ST_S | m.victim_state = ST_E)
          "replay misses and its victim needs a MemInv";
    take_answer(m.entry);
    has_wait := line_pending(m.line);
    if has_wait then wait := line_tail(m.line); end;
    undefine tracker[m.entry];
    tracker[m.entry].stage := READ_WAITING;
    tracker[m.entry].line := m.line;
    tracker[m.entry].opcode := m.opcode;
    tracker[m.entry].cluster := m.cluster;
    if has_wait then tracker[m.entry].wait := wait; end;

    if m.victim_state = ST_I then
      reservations := reservations - 1;
    elsif m.victim_state = ST_P then
      assert is_read(tracker[m.victim_entry].stage) & tracker[m.victim_entry].line = m.victim_line
             "evicted P way names no pending read";
      slot.owner := m.victim_entry;
      slot.line := m.victim_line;
      slot.meta := META_FROM_RESULT;
      assert evictions.count < EVICTION_SLOTS "eviction queue overflows";
      evictions.items[evictions.count] := slot;
      evictions.count := evictions.count + 1;
      reservations := reservations - 1;
    else
      if m.victim_state = ST_S then slot.meta := META_SHARED; else slot.meta := META_ANY; end;
      if line_pending(m.victim_line) then
        slot.owner := line_tail(m.victim_line);
        slot.line := m.victim_line;
        assert evictions.count < EVICTION_SLOTS "eviction queue overflows";
        evictions.items[evictions.count] := slot;
        evictions.count := evictions.count + 1;
        reservations := reservations - 1;
      end;
    end;

  case PHIT:
    cover tracker[m.wait].stage = FILL_SENT "P hit arrives while its fill is out";
    take_answer(m.entry);
    assert is_read(tracker[m.wait].stage) & tracker[m.wait].line = m.line
           "P hit finds no pending entry";
    undefine tracker[m.entry];
    tracker[m.entry].stage := PARKED;
    tracker[m.entry].line := m.line;
    tracker[m.entry].opcode := m.opcode;
    tracker[m.entry].cluster := m.cluster;
    tracker[m.entry].wait := m.wait;

  case RELEASE:
    assert tracker[m.entry].stage = REPLAY_SENT "release without a replay";
    fill_outstanding := fill_outstanding - 1;
    undefine tracker[m.entry];
    tracker[m.entry].stage := FREE;
    reservations := reservations - 1;

  case FILL_DONE:
    assert tracker[m.entry].stage = FILL_SENT "fill done without a fill";
    fill_outstanding := fill_outstanding - 1;
    retire(m.entry);
  end;
end;

-- the device takes a request as it is sent and answers it later
procedure device_request(q: M2sItem);
var s: ReplySlot;
    found: boolean;
begin
  assert write_order[q.line].count > 0 "meta-state write that the bank never made";
  assert write_order[q.line].items[0] = q.kind "meta-state writes reach the device out of order";
  pop_order(q.line);

  found := false;
  for t: ReplySlot do
    if !found & isundefined(s2m[t].kind) then
      found := true;
      s := t;
    end;
  end;
  assert found "S2M channel overflows";
  s2m[s].entry := q.entry;
  if q.kind = MEM_RD then
    s2m[s].kind := DRS;
    s2m[s].meta := meta[q.line];
    meta[q.line] := META_ANY;
  else
    s2m[s].kind := NDR;
    meta[q.line] := q.meta;
  end;
end;

-- the tracker acts as soon as it can, which leaves free timing to the
-- bank, the merge, the home agent and the device
procedure tracker_settle();
var q: M2sItem;
    f: FillItem;
begin
  for x: Entry do
    if (tracker[x].stage = READ_WAITING | tracker[x].stage = INVALIDATE_WAITING)
       & isundefined(tracker[x].wait) then
      undefine q;
      q.entry := x;
      q.line := tracker[x].line;
      if tracker[x].stage = READ_WAITING then
        q.kind := MEM_RD;
        q.meta := META_ANY;
        tracker[x].stage := READ_SENT;
      else
        q.kind := MEM_INV;
        q.meta := tracker[x].meta;
        tracker[x].stage := INVALIDATE_SENT;
      end;
      device_request(q);
    end;
  end;

  for x: Entry do
    if tracker[x].stage = FILL_READY & fill_outstanding < BANK_FILL_SLOTS then
      undefine f;
      f.kind := FILL;
      f.entry := x;
      f.line := tracker[x].line;
      f.state := tracker[x].fill_state;
      f.sharers := tracker[x].fill_sharers;
      push_fill(f);
      fill_outstanding := fill_outstanding + 1;
      tracker[x].stage := FILL_SENT;
    end;
  end;

  for x: Entry do
    if tracker[x].stage = FREE & token_count() < BANK_TOKENS
       & free_entries() >= reservations + 2
       & EVICTION_SLOTS >= evictions.count + reservations + 1 then
      tracker[x].stage := TOKEN;
      tokens[x] := true;
      reservations := reservations + 1;
    end;
  end;
end;

-- properties

function grant(r: Response): Holding;
begin
  if r.opcode = RD_OWN then return HOLD_E; else return HOLD_S; end;
end;

function effective_holding(c: Cluster; l: Line): Holding;
var h: Holding;
begin
  h := holding[c][l];
  for i := 0 to MERGE_BANK_DEPTH - 1 do
    if i < merge_bank.count then
      if merge_bank.items[i].cluster = c & merge_bank.items[i].line = l
         & merge_bank.items[i].opcode != EVICT then
        h := grant(merge_bank.items[i]);
      end;
    end;
  end;
  for i := 0 to MERGE_TRACKER_DEPTH - 1 do
    if i < merge_tracker.count then
      if merge_tracker.items[i].cluster = c & merge_tracker.items[i].line = l then
        h := grant(merge_tracker.items[i]);
      end;
    end;
  end;
  for i := 0 to HA_RSP_CREDITS - 1 do
    if i < ha_rsp.count then
      if ha_rsp.items[i].cluster = c & ha_rsp.items[i].line = l
         & ha_rsp.items[i].opcode != EVICT then
        h := grant(ha_rsp.items[i]);
      end;
    end;
  end;
  return h;
end;

-- 2 when a decided response will invalidate cluster c, 1 when it will
-- only downgrade it
function snooped(c: Cluster; l: Line): 0..2;
var s: 0..2;
begin
  s := 0;
  for i := 0 to MERGE_BANK_DEPTH - 1 do
    if i < merge_bank.count then
      if merge_bank.items[i].line = l & merge_bank.items[i].snoop[c] then
        if merge_bank.items[i].opcode = RD_OWN then s := 2; elsif s = 0 then s := 1; end;
      end;
    end;
  end;
  for i := 0 to MERGE_TRACKER_DEPTH - 1 do
    if i < merge_tracker.count then
      if merge_tracker.items[i].line = l & merge_tracker.items[i].snoop[c] then
        if merge_tracker.items[i].opcode = RD_OWN then s := 2; elsif s = 0 then s := 1; end;
      end;
    end;
  end;
  for i := 0 to HA_RSP_CREDITS - 1 do
    if i < ha_rsp.count then
      if ha_rsp.items[i].line = l & ha_rsp.items[i].snoop[c] then
        if ha_rsp.items[i].opcode = RD_OWN then s := 2; elsif s = 0 then s := 1; end;
      end;
    end;
  end;
  return s;
end;

function covered(c: Cluster; l: Line): boolean;
var h: Holding;
    s: 0..2;
begin
  h := effective_holding(c, l);
  s := snooped(c, l);
  if h = HOLD_I | s = 2 then return true; end;
  if s = 1 then h := HOLD_S; end;
  if (way.state = ST_S | way.state = ST_E) & way.line = l then
    if way.state = ST_E then return way.sharers[c]; end;
    return way.sharers[c] & h = HOLD_S;
  end;
  if meta[l] = META_ANY then return true; end;
  if meta[l] = META_SHARED then return h = HOLD_S; end;
  return false;
end;

function quiet(): boolean;
begin
  return (forall c: Cluster do forall l: Line do isundefined(pending[c][l]) end end)
       & (forall e: Entry do tracker[e].stage = FREE | tracker[e].stage = TOKEN end)
       & evictions.count = 0
       & (forall s: ReplySlot do isundefined(s2m[s].kind) end);
end;

invariant "ownership"
  forall l: Line do forall c: Cluster do forall d: Cluster do
    c = d | !(holding[c][l] = HOLD_E & holding[d][l] != HOLD_I)
  end end end;

invariant "coverage"
  forall l: Line do forall c: Cluster do covered(c, l) end end;

-- an entry with an uncorrectable error is freed without a MemInv, which is
-- safe only while every line held in S or E has the meta-state Any
invariant "held lines have the meta-state Any"
  (way.state = ST_S | way.state = ST_E) -> meta[way.line] = META_ANY;

invariant "one M2S request per line"
  forall l: Line do forall e: Entry do forall f: Entry do
    e = f
    | !((tracker[e].stage = READ_SENT | tracker[e].stage = INVALIDATE_SENT) & tracker[e].line = l
      & (tracker[f].stage = READ_SENT | tracker[f].stage = INVALIDATE_SENT) & tracker[f].line = l)
  end end end;

invariant "tracker entries cover their reservations"
  reservations <= free_entries();

invariant "credits within their counts"
  ha_rsp_credits + ha_rsp.count = HA_RSP_CREDITS;

-- start

startstate "reset"
begin
  for c: Cluster do
    for l: Line do
      holding[c][l] := HOLD_I;
      undefine pending[c][l];
    end;
  end;
  for l: Line do
    meta[l] := META_INVALID;
    undefine write_order[l];
    write_order[l].count := 0;
  end;
  undefine bank_queue;
  bank_queue.count := 0;
  undefine way;
  way.state := ST_I;
  for e: Entry do
    tokens[e] := false;
    undefine tracker[e];
    tracker[e].stage := FREE;
  end;
  undefine fill_queue;
  fill_queue.count := 0;
  undefine messages;
  messages.count := 0;
  reservations := 0;
  undefine evictions;
  evictions.count := 0;
  fill_outstanding := 0;
  undefine merge_bank;
  merge_bank.count := 0;
  undefine merge_tracker;
  merge_tracker.count := 0;
  undefine ha_rsp;
  ha_rsp.count := 0;
  ha_rsp_credits := HA_RSP_CREDITS;
  for s: ReplySlot do undefine s2m[s]; end;
  host_done := false;
  tracker_settle();
end;

-- home agent and clusters

ruleset c: Cluster; l: Line; opcode: Opcode do
  rule "host request"
    !host_done & isundefined(pending[c][l]) & bank_queue.count < QUEUE_DEPTH
    & (opcode = RD_SHARED -> holding[c][l] = HOLD_I)
    & (opcode = RD_OWN -> holding[c][l] != HOLD_E)
    & (opcode = EVICT -> holding[c][l] != HOLD_I)
  ==>
  begin
    if opcode = EVICT then holding[c][l] := HOLD_I; end;
    pending[c][l] := opcode;
    bank_queue.items[bank_queue.count].opcode := opcode;
    bank_queue.items[bank_queue.count].cluster := c;
    bank_queue.items[bank_queue.count].line := l;
    bank_queue.count := bank_queue.count + 1;
  end;
end;

rule "home agent takes a response"
  ha_rsp.count > 0
==>
var r: Response;
begin
  r := ha_rsp.items[0];
  for i := 0 to HA_RSP_CREDITS - 1 do
    if i + 1 < ha_rsp.count then ha_rsp.items[i] := ha_rsp.items[i + 1]; end;
  end;
  undefine ha_rsp.items[ha_rsp.count - 1];
  ha_rsp.count := ha_rsp.count - 1;
  assert !isundefined(pending[r.cluster][r.line]) "response without a request";
  assert pending[r.cluster][r.line] = r.opcode "response for another request";
  for k: Cluster do
    if r.snoop[k] then
      assert k != r.cluster "requester snooped";
      if r.opcode = RD_OWN then
        holding[k][r.line] := HOLD_I;
      elsif holding[k][r.line] = HOLD_E then
        holding[k][r.line] := HOLD_S;
      end;
    end;
  end;
  if r.opcode = RD_OWN then
    holding[r.cluster][r.line] := HOLD_E;
  elsif r.opcode = RD_SHARED then
    holding[r.cluster][r.line] := HOLD_S;
  end;
  undefine pending[r.cluster][r.line];
  ha_rsp_credits := ha_rsp_credits + 1;
end;

-- bank

rule "bank takes a fill"
  fill_queue.count > 0 & fill_queue.items[0].kind = FILL
==>
var f: FillItem;
    m: Message;
begin
  f := fill_queue.items[0];
  pop_fill();
  cover way.state = ST_P & way.line = f.line & way.entry != f.entry
        "fill meets a newer P entry of its line";
  if way.state = ST_P & way.line = f.line & way.entry = f.entry then
    way.state := f.state;
    way.sharers := f.sharers;
    undefine way.entry;
  end;
  undefine m;
  m.kind := FILL_DONE;
  m.entry := f.entry;
  push_message(m);
end;

rule "bank takes a replay"
  fill_queue.count > 0 & fill_queue.items[0].kind = REPLAY
  & merge_bank.count < MERGE_BANK_DEPTH
==>
var f: FillItem;
begin
  f := fill_queue.items[0];
  pop_fill();
  bank_operation(f.opcode, f.cluster, f.line, f.entry, true);
end;

ruleset e: Entry do
  rule "bank takes a host request"
    fill_queue.count = 0 & bank_queue.count > 0 & tokens[e]
    & merge_bank.count < MERGE_BANK_DEPTH
  ==>
  var q: Request;
  begin
    q := bank_queue.items[0];
    pop_request();
    bank_operation(q.opcode, q.cluster, q.line, e, false);
  end;
end;

-- tracker

rule "tracker takes a message"
  messages.count > 0 & !needs_entry(messages.items[0])
==>
var m: Message;
begin
  m := messages.items[0];
  pop_message();
  tracker_message(m);
  tracker_settle();
end;

-- a victim in S or E whose line is not pending takes the reserved entry
ruleset f: Entry do
  rule "tracker takes a message and an entry for its victim"
    messages.count > 0 & needs_entry(messages.items[0]) & tracker[f].stage = FREE
  ==>
  var m: Message;
  begin
    m := messages.items[0];
    pop_message();
    tracker_message(m);
    undefine tracker[f];
    tracker[f].stage := INVALIDATE_WAITING;
    tracker[f].line := m.victim_line;
    if m.victim_state = ST_S then
      tracker[f].meta := META_SHARED;
    else
      tracker[f].meta := META_ANY;
    end;
    reservations := reservations - 1;
    tracker_settle();
  end;
end;

rule "tracker has no entry for a victim"
  messages.count > 0 & needs_entry(messages.items[0])
  & !(exists f: Entry do tracker[f].stage = FREE end)
==>
begin
  error "tracker holds more requests than its entries";
end;

ruleset e: Entry do
  rule "tracker sends a replay"
    tracker[e].stage = REPLAY_READY & fill_outstanding < BANK_FILL_SLOTS
  ==>
  var f: FillItem;
  begin
    undefine f;
    f.kind := REPLAY;
    f.entry := e;
    f.line := tracker[e].line;
    f.opcode := tracker[e].opcode;
    f.cluster := tracker[e].cluster;
    push_fill(f);
    fill_outstanding := fill_outstanding + 1;
    tracker[e].stage := REPLAY_SENT;
  end;
end;

ruleset s: ReplySlot do
  rule "tracker takes a DRS header"
    !isundefined(s2m[s].kind) & s2m[s].kind = DRS & merge_tracker.count < MERGE_TRACKER_DEPTH
  ==>
  var e: Entry;
      old: Meta;
      r: Response;
  begin
    e := s2m[s].entry;
    old := s2m[s].meta;
    undefine s2m[s];
    assert tracker[e].stage = READ_SENT "DRS for an entry without a MemRd";
    cover merge_bank.count > 0 & merge_bank.items[0].line = tracker[e].line
          "device response waits behind a directory response for its line";
    undefine r;
    r.opcode := tracker[e].opcode;
    r.cluster := tracker[e].cluster;
    r.line := tracker[e].line;
    r.entry := e;
    r.ahead := merge_bank.count;
    for k: Cluster do
      r.snoop[k] := old != META_INVALID & k != r.cluster;
      tracker[e].fill_sharers[k] := false;
    end;
    if r.opcode = RD_SHARED & old = META_SHARED then
      for k: Cluster do r.snoop[k] := false; end;
    end;
    if r.opcode = RD_SHARED then
      tracker[e].fill_state := ST_S;
      for k: Cluster do tracker[e].fill_sharers[k] := old != META_INVALID | k = r.cluster; end;
    else
      tracker[e].fill_state := ST_E;
      tracker[e].fill_sharers[r.cluster] := true;
    end;
    merge_tracker.items[merge_tracker.count] := r;
    merge_tracker.count := merge_tracker.count + 1;
    tracker[e].stage := RESPONSE_QUEUED;
  end;

  rule "tracker takes an NDR header"
    !isundefined(s2m[s].kind) & s2m[s].kind = NDR
  ==>
  var e: Entry;
  begin
    e := s2m[s].entry;
    undefine s2m[s];
    assert tracker[e].stage = INVALIDATE_SENT "NDR for an entry without a MemInv";
    retire(e);
    tracker_settle();
  end;
end;

-- response merge

rule "merge sends a bank response"
  merge_bank.count > 0 & ha_rsp_credits > 0
==>
begin
  ha_rsp.items[ha_rsp.count] := merge_bank.items[0];
  ha_rsp.count := ha_rsp.count + 1;
  ha_rsp_credits := ha_rsp_credits - 1;
  for i := 0 to MERGE_BANK_DEPTH - 1 do
    if i + 1 < merge_bank.count then merge_bank.items[i] := merge_bank.items[i + 1]; end;
  end;
  undefine merge_bank.items[merge_bank.count - 1];
  merge_bank.count := merge_bank.count - 1;
  for i := 0 to MERGE_TRACKER_DEPTH - 1 do
    if i < merge_tracker.count then
      if merge_tracker.items[i].ahead > 0 then
        merge_tracker.items[i].ahead := merge_tracker.items[i].ahead - 1;
      end;
    end;
  end;
end;

rule "merge sends a tracker response"
  merge_tracker.count > 0 & merge_tracker.items[0].ahead = 0 & ha_rsp_credits > 0
==>
var e: Entry;
begin
  e := merge_tracker.items[0].entry;
  ha_rsp.items[ha_rsp.count] := merge_tracker.items[0];
  ha_rsp.count := ha_rsp.count + 1;
  ha_rsp_credits := ha_rsp_credits - 1;
  for i := 0 to MERGE_TRACKER_DEPTH - 1 do
    if i + 1 < merge_tracker.count then merge_tracker.items[i] := merge_tracker.items[i + 1]; end;
  end;
  undefine merge_tracker.items[merge_tracker.count - 1];
  merge_tracker.count := merge_tracker.count - 1;
  assert tracker[e].stage = RESPONSE_QUEUED "response credit for an entry without a response";
  tracker[e].stage := FILL_READY;
  tracker_settle();
end;

-- the home agent snoops every other cluster for each request that the
-- reset leaves without a response, because the lost response may carry a
-- snoop whose result a MemInv has already written to the device
rule "core reset"
  !host_done
==>
begin
  cover merge_bank.count + merge_tracker.count + ha_rsp.count > 0
        "reset drops a response that was not delivered";
  for c: Cluster do
    for l: Line do
      if !isundefined(pending[c][l]) then
        for k: Cluster do
          if k != c then
            if pending[c][l] = RD_OWN then
              holding[k][l] := HOLD_I;
            elsif pending[c][l] = RD_SHARED & holding[k][l] = HOLD_E then
              holding[k][l] := HOLD_S;
            end;
          end;
        end;
      end;
    end;
  end;
  for c: Cluster do
    for l: Line do undefine pending[c][l]; end;
  end;
  for l: Line do
    undefine write_order[l];
    write_order[l].count := 0;
  end;
  undefine bank_queue;
  bank_queue.count := 0;
  undefine way;
  way.state := ST_I;
  for e: Entry do
    tokens[e] := false;
    undefine tracker[e];
    tracker[e].stage := FREE;
  end;
  undefine fill_queue;
  fill_queue.count := 0;
  undefine messages;
  messages.count := 0;
  reservations := 0;
  undefine evictions;
  evictions.count := 0;
  fill_outstanding := 0;
  undefine merge_bank;
  merge_bank.count := 0;
  undefine merge_tracker;
  merge_tracker.count := 0;
  undefine ha_rsp;
  ha_rsp.count := 0;
  ha_rsp_credits := HA_RSP_CREDITS;
  for s: ReplySlot do undefine s2m[s]; end;
  tracker_settle();
end;

-- once the host stops, a state in which no rule is enabled is a deadlock
rule "host stops"
  !host_done
==>
begin
  host_done := true;
end;

rule "quiet"
  host_done & quiet()
==>
begin
end;
