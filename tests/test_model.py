# Scheduler reference model tests

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

import model.checker as checker_module
import model.scheduler as scheduler_module
from model import check, commit_check, lost_slots, parse_table, run
from model.cases import build_requests, load
from model.checker import check_credits, check_order, check_timing
from model.config import RESERVED, SHARED, from_dict
from model.dram import ACT, PRE, RD, REF, WR
from model.report import data_beat_share
from model.scheduler import DEGRADED, Command, Frame, Request, Scheduler

CASES = ROOT / "tests" / "cases"

# Longest wait allowed to a request past the age cap in the cases of bounded waits, two
# frames at reset SLOT_CYCLES. Without their rules these requests wait thousands of cycles.
AGED_BOUND = 512


def run_case(name):
    case, config, requests, events = load(CASES / f"{name}.json")
    result = run(config, requests, events, case.get("cycles"))
    return case, result


def by_id(result):
    return {r.id: r for r in result.requests}


def slot_bounds(frames, t):
    for frame in frames:
        if frame.start <= t < frame.end:
            index = (t - frame.start) // frame.slot_cycles
            start = frame.start + index * frame.slot_cycles
            return frame.table[index], start, start + frame.slot_cycles - 1
    raise ValueError(t)


# slot ownership

@pytest.mark.parametrize("credit_delay", [2, 5])
def test_owner_read_swept_over_its_slot(credit_delay):
    # the scheduler's credit loop is 5 cycles, the model's default 2
    case, config, requests, events = load(CASES / "slot_arrival_sweep.json")
    config.credit_delay = credit_delay
    result = run(config, requests, events, case.get("cycles"))
    assert check(result) == []
    assert [m for _, m in result.modes] == ["normal"]
    requests = by_id(result)
    for request_id in range(19):
        request = requests[request_id]
        slot, start, end = slot_bounds(result.frames, 256 * (request_id + 1))
        assert slot.port == 0 and start <= request.written + 3 <= end + 3
        if request.written >= end:
            continue
        assert request.first_command <= end, request


@pytest.mark.parametrize("name", ["slot_private_banks", "slot_private_banks_degraded"])
def test_private_banks_under_aimed_traffic(name):
    _, result = run_case(name)
    assert check(result) == []
    assert result.pending == []

    # refresh of a private bank never reaches into its owner's slot
    config = result.config
    trfcpb = config.timing["trfcpb"]
    owned = [iv for f in result.frames for iv in f.reserved()]
    refreshes = [c for c in result.commands if c.kind == REF and config.private_owner(c.bank) is not None]
    assert refreshes
    for command in refreshes:
        owner = config.private_owner(command.bank)
        for start, end, slot_owner in owned:
            if slot_owner == owner:
                assert end < command.cycle or start >= command.cycle + trfcpb, command


def test_lost_slots_found_without_the_guard(monkeypatch):
    monkeypatch.setattr(scheduler_module.Scheduler, "guard_allows", lambda self, *args, **kwargs: True)
    _, result = run_case("slot_private_banks")
    lost = lost_slots(result)
    print(f"{len(lost)} slots lost without the guard")
    assert lost


# commits and table copies

def test_commit_check_reasons():
    config = from_dict({"ports": [{"hi": True}, {"hi": True}, {}, {}], "private_banks": {"0": 0, "8": 1}})
    good = parse_table("P0 P0 P0 P0 P0 P0 R R P1 P1 P1 P1 P1 P1 R R".split())
    assert commit_check(config, good, 16) is None
    assert "refresh slots" in commit_check(config, parse_table("P0 F F F F F F R F F F F F F F F".split()), 16)
    assert "refresh windows" in commit_check(config, parse_table("P0 R F F F P0 F F R F F F P0 F F F".split()), 16)
    assert "below 8" in commit_check(config, good, 7)
    assert "LO port" in commit_check(config, parse_table("P2 F F F F F F R F F F F F F F R".split()), 16)


def test_refused_commits_change_nothing():
    _, result = run_case("commit_refused")
    assert [accepted for _, accepted, _ in result.commits] == [False, False, False, False, True]
    initial = result.config.table
    accepted = parse_table("P0 P0 P0 P0 P0 P0 R R P1 P1 P1 P1 P1 P1 R R".split())
    for frame in result.frames:
        assert frame.table == (initial if frame.start < 768 else accepted), frame.start
    assert check(result) == []


def test_table_copies_across_boundaries():
    _, result = run_case("table_rewrite")
    first = parse_table("P1 F F F P1 F F R F F F F F F F R".split())
    last = parse_table("F F P0 F F P1 F R F F F F F F F R".split())
    tables = {f.start: (f.table, f.slot_cycles) for f in result.frames}
    assert tables[256] == (result.config.table, 16)
    assert tables[512] == (first, 16)
    assert tables[768] == (first, 16)
    assert tables[1024] == (last, 20)
    assert tables[1344] == (last, 20)
    assert check(result) == []


def test_guard_reads_the_next_table(monkeypatch):
    _, result = run_case("table_rewrite_guard")
    assert check(result) == []

    def active_only(self):
        following = Frame(self.frame.end, self.frame.slot_cycles, self.frame.table)
        self.intervals = list(self.frame.reserved()) + list(following.reserved())
        self.deadlines = scheduler_module.slot_deadlines(self.timing, self.intervals)

    monkeypatch.setattr(scheduler_module.Scheduler, "build_intervals", active_only)
    _, result = run_case("table_rewrite_guard")
    assert [(s["owner"], s["start"]) for s in lost_slots(result)] == [(1, 512)]


# degraded mode

def test_change_with_drop_and_throttle():
    _, result = run_case("mode_drop_throttle")
    assert check(result) == []
    assert [m for _, m in result.modes] == ["normal", "changing", "degraded", "returning", "normal"]
    degraded_at = dict((m, c) for c, m in result.modes)["degraded"]
    normal_at = result.modes[-1][0]
    assert degraded_at % 256 == 0 and normal_at % 256 == 0
    assert not [c for c in result.commands if c.port == 3 and degraded_at <= c.cycle < normal_at]
    assert [c for c in result.commands if c.port == 3 and c.cycle >= normal_at]
    assert result.pending == []


def test_free_cycles_go_to_hi_first_when_degraded():
    table = ["F"] * 15 + ["R"]
    ports = [{"hi": True}, {"hi": True}, {}, {}]
    config = from_dict({"table": table, "ports": ports})
    for events, first_port in (([], 2), ([{"cycle": 0, "degraded": True}], 1)):
        requests = [Request(0, 2, False, 1, 1, 0, 300), Request(1, 1, False, 2, 1, 0, 300)]
        result = run(config, requests, events, 400)
        first = next(c for c in result.commands if c.port is not None)
        assert first.cycle > 300
        assert first.port == first_port


def test_throttled_blocker_joins_the_drain():
    _, result = run_case("mode_throttled_blocker")
    assert check(result) == []
    requests = by_id(result)
    write, dropped_read, owner_read = requests[0], requests[1], requests[2]
    assert (101, "changing") in result.modes and (256, DEGRADED) in result.modes
    assert 101 <= write.issued < dropped_read.issued < 256
    assert owner_read.issued > write.issued


def test_throttled_blocker_deadlocks_without_the_rule(monkeypatch):
    monkeypatch.setattr(scheduler_module.Scheduler, "join_drain", lambda self, root: None)
    _, result = run_case("mode_throttled_blocker")
    assert [m for _, m in result.modes] == ["normal", "changing"]
    assert by_id(result)[1].issued is None


def test_dropped_port_holding_credits():
    _, result = run_case("mode_dropped_credits")
    assert check(result) == []
    modes = dict((m, c) for c, m in result.modes)
    stop = 503
    for request in result.requests:
        if request.port != 3:
            continue
        assert request.written <= stop + scheduler_module.STOP_SEND_GRACE or request.written >= modes["normal"]
        if request.written <= stop + 1:
            assert request.issued < modes[DEGRADED]
    assert result.pending == []


def test_port_throttled_to_zero_is_stopped(monkeypatch):
    _, result = run_case("found_throttle_zero")
    assert check(result) == []
    changing = dict((m, c) for c, m in result.modes)["changing"]
    print(f"stops {result.stops}")
    assert (changing, 2, True) in result.stops

    without_zero_throttle_drop(monkeypatch)
    _, weakened = run_case("found_throttle_zero")
    assert not [s for s in weakened.stops if s[1] == 2]


def test_overrun_starts_the_change():
    _, result = run_case("overrun_start")
    request = by_id(result)[0]
    limit = result.config.overrun_limit
    assert result.modes[1] == (request.written + limit + 1, "changing")
    assert check(result) == []


def hi_read_waits(result):
    return [(r.issued if r.issued is not None else result.cycles) - r.written
            for r in result.requests if r.port == 0]


def test_port_dropped_in_degraded_mode_drains_in_a_second_change(monkeypatch):
    # THROTTLE drops port 1 with three writes queued, and port 0 reads their blocks
    _, result = run_case("found_dropped_root_in_degraded_mode")
    assert check(result) == []
    assert result.pending == []
    modes = [m for _, m in result.modes]
    print(f"modes {result.modes}, HI read waits {hi_read_waits(result)}")
    assert modes == ["normal", "changing", "degraded", "changing", "degraded", "returning", "normal"]
    assert result.modes[3][0] == 600
    assert max(hi_read_waits(result)) <= AGED_BOUND
    degraded_again, normal = result.modes[4][0], result.modes[6][0]
    assert not [c for c in result.commands if c.port == 1 and degraded_again <= c.cycle < normal]

    # without the second change the reads wait for ever and each return is cancelled
    monkeypatch.setattr(scheduler_module.Scheduler, "change_again", lambda self, t: None)
    _, weakened = run_case("found_dropped_root_in_degraded_mode")
    print(f"without the second change: modes {weakened.modes}, {len(weakened.pending)} requests pending")
    assert len(weakened.pending) == 6
    assert [m for _, m in weakened.modes][-2:] == ["returning", "degraded"]
    assert any("age cap" in e for e in check(weakened))


def test_return_kept_over_a_second_change(monkeypatch):
    # THROTTLE drops port 1 while returning, with writes queued
    _, result = run_case("dropped_root_while_returning")
    assert check(result) == []
    assert result.pending == []
    print(f"modes {result.modes}")
    assert result.modes == [(0, "normal"), (0, "changing"), (256, "degraded"), (620, "returning"),
                            (630, "changing"), (768, "degraded"), (768, "returning"), (1024, "normal")]

    monkeypatch.setattr(scheduler_module.Scheduler, "change_again", lambda self, t: None)
    _, weakened = run_case("dropped_root_while_returning")
    assert "changing" not in [m for c, m in weakened.modes if c > 0]


# refresh

def first_refresh(result, bank):
    return next(c.cycle for c in result.commands if c.kind == REF and c.bank == bank)


@pytest.mark.parametrize("name", ["found_urgent_refresh_behind_row_hits",
                                  "found_degraded_urgent_refresh_behind_row_hits"])
def test_urgent_refresh_closes_a_streamed_row(name, monkeypatch):
    # the stream's last RD16 before the hold restarts tRTP, then the precharge and tRP
    _, result = run_case(name)
    assert check(result) == []
    timing = result.config.timing
    urgent = 14 * timing["trefi"] // 16 + timing["trefi"] // 2
    refresh = first_refresh(result, 13)
    print(f"bank 13 urgent from {urgent}, REFpb at {refresh}")
    assert refresh <= urgent + timing["trtp"] + timing["trp"]

    without_urgent_refresh_hold(monkeypatch)
    _, weakened = run_case(name)
    errors = check(weakened)
    print(f"without the hold: REFpb at {first_refresh(weakened, 13)}, {errors[:1]}")
    assert any("no REFpb" in e for e in errors)


# close on idle

def idle_precharges(result, bank):
    return [c.cycle for c in result.commands if c.source == "idle" and c.bank == bank]


def test_idle_close_of_a_foreign_row_waits_for_the_owner():
    _, result = run_case("idle_close_private_banks")
    assert check(result) == []
    timing = result.config.timing
    window = timing["trc"] + timing["trp"]

    # port 2 opened bank 3, port 0 bank 4, both private to port 0, whose slot runs from 256 to 271
    foreign, own = idle_precharges(result, 3), idle_precharges(result, 4)
    print(f"close-on-idle of bank 3 at {foreign}, of bank 4 at {own}")
    assert len(foreign) == 1 and len(own) == 1
    assert foreign[0] > 271
    assert 256 - window <= own[0] < 256


def test_idle_close_of_a_foreign_row_as_the_owners(monkeypatch):
    # every close-on-idle precharge of a private bank taken as the owner's command
    original = scheduler_module.Scheduler.guard_allows

    def guard(self, t, kind, bank, row, exempt, window, urgent=False, served=None, refresh=False):
        if served is self.column_served:
            exempt = (self.config.private_owner(bank),)
        return original(self, t, kind, bank, row, exempt, window, urgent, served, refresh)
    monkeypatch.setattr(scheduler_module.Scheduler, "guard_allows", guard)
    _, result = run_case("idle_close_private_banks")
    foreign = idle_precharges(result, 3)
    print(f"close-on-idle of bank 3 at {foreign}")
    assert foreign and foreign[0] < 256


# ordering

def test_same_block_order():
    _, result = run_case("hazard_same_block")
    assert check(result) == []
    requests = by_id(result)
    lo_write, hi_read = requests[0], requests[1]
    assert lo_write.issued < hi_read.issued

    # the pressing write waits only for the aged row hits on its bank, then turns the bus
    config = result.config
    act = next(c for c in result.commands if c.request == lo_write.id and c.kind == ACT)
    print(f"LO write issued {lo_write.issued - hi_read.written} cycles after the HI read, "
          f"{lo_write.issued - act.cycle} after its ACT")
    assert lo_write.issued - act.cycle == config.timing["trcd"]
    assert lo_write.issued - hi_read.written < 2 * config.age_cap
    assert result.pending == []


def hi_writes(result):
    return [r for r in result.requests if r.port == 0]


def test_aged_hi_write_turns_the_bus():
    _, result = run_case("found_hi_write_outside_slots")
    assert check(result) == []
    assert [m for _, m in result.modes] == ["normal"]
    assert result.pending == []

    # the oldest write goes out in a free cycle soon after it passes the age cap
    waits = [r.issued - r.written for r in hi_writes(result)]
    print(f"HI write waits {waits}")
    first = hi_writes(result)[0]
    slot, _, _ = slot_bounds(result.frames, first.issued)
    assert slot.kind != RESERVED
    assert first.issued - first.written <= result.config.age_cap + result.config.timing["trtw"]
    assert max(waits) < result.config.overrun_limit // 2


def test_hi_write_starves_without_the_age_cap():
    case, config, requests, events = load(CASES / "found_hi_write_outside_slots.json")
    config.hi_age_cap = False
    result = run(config, requests, events, case.get("cycles"))
    assert check(result) == []

    # LO reads hold every free cycle, so each of port 0's slots carries one write
    changing = dict((m, c) for c, m in result.modes)["changing"]
    written = [r for r in hi_writes(result) if r.issued < changing]
    starts = []
    for request in written:
        slot, start, _ = slot_bounds(result.frames, request.issued)
        assert slot.kind == RESERVED and slot.port == 0, request
        starts.append(start)
    assert len(set(starts)) == len(starts)
    oldest = min(r.written for r in hi_writes(result) if r.issued >= changing)
    print(f"{len(written)} HI writes before the overrun, change at {changing}")
    assert changing == oldest + result.config.overrun_limit + 1


def test_aged_hi_read_goes_first_when_degraded():
    _, result = run_case("degraded_hi_read_behind_writes")
    assert check(result) == []
    assert [m for _, m in result.modes] == ["normal", "changing", "degraded", "returning", "normal"]
    assert result.pending == []

    # the read goes once it is aged and tWTR after the last write has passed
    read = by_id(result)[0]
    config = result.config
    wait = read.issued - read.written
    print(f"HI read waits {wait} cycles behind its port's writes")
    assert wait <= config.age_cap + config.timing["twtr"] + 1
    assert [r for r in result.requests if r.write and r.written > read.written and r.issued < read.issued]


def test_hi_read_overruns_without_the_age_cap_when_degraded():
    case, config, requests, events = load(CASES / "degraded_hi_read_behind_writes.json")
    config.hi_age_cap = False
    result = run(config, requests, events, case.get("cycles"))
    assert check(result) == []

    # each WR16 restarts tWTR, the read overruns and degraded mode starts again after the return
    read = by_id(result)[0]
    print(f"HI read waits {read.issued - read.written} cycles, modes {result.modes}")
    assert read.issued - read.written > config.overrun_limit
    assert [m for _, m in result.modes][-3:] == ["normal", "changing", "degraded"]


@pytest.mark.parametrize("name", ["degraded_aged_writes_of_other_ports", "degraded_aged_writes_dense"])
def test_aged_hi_read_behind_aged_writes_of_other_ports(name):
    _, result = run_case(name)
    assert check(result) == []
    config = result.config
    waits = [(r.issued if r.issued is not None else result.cycles) - r.written for r in result.requests
             if r.written is not None and r.written < 2600 and config.ports[r.port].hi]
    print(f"longest HI wait {max(waits)} cycles, modes {result.modes}")
    assert max(waits) < config.overrun_limit
    assert [m for _, m in result.modes][-1] == "normal"


def test_aged_hi_read_starves_under_the_rule_of_dr36_alone(monkeypatch):
    # under the rule of DR-36 alone, which holds neither direction, the writes keep the bus
    monkeypatch.setattr(scheduler_module, "AGED_RUN", None)
    _, result = run_case("degraded_aged_writes_dense")
    config = result.config
    starved = [r for r in result.requests if r.written is not None and r.written < 2600
               and config.ports[r.port].hi and (r.issued or result.cycles) - r.written > config.overrun_limit]
    print(f"{len(starved)} HI requests wait past the overrun limit, modes {result.modes}")
    assert starved
    assert [m for _, m in result.modes][-1] == "degraded"


def test_aged_lo_read_turns_the_bus_in_a_write_batch():
    _, result = run_case("found_aged_read_in_write_batch")
    assert check(result) == []
    read = by_id(result)[0]
    config = result.config
    wait = read.issued - read.written
    print(f"LO read waits {wait} cycles in the write batch")
    assert wait <= config.age_cap + config.timing["twtr"] + 2


def runs_against_aged(result):
    """Column commands of one direction in a row while a request of the other waits past the age cap."""
    cap = result.config.age_cap
    queued = [r for r in result.requests if r.written is not None]
    requests = by_id(result)
    runs = []
    direction = None
    for command in result.commands:
        if command.kind not in (RD, WR):
            continue
        t = command.cycle
        write = requests[command.request].write
        waiting = any(r.write != write and t - r.written > cap and (r.issued is None or r.issued > t)
                      for r in queued)
        if waiting and write == direction:
            runs[-1] += 1
        elif waiting:
            runs.append(1)
            direction = write
        else:
            direction = None
    return runs


def aged_stream_runs():
    case, config, requests, events = load(CASES / "aged_both_directions.json")
    scheduler = Scheduler(config, requests, events)
    result = scheduler.run(case["cycles"])
    assert check_timing(config.timing, result.commands) == []
    assert check_order(result.requests) == []
    return runs_against_aged(result), scheduler.aged_run


def test_aged_lo_streams_take_the_bus_by_age(monkeypatch):
    # in normal order the oldest late claim turns the bus between aged LO streams of both
    # directions, and the aged run counts only in degraded order
    runs, aged_run = aged_stream_runs()
    print(f"{len(runs)} runs against aged requests, longest {max(runs)}")
    assert len(runs) > 1
    assert aged_run == 0

    # holding neither direction, the writes keep the bus in one run
    monkeypatch.setattr(scheduler_module, "OLDEST_DECIDES", False)
    weakened, _ = aged_stream_runs()
    print(f"holding neither direction: {len(weakened)} runs, longest {max(weakened)}")
    assert len(weakened) == 1 and max(weakened) > 10 * max(runs)


def test_aged_lo_reads_among_longer_aged_lo_writes():
    case, config, requests, events = load(CASES / "aged_both_directions.json")
    case["streams"] = [dict(spec, bursts=300) for spec in case["streams"]]
    result = run(config, build_requests(case), events, 12000)
    reads = [r.issued for r in result.requests if not r.write and r.issued is not None]
    print(f"first LO read issued at {min(reads)}")
    assert check(result) == []


def lo_writes_after_aged_hi_reads(result):
    """LO WR16s issued while a HI read of port 0 waits past the age cap."""
    config = result.config
    counts = []
    for request in result.requests:
        if request.port != 0 or request.written is None:
            continue
        aged = request.written + config.age_cap + 1
        end = request.issued if request.issued is not None else result.cycles
        counts.append(sum(1 for c in result.commands
                          if c.kind == WR and aged <= c.cycle < end and not config.ports[c.port].hi))
    return counts


def test_aged_hi_read_turns_the_bus_from_aged_lo_writes():
    _, result = run_case("aged_hi_read_among_aged_writes")
    assert check(result) == []
    counts = lo_writes_after_aged_hi_reads(result)
    waits = [r.issued - r.written for r in result.requests if r.port == 0]
    print(f"HI read waits {waits}, LO WR16 after each aged {counts}")
    assert len(counts) == 12 and max(counts) == 0


def test_aged_hi_read_waits_without_strong_claims(monkeypatch):
    # without strong claims the HI reads hold no direction before they are late, and the writes
    # keep the bus
    monkeypatch.setattr(scheduler_module.Scheduler, "strong_claims", lambda self, ranked, hi_roots: [])
    _, result = run_case("aged_hi_read_among_aged_writes")
    counts = lo_writes_after_aged_hi_reads(result)
    print(f"LO WR16 after each aged HI read {counts}")
    assert max(counts) > 0


def lo_read_figures(result):
    issued = sorted(r.issued for r in result.requests if not r.write and r.issued is not None)
    waits = [(r.issued if r.issued is not None else result.cycles) - r.written
             for r in result.requests if not r.write and r.written is not None]
    return len(issued), max(waits)


def test_aged_lo_read_among_aged_lo_writes(monkeypatch):
    # single-block reads of port 3 and writes of ports 0 to 2, all LO and past the age cap
    _, result = run_case("found_aged_lo_read_among_aged_lo_writes")
    assert check(result) == []
    reads, longest = lo_read_figures(result)
    print(f"{reads} LO reads issued, longest wait {longest} cycles")
    assert longest <= AGED_BOUND

    monkeypatch.setattr(scheduler_module, "OLDEST_DECIDES", False)
    _, weakened = run_case("found_aged_lo_read_among_aged_lo_writes")
    reads, longest = lo_read_figures(weakened)
    print(f"holding neither direction: {reads} LO reads issued, longest wait {longest} cycles")
    assert longest > AGED_BOUND
    assert any("age cap" in e for e in check(weakened))


def without_claim_order(monkeypatch):
    # a claimant's PREpb gives way to every column claim on its bank, its column only in
    # degraded order to a HI claim
    def precedes(self, claim, entry, degraded):
        if self.dram.banks[claim.bank].open_row == claim.row:
            return True
        return degraded and self.hi(claim.port) and not self.hi(entry.port)
    monkeypatch.setattr(scheduler_module.Scheduler, "precedes", precedes)


@pytest.mark.parametrize("name", ["found_aged_read_behind_aged_row_hits",
                                  "found_degraded_aged_read_behind_aged_row_hits"])
def test_aged_read_waits_only_for_older_claims(name, monkeypatch):
    # three ports keep aged row hits on bank 9 while port 0 reads another row of it
    _, result = run_case(name)
    assert check(result) == []
    read = by_id(result)[0]
    print(f"port 0's read waits {read.issued - read.written} cycles")
    assert read.issued - read.written <= AGED_BOUND

    # the read's PREpb gives way to every younger row hit, until the urgent refresh closes the row
    without_claim_order(monkeypatch)
    _, weakened = run_case(name)
    read = by_id(weakened)[0]
    print(f"without the claim order port 0's read waits {read.issued - read.written} cycles")
    assert read.issued - read.written > AGED_BOUND
    refresh = [c.cycle for c in weakened.commands if c.kind == REF and c.bank == 9]
    assert refresh[0] < read.first_command


def test_aged_run_kept_over_the_change():
    config = from_dict({"ports": [{"hi": True}, {}, {}, {}]})
    scheduler = Scheduler(config, [], [{"cycle": 0, "degraded": True}])
    for t in range(256):
        scheduler.step(t)
    scheduler.aged_run_write, scheduler.aged_run = True, 5
    scheduler.step(256)
    assert scheduler.mode == DEGRADED
    assert (scheduler.aged_run_write, scheduler.aged_run) == (True, 5)


# queue entries and credits

def test_port_entries_bound_credits():
    _, result = run_case("hazard_same_block")
    share = result.config.queue_depth // 4
    for port in range(4):
        own = [r for r in result.requests if r.port == port and r.written is not None]
        changes = sorted([(r.written, 1) for r in own]
                         + [(result.cycles if r.issued is None else r.issued, -1) for r in own])
        count = most = 0
        for _, step in changes:
            count += step
            most = max(most, count)
        print(f"port {port}: at most {most} of {share} entries queued")
        assert most <= min(share, result.config.credit_max)


def test_idle_ports_leave_a_streaming_port_its_entries():
    _, result = run_case("credit_idle_ports")
    assert check(result) == []
    assert result.pending == []


def test_shared_credit_pool_starves_a_port():
    # in one shared pool the idle ports take 8 credits each, all 24 entries
    case, config, requests, events = load(CASES / "credit_idle_ports.json")
    config.credit_pool = SHARED
    result = run(config, requests, events, case.get("cycles"))
    errors = check_credits(result)
    print(errors, f"{len(result.pending)} requests pending")
    assert errors and errors[0].startswith("port 3 starved of credits")


# throughput

def test_sustained_workload_data_beats():
    case, result = run_case("workload_sustained")
    start, end = case["window"]
    share = data_beat_share(result, start, end)
    print(f"data beats {100 * share:.1f}% over cycles {start} to {end}")
    assert share >= 0.75
    assert lost_slots(result) == []
    assert check_timing(result.config.timing, result.commands) == []


# the checker itself

def test_checker_fails_on_a_bad_schedule():
    _, result = run_case("hazard_same_block")
    assert check(result) == []

    # pull one RD to the cycle after its ACT
    commands = list(result.commands)
    index = next(i for i, c in enumerate(commands) if c.kind == ACT)
    act = commands[index]
    read = next(c for c in commands[index:] if c.kind == RD and c.bank == act.bank)
    moved = Command(act.cycle + 2, read.kind, read.bank, read.row, read.col, read.request, read.port,
                    read.owner, read.source)
    bad = [c for c in commands if c is not read] + [moved]
    errors = check_timing(result.config.timing, bad)
    print(errors[:3])
    assert any("tRCD" in e for e in errors)

    # issue a younger read of a block before the older write
    requests = by_id(result)
    swapped = [Request(**vars(r)) for r in result.requests]
    lookup = {r.id: r for r in swapped}
    lookup[0].issued, lookup[1].issued = requests[1].issued, requests[0].issued
    assert check_order(swapped)


# counterexamples found while writing the rules, each with the rule that fixes it turned off

def without_bank_need(monkeypatch):
    monkeypatch.setattr(scheduler_module, "bank_harms", lambda *args, **kwargs: False)


def without_deadlines(monkeypatch):
    def slot_ends(timing, intervals):
        return {(start, owner): dict.fromkeys((ACT, RD, WR, PRE, REF), end)
                for start, end, owner in intervals}
    monkeypatch.setattr(scheduler_module, "slot_deadlines", slot_ends)


def without_zero_throttle_drop(monkeypatch):
    def action(self, port):
        pclass = self.config.ports[port]
        return "keep" if pclass.hi else pclass.action
    monkeypatch.setattr(scheduler_module.Scheduler, "action", action)


def without_urgent_refresh(monkeypatch):
    original = scheduler_module.Scheduler.guard_allows

    def guard(self, t, kind, bank, row, exempt, window, urgent=False, served=None, refresh=False):
        return original(self, t, kind, bank, row, exempt, window, False, served, refresh)
    monkeypatch.setattr(scheduler_module.Scheduler, "guard_allows", guard)


def without_join_drain(monkeypatch):
    monkeypatch.setattr(scheduler_module.Scheduler, "join_drain", lambda self, root: None)


def with_wider_act_hold(monkeypatch):
    # an ACT held for every owner with a request on the bank, also one on the row it opens
    original = scheduler_module.bank_harms

    def harms(timing, bank_state, kind, row, t, deadline, rows):
        if kind == ACT and rows and t + timing["tras"] > deadline[PRE]:
            return True
        return original(timing, bank_state, kind, row, t, deadline, rows)
    monkeypatch.setattr(scheduler_module, "bank_harms", harms)


def without_urgent_refresh_hold(monkeypatch):
    monkeypatch.setattr(scheduler_module.Scheduler, "refresh_holds", lambda self, t, bank: False)


def without_claims(monkeypatch):
    # The urgent refresh hold alone ends a stream of row hits after about tREFI, within the
    # checker's wait, so it is switched off too.
    monkeypatch.setattr(scheduler_module.Scheduler, "claims", lambda self, t, root, hi_roots: [])
    without_urgent_refresh_hold(monkeypatch)


def without_owner_slot_refresh_hold(monkeypatch):
    original = scheduler_module.Scheduler.guard_allows

    def guard(self, t, kind, bank, row, exempt, window, urgent=False, served=None, refresh=False):
        return original(self, t, kind, bank, row, exempt, window, urgent, served, False)
    monkeypatch.setattr(scheduler_module.Scheduler, "guard_allows", guard)


FOUND = [
    ("found_shared_bank_precharge", without_bank_need, "lost"),
    ("found_next_owner_deadline", without_deadlines, "lost"),
    ("found_throttle_zero", without_zero_throttle_drop, "pending"),
    ("found_refresh_starved", without_urgent_refresh, "REFpb"),
    ("murphi_owner_behind_throttled", without_join_drain, "lost"),
    ("murphi_dropped_behind_throttled", without_join_drain, "pending"),
    ("found_act_opens_owners_row", with_wider_act_hold, "lost"),
    ("found_act_after_owners_other_row", with_wider_act_hold, "lost"),
    ("found_aged_read_behind_row_hits", without_claims, "age cap"),
    ("found_drain_behind_row_hits", without_claims, "age cap"),
    ("found_degraded_hi_read_behind_row_hits", without_claims, "age cap"),
    ("found_refresh_in_served_slot", without_owner_slot_refresh_hold, "refresh"),
]


@pytest.mark.parametrize("name, weaken, symptom", FOUND, ids=[f[0] for f in FOUND])
def test_counterexample_fixed(name, weaken, symptom, monkeypatch):
    _, result = run_case(name)
    assert check(result) == []

    weaken(monkeypatch)
    _, weakened = run_case(name)
    errors = check(weakened)
    print(f"{name} without its rule: {errors[:1]}, {len(weakened.pending)} requests pending")
    if symptom == "pending":
        assert weakened.pending
    else:
        assert any(symptom in e for e in errors)


def test_owners_sharing_a_bank_are_excused(monkeypatch):
    _, result = run_case("found_owners_share_a_bank")
    assert check(result) == []

    # without the excuse the judge blames the scheduler for a slot no rule can keep
    monkeypatch.setattr(checker_module, "contested", lambda *args: False)
    assert lost_slots(result)


def test_credit_in_flight_when_stop_rises():
    case, config, requests, events = load(CASES / "murphi_credit_in_flight_at_stop.json")
    stop = events[0]["cycle"]
    scheduler = Scheduler(config, requests, events)
    for t in range(stop + 1):
        scheduler.step(t)
    assert scheduler.stop[3] and scheduler.credits_in_flight[3]

    _, result = run_case("murphi_credit_in_flight_at_stop")
    assert check(result) == []
    assert result.pending == []
    assert [m for _, m in result.modes] == ["normal", "changing", "degraded", "returning", "normal"]
