"""Reference model of the Johnstone-Dir directory protocol, as guarded rules."""

from collections import deque
from dataclasses import dataclass, field

# home agent opcodes and response status
RD_SHARED = 1
RD_OWN = 2
EVICT = 3
RSP_DIRECTORY = 0
RSP_DEVICE = 1
RSP_ERR_WINDOW = 8
RSP_ERR_OPCODE = 9

# directory states
ST_I = 0
ST_S = 1
ST_E = 2
ST_P = 3

# CXL encodings
MEM_INV = 0b0000
MEM_RD = 0b0001
SNP_NO_OP = 0b000
META_FIELD_STATE = 0b00
META_INVALID = 0b00
META_ANY = 0b10
META_SHARED = 0b11
NDR_CMP = 0b000
DRS_MEM_DATA = 0b000

# bank to tracker messages
MISS = "MISS"
PHIT = "PHIT"
RELEASE = "RELEASE"
FILL_DONE = "FILL_DONE"

# tracker entry stages
FREE = "free"
TOKEN = "token"
PARKED = "parked"
REPLAY_READY = "replay ready"
REPLAY_SENT = "replay sent"
READ_WAITING = "read waiting"
READ_SENT = "read sent"
DATA = "data"
RESPONSE_QUEUED = "response queued"
FILL_READY = "fill ready"
FILL_SENT = "fill sent"
INVALIDATE_WAITING = "invalidate waiting"
INVALIDATE_SENT = "invalidate sent"

PENDING_STAGES = {READ_WAITING, READ_SENT, DATA, RESPONSE_QUEUED, FILL_READY,
                  FILL_SENT, INVALIDATE_WAITING, INVALIDATE_SENT}
READ_STAGES = {READ_WAITING, READ_SENT, DATA, RESPONSE_QUEUED, FILL_READY, FILL_SENT}

PROPERTIES = ("ownership", "coverage", "one M2S request per line", "write order",
              "P hit finds its entry", "tracker entries", "credits", "deadlock")


class PropertyViolation(AssertionError):
    def __init__(self, name, detail):
        super().__init__(f"{name}: {detail}")
        self.name = name
        self.detail = detail


class Deadlock(PropertyViolation):
    def __init__(self, detail):
        super().__init__("deadlock", detail)


@dataclass(frozen=True)
class Config:
    clusters: int = 32
    banks: int = 4
    ways: int = 8
    entries: int = 32
    eviction_slots: int = 32
    bank_queue_depth: int = 8
    bank_tokens: int = 4
    bank_fill_slots: int = 4
    merge_bank_depth: int = 4
    merge_tracker_depth: int = 4
    merge_error_depth: int = 2
    ha_rsp_credits: int = 16
    m2s_credits: int = 16
    window_base: int = 0


def line_bank(line):
    return line & 0x3


def line_set(line):
    return (line >> 2) & 0xFF


def line_tag(line):
    return (line >> 10) & 0x1FFFFF


def line_window(line):
    return line >> 31


def make_line(bank, set_index, tag, window=0):
    return (window << 31) | (tag << 10) | (set_index << 2) | bank


def bits(vector):
    return [k for k in range(vector.bit_length()) if vector >> k & 1]


@dataclass
class Request:
    opcode: int
    cluster: int
    host_tag: int
    line: int


@dataclass
class Way:
    state: int = ST_I
    line: int = 0
    sharers: int = 0
    nru: bool = True
    entry: int = 0


@dataclass
class Message:
    kind: str
    entry: int
    wait: int = 0
    request: Request = None
    victim_state: int = ST_I
    victim_line: int = 0
    victim_entry: int = 0


@dataclass
class FillItem:
    replay: bool
    entry: int
    line: int
    state: int = ST_I
    sharers: int = 0
    request: Request = None


@dataclass
class Response:
    host_tag: int
    cluster: int
    snoop: int
    status: int
    opcode: int
    line: int
    entry: int = None

    def encode(self):
        return (self.host_tag << 41) | (self.cluster << 36) | (self.snoop << 4) | self.status


@dataclass
class TrackerEntry:
    stage: str = FREE
    bank: int = 0
    line: int = 0
    request: Request = None
    wait: int = None
    meta: int = None
    old_meta: int = None
    fill_state: int = ST_I
    fill_sharers: int = 0


@dataclass
class EvictionSlot:
    owner: int
    line: int
    meta: int


@dataclass
class M2sRequest:
    opcode: int
    meta_value: int
    tag: int
    line: int

    def encode(self):
        return ((self.opcode << 76) | (SNP_NO_OP << 73) | (META_FIELD_STATE << 71)
                | (self.meta_value << 69) | (self.tag << 53) | (self.line << 7))


def encode_s2m(opcode, meta_value, tag, meta_field=META_FIELD_STATE):
    return (opcode << 29) | (meta_field << 27) | (meta_value << 25) | (tag << 9)


@dataclass
class Bank:
    sets: dict = field(default_factory=dict)
    queue: deque = field(default_factory=deque)
    fills: deque = field(default_factory=deque)
    tokens: deque = field(default_factory=deque)
    merge_credits: int = 0
    operation: tuple = None


@dataclass
class Rule:
    name: str
    group: str
    guard: object
    action: object
    params: object


class DirectoryModel:
    """The directory, its home agent and clusters, and the CXL device."""

    def __init__(self, config=Config(), checks=PROPERTIES):
        self.config = config
        self.checks = set(checks)
        self.host_credit_return = True
        self.device_answers = True
        self.trace = []
        self.holding = {}
        self.pending = {}
        self.pending_errors = {}
        self.meta = {}
        self.device_queue = []
        self.write_order = {}
        self.m2s_log = []
        self.responses = []
        self.s2m_dropped = 0
        self.request_errors = 0
        self.ha_req = deque()
        self.peak_entries = 0
        self.peak_messages = 0
        self.credits_owed = 0
        self.m2s_credits_owed = 0
        self._reset_core()
        self.rules = self._protocol_rules() + self._scheduling_rules() + self._environment_rules()

    # reset

    def _reset_core(self):
        c = self.config
        self.banks = [Bank(merge_credits=c.merge_bank_depth) for _ in range(c.banks)]
        self.entries = [TrackerEntry() for _ in range(c.entries)]
        self.reservations = 0
        self.evictions = []
        self.messages = [deque() for _ in range(c.banks)]
        self.fill_outstanding = [0] * c.banks
        self.message_turn = 0
        self.m2s_credits = c.m2s_credits
        self.ha_rsp_credits = c.ha_rsp_credits
        self.merge_banks = [deque() for _ in range(c.banks)]
        self.merge_tracker = deque()
        self.merge_tracker_credits = c.merge_tracker_depth
        self.merge_errors = deque()
        self.ha_rsp = deque()

    def core_reset(self):
        """A core reset alone, held until the device has answered every request."""
        for request in self.device_queue:
            self._device_apply(request)
        self.device_queue = []

        # the home agent snoops for every request left without a response,
        # because a lost response may carry a snoop whose result a MemInv has
        # already written to the device
        for (cluster, line), request in self.pending.items():
            for other in range(self.config.clusters):
                if other == cluster:
                    continue
                held = self.holding.get((other, line), "I")
                if request.opcode == RD_OWN:
                    self.holding[(other, line)] = "I"
                elif request.opcode == RD_SHARED and held == "E":
                    self.holding[(other, line)] = "S"
        self.pending = {}
        self.pending_errors = {}
        self.ha_req.clear()
        self.write_order = {}
        self.credits_owed = 0
        self.m2s_credits_owed = 0
        self._reset_core()
        self.trace.append(("core reset",))
        self.check()

    def uncorrectable(self, line):
        """A double-bit error in the way that holds the line: the way is freed without a MemInv."""
        way = self._find(line)
        if way is not None:
            way.state = ST_I
        self.trace.append(("uncorrectable", line))
        self.check()

    # directory entries

    def _ways(self, bank, set_index):
        ways = self.banks[bank].sets.get(set_index)
        if ways is None:
            ways = [Way() for _ in range(self.config.ways)]
            self.banks[bank].sets[set_index] = ways
        return ways

    def _find(self, line):
        for way in self._ways(line_bank(line), line_set(line)):
            if way.state != ST_I and way.line == line:
                return way
        return None

    def _touch(self, ways, chosen):
        chosen.nru = False
        if not any(way.nru for way in ways):
            for way in ways:
                if way is not chosen:
                    way.nru = True

    def _victim(self, ways):
        for way in ways:
            if way.state == ST_I:
                return way
        for way in ways:
            if way.nru:
                return way
        return ways[0]

    # protocol rules

    def _protocol_rules(self):
        return [
            Rule("bank operation", "protocol",
                 lambda b: self.banks[b].operation is not None,
                 self.bank_operation, self._bank_params),
            Rule("tracker message", "protocol",
                 lambda t: self.tracker_message_ready(),
                 self.tracker_message, lambda: [(None,)]),
            Rule("tracker issues M2S request", "protocol",
                 self.issue_guard, self.issue, self._entry_params),
            Rule("tracker answers from data", "protocol",
                 lambda e: self.entries[e].stage == DATA and self.merge_tracker_credits > 0,
                 self.respond, self._entry_params),
            Rule("tracker sends fill", "protocol",
                 lambda e: (self.entries[e].stage == FILL_READY
                            and self.fill_outstanding[self.entries[e].bank] < self.config.bank_fill_slots),
                 self.send_fill, self._entry_params),
            Rule("merge sends tracker response", "protocol",
                 self.merge_tracker_guard, self.merge_send_tracker, lambda: [(None,)]),
        ]

    def bank_operation(self, b):
        bank = self.banks[b]
        kind, item, entry = bank.operation
        bank.operation = None
        if kind == "fill":
            self.apply_fill(b, item)
            return
        request = item
        replay = kind == "replay"
        line = request.line
        ways = self._ways(b, line_set(line))
        way = self._find(line)
        cluster_bit = 1 << request.cluster

        if request.opcode == EVICT:
            if replay:
                raise PropertyViolation("coverage", "eviction notice replayed")
            if way is not None and way.state in (ST_S, ST_E):
                way.sharers &= ~cluster_bit
                if way.sharers == 0:
                    way.state = ST_I
            response = Response(request.host_tag, request.cluster, 0, RSP_DIRECTORY, EVICT, line)
            self._bank_response(b, response)
            self._release_token(b, entry, replay)
            return

        if way is not None and way.state in (ST_S, ST_E):
            snoop = 0
            if request.opcode == RD_SHARED:
                if way.state == ST_E and not way.sharers & cluster_bit:
                    snoop = way.sharers
                    way.state = ST_S
                way.sharers |= cluster_bit
            else:
                snoop = way.sharers & ~cluster_bit
                way.sharers = cluster_bit
                way.state = ST_E
            self._touch(ways, way)
            response = Response(request.host_tag, request.cluster, snoop, RSP_DIRECTORY,
                                request.opcode, line)
            self._bank_response(b, response)
            if replay:
                self.messages[b].append(Message(RELEASE, entry))
            else:
                self._release_token(b, entry, replay)
            return

        bank.merge_credits += 1
        if way is not None and way.state == ST_P:
            self.messages[b].append(Message(PHIT, entry, wait=way.entry, request=request))
            return

        victim = self._victim(ways)
        message = Message(MISS, entry, request=request, victim_state=victim.state)
        if victim.state != ST_I:
            message.victim_line = victim.line
            message.victim_entry = victim.entry
            self.write_order.setdefault(victim.line, deque()).append(MEM_INV)
        self.write_order.setdefault(line, deque()).append(MEM_RD)
        victim.state = ST_P
        victim.line = line
        victim.sharers = 0
        victim.entry = entry
        self._touch(ways, victim)
        self.messages[b].append(message)

    def _bank_response(self, b, response):
        self.merge_banks[b].append(response)

    def _release_token(self, b, entry, replay):
        if not replay:
            self.banks[b].tokens.appendleft(entry)

    def apply_fill(self, b, fill):
        way = self._find(fill.line)
        if way is not None and way.state == ST_P and way.entry == fill.entry:
            way.state = fill.state
            way.sharers = fill.sharers
        self.messages[b].append(Message(FILL_DONE, fill.entry))

    def tracker_message_ready(self):
        return any(self.messages)

    def _line_pending(self, line):
        return any(e.stage in PENDING_STAGES and e.line == line for e in self.entries)

    def _line_tail(self, line):
        chain = [i for i, e in enumerate(self.entries) if e.stage in PENDING_STAGES and e.line == line]
        waited = {self.entries[i].wait for i in chain}
        tails = [i for i in chain if i not in waited]
        if len(tails) != 1:
            raise PropertyViolation("one M2S request per line", f"line {line:#x} has chain tails {tails}")
        return tails[0]

    def _free_entry(self):
        for i, e in enumerate(self.entries):
            if e.stage == FREE:
                return i
        raise PropertyViolation("tracker entries", "a victim needs an entry and every entry is held")

    def _take_answer(self, b, entry):
        stage = self.entries[entry].stage
        if stage == REPLAY_SENT:
            self.fill_outstanding[b] -= 1
        elif stage != TOKEN:
            raise PropertyViolation("tracker entries", f"message names entry {entry} in stage {stage}")

    def tracker_message(self, _):
        for k in range(self.config.banks):
            b = (self.message_turn + k) % self.config.banks
            if self.messages[b]:
                break
        self.message_turn = (b + 1) % self.config.banks
        message = self.messages[b].popleft()
        entry = self.entries[message.entry]

        if message.kind == MISS:
            self._take_answer(b, message.entry)
            request = message.request
            wait = self._line_tail(request.line) if self._line_pending(request.line) else None
            self.entries[message.entry] = TrackerEntry(READ_WAITING, b, request.line, request, wait)
            if message.victim_state in (ST_S, ST_E):
                meta = META_SHARED if message.victim_state == ST_S else META_ANY
                if self._line_pending(message.victim_line):
                    owner = self._line_tail(message.victim_line)
                    self.evictions.append(EvictionSlot(owner, message.victim_line, meta))
                else:
                    free = self._free_entry()
                    self.entries[free] = TrackerEntry(INVALIDATE_WAITING, b, message.victim_line, meta=meta)
            elif message.victim_state == ST_P:
                owner = self.entries[message.victim_entry]
                if owner.stage not in READ_STAGES or owner.line != message.victim_line:
                    raise PropertyViolation("P hit finds its entry", "evicted P way names no pending read")
                self.evictions.append(EvictionSlot(message.victim_entry, message.victim_line, None))
            self.reservations -= 1

        elif message.kind == PHIT:
            self._take_answer(b, message.entry)
            target = self.entries[message.wait]
            if target.stage not in READ_STAGES or target.line != message.request.line:
                raise PropertyViolation("P hit finds its entry",
                                        f"entry {message.wait} is {target.stage}")
            self.entries[message.entry] = TrackerEntry(PARKED, b, message.request.line,
                                                       message.request, message.wait)

        elif message.kind == RELEASE:
            if entry.stage != REPLAY_SENT:
                raise PropertyViolation("tracker entries", "release without a replay")
            self.fill_outstanding[b] -= 1
            self.entries[message.entry] = TrackerEntry()
            self.reservations -= 1

        else:
            if entry.stage != FILL_SENT:
                raise PropertyViolation("P hit finds its entry", "fill done without a fill")
            self.fill_outstanding[b] -= 1
            self.retire(message.entry)

    def retire(self, x):
        retiring = self.entries[x]
        for e in self.entries:
            if e.stage == PARKED and e.wait == x:
                e.stage = REPLAY_READY
                e.wait = None
        queued = [slot for slot in self.evictions if slot.owner == x]
        if queued:
            slot = queued[0]
            self.evictions.remove(slot)
            meta = slot.meta
            if meta is None:
                meta = META_SHARED if retiring.fill_state == ST_S else META_ANY
            self.entries[x] = TrackerEntry(INVALIDATE_WAITING, retiring.bank, slot.line, meta=meta)
            return
        self.entries[x] = TrackerEntry()
        for e in self.entries:
            if e.wait == x and e.stage in (READ_WAITING, INVALIDATE_WAITING):
                e.wait = None

    def issue_guard(self, e):
        entry = self.entries[e]
        return (entry.stage in (READ_WAITING, INVALIDATE_WAITING) and entry.wait is None
                and self.m2s_credits > 0)

    def issue(self, e):
        entry = self.entries[e]
        if entry.stage == READ_WAITING:
            request = M2sRequest(MEM_RD, META_ANY, e, entry.line)
            entry.stage = READ_SENT
        else:
            request = M2sRequest(MEM_INV, entry.meta, e, entry.line)
            entry.stage = INVALIDATE_SENT
        self.m2s_credits -= 1
        self.m2s_log.append(request)
        self.device_queue.append(request)
        order = self.write_order.get(request.line)
        if "write order" in self.checks and (not order or order[0] != request.opcode):
            raise PropertyViolation("write order",
                                    f"{'MemRd' if request.opcode == MEM_RD else 'MemInv'} for line "
                                    f"{request.line:#x} out of the order the directory made")
        if order:
            order.popleft()

    def take_s2m(self, header, drs):
        """An S2M header: a DRS MemData for a MemRd or an NDR Cmp for a MemInv."""
        tag = header >> 9 & 0xFFFF
        meta_field = header >> 27 & 0x3
        meta_value = header >> 25 & 0x3
        expected = READ_SENT if drs else INVALIDATE_SENT
        if tag >= self.config.entries or self.entries[tag].stage != expected:
            self.s2m_dropped += 1
            return
        if not drs:
            self.retire(tag)
            return
        if meta_field != META_FIELD_STATE or meta_value not in (META_INVALID, META_ANY, META_SHARED):
            meta_value = META_ANY
        entry = self.entries[tag]
        entry.stage = DATA
        entry.old_meta = meta_value

    def respond(self, e):
        entry = self.entries[e]
        request = entry.request
        everyone = (1 << self.config.clusters) - 1
        others = everyone & ~(1 << request.cluster)
        old = entry.old_meta
        if old == META_INVALID:
            snoop = 0
        elif request.opcode == RD_SHARED and old == META_SHARED:
            snoop = 0
        else:
            snoop = others
        if request.opcode == RD_SHARED:
            entry.fill_state = ST_S
            entry.fill_sharers = 1 << request.cluster if old == META_INVALID else everyone
        else:
            entry.fill_state = ST_E
            entry.fill_sharers = 1 << request.cluster
        response = Response(request.host_tag, request.cluster, snoop, RSP_DEVICE,
                            request.opcode, entry.line, entry=e)
        waiting = len(self.merge_banks[entry.bank])
        self.merge_tracker.append([response, entry.bank, waiting])
        self.merge_tracker_credits -= 1
        entry.stage = RESPONSE_QUEUED

    def send_fill(self, e):
        entry = self.entries[e]
        self.banks[entry.bank].fills.append(FillItem(False, e, entry.line, entry.fill_state,
                                                     entry.fill_sharers))
        self.fill_outstanding[entry.bank] += 1
        entry.stage = FILL_SENT

    def merge_tracker_guard(self, _):
        return bool(self.merge_tracker) and self.merge_tracker[0][2] == 0 and self.ha_rsp_credits > 0

    def merge_send_tracker(self, _):
        response, _, _ = self.merge_tracker.popleft()
        self.merge_tracker_credits += 1
        self._to_ha(response)
        entry = self.entries[response.entry]
        if entry.stage != RESPONSE_QUEUED:
            raise PropertyViolation("credits", "response credit for an entry without a response")
        entry.stage = FILL_READY

    def _to_ha(self, response):
        self.ha_rsp_credits -= 1
        self.ha_rsp.append(response)
        self.responses.append(response)

    # scheduling rules

    def _scheduling_rules(self):
        return [
            Rule("interleave accepts request", "schedule",
                 self.accept_guard, self.accept, lambda: [(None,)]),
            Rule("tracker grants credit", "schedule",
                 self.grant_guard, self.grant, self._bank_params),
            Rule("bank selects fill or replay", "schedule",
                 self.select_fill_guard, self.select_fill, self._bank_params),
            Rule("bank selects host request", "schedule",
                 self.select_request_guard, self.select_request, self._bank_params),
            Rule("tracker sends replay", "schedule",
                 lambda e: (self.entries[e].stage == REPLAY_READY
                            and self.fill_outstanding[self.entries[e].bank] < self.config.bank_fill_slots),
                 self.send_replay, self._entry_params),
            Rule("merge sends bank response", "schedule",
                 lambda b: bool(self.merge_banks[b]) and self.ha_rsp_credits > 0,
                 self.merge_send_bank, self._bank_params),
            Rule("merge sends error response", "schedule",
                 lambda _: bool(self.merge_errors) and self.ha_rsp_credits > 0,
                 self.merge_send_error, lambda: [(None,)]),
        ]

    def _bank_params(self):
        return [(b,) for b in range(self.config.banks)]

    def _entry_params(self):
        return [(e,) for e in range(self.config.entries)]

    def accept_guard(self, _):
        if not self.ha_req:
            return False
        request = self.ha_req[0]
        if request.opcode not in (RD_SHARED, RD_OWN, EVICT):
            return len(self.merge_errors) < self.config.merge_error_depth
        if line_window(request.line) != self.config.window_base:
            return len(self.merge_errors) < self.config.merge_error_depth
        return len(self.banks[line_bank(request.line)].queue) < self.config.bank_queue_depth

    def accept(self, _):
        request = self.ha_req.popleft()
        if request.opcode not in (RD_SHARED, RD_OWN, EVICT):
            status = RSP_ERR_OPCODE
        elif line_window(request.line) != self.config.window_base:
            status = RSP_ERR_WINDOW
        else:
            self.banks[line_bank(request.line)].queue.append(request)
            return
        self.request_errors += 1
        self.merge_errors.append(Response(request.host_tag, request.cluster, 0, status,
                                          request.opcode, request.line))

    def _tokens_out(self, b):
        return sum(1 for e in self.entries if e.stage == TOKEN and e.bank == b)

    def grant_guard(self, b):
        free = sum(1 for e in self.entries if e.stage == FREE)
        return (self._tokens_out(b) < self.config.bank_tokens
                and free >= self.reservations + 2
                and self.config.eviction_slots >= len(self.evictions) + self.reservations + 1)

    def grant(self, b):
        e = next(i for i, entry in enumerate(self.entries) if entry.stage == FREE)
        self.entries[e] = TrackerEntry(TOKEN, b)
        self.banks[b].tokens.append(e)
        self.reservations += 1

    def select_fill_guard(self, b):
        bank = self.banks[b]
        if bank.operation is not None or not bank.fills:
            return False
        return not bank.fills[0].replay or bank.merge_credits > 0

    def select_fill(self, b):
        bank = self.banks[b]
        item = bank.fills.popleft()
        if item.replay:
            bank.merge_credits -= 1
            bank.operation = ("replay", item.request, item.entry)
        else:
            bank.operation = ("fill", item, item.entry)

    def select_request_guard(self, b):
        bank = self.banks[b]
        return (bank.operation is None and not bank.fills and bool(bank.queue)
                and bool(bank.tokens) and bank.merge_credits > 0)

    def select_request(self, b):
        bank = self.banks[b]
        request = bank.queue.popleft()
        entry = bank.tokens.popleft()
        bank.merge_credits -= 1
        bank.operation = ("request", request, entry)

    def send_replay(self, e):
        entry = self.entries[e]
        self.banks[entry.bank].fills.append(FillItem(True, e, entry.line, request=entry.request))
        self.fill_outstanding[entry.bank] += 1
        entry.stage = REPLAY_SENT

    def merge_send_bank(self, b):
        response = self.merge_banks[b].popleft()
        self.banks[b].merge_credits += 1
        for item in self.merge_tracker:
            if item[1] == b and item[2] > 0:
                item[2] -= 1
        self._to_ha(response)

    def merge_send_error(self, _):
        self._to_ha(self.merge_errors.popleft())

    # environment rules: home agent, clusters and device

    def _environment_rules(self):
        return [
            Rule("home agent takes response", "environment",
                 lambda _: bool(self.ha_rsp), self.ha_take, lambda: [(None,)]),
            Rule("home agent returns credit", "environment",
                 lambda _: self.host_credit_return and self.credits_owed > 0,
                 self.return_credit, lambda: [(None,)]),
            Rule("device answers", "environment",
                 lambda i: self.device_answers and i < len(self.device_queue),
                 self.device_answer, lambda: [(i,) for i in range(len(self.device_queue))]),
            Rule("device returns M2S credit", "environment",
                 lambda _: self.m2s_credits_owed > 0, self.return_m2s_credit, lambda: [(None,)]),
        ]

    def ha_take(self, _):
        response = self.ha_rsp.popleft()
        self.credits_owed += 1
        if response.status >= RSP_ERR_WINDOW:
            if self.pending_errors.pop(response.host_tag, None) is None:
                raise PropertyViolation("coverage", f"error response without a request: {response}")
            return
        key = (response.cluster, response.line)
        request = self.pending.get(key)
        if request is None or request.host_tag != response.host_tag:
            raise PropertyViolation("coverage", f"response without a request: {response}")
        if response.snoop >> response.cluster & 1:
            raise PropertyViolation("coverage", "requesting cluster snooped")
        for other in bits(response.snoop):
            if request.opcode == RD_OWN:
                self.holding[(other, response.line)] = "I"
            elif self.holding.get((other, response.line), "I") == "E":
                self.holding[(other, response.line)] = "S"
        if request.opcode == RD_OWN:
            self.holding[key] = "E"
        elif request.opcode == RD_SHARED:
            self.holding[key] = "S"
        del self.pending[key]

    def return_credit(self, _):
        self.credits_owed -= 1
        self.credit_pulse()

    def withhold_credits(self):
        """The home agent keeps the credits it holds until release_credits."""
        self.credits_owed += self.ha_rsp_credits
        self.ha_rsp_credits = 0
        self.host_credit_return = False

    def release_credits(self):
        self.host_credit_return = True

    def credit_pulse(self):
        """One ha_rsp_credit pulse. A pulse above the initial count is ignored."""
        self.ha_rsp_credits = min(self.ha_rsp_credits + 1, self.config.ha_rsp_credits)

    def _device_apply(self, request):
        old = self.meta.get(request.line, META_INVALID)
        if request.opcode == MEM_RD:
            self.meta[request.line] = META_ANY
        else:
            self.meta[request.line] = request.meta_value
        return old

    def device_answer(self, i):
        request = self.device_queue.pop(i)
        old = self._device_apply(request)
        self.m2s_credits_owed += 1
        if request.opcode == MEM_RD:
            self.take_s2m(encode_s2m(DRS_MEM_DATA, old, request.tag), drs=True)
        else:
            self.take_s2m(encode_s2m(NDR_CMP, META_INVALID, request.tag), drs=False)

    def return_m2s_credit(self, _):
        self.m2s_credits_owed -= 1
        self.m2s_credits = min(self.m2s_credits + 1, self.config.m2s_credits)

    # host interface

    def request(self, cluster, opcode, line, host_tag=None):
        """A host request from a cluster. The cluster drops its copy when it sends an Evict."""
        if host_tag is None:
            host_tag = len(self.trace) & 0x7FFF
        request = Request(opcode, cluster, host_tag, line)
        key = (cluster, line)
        if opcode in (RD_SHARED, RD_OWN, EVICT) and line_window(line) == self.config.window_base:
            if key in self.pending:
                raise ValueError(f"cluster {cluster} already has a request for line {line:#x}")
            self.pending[key] = request
            if opcode == EVICT:
                self.holding[key] = "I"
        else:
            self.pending_errors[host_tag] = request
        self.ha_req.append(request)
        self.trace.append(("request", cluster, opcode, line, host_tag))
        return request

    # engine

    def enabled(self, groups=("protocol", "schedule", "environment")):
        found = []
        for rule in self.rules:
            if rule.group not in groups:
                continue
            for args in rule.params():
                if rule.guard(*args):
                    found.append((rule, args))
        return found

    def fire(self, name, *args):
        """Fire one named rule, which must be enabled."""
        for rule in self.rules:
            if rule.name == name:
                args = args or (None,)
                if not rule.guard(*args):
                    raise ValueError(f"rule '{name}' is not enabled for {args}")
                self._fire(rule, args)
                return
        raise KeyError(name)

    def _fire(self, rule, args):
        rule.action(*args)
        self.trace.append((rule.name,) + tuple(a for a in args if a is not None))
        self.check()

    def run(self, groups=("protocol", "schedule", "environment"), limit=100000, choose=None,
            exclude=()):
        """Fire enabled rules until none is left. The first enabled rule goes, unless choose picks."""
        for _ in range(limit):
            options = [option for option in self.enabled(groups) if option[0].name not in exclude]
            if not options:
                return
            rule, args = choose(options) if choose else options[0]
            self._fire(rule, args)
        raise Deadlock("rules still enabled after the step limit")

    def settle(self, choose=None):
        """Run with a home agent and device that always answer, and check that every request completes."""
        saved = (self.host_credit_return, self.device_answers)
        self.host_credit_return = True
        self.device_answers = True
        self.run(choose=choose)
        self.host_credit_return, self.device_answers = saved
        if "deadlock" in self.checks:
            if self.pending or self.pending_errors or self.ha_req:
                raise Deadlock(f"requests never answered: {list(self.pending.values())}")
            busy = [i for i, e in enumerate(self.entries) if e.stage not in (FREE, TOKEN)]
            if busy or self.evictions:
                raise Deadlock(f"tracker entries never retired: {busy}")

    # properties

    def check(self):
        if "ownership" in self.checks:
            self.check_ownership()
        if "coverage" in self.checks:
            self.check_coverage()
        if "one M2S request per line" in self.checks:
            self.check_one_request()
        if "tracker entries" in self.checks:
            self.check_entries()
        if "credits" in self.checks:
            self.check_credits()

    def check_ownership(self):
        owners = {}
        for (cluster, line), held in self.holding.items():
            if held != "I":
                owners.setdefault(line, []).append(held)
        for line, held in owners.items():
            if "E" in held and len(held) > 1:
                raise PropertyViolation("ownership", f"line {line:#x} held {held}")

    def _in_flight(self):
        for buffer in self.merge_banks:
            yield from buffer
        for item in self.merge_tracker:
            yield item[0]
        yield from self.ha_rsp

    def check_coverage(self):
        granted = {}
        snooped = {}
        for response in self._in_flight():
            if response.status >= RSP_ERR_WINDOW:
                continue
            if response.opcode != EVICT:
                granted[(response.cluster, response.line)] = "E" if response.opcode == RD_OWN else "S"
            for other in bits(response.snoop):
                key = (other, response.line)
                snooped[key] = max(snooped.get(key, 0), 2 if response.opcode == RD_OWN else 1)
        for bank in self.banks:
            for ways in bank.sets.values():
                for way in ways:
                    if way.state in (ST_S, ST_E) and self.meta.get(way.line, META_INVALID) != META_ANY:
                        raise PropertyViolation("coverage", f"line {way.line:#x} held without meta-state Any")
        holders = {key for key, held in self.holding.items() if held != "I"} | set(granted)
        for key in holders:
            cluster, line = key
            held = granted.get(key, self.holding.get(key, "I"))
            effect = snooped.get(key, 0)
            if effect == 2:
                continue
            if effect == 1:
                held = "S"
            way = self._find(line)
            if way is not None and way.state in (ST_S, ST_E):
                ok = bool(way.sharers >> cluster & 1) and (way.state == ST_E or held == "S")
                where = f"entry {'SE'[way.state - 1]} {way.sharers:#x}"
            else:
                meta = self.meta.get(line, META_INVALID)
                ok = meta == META_ANY or (meta == META_SHARED and held == "S")
                where = f"meta-state {meta:#04b}"
            if not ok:
                raise PropertyViolation("coverage",
                                        f"cluster {cluster} holds {held} of line {line:#x}, {where}")

    def check_one_request(self):
        sent = {}
        for e in self.entries:
            if e.stage in (READ_SENT, INVALIDATE_SENT):
                if e.line in sent:
                    raise PropertyViolation("one M2S request per line",
                                            f"line {e.line:#x} has two requests outstanding")
                sent[e.line] = True

    def check_entries(self):
        free = sum(1 for e in self.entries if e.stage == FREE)
        self.peak_entries = max(self.peak_entries, len(self.entries) - free + self.reservations)
        if self.reservations > free:
            raise PropertyViolation("tracker entries",
                                    f"{self.reservations} reservations against {free} free entries")

    def check_credits(self):
        c = self.config
        if not 0 <= self.ha_rsp_credits <= c.ha_rsp_credits:
            raise PropertyViolation("credits", f"ha_rsp credits {self.ha_rsp_credits}")
        if self.ha_rsp_credits + len(self.ha_rsp) + self.credits_owed > c.ha_rsp_credits:
            raise PropertyViolation("credits", "more ha_rsp responses in flight than credits")
        if not 0 <= self.m2s_credits <= c.m2s_credits:
            raise PropertyViolation("credits", f"M2S credits {self.m2s_credits}")
        if self.m2s_credits + len(self.device_queue) + self.m2s_credits_owed > c.m2s_credits:
            raise PropertyViolation("credits", "more M2S requests in flight than credits")
        for b, bank in enumerate(self.banks):
            used = len(self.merge_banks[b]) + (1 if bank.operation and bank.operation[0] != "fill" else 0)
            if bank.merge_credits < 0 or bank.merge_credits + used > c.merge_bank_depth:
                raise PropertyViolation("credits", f"bank {b} merge credits {bank.merge_credits}")
            self.peak_messages = max(self.peak_messages, len(self.messages[b]))
            if len(self.messages[b]) > c.bank_tokens + c.bank_fill_slots:
                raise PropertyViolation("credits", f"tracker queue of bank {b} overflows")
            if self.fill_outstanding[b] > c.bank_fill_slots:
                raise PropertyViolation("credits", f"bank {b} has too many fills outstanding")
