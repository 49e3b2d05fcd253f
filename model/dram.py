# DRAM bank and bus timing state

from .config import BANKS, GROUPS

ACT = "ACT"
RD = "RD"
WR = "WR"
PRE = "PRE"
REF = "REF"

NEVER = -(10**9)

# guard kinds: ACT, RD and WR to each bank group, and any one-cycle command
GUARD_KINDS = [(ACT, None)] + [(RD, g) for g in range(GROUPS)] + [(WR, g) for g in range(GROUPS)] + [(PRE, None)]


def group_of(bank):
    return bank // 4


class Bank:
    __slots__ = ("open_row", "act", "pre", "rd", "wr", "ref", "last_command", "opener")

    def __init__(self):
        self.open_row = None
        self.act = NEVER
        self.pre = NEVER
        self.rd = NEVER
        self.wr = NEVER
        self.ref = NEVER
        self.last_command = NEVER
        self.opener = None

    def copy(self):
        other = Bank()
        for name in Bank.__slots__:
            setattr(other, name, getattr(self, name))
        return other


class Bus:
    """Timing shared by all banks: ACT spacing, column spacing, turnaround."""

    __slots__ = ("acts", "last_col_group", "last_col", "last_rd", "last_wr", "last_act")

    def __init__(self):
        self.acts = [NEVER] * 4
        self.last_col_group = [NEVER] * GROUPS
        self.last_col = NEVER
        self.last_rd = NEVER
        self.last_wr = NEVER
        self.last_act = NEVER

    def copy(self):
        other = Bus()
        other.acts = list(self.acts)
        other.last_col_group = list(self.last_col_group)
        other.last_col = self.last_col
        other.last_rd = self.last_rd
        other.last_wr = self.last_wr
        other.last_act = self.last_act
        return other

    def apply(self, kind, bank, t):
        if kind == ACT:
            self.acts = self.acts[1:] + [t]
            self.last_act = t
        elif kind in (RD, WR):
            self.last_col_group[group_of(bank)] = t
            self.last_col = t
            if kind == RD:
                self.last_rd = t
            else:
                self.last_wr = t

    def earliest(self, timing, kind, group, start):
        """Earliest cycle from start at which a command of kind (to group) meets bus timing."""
        cycle = start
        if cycle == self.last_act + 1:
            cycle += 1
        if kind == ACT:
            cycle = max(cycle, self.last_act + timing["trrd"], self.acts[0] + timing["tfaw"])
        elif kind == RD:
            cycle = max(cycle, self.last_col_group[group] + timing["tccd_l"],
                        self.last_col + timing["tccd_s"], self.last_wr + timing["twtr"])
        elif kind == WR:
            cycle = max(cycle, self.last_col_group[group] + timing["tccd_l"],
                        self.last_col + timing["tccd_s"], self.last_rd + timing["trtw"])
        if cycle == self.last_act + 1:
            cycle += 1
        return cycle

    def ready(self, timing, kind, bank, t):
        return self.earliest(timing, kind, group_of(bank), t) == t


def next_kind(bank_state, row, write):
    if bank_state.open_row == row:
        return WR if write else RD
    if bank_state.open_row is None:
        return ACT
    return PRE


def bank_ready(timing, bank_state, kind, row, t):
    b = bank_state
    if kind == ACT:
        return (b.open_row is None and t >= b.pre + timing["trp"] and t >= b.act + timing["trc"]
                and t >= b.ref + timing["trfcpb"])
    if kind in (RD, WR):
        return b.open_row == row and t >= b.act + timing["trcd"]
    if kind == PRE:
        return (b.open_row is not None and t >= b.act + timing["tras"] and t >= b.rd + timing["trtp"]
                and t >= b.wr + timing["twr"])
    if kind == REF:
        return b.open_row is None and t >= b.pre + timing["trp"] and t >= b.ref + timing["trfcpb"]
    raise ValueError(kind)


def apply_bank(bank_state, kind, row, t, port=None):
    b = bank_state
    b.last_command = t
    if kind == ACT:
        b.open_row = row
        b.act = t
        b.opener = port
    elif kind == RD:
        b.rd = t
        if port is not None:
            b.opener = port
    elif kind == WR:
        b.wr = t
        if port is not None:
            b.opener = port
    elif kind == PRE:
        b.open_row = None
        b.pre = t
        b.opener = None
    elif kind == REF:
        b.ref = t


class Dram:
    """Bank states and bus timing as the issued commands leave them."""

    def __init__(self, timing):
        self.timing = timing
        self.banks = [Bank() for _ in range(BANKS)]
        self.bus = Bus()

    def ready(self, kind, bank, row, t):
        return (bank_ready(self.timing, self.banks[bank], kind, row, t)
                and self.bus.ready(self.timing, kind, bank, t))

    def apply(self, kind, bank, row, t, port=None):
        apply_bank(self.banks[bank], kind, row, t, port)
        self.bus.apply(kind, bank, t)

    def bus_blocked(self, t):
        return t == self.bus.last_act + 1


def bus_effect(timing, kind, bank, t, guard_kind, guard_group, acts_after):
    """Earliest cycle for a guard kind that a command at t imposes by itself."""
    cycle = t + 2 if kind == ACT else t + 1
    if kind == ACT and guard_kind == ACT:
        cycle = max(cycle, t + timing["trrd"], acts_after[0] + timing["tfaw"])
    elif kind in (RD, WR) and guard_kind in (RD, WR):
        same = guard_group == group_of(bank)
        spacing = timing["tccd_l"] if same else timing["tccd_s"]
        if kind != guard_kind:
            spacing = max(spacing, timing["twtr"] if kind == WR else timing["trtw"])
        cycle = max(cycle, t + spacing)
    return cycle


def bank_earliest(timing, bank_state, kind, start):
    """Earliest cycle from start at which the bank's own timing allows a command of kind."""
    b = bank_state
    if kind == ACT:
        return max(start, b.pre + timing["trp"], b.act + timing["trc"], b.ref + timing["trfcpb"])
    if kind in (RD, WR):
        return max(start, b.act + timing["trcd"], b.ref + timing["trfcpb"])
    if kind == PRE:
        return max(start, b.act + timing["tras"], b.rd + timing["trtp"], b.wr + timing["twr"])
    return max(start, b.pre + timing["trp"], b.ref + timing["trfcpb"])


def bank_harms(timing, bank_state, kind, row, t, deadline, rows):
    """True when a command at t pushes an owner's next command on this bank past its deadline."""
    after_state = bank_state.copy()
    apply_bank(after_state, kind, row, t)
    for wanted, write in rows:
        # opening the row the owner needs only helps it
        if kind == ACT and row == wanted:
            continue
        before_kind = next_kind(bank_state, wanted, write)
        if bank_earliest(timing, bank_state, before_kind, t + 1) > deadline[before_kind]:
            continue
        after_kind = next_kind(after_state, wanted, write)
        if bank_earliest(timing, after_state, after_kind, t + 1) > deadline[after_kind]:
            return True
    return False


def slot_deadlines(timing, intervals):
    """Last cycle in each reserved slot at which its owner can issue each kind of command
    without pushing the next owner's slot, for (start, end, owner) intervals in order."""
    spacing = {
        ACT: max(timing["trrd"], 2),
        RD: max(timing["trtw"], timing["tccd_l"]),
        WR: max(timing["twtr"], timing["tccd_l"]),
        PRE: 1,
    }
    deadlines = {}
    for start, end, owner in intervals:
        limit = {kind: end for kind in spacing}
        for later_start, later_end, later_owner in intervals:
            if later_owner == owner or later_start <= end:
                continue
            for kind, gap in spacing.items():
                limit[kind] = min(limit[kind], later_end - gap)
        limit[REF] = limit[PRE]
        deadlines[(start, owner)] = limit
    return deadlines
