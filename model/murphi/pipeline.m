const
  QUEUE_DEPTH: 1;
  BANK_TOKENS: 1;
  BANK_FILL_SLOTS: 1;
  TRACKER_QUEUE_DEPTH: 2;
  EVICTION_SLOTS: 2;
  -- a credit holds two entries
  ENTRIES: 4;
  MERGE_BANK_DEPTH: 2;
  MERGE_TRACKER_DEPTH: 1;
  HA_RSP_CREDITS: 1;
  M2S_CREDITS: 1;
  DEVICE_DEPTH: 2;
  ENTRY_QUEUE_DEPTH: 4;
  ORDER_DEPTH: 4;
  WRITE_STAGE: 5;
  HOST_REQUESTS: 2;

type
  Cluster: scalarset(2);
  Line: scalarset(2);
  Entry: scalarset(ENTRIES);

  Opcode: enum { RD_SHARED, RD_OWN, EVICT };
  Holding: enum { HOLD_I, HOLD_S, HOLD_E };
  State: enum { ST_I, ST_S, ST_E, ST_P };
  Meta: enum { META_INVALID, META_ANY, META_SHARED, META_FROM_RESULT };
  Stage: enum { FREE, TOKEN, PARKED, REPLAY_READY, REPLAY_SENT,
                READ_WAITING, READ_SENT, DATA, RESPONSE_QUEUED, FILL_READY, FILL_SENT,
                INVALIDATE_WAITING, INVALIDATE_SENT };
  MessageKind: enum { MISS, PHIT, RELEASE, FILL_DONE };
  OperationKind: enum { HOST, REPLAY, FILL };
  M2sKind: enum { MEM_RD, MEM_INV };

  Vector: array[Cluster] of boolean;
  PipeIndex: 0..WRITE_STAGE;

  Request: record
    opcode: Opcode;
    cluster: Cluster;
    line: Line;
  end;

  Way: record
    state: State;
    line: Line;
    sharers: Vector;
    entry: Entry;
  end;

  Operation: record
    kind: OperationKind;
    opcode: Opcode;
    cluster: Cluster;
    line: Line;
    entry: Entry;
    fill_state: State;
    fill_sharers: Vector;
    read_way: Way;
    new_way: Way;
  end;

  Response: record
    opcode: Opcode;
    cluster: Cluster;
    line: Line;
    snoop: Vector;
    entry: Entry;
    ahead: 0..MERGE_BANK_DEPTH;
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
    kind: OperationKind;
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

  TrackerEntry: record
    stage: Stage;
    line: Line;
    opcode: Opcode;
    cluster: Cluster;
    wait: Entry;
    old_meta: Meta;
    fill_state: State;
    fill_sharers: Vector;
    meta: Meta;
  end;

  EvictionSlot: record
    owner: Entry;
    line: Line;
    meta: Meta;
  end;

  EntryQueue: record
    items: array[0..ENTRY_QUEUE_DEPTH - 1] of Entry;
    count: 0..ENTRY_QUEUE_DEPTH;
  end;

  WriteOrder: record
    items: array[0..ORDER_DEPTH - 1] of M2sKind;
    count: 0..ORDER_DEPTH;
  end;

var
  -- home agent and clusters
  holding: array[Cluster] of array[Line] of Holding;
  pending: array[Cluster] of array[Line] of Opcode;
  ha_req: Request;
  hub_request: Request;
  credits_owed: 0..HA_RSP_CREDITS;

  -- bank
  bank_queue: array[0..QUEUE_DEPTH - 1] of Request;
  bank_queue_count: 0..QUEUE_DEPTH;
  fill_queue: array[0..BANK_FILL_SLOTS - 1] of FillItem;
  fill_queue_count: 0..BANK_FILL_SLOTS;
  tokens: array[Entry] of boolean;
  merge_credits: 0..MERGE_BANK_DEPTH;
  pipe: array[PipeIndex] of Operation;
  way: Way;
  message_out: Message;
  response_out: Response;

  -- tracker
  message_in: Message;
  tracker_queue: array[0..TRACKER_QUEUE_DEPTH - 1] of Message;
  tracker_queue_count: 0..TRACKER_QUEUE_DEPTH;
  tracker: array[Entry] of TrackerEntry;
  reservations: 0..ENTRIES;
  evictions: array[0..EVICTION_SLOTS - 1] of EvictionSlot;
  eviction_count: 0..EVICTION_SLOTS;
  issue_queue: EntryQueue;
  send_queue: EntryQueue;
  data_queue: EntryQueue;
  fill_outstanding: 0..BANK_FILL_SLOTS;
  fill_out: FillItem;
  token_out: Entry;
  m2s_out: M2sItem;
  m2s_credits: 0..M2S_CREDITS;
  drs_in: M2sItem;
  ndr_in: M2sItem;
  response_credit: Entry;

  -- response merge
  merge_bank: array[0..MERGE_BANK_DEPTH - 1] of Response;
  merge_bank_count: 0..MERGE_BANK_DEPTH;
  merge_tracker: array[0..MERGE_TRACKER_DEPTH - 1] of Response;
  merge_tracker_count: 0..MERGE_TRACKER_DEPTH;
  ha_rsp: Response;
  ha_rsp_credits: 0..HA_RSP_CREDITS;

  -- device
  device: array[0..DEVICE_DEPTH - 1] of M2sItem;
  device_count: 0..DEVICE_DEPTH;
  meta: array[Line] of Meta;
  write_order: array[Line] of WriteOrder;

  cam_taken: boolean;
  bank_first: boolean;
  host_done: boolean;
  idle_toggle: boolean;

-- entry queues

procedure push_entry(var q: EntryQueue; e: Entry);
begin
  assert q.count < ENTRY_QUEUE_DEPTH "entry queue overflows";
  q.items[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop_entry(var q: EntryQueue);
begin
  for i := 0 to ENTRY_QUEUE_DEPTH - 1 do
    if i + 1 < q.count then q.items[i] := q.items[i + 1]; end;
  end;
  undefine q.items[q.count - 1];
  q.count := q.count - 1;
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

-- tracker queries

function is_pending(s: Stage): boolean;
begin
  return s = READ_WAITING | s = READ_SENT | s = DATA | s = RESPONSE_QUEUED
       | s = FILL_READY | s = FILL_SENT
       | s = INVALIDATE_WAITING | s = INVALIDATE_SENT;
end;

function is_read(s: Stage): boolean;
begin
  return s = READ_WAITING | s = READ_SENT | s = DATA | s = RESPONSE_QUEUED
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

-- bank compare and update, at edge 6 from the data read at edge 3

procedure bank_compute(var op: Operation);
var r: Response;
    m: Message;
    w: Way;
    answered: boolean;
    sent: boolean;
begin
  assert op.read_way = way "operation compares a stale entry";
  undefine r;
  undefine m;
  w := op.read_way;
  answered := false;
  sent := false;

  if op.kind = FILL then
    if w.state = ST_P & w.line = op.line & w.entry = op.entry then
      w.state := op.fill_state;
      w.sharers := op.fill_sharers;
      undefine w.entry;
    end;
    m.kind := FILL_DONE;
    m.entry := op.entry;
    sent := true;

  else
    r.opcode := op.opcode;
    r.cluster := op.cluster;
    r.line := op.line;
    for k: Cluster do r.snoop[k] := false; end;

    if op.opcode = EVICT then
      if (w.state = ST_S | w.state = ST_E) & w.line = op.line then
        w.sharers[op.cluster] := false;
        if !(exists k: Cluster do w.sharers[k] end) then
          undefine w;
          w.state := ST_I;
        end;
      end;
      answered := true;

    elsif (w.state = ST_S | w.state = ST_E) & w.line = op.line then
      if op.opcode = RD_SHARED then
        if w.state = ST_E & !w.sharers[op.cluster] then
          for k: Cluster do r.snoop[k] := w.sharers[k]; end;
          w.state := ST_S;
        end;
        w.sharers[op.cluster] := true;
      else
        for k: Cluster do
          r.snoop[k] := w.sharers[k] & k != op.cluster;
          w.sharers[k] := false;
        end;
        w.sharers[op.cluster] := true;
        w.state := ST_E;
      end;
      answered := true;
      if op.kind = REPLAY then
        m.kind := RELEASE;
        m.entry := op.entry;
        sent := true;
      end;

    elsif w.state = ST_P & w.line = op.line then
      m.kind := PHIT;
      m.entry := op.entry;
      m.wait := w.entry;
      m.opcode := op.opcode;
      m.cluster := op.cluster;
      m.line := op.line;
      m.victim_state := ST_I;
      sent := true;

    else
      m.kind := MISS;
      m.entry := op.entry;
      m.opcode := op.opcode;
      m.cluster := op.cluster;
      m.line := op.line;
      m.victim_state := w.state;
      if w.state != ST_I then
        m.victim_line := w.line;
        push_order(w.line, MEM_INV);
      end;
      if w.state = ST_P then
        m.victim_entry := w.entry;
      end;
      push_order(op.line, MEM_RD);
      undefine w;
      w.state := ST_P;
      w.line := op.line;
      w.entry := op.entry;
      sent := true;
    end;

    if op.kind = HOST & !sent then
      tokens[op.entry] := true;
    end;
    if answered then
      response_out := r;
    else
      merge_credits := merge_credits + 1;
    end;
  end;

  if sent then
    message_out := m;
  end;
  undefine op.read_way;
  op.new_way := w;
end;

-- tracker

procedure retire(x: Entry);
var first: 0..EVICTION_SLOTS;
    slot: EvictionSlot;
begin
  for y: Entry do
    if tracker[y].stage = PARKED & tracker[y].wait = x then
      tracker[y].stage := REPLAY_READY;
      undefine tracker[y].wait;
      push_entry(send_queue, y);
    end;
  end;

  first := EVICTION_SLOTS;
  for i := EVICTION_SLOTS - 1 to 0 by -1 do
    if i < eviction_count then
      if evictions[i].owner = x then first := i; end;
    end;
  end;

  if first < EVICTION_SLOTS then
    slot := evictions[first];
    if slot.meta = META_FROM_RESULT then
      assert tracker[x].stage = FILL_SENT "eviction from a result without a result";
      if tracker[x].fill_state = ST_S then
        slot.meta := META_SHARED;
      else
        slot.meta := META_ANY;
      end;
    end;
    for j := 0 to EVICTION_SLOTS - 1 do
      if j >= first & j + 1 < eviction_count then evictions[j] := evictions[j + 1]; end;
    end;
    undefine evictions[eviction_count - 1];
    eviction_count := eviction_count - 1;
    undefine tracker[x];
    tracker[x].stage := INVALIDATE_WAITING;
    tracker[x].line := slot.line;
    tracker[x].meta := slot.meta;
    push_entry(issue_queue, x);
  else
    undefine tracker[x];
    tracker[x].stage := FREE;
    for y: Entry do
      if !isundefined(tracker[y].wait) then
        if tracker[y].wait = x then
          assert tracker[y].stage = READ_WAITING | tracker[y].stage = INVALIDATE_WAITING
                 "freed entry still waited on";
          undefine tracker[y].wait;
          push_entry(issue_queue, y);
        end;
      end;
    end;
  end;
end;

procedure take_answer(e: Entry);
begin
  if tracker[e].stage = REPLAY_SENT then
    fill_outstanding := fill_outstanding - 1;
  else
    assert tracker[e].stage = TOKEN "message names an entry without a credit";
  end;
end;

procedure queue_eviction(owner: Entry; l: Line; m: Meta);
begin
  assert eviction_count < EVICTION_SLOTS "eviction queue overflows";
  evictions[eviction_count].owner := owner;
  evictions[eviction_count].line := l;
  evictions[eviction_count].meta := m;
  eviction_count := eviction_count + 1;
end;

procedure tracker_message(m: Message);
var wait: Entry;
    has_wait: boolean;
    free: Entry;
    found: boolean;
    victim_meta: Meta;
begin
  switch m.kind
  case MISS:
    take_answer(m.entry);
    has_wait := line_pending(m.line);
    if has_wait then wait := line_tail(m.line); end;
    undefine tracker[m.entry];
    tracker[m.entry].stage := READ_WAITING;
    tracker[m.entry].line := m.line;
    tracker[m.entry].opcode := m.opcode;
    tracker[m.entry].cluster := m.cluster;
    if has_wait then
      tracker[m.entry].wait := wait;
    else
      push_entry(issue_queue, m.entry);
    end;

    if m.victim_state = ST_P then
      assert is_read(tracker[m.victim_entry].stage) & tracker[m.victim_entry].line = m.victim_line
             "evicted P way names no pending read";
      queue_eviction(m.victim_entry, m.victim_line, META_FROM_RESULT);
    elsif m.victim_state = ST_S | m.victim_state = ST_E then
      if m.victim_state = ST_S then victim_meta := META_SHARED; else victim_meta := META_ANY; end;
      if line_pending(m.victim_line) then
        queue_eviction(line_tail(m.victim_line), m.victim_line, victim_meta);
      else
        found := false;
        for f: Entry do
          if !found & tracker[f].stage = FREE then
            found := true;
            free := f;
          end;
        end;
        if !found then
          error "tracker holds more requests than its entries";
        end;
        undefine tracker[free];
        tracker[free].stage := INVALIDATE_WAITING;
        tracker[free].line := m.victim_line;
        tracker[free].meta := victim_meta;
        push_entry(issue_queue, free);
      end;
    end;
    reservations := reservations - 1;

  case PHIT:
    cover tracker[m.wait].stage = FILL_SENT "P hit reaches the tracker while its fill is out";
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

-- one edge of core_clk; consumers go before producers, so that every
-- register is read before it is written

procedure clock(taken: boolean; bank_first: boolean);
var e: Entry;
    r: Response;
    q: M2sItem;
    f: FillItem;
    op: Operation;
    m: Message;
    took_input: boolean;
    found: boolean;
begin
  -- home agent
  if !isundefined(ha_rsp.opcode) then
    r := ha_rsp;
    undefine ha_rsp;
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
    credits_owed := credits_owed + 1;
  end;

  -- tracker inputs
  if !isundefined(response_credit) then
    e := response_credit;
    undefine response_credit;
    assert tracker[e].stage = RESPONSE_QUEUED "response credit for an entry without a response";
    tracker[e].stage := FILL_READY;
    push_entry(send_queue, e);
  end;

  if data_queue.count > 0 & merge_tracker_count < MERGE_TRACKER_DEPTH then
    e := data_queue.items[0];
    pop_entry(data_queue);
    undefine r;
    r.opcode := tracker[e].opcode;
    r.cluster := tracker[e].cluster;
    r.line := tracker[e].line;
    r.entry := e;
    r.ahead := merge_bank_count;
    cover merge_bank_count > 0 "device response waits behind directory responses";
    for k: Cluster do
      r.snoop[k] := tracker[e].old_meta != META_INVALID & k != r.cluster;
      tracker[e].fill_sharers[k] := false;
    end;
    if r.opcode = RD_SHARED & tracker[e].old_meta = META_SHARED then
      for k: Cluster do r.snoop[k] := false; end;
    end;
    if r.opcode = RD_SHARED then
      tracker[e].fill_state := ST_S;
      for k: Cluster do
        tracker[e].fill_sharers[k] := tracker[e].old_meta != META_INVALID | k = r.cluster;
      end;
    else
      tracker[e].fill_state := ST_E;
      tracker[e].fill_sharers[r.cluster] := true;
    end;
    undefine tracker[e].old_meta;
    merge_tracker[merge_tracker_count] := r;
    merge_tracker_count := merge_tracker_count + 1;
    tracker[e].stage := RESPONSE_QUEUED;
  end;

  cover !isundefined(drs_in.kind) & !isundefined(ndr_in.kind) "DRS and NDR headers at one edge";
  if !isundefined(drs_in.kind) then
    e := drs_in.entry;
    assert tracker[e].stage = READ_SENT "DRS for an entry without a MemRd";
    tracker[e].stage := DATA;
    tracker[e].old_meta := drs_in.meta;
    push_entry(data_queue, e);
    undefine drs_in;
  end;
  if !isundefined(ndr_in.kind) then
    e := ndr_in.entry;
    undefine ndr_in;
    assert tracker[e].stage = INVALIDATE_SENT "NDR for an entry without a MemInv";
    retire(e);
  end;

  -- response merge
  if ha_rsp_credits > 0 then
    if merge_tracker_count > 0 & merge_tracker[0].ahead = 0
       & !(bank_first & merge_bank_count > 0) then
      ha_rsp := merge_tracker[0];
      response_credit := merge_tracker[0].entry;
      undefine merge_tracker[0];
      merge_tracker_count := 0;
      ha_rsp_credits := ha_rsp_credits - 1;
    elsif merge_bank_count > 0 then
      ha_rsp := merge_bank[0];
      for i := 0 to MERGE_BANK_DEPTH - 1 do
        if i + 1 < merge_bank_count then merge_bank[i] := merge_bank[i + 1]; end;
      end;
      undefine merge_bank[merge_bank_count - 1];
      merge_bank_count := merge_bank_count - 1;
      merge_credits := merge_credits + 1;
      if merge_tracker_count > 0 then
        if merge_tracker[0].ahead > 0 then
          merge_tracker[0].ahead := merge_tracker[0].ahead - 1;
        end;
      end;
      ha_rsp_credits := ha_rsp_credits - 1;
    end;
  end;

  -- device
  if !isundefined(m2s_out.kind) then
    q := m2s_out;
    undefine m2s_out;
    assert write_order[q.line].count > 0 "meta-state write that the bank never made";
    assert write_order[q.line].items[0] = q.kind "meta-state writes reach the device out of order";
    pop_order(q.line);
    if q.kind = MEM_RD then
      q.meta := meta[q.line];
      meta[q.line] := META_ANY;
    else
      meta[q.line] := q.meta;
    end;
    assert device_count < DEVICE_DEPTH "device holds too many requests";
    device[device_count] := q;
    device_count := device_count + 1;
    m2s_credits := m2s_credits + 1;
  end;

  -- M2S issue and CAM check
  if issue_queue.count > 0 & m2s_credits > 0 then
    e := issue_queue.items[0];
    pop_entry(issue_queue);
    undefine q;
    q.entry := e;
    q.line := tracker[e].line;
    if tracker[e].stage = READ_WAITING then
      q.kind := MEM_RD;
      q.meta := META_ANY;
      tracker[e].stage := READ_SENT;
    else
      assert tracker[e].stage = INVALIDATE_WAITING "issue from an entry with nothing to send";
      q.kind := MEM_INV;
      q.meta := tracker[e].meta;
      tracker[e].stage := INVALIDATE_SENT;
    end;
    m2s_out := q;
    m2s_credits := m2s_credits - 1;
  end;

  took_input := false;
  if taken then
  elsif tracker_queue_count > 0 then
    m := tracker_queue[0];
    for i := 0 to TRACKER_QUEUE_DEPTH - 1 do
      if i + 1 < tracker_queue_count then tracker_queue[i] := tracker_queue[i + 1]; end;
    end;
    undefine tracker_queue[tracker_queue_count - 1];
    tracker_queue_count := tracker_queue_count - 1;
    tracker_message(m);
  elsif !isundefined(message_in.kind) then
    took_input := true;
    tracker_message(message_in);
  end;
  if !took_input & !isundefined(message_in.kind) then
    cover true "message waits in the tracker queue";
    assert tracker_queue_count < TRACKER_QUEUE_DEPTH "tracker queue for the bank overflows";
    tracker_queue[tracker_queue_count] := message_in;
    tracker_queue_count := tracker_queue_count + 1;
  end;
  undefine message_in;
  if !isundefined(message_out.kind) then
    message_in := message_out;
    undefine message_out;
  end;

  -- fills, replays and credits
  if !isundefined(fill_out.kind) then
    assert fill_queue_count < BANK_FILL_SLOTS "fill queue overflows";
    fill_queue[fill_queue_count] := fill_out;
    fill_queue_count := fill_queue_count + 1;
    undefine fill_out;
  end;
  if send_queue.count > 0 & fill_outstanding < BANK_FILL_SLOTS then
    e := send_queue.items[0];
    pop_entry(send_queue);
    undefine f;
    f.entry := e;
    f.line := tracker[e].line;
    if tracker[e].stage = FILL_READY then
      f.kind := FILL;
      f.state := tracker[e].fill_state;
      f.sharers := tracker[e].fill_sharers;
      tracker[e].stage := FILL_SENT;
    else
      assert tracker[e].stage = REPLAY_READY "send from an entry with nothing to send";
      f.kind := REPLAY;
      f.opcode := tracker[e].opcode;
      f.cluster := tracker[e].cluster;
      tracker[e].stage := REPLAY_SENT;
    end;
    fill_out := f;
    fill_outstanding := fill_outstanding + 1;
  end;

  if !isundefined(token_out) then
    tokens[token_out] := true;
    undefine token_out;
  end;
  if token_count() < BANK_TOKENS & free_entries() >= reservations + 2
     & EVICTION_SLOTS >= eviction_count + reservations + 1 then
    found := false;
    for x: Entry do
      if !found & tracker[x].stage = FREE then
        found := true;
        tracker[x].stage := TOKEN;
        token_out := x;
        reservations := reservations + 1;
      end;
    end;
  end;

  -- bank pipeline
  if !isundefined(response_out.opcode) then
    assert merge_bank_count < MERGE_BANK_DEPTH "bank merge buffer overflows";
    merge_bank[merge_bank_count] := response_out;
    merge_bank_count := merge_bank_count + 1;
    undefine response_out;
  end;

  if !isundefined(pipe[WRITE_STAGE].kind) then
    way := pipe[WRITE_STAGE].new_way;
    undefine pipe[WRITE_STAGE];
  end;
  for i := WRITE_STAGE to 1 by -1 do
    pipe[i] := pipe[i - 1];
  end;
  undefine pipe[0];
  if !isundefined(pipe[1].kind) then
    pipe[1].read_way := way;
  end;
  if !isundefined(pipe[4].kind) then
    bank_compute(pipe[4]);
  end;

  -- an operation on the set waits until the write of the one before it is done
  cover bank_queue_count > 0 & !isundefined(pipe[WRITE_STAGE].kind)
        "request waits for the write of the operation before it";
  if (forall i: PipeIndex do isundefined(pipe[i].kind) end) then
    undefine op;
    if fill_queue_count > 0 then
      if fill_queue[0].kind = FILL | merge_credits > 0 then
        f := fill_queue[0];
        for i := 0 to BANK_FILL_SLOTS - 1 do
          if i + 1 < fill_queue_count then fill_queue[i] := fill_queue[i + 1]; end;
        end;
        undefine fill_queue[fill_queue_count - 1];
        fill_queue_count := fill_queue_count - 1;
        op.kind := f.kind;
        op.line := f.line;
        op.entry := f.entry;
        if f.kind = FILL then
          op.fill_state := f.state;
          op.fill_sharers := f.sharers;
        else
          op.opcode := f.opcode;
          op.cluster := f.cluster;
          merge_credits := merge_credits - 1;
        end;
        pipe[0] := op;
      end;
    elsif bank_queue_count > 0 & merge_credits > 0 & (exists x: Entry do tokens[x] end) then
      cover token_count() = BANK_TOKENS & free_entries() < reservations + 2
            "bank takes its last tracker credit";
      found := false;
      for x: Entry do
        if !found & tokens[x] then
          found := true;
          e := x;
        end;
      end;
      tokens[e] := false;
      merge_credits := merge_credits - 1;
      op.kind := HOST;
      op.opcode := bank_queue[0].opcode;
      op.cluster := bank_queue[0].cluster;
      op.line := bank_queue[0].line;
      op.entry := e;
      for i := 0 to QUEUE_DEPTH - 1 do
        if i + 1 < bank_queue_count then bank_queue[i] := bank_queue[i + 1]; end;
      end;
      undefine bank_queue[bank_queue_count - 1];
      bank_queue_count := bank_queue_count - 1;
      pipe[0] := op;
    end;
  end;

  -- interleave
  if !isundefined(hub_request.opcode) then
    assert bank_queue_count < QUEUE_DEPTH "bank input queue overflows";
    bank_queue[bank_queue_count] := hub_request;
    bank_queue_count := bank_queue_count + 1;
    undefine hub_request;
  end;
  if !isundefined(ha_req.opcode) then
    hub_request := ha_req;
    undefine ha_req;
  end;
end;

-- properties

function outstanding(): 0..4;
var n: 0..4;
begin
  n := 0;
  for c: Cluster do
    for l: Line do
      if !isundefined(pending[c][l]) then n := n + 1; end;
    end;
  end;
  return n;
end;

function grant(o: Opcode): Holding;
begin
  if o = RD_OWN then return HOLD_E; else return HOLD_S; end;
end;

function effective_holding(c: Cluster; l: Line): Holding;
var h: Holding;
begin
  h := holding[c][l];
  for i := 0 to MERGE_BANK_DEPTH - 1 do
    if i < merge_bank_count then
      if merge_bank[i].cluster = c & merge_bank[i].line = l & merge_bank[i].opcode != EVICT then
        h := grant(merge_bank[i].opcode);
      end;
    end;
  end;
  if merge_tracker_count > 0 then
    if merge_tracker[0].cluster = c & merge_tracker[0].line = l then
      h := grant(merge_tracker[0].opcode);
    end;
  end;
  if !isundefined(response_out.opcode) then
    if response_out.cluster = c & response_out.line = l & response_out.opcode != EVICT then
      h := grant(response_out.opcode);
    end;
  end;
  if !isundefined(ha_rsp.opcode) then
    if ha_rsp.cluster = c & ha_rsp.line = l & ha_rsp.opcode != EVICT then
      h := grant(ha_rsp.opcode);
    end;
  end;
  return h;
end;

function snoop_effect(r: Response; c: Cluster; l: Line): 0..2;
begin
  if isundefined(r.opcode) then return 0; end;
  if r.line != l | !r.snoop[c] then return 0; end;
  if r.opcode = RD_OWN then return 2; end;
  return 1;
end;

function snooped(c: Cluster; l: Line): 0..2;
var s: 0..2;
begin
  s := snoop_effect(ha_rsp, c, l);
  if snoop_effect(response_out, c, l) > s then s := snoop_effect(response_out, c, l); end;
  for i := 0 to MERGE_BANK_DEPTH - 1 do
    if i < merge_bank_count then
      if snoop_effect(merge_bank[i], c, l) > s then s := snoop_effect(merge_bank[i], c, l); end;
    end;
  end;
  if merge_tracker_count > 0 then
    if snoop_effect(merge_tracker[0], c, l) > s then s := snoop_effect(merge_tracker[0], c, l); end;
  end;
  return s;
end;

-- the entry that the next write leaves, or the array when no write is pending
function current_way(): Way;
begin
  for i := WRITE_STAGE to 0 by -1 do
    if !isundefined(pipe[i].kind) & !isundefined(pipe[i].new_way.state) then
      return pipe[i].new_way;
    end;
  end;
  return way;
end;

function covered(c: Cluster; l: Line): boolean;
var h: Holding;
    s: 0..2;
    w: Way;
begin
  h := effective_holding(c, l);
  s := snooped(c, l);
  if h = HOLD_I | s = 2 then return true; end;
  if s = 1 then h := HOLD_S; end;
  w := current_way();
  if (w.state = ST_S | w.state = ST_E) & w.line = l then
    if w.state = ST_E then return w.sharers[c]; end;
    return w.sharers[c] & h = HOLD_S;
  end;
  if meta[l] = META_ANY then return true; end;
  if meta[l] = META_SHARED then return h = HOLD_S; end;
  return false;
end;

function quiet(): boolean;
begin
  return (forall c: Cluster do forall l: Line do isundefined(pending[c][l]) end end)
       & (forall e: Entry do tracker[e].stage = FREE | tracker[e].stage = TOKEN end)
       & eviction_count = 0 & device_count = 0 & isundefined(m2s_out.kind)
       & isundefined(drs_in.kind) & isundefined(ndr_in.kind)
       & isundefined(message_in.kind) & isundefined(message_out.kind)
       & (forall i: PipeIndex do isundefined(pipe[i].kind) end)
       & fill_queue_count = 0 & isundefined(fill_out.kind);
end;

invariant "ownership"
  forall l: Line do forall c: Cluster do forall d: Cluster do
    c = d | !(holding[c][l] = HOLD_E & holding[d][l] != HOLD_I)
  end end end;

invariant "coverage"
  forall l: Line do forall c: Cluster do covered(c, l) end end;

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
  ha_rsp_credits + credits_owed + (isundefined(ha_rsp.opcode) ? 0 : 1) = HA_RSP_CREDITS
  & m2s_credits + (isundefined(m2s_out.kind) ? 0 : 1) = M2S_CREDITS;

-- start

startstate "reset"
begin
  for c: Cluster do
    for l: Line do
      holding[c][l] := HOLD_I;
      undefine pending[c][l];
    end;
  end;
  undefine ha_req;
  undefine hub_request;
  credits_owed := 0;
  undefine bank_queue;
  bank_queue_count := 0;
  undefine fill_queue;
  fill_queue_count := 0;
  for e: Entry do
    tokens[e] := false;
    undefine tracker[e];
    tracker[e].stage := FREE;
  end;
  merge_credits := MERGE_BANK_DEPTH;
  undefine pipe;
  undefine way;
  way.state := ST_I;
  undefine message_out;
  undefine response_out;
  undefine message_in;
  undefine tracker_queue;
  tracker_queue_count := 0;
  reservations := 0;
  undefine evictions;
  eviction_count := 0;
  undefine issue_queue;
  issue_queue.count := 0;
  undefine send_queue;
  send_queue.count := 0;
  undefine data_queue;
  data_queue.count := 0;
  fill_outstanding := 0;
  undefine fill_out;
  undefine token_out;
  undefine m2s_out;
  m2s_credits := M2S_CREDITS;
  undefine drs_in;
  undefine ndr_in;
  undefine response_credit;
  undefine merge_bank;
  merge_bank_count := 0;
  undefine merge_tracker;
  merge_tracker_count := 0;
  undefine ha_rsp;
  ha_rsp_credits := HA_RSP_CREDITS;
  undefine device;
  device_count := 0;
  for l: Line do
    meta[l] := META_INVALID;
    undefine write_order[l];
    write_order[l].count := 0;
  end;
  cam_taken := false;
  bank_first := false;
  host_done := false;
  idle_toggle := false;
end;

-- the environment sets the inputs of the next edge, then the edge is taken

rule "core_clk edge"
  true
==>
begin
  clock(cam_taken, bank_first);
  cam_taken := false;
  bank_first := false;
end;

ruleset c: Cluster; l: Line; opcode: Opcode do
  rule "home agent presents a request"
    !host_done & isundefined(ha_req.opcode) & isundefined(pending[c][l])
    & outstanding() < HOST_REQUESTS
    & bank_queue_count + (isundefined(hub_request.opcode) ? 0 : 1) < QUEUE_DEPTH
    & (opcode = RD_SHARED -> holding[c][l] = HOLD_I)
    & (opcode = RD_OWN -> holding[c][l] != HOLD_E)
    & (opcode = EVICT -> holding[c][l] != HOLD_I)
  ==>
  begin
    if opcode = EVICT then holding[c][l] := HOLD_I; end;
    pending[c][l] := opcode;
    ha_req.opcode := opcode;
    ha_req.cluster := c;
    ha_req.line := l;
  end;
end;

rule "home agent returns a credit"
  credits_owed > 0
==>
begin
  credits_owed := credits_owed - 1;
  ha_rsp_credits := ha_rsp_credits + 1;
end;

ruleset i: 0..DEVICE_DEPTH - 1 do
  rule "device answers"
    i < device_count
    & (device[i].kind = MEM_RD -> isundefined(drs_in.kind))
    & (device[i].kind = MEM_INV -> isundefined(ndr_in.kind))
  ==>
  begin
    if device[i].kind = MEM_RD then
      drs_in := device[i];
    else
      ndr_in := device[i];
    end;
    for j := 0 to DEVICE_DEPTH - 1 do
      if j >= i & j + 1 < device_count then device[j] := device[j + 1]; end;
    end;
    undefine device[device_count - 1];
    device_count := device_count - 1;
  end;
end;

-- the merge order between a bank and the tracker is free once the tracker
-- response has nothing ahead of it
rule "merge serves the bank first"
  !bank_first & merge_bank_count > 0 & merge_tracker_count > 0
==>
begin
  bank_first := true;
end;

-- the CAM check serves the queues of four banks, so another bank can take
-- it in any edge
rule "another bank takes the CAM check"
  !cam_taken & !isundefined(message_in.kind)
==>
begin
  cam_taken := true;
end;

-- once the host stops, a state whose every successor is itself is a deadlock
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
  idle_toggle := !idle_toggle;
end;
