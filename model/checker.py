# Schedule checker

from collections import defaultdict

from .config import BANKS, DROP, PORTS, SLOTS, THROTTLE, commit_check, parse_table
from .dram import (ACT, GUARD_KINDS, PRE, RD, REF, WR, Dram, bank_harms, bank_ready,
                   bus_effect, next_kind)
from .scheduler import DEGRADED, NORMAL, RETURNING, STOP_ACK_DELAY, Frame

# cycles a port with nothing queued may wait for a credit, outside its stop
CREDIT_PATIENCE = 16

# Frames past the age cap after which a request counts as starved. Traffic aimed at an
# owner's private banks keeps LO requests waiting up to 12 frames in the cases.
AGED_WAIT_FRAMES = 16


def check_timing(timing, commands, cycles=None):
    """Check every DRAM timing rule by looking back over the command trace."""
    errors = []
    open_row = [None] * BANKS
    last = defaultdict(lambda: None)
    acts = []
    rds = []
    wrs = []
    used = set()
    previous_act = None

    def since(key, cycle, limit, rule):
        earlier = last[key]
        if earlier is not None and cycle - earlier < limit:
            errors.append(f"cycle {cycle}: {rule} ({cycle - earlier} < {limit})")

    for command in sorted(commands, key=lambda c: c.cycle):
        t = command.cycle
        b = command.bank
        group = b // 4
        if t in used:
            errors.append(f"cycle {t}: two commands in one cycle")
        used.add(t)
        if previous_act is not None and t == previous_act + 1:
            errors.append(f"cycle {t}: command in the second cycle of an ACT")

        if command.kind == ACT:
            if open_row[b] is not None:
                errors.append(f"cycle {t}: ACT to open bank {b}")
            since(("pre", b), t, timing["trp"], f"tRP bank {b}")
            since(("act", b), t, timing["trc"], f"tRC bank {b}")
            since(("ref", b), t, timing["trfcpb"], f"tRFCpb bank {b}")
            if acts and t - acts[-1] < timing["trrd"]:
                errors.append(f"cycle {t}: tRRD ({t - acts[-1]})")
            if len(acts) >= 4 and t - acts[-4] < timing["tfaw"]:
                errors.append(f"cycle {t}: tFAW, fifth ACT in {t - acts[-4]} cycles")
            open_row[b] = command.row
            last[("act", b)] = t
            acts.append(t)
            previous_act = t
        elif command.kind in (RD, WR):
            if open_row[b] != command.row:
                errors.append(f"cycle {t}: {command.kind} to bank {b} row {command.row}, "
                              f"open row {open_row[b]}")
            since(("act", b), t, timing["trcd"], f"tRCD bank {b}")
            since(("ref", b), t, timing["trfcpb"], f"tRFCpb bank {b}")
            same = rds if command.kind == RD else wrs
            for earlier_cycle, earlier_group in same[-4:]:
                limit = timing["tccd_l"] if earlier_group == group else timing["tccd_s"]
                if t - earlier_cycle < limit:
                    errors.append(f"cycle {t}: tCCD {command.kind} after {command.kind} "
                                  f"({t - earlier_cycle} < {limit})")
            if command.kind == RD:
                if wrs and t - wrs[-1][0] < timing["twtr"]:
                    errors.append(f"cycle {t}: tWTR ({t - wrs[-1][0]})")
                rds.append((t, group))
                last[("rd", b)] = t
            else:
                if rds and t - rds[-1][0] < timing["trtw"]:
                    errors.append(f"cycle {t}: tRTW ({t - rds[-1][0]})")
                wrs.append((t, group))
                last[("wr", b)] = t
        elif command.kind == PRE:
            if open_row[b] is None:
                errors.append(f"cycle {t}: PRE to closed bank {b}")
            since(("act", b), t, timing["tras"], f"tRAS bank {b}")
            since(("rd", b), t, timing["trtp"], f"tRTP bank {b}")
            since(("wr", b), t, timing["twr"], f"tWR bank {b}")
            open_row[b] = None
            last[("pre", b)] = t
        elif command.kind == REF:
            if open_row[b] is not None:
                errors.append(f"cycle {t}: REFpb to open bank {b}")
            since(("pre", b), t, timing["trp"], f"tRP before REFpb bank {b}")
            since(("ref", b), t, timing["trfcpb"], f"tRFCpb bank {b}")
            last[("ref", b)] = t

    # refresh gap, from DRAM ready
    if cycles is not None and cycles > 2 * timing["trefi"]:
        for bank in range(BANKS):
            times = [0] + [c.cycle for c in commands if c.kind == REF and c.bank == bank] + [cycles]
            for earlier, later in zip(times, times[1:]):
                if later - earlier > 2 * timing["trefi"]:
                    errors.append(f"bank {bank}: no REFpb from cycle {earlier} to {later}")
                    break
    return errors


def check_order(requests):
    """Same-block order and the data each read returns."""
    errors = []
    blocks = defaultdict(list)
    for request in requests:
        if request.written is not None:
            blocks[request.block].append(request)
    for block, members in blocks.items():
        members.sort(key=lambda r: r.seq)
        for index, younger in enumerate(members):
            for older in members[:index]:
                if not (older.write or younger.write):
                    continue
                if younger.issued is not None and (older.issued is None or older.issued > younger.issued):
                    errors.append(f"request {younger.id} passed request {older.id} on block {block}")

        # each read returns the last write issued before it, which must be the last older write
        for read in (r for r in members if not r.write and r.issued is not None):
            expected = [w.id for w in members if w.write and w.seq < read.seq]
            seen = [w.id for w in sorted(members, key=lambda r: r.issued or 10**12)
                    if w.write and w.issued is not None and w.issued < read.issued]
            if (expected[-1:] or [None]) != (seen[-1:] or [None]):
                errors.append(f"read {read.id} returns data of write {seen[-1:]} instead of {expected[-1:]}")
    return errors


def frame_timeline(config, events, cycles):
    """Frames and their tables, rebuilt from the commit events."""
    frames = []
    active = (config.slot_cycles, config.table)
    following = active
    pending = None
    commits = sorted((e for e in events if "commit" in e), key=lambda e: e["cycle"])
    start = 0
    while start < cycles + 512:
        frames.append(Frame(start, *active))
        end = start + SLOTS * active[0]
        while commits and commits[0]["cycle"] < end:
            commit = commits.pop(0)["commit"]
            table = parse_table(commit["table"])
            slot_cycles = int(commit.get("slot_cycles", following[0]))
            if commit_check(config, table, slot_cycles) is None:
                pending = (slot_cycles, table)
        active = following
        if pending is not None:
            following = pending
            pending = None
        start = end
    return frames


def throttle_limits(config, events):
    """For each port, the THROTTLE limit from each cycle on, as (cycle, limit) steps."""
    steps = [[(0, config.ports[p].throttle)] for p in range(PORTS)]
    for event in sorted((e for e in events if "throttle" in e), key=lambda e: e["cycle"]):
        write = event["throttle"]
        steps[int(write["port"])].append((event["cycle"], int(write["limit"])))
    return steps


def limit_at(steps, t):
    return [limit for cycle, limit in steps if cycle <= t][-1]


def check_modes(result):
    """Dropped ports silent and throttled ports within limit once degraded."""
    errors = []
    config = result.config
    frames = frame_timeline(config, result.events, result.cycles)
    limits = throttle_limits(config, result.events)
    starts = {f.start for f in frames}
    periods = []
    entered = None
    for cycle, mode in result.modes:
        if mode == DEGRADED and entered is None:
            if cycle not in starts:
                errors.append(f"degraded mode took effect at cycle {cycle}, not a frame boundary")
            entered = cycle
        elif mode not in (DEGRADED, RETURNING) and entered is not None:
            if mode == NORMAL and cycle not in starts:
                errors.append(f"normal mode returned at cycle {cycle}, not a frame boundary")
            periods.append((entered, cycle))
            entered = None
    if entered is not None:
        periods.append((entered, result.cycles))

    by_id = {r.id: r for r in result.requests}
    for begin, end in periods:
        for port in range(PORTS):
            pclass = config.ports[port]
            if pclass.hi:
                continue

            # a THROTTLE write can drop the port or change its limit in the period
            def dropped(t):
                return pclass.action == DROP or (pclass.action == THROTTLE and limit_at(limits[port], t) == 0)

            for command in result.commands:
                if command.port == port and begin <= command.cycle < end and dropped(command.cycle):
                    errors.append(f"cycle {command.cycle}: dropped port {port} issued {command.kind}")
            if dropped(begin):
                for request in by_id.values():
                    if request.port == port and request.written is not None and request.written < begin \
                            and (request.issued is None or request.issued >= begin):
                        errors.append(f"request {request.id} of dropped port {port} still queued at {begin}")
            if pclass.action != THROTTLE:
                continue
            for frame in frames:
                if frame.start < begin or frame.start >= end:
                    continue
                bursts = [c.cycle for c in result.commands if c.port == port and c.kind in (RD, WR)
                          and frame.start <= c.cycle < min(frame.end, end)]
                for count, cycle in enumerate(bursts, 1):
                    limit = limit_at(limits[port], cycle)
                    if 0 < limit < count:
                        errors.append(f"frame at {frame.start}: throttled port {port} issued {count} "
                                      f"bursts, limit {limit}")
                        break
    return errors


def check_private_refresh(result):
    """A private bank's refresh stays out of its owner's slots, tRFCpb included."""
    errors = []
    config = result.config
    timing = config.timing
    frames = frame_timeline(config, result.events, result.cycles)
    intervals = [iv for f in frames for iv in f.reserved()]
    for command in result.commands:
        owner = config.private_owner(command.bank)
        if command.source != "refresh" or owner is None:
            continue
        t = command.cycle
        window = timing["trfcpb"] if command.kind == REF else timing["trp"] + timing["trfcpb"]
        for start, end, slot_owner in intervals:
            if slot_owner == owner and start <= t + window and end >= t:
                place = "in" if start <= t else "before"
                errors.append(f"cycle {t}: refresh {command.kind} of bank {command.bank} {place} "
                              f"port {owner}'s slot at {start}..{end}")
                break
    return errors


def check_aged_waits(result):
    """A request past the age cap is served within AGED_WAIT_FRAMES frames."""
    errors = []
    config = result.config
    frame = SLOTS * config.slot_cycles
    limit = config.age_cap + AGED_WAIT_FRAMES * frame
    degraded = degraded_frames(result)
    for request in result.requests:
        if request.written is None:
            continue
        pclass = config.ports[request.port]
        if pclass.hi and not config.hi_age_cap:
            continue
        end = result.cycles if request.issued is None else request.issued

        # dropped and throttled ports wait by design while degraded
        if not pclass.hi and pclass.action in (DROP, THROTTLE) \
                and any(begin < end and request.written < finish for begin, finish in degraded):
            continue
        if end - request.written > limit:
            state = "still queued" if request.issued is None else f"issued at {request.issued}"
            errors.append(f"request {request.id} of port {request.port} queued at {request.written} "
                          f"passed the age cap and is {state}")
    return errors


def degraded_frames(result):
    """Frame starts at which the controller was in degraded mode (or returning)."""
    spans = []
    entered = None
    for cycle, mode in result.modes:
        if mode == DEGRADED and entered is None:
            entered = cycle
        elif mode not in (DEGRADED, RETURNING) and entered is not None:
            spans.append((entered, cycle))
            entered = None
    if entered is not None:
        spans.append((entered, 10**12))
    return spans


def lost_slots(result):
    """Reserved slots lost by the definition, judged in each owner's own view."""
    config = result.config
    timing = config.timing
    frames = frame_timeline(config, result.events, result.cycles)
    intervals = [iv for f in frames for iv in f.reserved() if iv[1] < result.cycles]
    commands = sorted(result.commands, key=lambda c: c.cycle)
    served = defaultdict(list)
    for command in commands:
        if command.owner is not None:
            served[command.owner].append(command.cycle)
    horizon = max(timing["twtr"], timing["trtw"], timing["tfaw"], timing["trrd"], timing["tccd_l"]) + 2
    bank_window = timing["trc"] + timing["trp"]
    requests = [r for r in result.requests if r.written is not None]
    blocks = defaultdict(list)
    for request in requests:
        blocks[request.block].append(request)
    for members in blocks.values():
        members.sort(key=lambda r: r.seq)
    degraded = degraded_frames(result)
    throttle_spent = throttle_exhaustion(result, frames)

    def owner_served(owner, start, before):
        return any(start <= c < before for c in served[owner])

    def guarded(owner, kind, bank, row, t, bus, real):
        acts_after = bus.acts[1:] + [t] if kind == ACT else bus.acts
        for start, end, other in intervals:
            if other == owner or end < t or start > t + bank_window + timing["trfcpb"]:
                continue
            if owner_served(other, start, t):
                continue
            if config.private_owner(bank) == other:
                if start <= t + bank_window:
                    return True
                continue
            if end > t and start <= t + horizon:
                for guard_kind, group in GUARD_KINDS:
                    if bus_effect(timing, kind, bank, t, guard_kind, group or 0, acts_after) > end:
                        return True
            rows = [(r.row, r.write) for r in requests if r.port == other and r.bank == bank
                    and r.written <= t and (r.issued is None or r.issued >= t)]
            if end > t and rows and bank_harms(timing, real.banks[bank], kind, row, t,
                                               {k: end for k in (ACT, RD, WR, PRE, REF)}, rows):
                return True
        return False

    # a shared bank is excused from the PRE that precedes a REFpb until the REFpb's tRFCpb ends
    refresh_busy = defaultdict(list)
    for index, command in enumerate(commands):
        if command.kind != REF:
            continue
        begin = command.cycle
        for earlier in reversed(commands[:index]):
            if earlier.bank != command.bank:
                continue
            if earlier.kind == PRE:
                begin = earlier.cycle
            break
        refresh_busy[command.bank].append((begin, command.cycle + timing["trfcpb"]))

    def refreshing(bank, t):
        return any(begin <= t < end for begin, end in refresh_busy[bank])

    def root_of(request, t):
        pending = [r for r in blocks[request.block]
                   if r.seq < request.seq and (r.issued is None or r.issued >= t)]
        if not pending:
            return request
        if request.write or any(r.write for r in pending):
            return pending[0]
        return request

    def excused_by_throttle(root, t):
        if root.port is None or config.ports[root.port].hi or config.ports[root.port].action != THROTTLE:
            return False
        if not any(begin <= t < end for begin, end in degraded):
            return False
        return throttle_spent.get(root.port, {}).get(frame_start_of(frames, t), 10**12) <= t

    lost = []
    for owner in sorted({iv[2] for iv in intervals}):
        view = Dram(timing)
        real = Dram(timing)
        pointer = 0
        own = [r for r in requests if r.port == owner]
        for start, end, slot_owner in intervals:
            if slot_owner != owner:
                continue
            if owner_served(owner, start, end + 1):
                continue
            chance = None
            for t in range(start, end + 1):
                while pointer < len(commands) and commands[pointer].cycle < t:
                    command = commands[pointer]
                    real.apply(command.kind, command.bank, command.row, command.cycle, command.port)
                    mine = command.owner == owner or command.port == owner
                    private_refresh = command.source == "refresh" and config.private_owner(command.bank) == owner
                    if mine or private_refresh:
                        view.apply(command.kind, command.bank, command.row, command.cycle, command.port)
                    pointer += 1
                for request in own:
                    if request.written >= t or (request.issued is not None and request.issued < t):
                        continue
                    root = root_of(request, t)
                    if excused_by_throttle(root, t):
                        continue
                    holder = config.private_owner(request.bank)
                    if holder is not None and holder != owner:
                        continue
                    if holder is None and (contested(config, requests, owner, request, t) or refreshing(request.bank, t)):
                        continue
                    private = holder == owner
                    state = view.banks[request.bank] if private else real.banks[request.bank]
                    kind = next_kind(state, request.row, root.write)
                    if not bank_ready(timing, state, kind, request.row, t):
                        continue
                    if not view.bus.ready(timing, kind, request.bank, t):
                        continue
                    if guarded(owner, kind, request.bank, request.row, t, view.bus, real):
                        continue
                    chance = (t, request.id, kind)
                    break
                if chance:
                    break
            if chance:
                lost.append({"owner": owner, "start": start, "end": end, "cycle": chance[0],
                             "request": chance[1], "command": chance[2]})
            # catch up to the end of the slot
            while pointer < len(commands) and commands[pointer].cycle <= end:
                command = commands[pointer]
                real.apply(command.kind, command.bank, command.row, command.cycle, command.port)
                mine = command.owner == owner or command.port == owner
                private_refresh = command.source == "refresh" and config.private_owner(command.bank) == owner
                if mine or private_refresh:
                    view.apply(command.kind, command.bank, command.row, command.cycle, command.port)
                pointer += 1
    return lost


def contested(config, requests, owner, request, t):
    """Another HI port has a queued request to a different row of the same shared bank."""
    return any(r.port != owner and config.ports[r.port].hi and r.bank == request.bank
               and r.row != request.row and r.written <= t and (r.issued is None or r.issued >= t)
               for r in requests)


def frame_start_of(frames, t):
    for frame in frames:
        if frame.start <= t < frame.end:
            return frame.start
    return None


def throttle_exhaustion(result, frames):
    """For each throttled port and frame, the cycle after which its limit is spent."""
    config = result.config
    limits = throttle_limits(config, result.events)
    spent = defaultdict(dict)
    for port in range(PORTS):
        pclass = config.ports[port]
        if pclass.hi or pclass.action != THROTTLE:
            continue
        for frame in frames:
            limit = limit_at(limits[port], frame.start)
            bursts = [c.cycle for c in result.commands if c.port == port and c.kind in (RD, WR)
                      and frame.start <= c.cycle < frame.end]
            if len(bursts) >= limit:
                spent[port][frame.start] = bursts[limit - 1] + 1 if limit else frame.start
    return spent


def check_credits(result):
    """A port that has nothing queued gets a credit within a few cycles unless it is stopped."""
    errors = []
    cycles = result.cycles
    settle = STOP_ACK_DELAY + result.config.credit_delay + 1
    for port in range(PORTS):
        # cycles in which the port's stop or its acknowledge holds back credits
        windows = []
        for t, stop_port, level in sorted(result.stops):
            if stop_port != port:
                continue
            if level:
                windows.append([t, cycles])
            elif windows:
                windows[-1][1] = t + settle

        # queued entries of the port in each cycle
        own = sorted((r for r in result.requests if r.port == port), key=lambda r: (r.arrival, r.id))
        change = [0] * (cycles + 2)
        for request in own:
            if request.written is not None:
                change[request.written] += 1
                change[min(cycles if request.issued is None else request.issued, cycles)] -= 1
        queued = []
        count = 0
        for delta in change:
            count += delta
            queued.append(count)

        # a request at the head of the port's FIFO waits with nothing of its port queued
        previous = None
        for request in own:
            start = request.arrival if previous is None else max(request.arrival, previous + 1)
            end = cycles if request.written is None else request.written
            previous = end
            idle = 0
            for t in range(start, end):
                stopped = any(begin <= t < finish for begin, finish in windows)
                idle = 0 if queued[t] or stopped else idle + 1
                if idle > CREDIT_PATIENCE:
                    break
            if idle > CREDIT_PATIENCE:
                errors.append(f"port {port} starved of credits: request {request.id} waited from "
                              f"cycle {t - idle + 1} with nothing of its port queued")
                break
    return errors


def check(result):
    """Every check on one run; an empty list is a pass."""
    errors = []
    errors += check_timing(result.config.timing, result.commands, result.cycles)
    errors += check_order(result.requests)
    errors += check_modes(result)
    errors += check_credits(result)
    errors += check_private_refresh(result)
    errors += check_aged_waits(result)
    for slot in lost_slots(result):
        errors.append(f"slot of port {slot['owner']} at {slot['start']}..{slot['end']} lost "
                      f"(request {slot['request']} could issue {slot['command']} at {slot['cycle']})")
    return errors
