import random

import pytest

from dir_model import (
    Config, Deadlock, DirectoryModel, Message, PropertyViolation, Response, EVICT, RD_OWN,
    RD_SHARED, DRS_MEM_DATA, MEM_INV, MEM_RD, META_ANY, META_INVALID, META_SHARED, PHIT,
    RELEASE, RSP_DEVICE, RSP_DIRECTORY, RSP_ERR_OPCODE, RSP_ERR_WINDOW, ST_E, ST_P, ST_S,
    encode_s2m, line_bank, line_set, line_tag, make_line,
)

A = make_line(0, 0, 1)
B = make_line(0, 0, 2)
ONE_WAY = Config(ways=1)


def run_until(model, condition, limit=1000):
    for _ in range(limit):
        if condition():
            return
        options = model.enabled()
        if not options:
            break
        model._fire(*options[0])
    assert condition(), "condition never reached"


def answer_all_but(model, line):
    while True:
        model.run(exclude={"device answers"})
        waiting = [i for i, r in enumerate(model.device_queue) if r.line != line]
        if not waiting:
            return
        model.fire("device answers", waiting[0])


def prefer(*names):
    def choose(options):
        for name in names:
            for option in options:
                if option[0].name == name:
                    return option
        return options[0]
    return choose


def response_for(model, host_tag):
    found = [r for r in model.responses if r.host_tag == host_tag]
    assert len(found) == 1, f"{len(found)} responses for host tag {host_tag}"
    return found[0]


def reads_of(model, line):
    return [r for r in model.m2s_log if r.opcode == MEM_RD and r.line == line]


# encodings

def test_line_address_fields():
    line = make_line(2, 0xA5, 0x12345, window=3)
    assert (line_bank(line), line_set(line), line_tag(line)) == (2, 0xA5, 0x12345)
    assert line >> 31 == 3


def test_miss_then_hit_encodings():
    model = DirectoryModel()
    model.request(4, RD_SHARED, A, host_tag=0x1234)
    model.settle()
    read = model.m2s_log[0]
    assert read.encode() >> 76 == MEM_RD
    assert read.encode() >> 69 & 0x3 == META_ANY
    assert read.encode() >> 7 & (1 << 46) - 1 == A
    response = model.responses[0]
    assert response.encode() == (0x1234 << 41) | (4 << 36) | RSP_DEVICE
    model.request(9, RD_OWN, A, host_tag=7)
    model.settle()
    assert response_for(model, 7).snoop == 1 << 4
    assert response_for(model, 7).status == RSP_DIRECTORY


def test_hit_table():
    model = DirectoryModel()
    model.request(1, RD_OWN, A, 1)
    model.settle()
    model.request(1, RD_SHARED, A, 2)
    model.settle()
    assert response_for(model, 2).snoop == 0
    model.request(2, RD_SHARED, A, 3)
    model.settle()
    assert response_for(model, 3).snoop == 1 << 1
    assert model._find(A).state == ST_S and model._find(A).sharers == 0b110
    model.request(3, RD_OWN, A, 4)
    model.settle()
    assert response_for(model, 4).snoop == 0b110
    model.request(3, EVICT, A, 5)
    model.settle()
    assert model._find(A) is None


def test_miss_table_from_old_meta_state():
    everyone = (1 << 32) - 1
    cases = [
        (RD_SHARED, META_INVALID, 0, ST_S, 1 << 5),
        (RD_SHARED, META_SHARED, 0, ST_S, everyone),
        (RD_SHARED, META_ANY, everyone & ~(1 << 5), ST_S, everyone),
        (RD_OWN, META_INVALID, 0, ST_E, 1 << 5),
        (RD_OWN, META_SHARED, everyone & ~(1 << 5), ST_E, 1 << 5),
        (RD_OWN, META_ANY, everyone & ~(1 << 5), ST_E, 1 << 5),
    ]
    for opcode, old, snoop, state, sharers in cases:
        model = DirectoryModel(checks=())
        model.meta[A] = old
        model.request(5, opcode, A, 1)
        model.settle()
        assert model.responses[0].snoop == snoop
        assert (model._find(A).state, model._find(A).sharers) == (state, sharers)


def test_error_responses():
    model = DirectoryModel()
    model.request(0, 7, A, 1)
    model.request(0, RD_SHARED, make_line(0, 0, 1, window=1), 2)
    model.settle()
    assert response_for(model, 1).status == RSP_ERR_OPCODE
    assert response_for(model, 2).status == RSP_ERR_WINDOW
    assert model.request_errors == 2
    assert model.m2s_log == []


def test_unknown_s2m_tags_are_dropped():
    model = DirectoryModel()
    model.take_s2m(encode_s2m(DRS_MEM_DATA, META_ANY, 40), drs=True)
    model.take_s2m(encode_s2m(DRS_MEM_DATA, META_ANY, 3), drs=False)
    assert model.s2m_dropped == 2


# case 1: a replayed eviction notice

class ReplayedEviction(DirectoryModel):
    """Parks an eviction notice that finds P and replays it after the fill."""

    def bank_operation(self, b):
        kind, request, entry = self.banks[b].operation
        if kind == "fill" or request.opcode != EVICT:
            return super().bank_operation(b)
        way = self._find(request.line)
        self.banks[b].operation = None
        if kind == "replay":
            if way is not None and way.state in (ST_S, ST_E):
                way.sharers &= ~(1 << request.cluster)
            self.messages[b].append(Message(RELEASE, entry))
            self.banks[b].merge_credits += 1
            return
        self._bank_response(b, Response(request.host_tag, request.cluster, 0, RSP_DIRECTORY, EVICT,
                                        request.line))
        if way is not None and way.state == ST_P:
            self.messages[b].append(Message(PHIT, entry, wait=way.entry, request=request))
        else:
            self._release_token(b, entry, False)


def case_1(model):
    x, y, z = 1, 2, 3
    model.request(x, RD_SHARED, A, 10)
    model.settle()
    model.request(y, RD_SHARED, B, 11)
    model.settle()
    assert model.meta[A] == META_SHARED and model._find(A) is None
    model.device_answers = False
    model.request(y, RD_SHARED, A, 12)
    model.run()
    assert model._find(A).state == ST_P
    model.request(x, EVICT, A, 13)
    model.run()
    model.device_answers = True
    run_until(model, lambda: model._find(A) is not None and model._find(A).state == ST_S)
    model.request(x, RD_SHARED, A, 14)
    model.settle()
    model.request(z, RD_OWN, A, 15)
    model.settle()
    return response_for(model, 15)


def test_case_1_eviction_notice_on_p_is_consumed():
    model = DirectoryModel(ONE_WAY)
    response = case_1(model)
    assert response.snoop >> 1 & 1
    assert model.holding[(1, A)] == "I" and model.holding[(3, A)] == "E"


def test_case_1_replayed_eviction_breaks_coverage():
    with pytest.raises(PropertyViolation) as caught:
        case_1(ReplayedEviction(ONE_WAY))
    assert caught.value.name == "coverage"


# case 2: a tracker response overtaking an older hit response

class TrackerFirstMerge(DirectoryModel):
    def merge_tracker_guard(self, _):
        return bool(self.merge_tracker) and self.ha_rsp_credits > 0


def case_2(model):
    x, y, z = 1, 2, 3
    model.request(x, RD_SHARED, A, 20)
    model.settle()
    model.withhold_credits()
    model.request(y, RD_OWN, A, 21)
    model.run()
    model.request(x, RD_SHARED, B, 22)
    model.run()
    model.request(z, RD_OWN, A, 23)
    model.run()
    assert model.meta[A] == META_ANY
    model.release_credits()
    model.settle()
    return model


def test_case_2_hit_response_leaves_before_tracker_response():
    model = case_2(DirectoryModel(ONE_WAY))
    order = [r.host_tag for r in model.responses]
    assert order.index(21) < order.index(23)
    assert model.holding[(3, A)] == "E" and model.holding[(2, A)] == "I"


def test_case_2_tracker_response_first_breaks_ownership():
    with pytest.raises(PropertyViolation) as caught:
        case_2(TrackerFirstMerge(ONE_WAY, checks={"ownership"}))
    assert caught.value.name == "ownership"


# case 3: core reset alone with every response credit granted

class CreditsFromZero(DirectoryModel):
    def _reset_core(self):
        super()._reset_core()
        self.ha_rsp_credits = 0
        self.m2s_credits = 0


class UnclampedCredits(DirectoryModel):
    def credit_pulse(self):
        self.ha_rsp_credits += 1


def case_3(model, initial_pulses=0):
    for k in range(20):
        model.request(k % 32, RD_SHARED, make_line(k % 4, k, 1), k)
    model.settle()
    model.core_reset()
    for _ in range(initial_pulses):
        model.credit_pulse()
    for k in range(20):
        model.request(k % 32, RD_OWN, make_line(k % 4, k, 2), 100 + k)
    model.settle()
    return model


def test_case_3_credits_restart_full_after_core_reset():
    model = case_3(DirectoryModel())
    assert model.ha_rsp_credits == 16 and model.m2s_credits == 16
    assert len([r for r in model.responses if r.host_tag >= 100]) == 20


def test_case_3_credits_from_zero_deadlock():
    with pytest.raises(Deadlock):
        case_3(CreditsFromZero())


def test_case_3_initial_pulses_are_ignored():
    model = case_3(DirectoryModel(), initial_pulses=16)
    assert model.ha_rsp_credits == 16


def test_case_3_unclamped_pulses_exceed_the_count():
    with pytest.raises(PropertyViolation) as caught:
        case_3(UnclampedCredits(), initial_pulses=16)
    assert caught.value.name == "credits"


# case 4: a device response from before a core reset

def case_4(model, stale_answer):
    x = 1
    held = make_line(0, 1, 1)
    model.device_answers = False
    model.request(x, RD_OWN, A, 30)
    model.run()
    stale_tag = model.m2s_log[-1].tag
    model.device_answers = True
    model.request(2, RD_SHARED, held, 32)
    model.request(3, RD_SHARED, held, 33)
    answer_all_but(model, A)
    model.request(4, RD_SHARED, make_line(0, 1, 2), 34)
    answer_all_but(model, A)
    assert model.meta[held] == META_SHARED and model._find(held) is None
    model.core_reset()
    model.device_answers = False
    model.request(5, RD_OWN, held, 35)
    model.run()
    assert model.m2s_log[-1].tag == stale_tag
    if stale_answer:
        model.take_s2m(encode_s2m(DRS_MEM_DATA, META_INVALID, stale_tag), drs=True)
    model.settle()
    return model


def test_case_4_new_request_gets_its_own_answer():
    model = case_4(DirectoryModel(ONE_WAY), stale_answer=False)
    response = response_for(model, 35)
    assert response.snoop & 0b1100 == 0b1100


def test_case_4_stale_answer_after_reset_breaks_ownership():
    with pytest.raises(PropertyViolation) as caught:
        case_4(DirectoryModel(ONE_WAY, checks={"ownership"}), stale_answer=True)
    assert caught.value.name == "ownership"


# core reset with a downgrade that was never delivered

class ResetKeepsCopies(DirectoryModel):
    """The home agent forgets its open requests at a core reset and snoops nobody."""

    def core_reset(self):
        self.pending = {}
        super().core_reset()


def reset_case(model):
    x, y = 1, 0
    model.request(x, RD_OWN, A, 40)
    model.settle()
    model.withhold_credits()
    model.request(y, RD_SHARED, A, 41)
    model.run()
    model.request(y, RD_SHARED, B, 42)
    model.run(exclude={"device answers"})
    assert [r.opcode for r in model.device_queue if r.line == A] == [MEM_INV]
    model.core_reset()
    model.request(y, RD_SHARED, A, 43)
    model.settle()
    return model


def test_core_reset_snoops_for_lost_responses():
    model = reset_case(DirectoryModel(ONE_WAY))
    assert model.meta[A] == META_ANY
    assert model.holding[(1, A)] == "S" and model.holding[(0, A)] == "S"


def test_core_reset_without_snoops_breaks_coverage():
    with pytest.raises(PropertyViolation) as caught:
        reset_case(ResetKeepsCopies(ONE_WAY))
    assert caught.value.name == "coverage"


# R1: a P hit around the DRS return

class RetireAtFill(DirectoryModel):
    def send_fill(self, e):
        super().send_fill(e)
        self.fill_outstanding[self.entries[e].bank] -= 1
        self.retire(e)

    def tracker_message(self, _):
        for b in range(self.config.banks):
            if self.messages[b] and self.messages[b][0].kind == "FILL_DONE":
                self.messages[b].popleft()
                return
        super().tracker_message(_)


def policies():
    yield lambda options: options[0]
    yield lambda options: options[-1]
    for seed in range(4):
        yield lambda options, rnd=random.Random(seed): rnd.choice(options)


def r1_sweep(model_class):
    for offset in range(16):
        for choose in policies():
            model = model_class(Config(clusters=4))
            model.device_answers = False
            model.request(0, RD_OWN, A, 1)
            model.run()
            model.device_answers = True
            for _ in range(offset):
                options = model.enabled()
                if options:
                    model._fire(*choose(options))
            model.request(1, RD_SHARED, A, 2)
            model.settle(choose)
            assert len(reads_of(model, A)) == 1
            model.request(2, RD_OWN, A, 3)
            model.settle(choose)
            assert response_for(model, 3).snoop == 0b011


def test_r1_p_hit_finds_its_entry_across_drs_return():
    r1_sweep(DirectoryModel)


def test_r1_retire_at_fill_loses_the_p_hit():
    with pytest.raises(PropertyViolation) as caught:
        r1_sweep(RetireAtFill)
    assert caught.value.name == "P hit finds its entry"


# R2: three misses to one set while the first is outstanding

class FillByAddress(DirectoryModel):
    def apply_fill(self, b, fill):
        way = self._find(fill.line)
        if way is not None and way.state == ST_P:
            way.entry = fill.entry
        super().apply_fill(b, fill)


def r2_case(model):
    model.device_answers = False
    model.request(0, RD_SHARED, A, 1)
    model.run()
    model.request(1, RD_SHARED, B, 2)
    model.run()
    model.request(2, RD_OWN, A, 3)
    model.run()
    model.settle()
    model.request(3, RD_SHARED, A, 4)
    model.settle()
    return model


def test_r2_old_fill_leaves_the_newer_p_entry():
    model = r2_case(DirectoryModel(ONE_WAY))
    assert [r.opcode for r in model.m2s_log if r.line == A] == [MEM_RD, MEM_INV, MEM_RD]
    assert response_for(model, 3).snoop == (1 << 32) - 1 & ~(1 << 2)
    assert response_for(model, 4).snoop == 1 << 2


def test_r2_fill_by_address_breaks_coverage():
    with pytest.raises(PropertyViolation) as caught:
        r2_case(FillByAddress(ONE_WAY))
    assert caught.value.name == "coverage"


class IssueWithoutWaiting(DirectoryModel):
    def issue_guard(self, e):
        entry = self.entries[e]
        return entry.stage in ("read waiting", "invalidate waiting") and self.m2s_credits > 0


def test_r2_issue_without_waiting_breaks_one_request_per_line():
    with pytest.raises(PropertyViolation) as caught:
        r2_case(IssueWithoutWaiting(ONE_WAY, checks={"one M2S request per line"}))
    assert caught.value.name == "one M2S request per line"


def test_r2_issue_without_waiting_breaks_write_order():
    with pytest.raises(PropertyViolation) as caught:
        r2_case(IssueWithoutWaiting(ONE_WAY, checks={"write order"}))
    assert caught.value.name == "write order"


# R3: a replay that misses while the tracker is full

class ParkedReleasesReservation(DirectoryModel):
    """A parked request keeps its entry but gives its reserved unit back."""

    def tracker_message(self, _):
        for b in range(self.config.banks):
            if self.messages[b]:
                message = self.messages[b][0]
                stage = self.entries[message.entry].stage
                break
        super().tracker_message(_)
        if message.kind == "PHIT" and stage == "token":
            self.reservations -= 1
        elif message.kind in ("MISS", "RELEASE") and stage == "replay sent":
            self.reservations += 1


def r3_case(model):
    model.device_answers = False
    model.request(0, RD_OWN, A, 1)
    model.run()
    model.request(1, RD_SHARED, A, 2)
    model.run()
    model.request(2, RD_SHARED, B, 3)
    model.run()
    for k in range(40):
        model.request(3 + k % 8, RD_SHARED, make_line(1 + k % 3, k, 1), 10 + k)
    model.run()
    model.device_answers = True
    index = next(i for i, r in enumerate(model.device_queue) if r.line == B)
    model.fire("device answers", index)
    model.run(exclude={"device answers"})
    model.settle()
    return model


def test_r3_parked_request_keeps_its_reservation():
    model = r3_case(DirectoryModel(ONE_WAY))
    assert model.peak_entries == 32
    assert response_for(model, 2).status == RSP_DEVICE
    assert [r.opcode for r in model.m2s_log if r.line == B][-1] == MEM_INV
    assert model.holding[(1, A)] == "S"


def test_r3_released_reservation_overfills_the_tracker():
    config = Config(clusters=3, ways=1, entries=16, eviction_slots=8, bank_tokens=2,
                    bank_fill_slots=2, merge_bank_depth=2, merge_tracker_depth=2,
                    ha_rsp_credits=2, m2s_credits=2, bank_queue_depth=2)
    names = set()
    for seed in range(30):
        try:
            random_run(seed, 3000, config, model_class=ParkedReleasesReservation)
        except PropertyViolation as violation:
            names.add(violation.name)
            break
    assert names == {"tracker entries"}


# tracker queue of one bank

def test_tracker_queue_holds_credits_and_fill_slots():
    model = DirectoryModel(Config(entries=48, eviction_slots=48))
    model.device_answers = False
    for k in range(4):
        model.request(0, RD_OWN, make_line(0, k, 1), k)
    model.run()
    model.device_answers = True
    model.run(exclude={"tracker message"})
    for k in range(4):
        model.request(1, RD_OWN, make_line(0, 8 + k, 1), 10 + k)
    model.run(exclude={"tracker message"})
    assert model.peak_messages == 8
    model.settle()


# R8: a DRS burst with response credits withheld, then a hit on the last line

class FillAtData(DirectoryModel):
    def respond(self, e):
        super().respond(e)
        self.entries[e].stage = "fill ready"

    def merge_send_tracker(self, _):
        response, _, _ = self.merge_tracker.popleft()
        self.merge_tracker_credits += 1
        self._to_ha(response)


def r8_case(model):
    lines = [make_line(0, k, 1) for k in range(4)]
    model.device_answers = False
    for k, line in enumerate(lines):
        model.request(0, RD_OWN, line, k)
    model.run()
    model.withhold_credits()
    model.device_answers = True
    model.run()
    model.request(1, RD_SHARED, lines[-1], 10)
    model.run(choose=prefer("merge sends bank response"))
    model.release_credits()
    model.run(choose=prefer("merge sends bank response"))
    model.settle()
    return model


def test_r8_device_response_leaves_before_hits_on_the_filled_line():
    model = r8_case(DirectoryModel(Config(clusters=4)))
    order = [r.host_tag for r in model.responses]
    assert order.index(3) < order.index(10)
    assert response_for(model, 10).snoop == 1


def test_r8_fill_before_response_breaks_coverage():
    with pytest.raises(PropertyViolation) as caught:
        r8_case(FillAtData(Config(clusters=4)))
    assert caught.value.name == "coverage"


# random traffic

def random_run(seed, steps, config, reset_rate=0.002, model_class=DirectoryModel):
    rnd = random.Random(seed)
    model = model_class(config)
    lines = [make_line(0, 0, t) for t in range(1, 4)] + [make_line(1, 0, 1), make_line(0, 1, 1)]
    tag = 0
    for _ in range(steps):
        pick = rnd.random()
        if pick < 0.3:
            cluster = rnd.randrange(config.clusters)
            line = rnd.choice(lines)
            if (cluster, line) not in model.pending:
                held = model.holding.get((cluster, line), "I")
                choices = {"I": [RD_SHARED, RD_OWN], "S": [RD_OWN, EVICT], "E": [EVICT]}[held]
                tag = (tag + 1) & 0x7FFF
                model.request(cluster, rnd.choice(choices), line, tag)
        elif pick < 0.3 + reset_rate:
            model.core_reset()
        elif pick < 0.31:
            model.uncorrectable(rnd.choice(lines))
        else:
            options = model.enabled()
            if options:
                model._fire(*rnd.choice(options))
    model.settle()
    return model


@pytest.mark.parametrize("seed", range(8))
def test_random_small(seed):
    config = Config(clusters=3, ways=1, entries=8, eviction_slots=4, bank_tokens=1,
                    bank_fill_slots=2, merge_bank_depth=2, merge_tracker_depth=2,
                    ha_rsp_credits=2, m2s_credits=2, bank_queue_depth=2)
    model = random_run(seed, 3000, config)
    assert model.responses


def test_random_full_size():
    model = random_run(100, 4000, Config(clusters=8, ways=2))
    assert model.m2s_log
