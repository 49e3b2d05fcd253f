#!/usr/bin/env python3
# scripts/handoff/compare.py on planted differences
#
# From one hand-off, a scratch copy (links to its files) first gets only new
# dates (the port's GDS date records, one SPEF date line), which the
# comparison must pass, and then four planted faults, each of which it must
# report as a miss: one coordinate of the port's GDS, one pin shape of the
# scheduler's LEF, two rows of the top's pin order swapped, and one line of
# the port's netlist.

import argparse
import os
import re
import shutil
import struct
import subprocess
import sys
from pathlib import Path

from common import CannotRun, cannot_run, finish, say

CHECK = "handoff_compare_faults"
HERE = Path(__file__).resolve().parent


def gds_records(data, kinds):
    """Offsets of the records of the given types."""
    offset = 0
    while offset < len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            raise CannotRun(f"a GDS record of {length} bytes at byte {offset}")
        if kind in kinds:
            yield offset
        offset += length


def replace(path, data):
    path.unlink()
    path.write_bytes(data) if isinstance(data, (bytes, bytearray)) else path.write_text(data)


def compare(source, copy, log):
    result = subprocess.run([sys.executable, str(HERE / "compare.py"), "--old", str(source), "--new", str(copy),
                             "--same", "dmc_port"], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="a hand-off folder with manifest.json")
    parser.add_argument("--out", required=True, help="scratch folder, emptied")
    args = parser.parse_args()
    source, out = Path(args.handoff).resolve(), Path(args.out)
    misses = []
    try:
        if not (source / "manifest.json").is_file():
            raise CannotRun(f"{source}/manifest.json is missing")
        shutil.rmtree(out, ignore_errors=True)
        copy = out / "handoff"
        for path in source.rglob("*"):
            if path.is_file() and "work" not in path.relative_to(source).parts:
                target = copy / path.relative_to(source)
                target.parent.mkdir(parents=True, exist_ok=True)
                os.symlink(path, target)
        (copy / "manifest.json").unlink()
        shutil.copy(source / "manifest.json", copy / "manifest.json")

        # dates only
        gds = bytearray((source / "gds/dmc_port.gds").read_bytes())
        for offset in gds_records(gds, {0x01, 0x05}):
            gds[offset + 4] ^= 1
        replace(copy / "gds/dmc_port.gds", gds)
        spef = (source / "spef/dmc_port_SS.spef").read_text()
        if not re.search(r'^\*DATE "', spef, re.M):
            raise CannotRun("the port's SPEF has no *DATE line")
        replace(copy / "spef/dmc_port_SS.spef", re.sub(r'^\*DATE "', '*DATE "0', spef, count=1, flags=re.M))
        status, text = compare(source, copy, out / "dates.log")
        say(CHECK, f"new dates only: exit status {status}, {text.strip().splitlines()[-1]}")
        if status != 0:
            misses.append(f"the comparison failed on new dates alone (log {out / 'dates.log'})")

        # four faults
        first_xy = next(gds_records(gds, {0x10}))
        gds[first_xy + 7] ^= 1
        replace(copy / "gds/dmc_port.gds", gds)
        lef = (source / "lef/dmc_sched.lef").read_text()
        moved, count = re.subn(r"(PIN (\S+)\n(?:(?!END \2).*\n)*?\s*RECT\s+)([0-9.]+)",
                               lambda m: f"{m.group(1)}{float(m.group(3)) + 0.002:.3f}", lef, count=1)
        if not count:
            raise CannotRun("no pin rectangle in the scheduler's LEF")
        replace(copy / "lef/dmc_sched.lef", moved)
        rows = (source / "pins/dmc_top.pins.tsv").read_text().split("\n")
        rows[3], rows[4] = rows[4], rows[3]
        replace(copy / "pins/dmc_top.pins.tsv", "\n".join(rows))
        netlist = (source / "netlist/dmc_port.v").read_text()
        replace(copy / "netlist/dmc_port.v", netlist.replace("module dmc_port", "module dmc_port ", 1))
        status, text = compare(source, copy, out / "faults.log")
        say(CHECK, f"four planted faults: exit status {status}, {text.strip().splitlines()[-1]}")
        expected = ("gds/dmc_port.gds", "lef/dmc_sched.lef", "pins/dmc_top.pins.tsv", "netlist/dmc_port.v")
        for file in expected:
            if not re.search(rf"^handoff_compare: MISS {re.escape(file)}:", text, re.M):
                misses.append(f"the planted fault in {file} was not reported (log {out / 'faults.log'})")
        if status != 1:
            misses.append(f"the comparison ended with exit status {status} on the planted faults, not 1")
    except CannotRun as error:
        cannot_run(CHECK, str(error))
    finish(CHECK, misses, "new dates pass, and each of the four planted faults is a miss")


if __name__ == "__main__":
    main()
