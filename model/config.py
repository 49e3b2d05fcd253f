# Scheduler model configuration

import math
from dataclasses import dataclass, field

SLOTS = 16
BANKS = 16
GROUPS = 4
PORTS = 4

# reset values of TIMING0..3 and DFI_TIMING, in core_clk cycles
TIMING_RESET = {
    "trcd": 15,
    "trp": 15,
    "tras": 34,
    "trc": 48,
    "twr": 28,
    "trtp": 6,
    "trrd": 4,
    "tfaw": 16,
    "tccd_s": 2,
    "tccd_l": 4,
    "twtr": 19,
    "trtw": 12,
    "trfcpb": 112,
    "trefi": 3120,
    "wrlat": 9,
    "rddata_en": 15,
}

FREE = "free"
REFRESH = "refresh"
RESERVED = "reserved"

# queue entries: each port owns QUEUE_DEPTH / 4 entries, or all share one pool
PARTITIONED = "partitioned"
SHARED = "shared"

KEEP = "keep"
THROTTLE = "throttle"
DROP = "drop"


@dataclass(frozen=True)
class Slot:
    kind: str
    port: int | None = None


def parse_table(entries):
    """Turn ["F", "R", "P0", ...] into 16 Slot values."""
    if len(entries) != SLOTS:
        raise ValueError(f"slot table needs {SLOTS} entries, got {len(entries)}")
    table = []
    for text in entries:
        text = text.strip().upper()
        if text == "F":
            table.append(Slot(FREE))
        elif text == "R":
            table.append(Slot(REFRESH))
        elif text.startswith("P") and text[1:].isdigit() and int(text[1:]) < PORTS:
            table.append(Slot(RESERVED, int(text[1:])))
        else:
            raise ValueError(f"bad slot table entry {text!r}")
    return tuple(table)


def table_text(table):
    names = {FREE: "F", REFRESH: "R"}
    return " ".join(names.get(s.kind) or f"P{s.port}" for s in table)


@dataclass
class PortClass:
    hi: bool = False
    action: str = KEEP
    reserved_entries: int = 0
    throttle: int = 0


@dataclass
class Config:
    timing: dict = field(default_factory=lambda: dict(TIMING_RESET))
    slot_cycles: int = 16
    table: tuple = field(default_factory=lambda: parse_table(["F"] * SLOTS))
    ports: list = field(default_factory=lambda: [PortClass() for _ in range(PORTS)])
    overrun_limit: int = 512
    bank_owner: list = field(default_factory=lambda: [0] * BANKS)
    bank_reserved: list = field(default_factory=lambda: [False] * BANKS)
    write_high: int = 12
    write_low: int = 4
    idle_close: int = 64
    age_cap: int = 64
    queue_depth: int = 24
    credit_max: int = 8
    credit_delay: int = 2
    credit_pool: str = PARTITIONED
    hi_age_cap: bool = True

    def private_owner(self, bank):
        return self.bank_owner[bank] if self.bank_reserved[bank] else None

    def private_banks(self, port):
        return [b for b in range(BANKS) if self.private_owner(b) == port]


def from_dict(data):
    """Build a Config from the "config" object of a case file."""
    config = Config()
    timing = dict(TIMING_RESET)
    timing.update(data.get("timing", {}))
    config.timing = timing
    if "table" in data:
        config.table = parse_table(data["table"])
    for name in ("slot_cycles", "overrun_limit", "write_high", "write_low",
                 "idle_close", "age_cap", "queue_depth", "credit_max", "credit_delay"):
        if name in data:
            setattr(config, name, int(data[name]))
    config.credit_pool = data.get("credit_pool", PARTITIONED)
    if config.credit_pool not in (PARTITIONED, SHARED):
        raise ValueError(f"bad credit pool {config.credit_pool!r}")
    config.hi_age_cap = bool(data.get("hi_age_cap", True))
    for index, port in enumerate(data.get("ports", [])):
        config.ports[index] = PortClass(
            hi=bool(port.get("hi", False)),
            action=port.get("action", KEEP),
            reserved_entries=int(port.get("reserved_entries", 0)),
            throttle=int(port.get("throttle", 0)),
        )
    for bank, owner in data.get("private_banks", {}).items():
        config.bank_owner[int(bank)] = int(owner)
        config.bank_reserved[int(bank)] = True
    return config


def refresh_slots_needed(slot_cycles, timing):
    return math.ceil(SLOTS * BANKS * slot_cycles / timing["trefi"])


def window_slots(slot_cycles, timing):
    return math.ceil((timing["trp"] + timing["trfcpb"]) / slot_cycles)


def owner_windows(table, owner, slot_cycles, timing):
    """Refresh slots whose next K slots are all free of the owner."""
    span = window_slots(slot_cycles, timing)
    windows = []
    for index, slot in enumerate(table):
        if slot.kind != REFRESH:
            continue
        following = [table[(index + step) % SLOTS] for step in range(1, span + 1)]
        if all(not (s.kind == RESERVED and s.port == owner) for s in following):
            windows.append(index)
    return windows


def commit_check(config, table, slot_cycles):
    """Return None for an accepted commit, or the reason it is refused."""
    timing = config.timing
    if slot_cycles < 8:
        return "SLOT_CYCLES below 8"
    if timing["trp"] + timing["trfcpb"] >= SLOTS * slot_cycles:
        return "tRP + tRFCpb not shorter than a frame"
    for slot in table:
        if slot.kind == RESERVED and not config.ports[slot.port].hi:
            return f"slot reserved for LO port {slot.port}"

    needed = refresh_slots_needed(slot_cycles, timing)
    refresh = sum(1 for s in table if s.kind == REFRESH)
    if refresh < needed:
        return f"{refresh} refresh slots, {needed} needed"

    owners = sorted({s.port for s in table if s.kind == RESERVED})
    for owner in owners:
        if not config.private_banks(owner):
            continue
        windows = owner_windows(table, owner, slot_cycles, timing)
        if len(windows) < needed:
            return f"port {owner} has {len(windows)} refresh windows, {needed} needed"

    # neighbouring slots of different owners need a write-to-read and a
    # read-to-write turnaround within their two slots (DR-32)
    if 2 * slot_cycles < timing["twtr"] + timing["trtw"]:
        for index, slot in enumerate(table):
            after = table[(index + 1) % SLOTS]
            if slot.kind == RESERVED and after.kind == RESERVED and slot.port != after.port:
                return f"slots {index} and {(index + 1) % SLOTS} of ports {slot.port} and {after.port} shorter than tWTR + tRTW together"
    return None
