# Case files and traffic

import json
import random
from pathlib import Path

from .config import BANKS, from_dict
from .scheduler import Request

BLOCK_BYTES = 64
BURST_BLOCKS = 8


def address_fields(address):
    """Column, bank and row of a byte address (the port's address map)."""
    return (address >> 6) & 63, (address >> 12) & 15, (address >> 16) & 0xFFFF


def stream(spec, next_id):
    """Requests of one sequential stream of 512-byte bursts."""
    requests = []
    port = int(spec["port"])
    address = int(spec.get("address", 0))
    if "bank" in spec:
        address = (int(spec.get("row", 0)) << 16) | (int(spec["bank"]) << 12) | (int(spec.get("col", 0)) << 6)
    pattern = spec.get("pattern", "W" if spec.get("write") else "R")
    blocks = int(spec.get("blocks", BURST_BLOCKS))
    arrival = int(spec.get("arrival", 0))
    interval = int(spec.get("interval", 0))
    write_offset = int(spec.get("write_offset", 0))
    write_address = address + write_offset
    group = spec.get("bank_group")
    for burst in range(int(spec["bursts"])):
        write = pattern[burst % len(pattern)] == "W"

        # a stream kept in one bank group: next bank after each row, next row after four banks
        if group is not None:
            bank = 4 * int(group) + (burst // 8) % 4
            row = int(spec.get("row", 0)) + burst // 32
            for block in range(blocks):
                requests.append(Request(next_id + len(requests), port, write, bank, row,
                                        8 * (burst % 8) + block, arrival + burst * interval))
            continue

        base = write_address if write else address
        for block in range(blocks):
            col, bank, row = address_fields(base + block * BLOCK_BYTES)
            requests.append(Request(next_id + len(requests), port, write, bank, row, col,
                                    arrival + burst * interval))
        if write:
            write_address += blocks * BLOCK_BYTES
        else:
            address += blocks * BLOCK_BYTES
    return requests


def random_traffic(spec, next_id):
    """Seeded random requests over a few banks and rows."""
    rng = random.Random(int(spec["seed"]))
    requests = []
    ports = spec.get("ports", [0, 1, 2, 3])
    banks = spec.get("banks", list(range(BANKS)))
    rows = int(spec.get("rows", 4))
    cols = int(spec.get("cols", 8))
    write_share = float(spec.get("write_share", 0.3))
    until = int(spec["until"])
    for _ in range(int(spec["count"])):
        requests.append(Request(next_id + len(requests), rng.choice(ports), rng.random() < write_share,
                                rng.choice(banks), rng.randrange(rows), rng.randrange(cols),
                                rng.randrange(until)))
    return requests


def build_requests(case):
    requests = []
    for item in case.get("requests", []):
        if isinstance(item, dict):
            port, write, bank, row, col, arrival = (item["port"], item.get("write", False), item["bank"],
                                                    item.get("row", 0), item.get("col", 0),
                                                    item.get("arrival", 0))
        else:
            port, write, bank, row, col, arrival = item
        requests.append(Request(len(requests), int(port), bool(write), int(bank), int(row), int(col),
                                int(arrival)))
    for spec in case.get("streams", []):
        requests += stream(spec, len(requests))
    for spec in case.get("random", []):
        requests += random_traffic(spec, len(requests))
    return requests


def load(path):
    case = json.loads(Path(path).read_text())
    config = from_dict(case.get("config", {}))
    return case, config, build_requests(case), case.get("events", [])
