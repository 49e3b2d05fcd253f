# Cycle-level scheduler model

from collections import deque
from dataclasses import dataclass, field

from .config import (BANKS, DROP, KEEP, PORTS, REFRESH, RESERVED, SHARED, SLOTS, THROTTLE,
                     commit_check, parse_table)
from .dram import (ACT, GUARD_KINDS, PRE, RD, REF, WR, Dram, bank_harms, bank_ready,
                   bus_effect, next_kind, slot_deadlines)

NORMAL = "normal"
CHANGING = "changing"
DEGRADED = "degraded"
RETURNING = "returning"

# a request sent in the cycles up to stop + STOP_SEND_GRACE is still queued
STOP_SEND_GRACE = 1
# stop_ack (and its fall) reaches the scheduler's logic this many cycles after stop changes
STOP_ACK_DELAY = 3

# aged HI column commands in a row that keep one direction against the other in degraded
# order; None holds neither direction, the rule of DR-36 alone
AGED_RUN = 8

# in normal order, with the strong claims of both directions or none, the oldest late claim
# sets the direction; False holds neither direction
OLDEST_DECIDES = True
# age caps a claim waits before it is late
LATE_CAPS = 3

# candidate groups, lowest first
OWNER = 0
REFRESH_SLOT = 1
URGENT_REFRESH = 10
LO_NORMAL = 12
HI_NORMAL = 13
HI_DEGRADED = 11
LO_DEGRADED = 12
DRAIN_PRECHARGE = 14
REFRESH_IDLE = 15
IDLE_CLOSE = 16


@dataclass
class Request:
    id: int
    port: int
    write: bool
    bank: int
    row: int
    col: int
    arrival: int = 0
    written: int | None = None
    seq: int | None = None
    first_command: int | None = None
    issued: int | None = None
    draining: bool = False

    @property
    def block(self):
        return (self.bank, self.row, self.col)


@dataclass
class Command:
    cycle: int
    kind: str
    bank: int
    row: int | None = None
    col: int | None = None
    request: int | None = None
    port: int | None = None
    owner: int | None = None
    source: str = "port"


@dataclass
class Frame:
    start: int
    slot_cycles: int
    table: tuple

    @property
    def length(self):
        return SLOTS * self.slot_cycles

    @property
    def end(self):
        return self.start + self.length

    def reserved(self):
        for index, slot in enumerate(self.table):
            if slot.kind == RESERVED:
                start = self.start + index * self.slot_cycles
                yield (start, start + self.slot_cycles - 1, slot.port)


@dataclass
class Candidate:
    priority: tuple
    kind: str
    bank: int
    row: int | None
    request: Request | None
    owner: int | None
    exempt: tuple
    source: str
    window: int


@dataclass
class Result:
    config: object
    requests: list
    commands: list
    frames: list
    modes: list
    commits: list
    stops: list
    events: list
    cycles: int
    pending: list = field(default_factory=list)


class Scheduler:
    def __init__(self, config, requests, events=()):
        self.config = config
        self.timing = config.timing
        self.requests = list(requests)
        self.events = sorted(events, key=lambda e: e["cycle"])
        self.dram = Dram(self.timing)

        # ports and credits
        self.fifo = [deque(sorted((r for r in self.requests if r.port == p),
                                  key=lambda r: (r.arrival, r.id))) for p in range(PORTS)]
        self.credits = [0] * PORTS
        self.credits_in_flight = [deque() for _ in range(PORTS)]
        self.stop = [False] * PORTS
        self.stop_changed = [None] * PORTS
        self.stop_ack_seen = [False] * PORTS
        self.throttle_limit = [p.throttle for p in config.ports]
        self.queue = []
        self.sequence = 0
        self.freed = [0] * PORTS
        self.freed_before = [0] * PORTS

        # slot table copies
        self.frame = Frame(0, config.slot_cycles, config.table)
        self.next_table = (config.slot_cycles, config.table)
        self.pending_table = None
        self.frames = [self.frame]
        self.intervals = []
        self.served = set()
        self.column_served = set()
        self.build_intervals()

        # modes
        self.mode = NORMAL
        self.return_requested = False
        self.throttle_used = [0] * PORTS
        self.write_phase = False
        self.aged_run_write = False
        self.aged_run = 0
        self.aged_candidates = set()
        self.aged_judged = (None, None)
        self.late_judged = (None, None)

        # refresh
        trefi = self.timing["trefi"]
        self.refresh_due = [(b + 1) * trefi // BANKS for b in range(BANKS)]
        self.refresh_target = None

        timing = self.timing
        self.bus_horizon = max(timing["twtr"], timing["trtw"], timing["tfaw"], timing["trrd"],
                               timing["tccd_l"]) + 2
        self.reach = max(timing["trp"] + timing["trfcpb"], timing["trc"] + timing["trp"], self.bus_horizon)
        self.commands = []
        self.modes = [(0, NORMAL)]
        self.commits = []
        self.stops = []
        self.before_cycle = None
        self.before = None

    # port attributes
    def hi(self, port):
        return self.config.ports[port].hi

    def action(self, port):
        # a throttle limit of zero is a drop, so that no request can wait on it for ever
        pclass = self.config.ports[port]
        if pclass.hi:
            return KEEP
        if pclass.action == THROTTLE and self.throttle_limit[port] == 0:
            return DROP
        return pclass.action

    # slot table
    def build_intervals(self):
        following = Frame(self.frame.end, *self.next_table)
        self.intervals = list(self.frame.reserved()) + list(following.reserved())
        self.deadlines = slot_deadlines(self.timing, self.intervals)

    def slot_at(self, t):
        index = (t - self.frame.start) // self.frame.slot_cycles
        return self.frame.table[index]

    def frame_boundary(self, t):
        # switch modes
        if self.mode == CHANGING and self.drain_complete():
            self.set_mode(t, DEGRADED)
            if self.return_requested:
                self.return_requested = False
                self.set_mode(t, RETURNING)
        elif self.mode == RETURNING:
            self.set_mode(t, NORMAL)
            for port in range(PORTS):
                if self.stop[port]:
                    self.set_stop(t, port, False)

        # advance table copies
        self.frame = Frame(t, *self.next_table)
        self.frames.append(self.frame)
        if self.pending_table is not None:
            self.next_table = self.pending_table
            self.pending_table = None
        self.build_intervals()
        self.served = {s for s in self.served if s[0] >= t}
        self.column_served = {s for s in self.column_served if s[0] >= t}
        self.throttle_used = [0] * PORTS

    def set_mode(self, t, mode):
        self.mode = mode
        self.modes.append((t, mode))

    def set_stop(self, t, port, level):
        self.stop[port] = level
        self.stop_changed[port] = t
        self.stops.append((t, port, level))

    # software and monitor events
    def apply_event(self, t, event):
        if "commit" in event:
            commit = event["commit"]
            table = parse_table(commit["table"])
            slot_cycles = int(commit.get("slot_cycles", self.next_table[0]))
            reason = commit_check(self.config, table, slot_cycles)
            self.commits.append((t, reason is None, reason))
            if reason is None:
                self.pending_table = (slot_cycles, table)
        if "throttle" in event:
            self.write_throttle(t, int(event["throttle"]["port"]), int(event["throttle"]["limit"]))
        if event.get("degraded"):
            self.degraded_request(t)
        if event.get("normal"):
            if self.mode == DEGRADED:
                self.set_mode(t, RETURNING)
            elif self.mode == CHANGING:
                self.return_requested = True

    def write_throttle(self, t, port, limit):
        # outside normal mode a limit of 0 stops the port, and raising it from 0 releases the stop
        dropped = self.action(port) == DROP
        self.throttle_limit[port] = limit
        if self.mode != NORMAL and dropped != (self.action(port) == DROP):
            self.set_stop(t, port, not dropped)

    def change_again(self, t):
        # A port dropped in degraded mode or while returning with requests queued sends the
        # controller back to the change, or a HI request behind them would wait for ever.
        # A return requested while returning follows the change.
        if not any(self.action(e.port) == DROP for e in self.queue):
            return
        if self.mode == RETURNING:
            self.return_requested = True
        self.set_mode(t, CHANGING)

    def degraded_request(self, t):
        if self.mode == NORMAL:
            self.set_mode(t, CHANGING)
            for port in range(PORTS):
                if self.action(port) == DROP:
                    self.set_stop(t, port, True)
        elif self.mode == RETURNING:
            self.set_mode(t, DEGRADED)

    def overrun(self, t):
        for port in range(PORTS):
            if not self.hi(port):
                continue
            ages = [t - e.written for e in self.queue if e.port == port]
            if ages and max(ages) > self.config.overrun_limit:
                return True
        return False

    def drain_complete(self):
        for port in range(PORTS):
            if self.action(port) == DROP and not self.stop_ack_seen[port]:
                return False
        for entry in self.queue:
            if self.action(entry.port) == DROP or entry.draining:
                return False
        for bank in self.dram.banks:
            if bank.open_row is not None and bank.opener is not None:
                if self.action(bank.opener) in (DROP, THROTTLE):
                    return False
        return True

    # ports
    def port_step(self, t):
        for port in range(PORTS):
            # stop_ack reaches the scheduler
            changed = self.stop_changed[port]
            if changed is not None and t == changed + STOP_ACK_DELAY:
                self.stop_ack_seen[port] = self.stop[port]
                if self.stop[port]:
                    self.credits[port] = 0
                    self.credits_in_flight[port].clear()

            flight = self.credits_in_flight[port]
            while flight and flight[0] <= t:
                flight.popleft()
                self.credits[port] += 1

        for port in range(PORTS):
            fifo = self.fifo[port]
            if not fifo or fifo[0].arrival > t or self.credits[port] == 0:
                continue
            if self.stop[port] and t > self.stop_changed[port] + STOP_SEND_GRACE:
                continue
            request = fifo.popleft()
            self.credits[port] -= 1
            request.written = t
            request.seq = self.sequence
            self.sequence += 1
            self.queue.append(request)

    def grant_credits(self, t):
        config = self.config
        queued = [0] * PORTS
        for entry in self.queue:
            queued[entry.port] += 1
        held = [self.credits[p] + len(self.credits_in_flight[p]) for p in range(PORTS)]
        if config.credit_pool == SHARED:
            self.grant_shared(t, queued, held)
            return

        # grant within the port's own entries, so idle ports can never hold the whole queue
        share = config.queue_depth // PORTS
        limit = min(config.credit_max, share)
        for port in range(PORTS):
            outstanding = held[port] + queued[port] + self.freed[port] + self.freed_before[port]
            if outstanding > share:
                raise AssertionError(f"cycle {t}: port {port} has {outstanding} of its {share} entries")
            if self.stop[port] or self.stop_ack_seen[port] or outstanding >= limit:
                continue
            self.credits_in_flight[port].append(t + config.credit_delay)

    def grant_shared(self, t, queued, held):
        config = self.config
        freed = sum(self.freed) + sum(self.freed_before)
        free = config.queue_depth - len(self.queue) - freed - sum(held)
        unclaimed = sum(max(0, config.ports[p].reserved_entries - queued[p] - held[p])
                        for p in range(PORTS) if self.hi(p))

        # a port's queued entries count against its credit limit too
        outstanding = [held[p] + queued[p] for p in range(PORTS)]
        if free + freed < 0:
            raise AssertionError(f"cycle {t}: queue and credits exceed {config.queue_depth} entries")
        order = [p for p in range(PORTS) if self.hi(p)] + [p for p in range(PORTS) if not self.hi(p)]
        for port in order:
            if self.stop[port] or self.stop_ack_seen[port]:
                continue
            if outstanding[port] >= config.credit_max or free <= 0:
                continue
            own = self.hi(port) and outstanding[port] < config.ports[port].reserved_entries
            if own:
                unclaimed -= 1
            elif free - unclaimed < 1:
                continue
            free -= 1
            outstanding[port] += 1
            self.credits_in_flight[port].append(t + config.credit_delay)

    # guard
    def bus_before(self, t):
        if self.before_cycle != t:
            self.before_cycle = t
            bus = self.dram.bus
            self.before = [(kind, group, bus.earliest(self.timing, kind, group or 0, t + 1))
                           for kind, group in GUARD_KINDS]
        return self.before

    def bus_harms(self, t, kind, bank, deadline):
        acts = self.dram.bus.acts
        acts_after = acts[1:] + [t] if kind == ACT else acts
        for guard_kind, group, before in self.bus_before(t):
            end = deadline[guard_kind]
            if before > end:
                continue
            effect = bus_effect(self.timing, kind, bank, t, guard_kind, group or 0, acts_after)
            if effect > end:
                return True
        return False

    def guard_allows(self, t, kind, bank, row, exempt, window, urgent=False, served=None, refresh=False):
        private = self.config.private_owner(bank)
        reach = t + self.reach
        served = self.served if served is None else served
        for start, end, owner in self.intervals:
            if start > reach:
                break
            if end < t or owner in exempt:
                continue

            # a private bank's refresh waits out its owner's slot even once the slot is served
            if (start, owner) in served and not (refresh and private == owner):
                continue
            if private == owner:
                if start <= t + window:
                    return False
                continue
            deadline = self.deadlines[(start, owner)]
            if end > t and start <= t + self.bus_horizon and self.bus_harms(t, kind, bank, deadline):
                return False

            # a bank that the owner's queued requests need, except by an urgent refresh before the slot
            if urgent and start > t:
                continue
            rows = [(e.row, e.write) for e in self.queue if e.port == owner and e.bank == bank]
            if end > t and rows and bank_harms(self.timing, self.dram.banks[bank], kind, row, t,
                                               deadline, rows):
                return False
        return True

    # candidates
    def candidates(self, t, slot):
        config = self.config
        timing = self.timing
        owner = slot.port if slot.kind == RESERVED else None
        degraded = self.mode in (DEGRADED, RETURNING)
        bank_window = timing["trc"] + timing["trp"]

        # same-block order: the oldest queued request of a block is its root
        blocks = {}
        for entry in self.queue:
            blocks.setdefault(entry.block, []).append(entry)
        root = {}
        for entries in blocks.values():
            for index in range(1, len(entries)):
                entry = entries[index]
                if entry.write or any(older.write for older in entries[:index]):
                    root[entry.id] = entries[0]

        if self.mode == CHANGING:
            self.join_drain(root)

        refresh_urgent = (self.refresh_target is not None
                          and t >= self.refresh_due[self.refresh_target] + timing["trefi"] // 2)
        hi_roots = {root[e.id].id for e in self.queue if e.id in root and self.hi(e.port)}
        inherited = set()
        if owner is not None:
            for entry in self.queue:
                if entry.port == owner and entry.id in root:
                    inherited.add(root[entry.id].id)

        # write batching and the LO bus direction
        lo_ready = [e for e in self.queue if e.written < t and not self.hi(e.port) and e.id not in root
                    and self.may_issue(e)]
        lo_writes = [e for e in self.queue if e.write and not self.hi(e.port)]
        aged_write = any(t - e.written > config.age_cap for e in lo_writes)
        if len(lo_writes) >= config.write_high or (aged_write and not self.write_phase):
            self.write_phase = True
        elif len(lo_writes) <= config.write_low:
            self.write_phase = False
        pressing = [e for e in lo_ready if e.id in hi_roots or self.draining(e)]
        urgent = pressing + [e for e in lo_ready if t - e.written > config.age_cap and e not in pressing]

        # aged and pressing requests keep their banks
        claims = self.claims(t, root, hi_roots)
        yielding = {e.id for e in self.queue if e.port != owner and e.id not in inherited
                    and self.yields(e, claims, degraded)}

        # HI requests past the age cap outside their own slots
        aged_hi = []
        if config.hi_age_cap:
            aged_hi = [e for e in self.queue if self.hi(e.port) and e.port != owner
                       and e.id not in inherited and e.id not in root and e.written < t
                       and t - e.written > config.age_cap]

        # In degraded mode the aged HI column commands that wait only for the bus set the
        # direction. When they disagree, the direction of the last aged HI column command
        # keeps the bus for AGED_RUN of them in a row, or the other direction can starve.
        # The direction judged in one cycle holds the columns of the next, as in the RTL.
        judged_direction = None
        if degraded:
            aged_columns = set()
            for entry in aged_hi:
                bank_state = self.dram.banks[entry.bank]
                kind = next_kind(bank_state, entry.row, entry.write)
                if kind not in (RD, WR) or not bank_ready(timing, bank_state, kind, entry.row, t):
                    continue
                if self.guard_allows(t, kind, entry.bank, entry.row, (entry.port,), bank_window):
                    aged_columns.add(entry.write)
            if len(aged_columns) == 1:
                judged_direction = aged_columns.pop()
            elif aged_columns and AGED_RUN is not None:
                judged_direction = self.aged_run_write
                if self.aged_run >= AGED_RUN:
                    judged_direction = not judged_direction
        # After cycles with the bus blocked, when nothing was judged, the queue is as it was.
        judged_cycle, aged_direction = self.aged_judged
        if judged_cycle != t - 1:
            aged_direction = judged_direction
        self.aged_judged = (t, judged_direction)

        # In normal order the claimants that do not yield set the direction, whatever their
        # next command. With both directions among them, the strong claims decide when they
        # are all of one direction, and otherwise the oldest late claim does. While none is
        # late neither direction is held, because turning to every aged claim costs the
        # sustained workload its data beats. An aged request then waits for the late claims
        # older than it and one turnaround.
        ranked = [] if degraded else [e for e in claims if e.port != owner and e.id not in inherited
                                      and e.id not in yielding]
        ranked_directions = {e.write for e in ranked}
        strong_directions = {e.write for e in self.strong_claims(ranked, hi_roots)}
        held = True

        # Judge the oldest late claim one cycle before the rest of the direction, as the RTL
        # registers it.
        late = [e for e in ranked if t - e.written > LATE_CAPS * config.age_cap]
        judged_late = min(late, key=lambda e: e.seq).write if late else None
        late_cycle, late_direction = self.late_judged
        if late_cycle != t - 1:
            late_direction = judged_late
        self.late_judged = (t, judged_late)

        if aged_direction is not None:
            direction = aged_direction
        elif len(ranked_directions) == 1:
            direction = ranked_directions.pop()
        elif ranked and len(strong_directions) == 1:
            direction = strong_directions.pop()
        elif ranked and OLDEST_DECIDES and late_direction is not None:
            direction = late_direction
        elif ranked:
            held = False
            direction = self.write_phase
        elif degraded and pressing:
            direction = min(pressing, key=lambda e: e.seq).write
        elif any(e.write == self.write_phase for e in lo_ready):
            direction = self.write_phase
        else:
            direction = not self.write_phase
        # a request that gives way to a claim holds no direction, or it could hold the claim's column
        direction_waiting = held and any(e.write == direction for e in lo_ready + aged_hi
                                         if e.id not in yielding)

        result = []
        self.aged_candidates = set()
        for entry in self.queue:
            if entry.written >= t or entry.id in root or not self.may_issue(entry):
                continue
            if entry.id in yielding:
                continue
            bank_state = self.dram.banks[entry.bank]
            kind = next_kind(bank_state, entry.row, entry.write)
            column = 0 if kind in (RD, WR) else 1
            if entry.port == owner or entry.id in inherited:
                acting = owner
                priority = (OWNER, column, entry.seq)
            elif self.hi(entry.port) and degraded:
                acting = entry.port
                if entry in aged_hi:
                    # an aged HI request goes first, or the port's own younger writes restart tWTR
                    # before its older read for ever
                    if column == 0 and aged_direction is not None and entry.write != aged_direction:
                        continue
                    priority = (HI_DEGRADED, 0, entry.seq)
                    self.aged_candidates.add(entry.id)
                elif column == 0 and aged_direction is not None and entry.write != aged_direction:
                    continue
                else:
                    priority = (HI_DEGRADED, 1, column, entry.seq)
            elif self.hi(entry.port):
                acting = entry.port
                if column == 0 and entry.write != direction and direction_waiting:
                    # outside its own slots a HI port follows the bus direction, or LO writes starve
                    continue
                if entry in aged_hi:
                    # an aged HI request ranks with the aged LO requests, or LO reads could keep its writes out
                    first = 1 if entry.write == direction or not held or column == 1 else 4
                    priority = (LO_NORMAL, first, column, entry.seq)
                else:
                    priority = (HI_NORMAL, column, entry.seq)
            else:
                acting = entry.port
                group = LO_DEGRADED if degraded else LO_NORMAL
                first = 1 if entry in urgent else 2
                if entry.write == direction or (entry in urgent and not held):
                    priority = (group, first, column, entry.seq)
                elif entry in urgent and column == 1:
                    # The ACT and PREpb of aged and pressing requests go oldest first in either
                    # direction, or a younger claim's ACT can reopen its row for ever before the
                    # oldest claim's.
                    priority = (group, first, column, entry.seq)
                elif column == 0 and direction_waiting:
                    # keep the bus turned towards the waiting direction, or it could starve
                    continue
                else:
                    priority = (group, 3 + first, column, entry.seq)
            if kind == ACT and entry.bank == self.refresh_target and (acting != owner or refresh_urgent):
                continue
            if kind != PRE and acting != owner and self.refresh_holds(t, entry.bank):
                continue
            result.append(Candidate(priority, kind, entry.bank, entry.row, entry, acting,
                                    (acting, entry.port), "port", bank_window))

        result.extend(self.refresh_candidates(t, slot))

        # drain precharges and close-on-idle
        for index, bank in enumerate(self.dram.banks):
            if bank.open_row is None or index == self.refresh_target:
                continue
            queued = [e for e in self.queue if e.bank == index]
            opener = bank.opener
            if self.mode == CHANGING and opener is not None and self.action(opener) in (DROP, THROTTLE):
                needed = any(e.row == bank.open_row and (self.draining(e) or self.action(e.port) == KEEP)
                             for e in queued)
                if not needed:
                    result.append(Candidate((DRAIN_PRECHARGE, 0, index), PRE, index, None, None,
                                            None, (), "drain", bank_window))
                    continue
            if not queued and t - bank.last_command >= config.idle_close:
                private = config.private_owner(index)
                acting = private if private is not None and opener == private else None
                result.append(Candidate((IDLE_CLOSE, 0, index), PRE, index, None, None,
                                        acting, (acting,), "idle", bank_window))
        return result

    def refresh_candidates(self, t, slot):
        timing = self.timing
        trefi = timing["trefi"]

        def candidate(bank, urgent):
            state = self.dram.banks[bank]
            kind = REF if state.open_row is None else PRE
            window = timing["trfcpb"] if kind == REF else timing["trp"] + timing["trfcpb"]
            if urgent:
                group = URGENT_REFRESH
            elif slot.kind == REFRESH:
                group = REFRESH_SLOT
            else:
                group = REFRESH_IDLE
            return Candidate((group, 0, self.refresh_due[bank]), kind, bank, None, None,
                             None, (), "refresh", window)

        if self.refresh_target is not None:
            bank = self.refresh_target
            return [candidate(bank, t >= self.refresh_due[bank] + trefi // 2)]

        result = []
        for bank in sorted(range(BANKS), key=lambda b: self.refresh_due[b]):
            if t < self.refresh_due[bank]:
                break
            urgent = t >= self.refresh_due[bank] + trefi // 2
            queued = [e for e in self.queue if e.bank == bank]
            if not urgent:
                if any(self.hi(e.port) for e in queued):
                    continue
                if queued and slot.kind != REFRESH:
                    continue
            result.append(candidate(bank, urgent))
        return result

    def refresh_holds(self, t, bank):
        # From the cycle after a bank's refresh becomes urgent, only PREpb and the owner's
        # commands in its slot go to the bank, or row hits could keep restarting tRTP and tWR.
        return t > self.refresh_due[bank] + self.timing["trefi"] // 2

    def claims(self, t, root, hi_roots):
        # ready requests past the age cap, draining ones and LO roots of HI requests
        config = self.config
        result = []
        for entry in self.queue:
            if entry.written >= t or entry.id in root or not self.may_issue(entry):
                continue
            hi = self.hi(entry.port)
            aged = t - entry.written > config.age_cap and (config.hi_age_cap or not hi)
            pressing = not hi and (entry.id in hi_roots or self.draining(entry))
            if aged or pressing:
                result.append(entry)
        return result

    def strong_claims(self, ranked, hi_roots):
        # HI claims, LO roots of HI requests and draining requests
        return [e for e in ranked if self.hi(e.port) or e.id in hi_roots or self.draining(e)]

    def precedes(self, claim, entry, degraded):
        # the older claim first, and in degraded order every HI claim before every LO claim
        if degraded and self.hi(claim.port) != self.hi(entry.port):
            return self.hi(claim.port)
        return claim.seq < entry.seq

    def yields(self, entry, claims, degraded):
        # Hold back a column to a row that a claimant must close, or a precharge of the row
        # that a claimant needs. A claimant yields only to the claims that precede it, so the
        # oldest claim on a bank never yields. In degraded order a HI request yields only to
        # HI claims.
        state = self.dram.banks[entry.bank]
        if state.open_row is None:
            return False
        hi = self.hi(entry.port)
        claimed = [c for c in claims if c.bank == entry.bank and c is not entry
                   and (self.hi(c.port) or not (degraded and hi))]
        if any(c is entry for c in claims):
            claimed = [c for c in claimed if self.precedes(c, entry, degraded)]
        hit = entry.row == state.open_row
        if hit:
            return any(c.row != state.open_row for c in claimed)
        return any(c.row == state.open_row for c in claimed)

    def join_drain(self, root):
        # a throttled root that holds back a draining or HI request joins the drain
        for entry in self.queue:
            if entry.id in root and (self.draining(entry) or self.hi(entry.port)):
                blocker = root[entry.id]
                if self.action(blocker.port) == THROTTLE:
                    blocker.draining = True

    def draining(self, entry):
        return self.mode == CHANGING and (self.action(entry.port) == DROP or entry.draining)

    def may_issue(self, entry):
        action = self.action(entry.port)
        if self.mode == CHANGING and action == THROTTLE:
            return entry.draining
        if self.mode in (DEGRADED, RETURNING) and action == THROTTLE:
            return self.throttle_used[entry.port] < self.throttle_limit[entry.port]
        if self.mode in (DEGRADED, RETURNING) and action == DROP:
            return False
        return True

    # selection
    def select(self, t):
        if self.dram.bus_blocked(t):
            return None
        slot = self.slot_at(t)
        for candidate in sorted(self.candidates(t, slot), key=lambda c: c.priority):
            state = self.dram.banks[candidate.bank]
            if not bank_ready(self.timing, state, candidate.kind, candidate.row, t):
                continue
            if not self.dram.bus.ready(self.timing, candidate.kind, candidate.bank, t):
                continue
            urgent = candidate.priority[0] == URGENT_REFRESH
            # the owner's ACT or close-on-idle precharge does not end the hold of another
            # port's close-on-idle precharge, only its RD16 or WR16 does
            served = self.column_served if candidate.source == "idle" else None
            if not self.guard_allows(t, candidate.kind, candidate.bank, candidate.row,
                                     candidate.exempt, candidate.window, urgent, served,
                                     candidate.source == "refresh"):
                continue
            return candidate
        return None

    def issue(self, t, candidate):
        entry = candidate.request
        port = entry.port if entry is not None else None
        self.dram.apply(candidate.kind, candidate.bank, candidate.row, t, port)
        command = Command(t, candidate.kind, candidate.bank, candidate.row,
                          entry.col if entry is not None else None,
                          entry.id if entry is not None else None, port, candidate.owner,
                          candidate.source)
        self.commands.append(command)

        if entry is not None:
            if entry.first_command is None:
                entry.first_command = t
            if candidate.kind in (RD, WR):
                entry.issued = t
                if entry.id in self.aged_candidates:
                    if entry.write == self.aged_run_write:
                        self.aged_run = min(self.aged_run + 1, AGED_RUN or 0)
                    else:
                        self.aged_run_write = entry.write
                        self.aged_run = 1
                self.queue.remove(entry)
                self.freed[port] += 1
                if self.mode in (DEGRADED, RETURNING) and self.action(port) == THROTTLE:
                    self.throttle_used[port] += 1

        if candidate.owner is not None:
            for start, end, owner in self.intervals:
                if owner == candidate.owner and start <= t <= end:
                    self.served.add((start, owner))
                    if candidate.kind in (RD, WR):
                        self.column_served.add((start, owner))

        # refresh bookkeeping
        if candidate.source == "refresh":
            if candidate.kind == PRE:
                self.refresh_target = candidate.bank
            else:
                self.refresh_target = None
                self.refresh_due[candidate.bank] += self.timing["trefi"]
        elif candidate.kind == ACT and candidate.bank == self.refresh_target:
            self.refresh_target = None

    def step(self, t):
        if t == self.frame.end:
            self.frame_boundary(t)
        while self.events and self.events[0]["cycle"] <= t:
            self.apply_event(t, self.events.pop(0))
        if self.mode in (DEGRADED, RETURNING):
            self.change_again(t)
        if self.mode in (NORMAL, RETURNING) and self.overrun(t):
            self.degraded_request(t)

        self.port_step(t)

        # An entry counts as free two cycles after its RD or WR is selected, because the
        # credit logic sees the column command only in the command register.
        self.freed_before = self.freed
        self.freed = [0] * PORTS
        chosen = self.select(t)
        if chosen is not None:
            self.issue(t, chosen)
        self.grant_credits(t)

    def idle(self):
        return not self.queue and not any(self.fifo) and self.mode in (NORMAL, DEGRADED)

    def run(self, cycles=None, limit=200000):
        t = 0
        while True:
            if cycles is not None and t >= cycles:
                break
            if cycles is None and (t >= limit or (self.idle() and not self.events and t > 0)):
                break
            self.step(t)
            t += 1
        pending = [r.id for r in self.requests if r.issued is None]
        return Result(self.config, self.requests, self.commands, self.frames, self.modes,
                      self.commits, self.stops, [], t, pending)


def run(config, requests, events=(), cycles=None):
    scheduler = Scheduler(config, requests, events)
    result = scheduler.run(cycles)
    result.events = list(events)
    return result
