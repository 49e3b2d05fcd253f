"""Scan enable budget check"""

import argparse
import re
import sys

from checklib import LEVELS, ROOT, CannotRun, cannot_run, finish, say

CHECK = "scan_budget"
PINS = "{scan_en scan_mode}"
PARTITIONS = ("dmc_port", "dmc_sched")


def read(path):
    try:
        return path.read_text()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


def one(pattern, text, what, path):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise CannotRun(f"{path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}: "
                        f"{len(found)} lines for {what}, expected one")
    return found[0]


def core_period(path):
    return int(one(r"^create_clock -name core_clk -period (\d+) \[get_ports core_clk\]$", read(path),
                   "the core clock", path))


def held(path, value):
    """Misses for a mode SDC that does not hold both pins by case analysis."""
    text = read(path)
    return [f"{path.relative_to(ROOT)} does not hold {pin} at {value} by case analysis"
            for pin in ("scan_en", "scan_mode")
            if not re.search(rf"^set_case_analysis {value} \[get_ports {pin}\]$", text, re.M)]


def flow_budget(path):
    return int(one(r"^set_input_delay \{\*\}\$core -max (-?\d+) \[get_ports \{scan_en scan_mode\}\]$",
                   read(path), f"the -max input delay of {PINS}", path))


def inside_of_partition(level):
    path = ROOT / "constraints" / f"{level}.shift.sdc"
    text = read(path)
    period = int(one(r"^set period (\d+)$", text, "set period", path))
    if period != core_period(path):
        raise CannotRun(f"{path.relative_to(ROOT)}: set period {period} is not the core clock's period")
    inside = int(one(r"^set inside (\d+)$", text, "set inside", path))
    one(r"^(set_input_delay \{\*\}\$core -max \$outside \[get_ports \{scan_en scan_mode scan_in\*\}\])$",
        text, "the scan inputs' budget from $outside", path)
    return inside


def inside_of_top():
    path = ROOT / "constraints" / "dmc_top.shift.sdc"
    delay = int(one(r"^set_input_delay \{\*\}\$core -max (\d+) \[get_ports \{scan_en scan_mode\}\]$",
                    read(path), f"the -max input delay of {PINS}", path))
    return core_period(path) - delay


# the flow's -max input delay on scan_en and scan_mode must be the core period
# less what the shift mode leaves inside the level
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow-sdc", default=str(ROOT / "flow" / "flow.sdc"))
    parser.add_argument("--top-flow-sdc", default=str(ROOT / "flow" / "dmc_top" / "flow.sdc"))
    args = parser.parse_args()
    from pathlib import Path
    misses = []
    try:
        for level in LEVELS:
            misses += held(ROOT / "constraints" / f"{level}.func.sdc", 0)
            misses += held(ROOT / "constraints" / f"{level}.shift.sdc", 1)
        checks = [(level, Path(args.flow_sdc), inside_of_partition(level)) for level in PARTITIONS]
        checks.append(("dmc_top", Path(args.top_flow_sdc), inside_of_top()))
        for level, sdc, inside in checks:
            period = core_period(ROOT / "constraints" / f"{level}.func.sdc")
            want = period - inside
            got = flow_budget(sdc)
            line = f"{level}: flow -max {got} ps, shift mode leaves {inside} ps inside, so {want} ps"
            if got != want:
                misses.append(line)
            else:
                say(CHECK, line)
    except CannotRun as error:
        cannot_run(CHECK, str(error))
    finish(CHECK, misses, "the flow's scan_en and scan_mode budgets are the shift mode's at every level")


if __name__ == "__main__":
    main()
