# Run figures

from statistics import mean

from .checker import check, lost_slots
from .dram import RD, WR

# AXI accept to queue write, and selection to the DFI pins
QUEUE_WRITE_CYCLES = 3
PIN_CYCLES = 2


def data_beat_share(result, start, end):
    """Share of cycles in [start, end) with a read or write data beat on the DFI."""
    timing = result.config.timing
    beats = set()
    for command in result.commands:
        if command.kind == RD:
            latency = timing["rddata_en"]
        elif command.kind == WR:
            latency = timing["wrlat"]
        else:
            continue
        beats.add(command.cycle + latency)
        beats.add(command.cycle + latency + 1)
    return sum(1 for beat in beats if start <= beat < end) / (end - start)


def command_latency(request):
    """AXI accept to the request's first command on the DFI pins."""
    return request.first_command + PIN_CYCLES - (request.written - QUEUE_WRITE_CYCLES)


def summary(result, window=None):
    start, end = window or (0, result.cycles)
    ports = {}
    for port in range(4):
        done = [r for r in result.requests if r.port == port and r.issued is not None]
        if not done:
            continue
        reads = [r for r in done if not r.write]
        ports[port] = {
            "bursts": len(done),
            "reads": len(reads),
            "read_command_latency_max": max((command_latency(r) for r in reads), default=None),
            "queue_latency_mean": round(mean(r.issued - r.written for r in done), 1),
            "queue_latency_max": max(r.issued - r.written for r in done),
        }
    return {
        "cycles": result.cycles,
        "commands": len(result.commands),
        "data_beat_share": round(data_beat_share(result, start, end), 4),
        "lost_slots": lost_slots(result),
        "ports": ports,
        "pending": result.pending,
        "modes": result.modes,
        "commits": result.commits,
        "errors": check(result),
    }


def print_summary(result, window=None, trace=False):
    figures = summary(result, window)
    if trace:
        for command in result.commands:
            who = "" if command.port is None else f" P{command.port}"
            owner = "" if command.owner is None or command.owner == command.port else f" as P{command.owner}"
            print(f"{command.cycle:7d} {command.kind:3s} bank {command.bank:2d}"
                  f"{'' if command.row is None else f' row {command.row}'}"
                  f"{'' if command.col is None else f' col {command.col}'}{who}{owner} {command.source}")
    print(f"cycles {figures['cycles']}, commands {figures['commands']}, "
          f"data beats {100 * figures['data_beat_share']:.1f}%")
    for port, data in figures["ports"].items():
        print(f"P{port}: {data}")
    for cycle, mode in figures["modes"]:
        print(f"mode {mode} from cycle {cycle}")
    for cycle, accepted, reason in figures["commits"]:
        print(f"commit at {cycle}: {'accepted' if accepted else 'refused: ' + reason}")
    print(f"lost slots {len(figures['lost_slots'])}, pending requests {len(figures['pending'])}")
    for error in figures["errors"]:
        print(f"ERROR {error}")
    return figures
