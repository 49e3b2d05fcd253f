#!/usr/bin/env python3
# Utilisation and SLVT share of every level

# Run it in OpenROAD's Python, which provides odb:
#   openroad -exit -no_init -python scripts/level_figures.py [--stage 3_place] [--plant]

import argparse
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import LEVELS, ROOT, finish, flow_results, say  # noqa: E402

CHECK = "level_figures"
UTILISATION_TARGET = {"dmc_port": 54.0, "dmc_sched": 58.0}
SLVT_LIMIT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def figures(block):
    """Areas in um2 and cell counts of one level."""
    scale = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    found = {"core": core.dx() * core.dy() / scale, "cells": 0.0, "taps": 0.0, "macros": 0.0, "count": 0, "slvt": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            found["macros"] += area
        elif name.startswith(("FILLER", "DECAP")):
            continue
        elif name.startswith("TAPCELL"):
            found["taps"] += area
        else:
            found["cells"] += area
            found["count"] += 1
            found["slvt"] += name.endswith("_SL")
    return found


def plant_slvt(block):
    """Swap every LVT cell that has an SLVT twin, in memory only."""
    database = block.getDataBase()
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.endswith("_ASAP7_75t_L") and not name.startswith(PHYSICAL):
            twin = database.findMaster(name[:-1] + "SL")
            if twin:
                inst.swapMaster(twin)
                swapped += 1
    say(CHECK, f"fault planted on purpose: {swapped} LVT cells swapped to SLVT in memory")


def main():
    parser = argparse.ArgumentParser(description="Utilisation of each partition and SLVT share of each level.")
    parser.add_argument("--stage", default="6_final", help="database stage; other than 6_final gives an estimate")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--plant", action="store_true", help="swap the first level's LVT cells to SLVT before counting")
    arguments = parser.parse_args()
    estimate = arguments.stage != "6_final"
    misses = []
    rows = []

    for level in arguments.levels:
        path = flow_results(level) / f"{arguments.stage}.odb"
        if not path.is_file():
            misses.append(f"{level}: cannot run, no database {path.relative_to(ROOT)}")
            continue
        say(CHECK, f"reading {path.relative_to(ROOT)}")
        database = odb.dbDatabase.create()
        odb.read_db(database, str(path))
        block = database.getChip().getBlock()
        if arguments.plant and level == arguments.levels[0]:
            plant_slvt(block)
        found = figures(block)
        if found["core"] <= 0 or found["count"] == 0:
            misses.append(f"{level}: cannot run, the database has no core or no cells")
            continue

        # utilisation: standard cells, taps and macros over the core
        utilisation = 100.0 * (found["cells"] + found["taps"] + found["macros"]) / found["core"]
        target = UTILISATION_TARGET.get(level)
        slvt = 100.0 * found["slvt"] / found["count"]
        rows.append((level, found, utilisation, target, slvt))
        if slvt > SLVT_LIMIT:
            misses.append(f"{level}: SLVT is {slvt:.1f}% of {found['count']} cells, the limit is {SLVT_LIMIT:g}%")

    # table of figures
    label = f" (estimate from {arguments.stage})" if estimate else ""
    print(f"\n{'level':<10} {'core um2':>10} {'cells um2':>10} {'taps um2':>9} {'macros um2':>10} "
          f"{'util %':>7} {'target %':>8} {'cells':>7} {'SLVT %':>7}")
    for level, found, utilisation, target, slvt in rows:
        target_text = f"{target:g}" if target else "none"
        print(f"{level:<10} {found['core']:>10.0f} {found['cells']:>10.0f} {found['taps']:>9.0f} {found['macros']:>10.0f} "
              f"{utilisation:>7.1f} {target_text:>8} {found['count']:>7} {slvt:>7.1f}")
    for level, found, utilisation, target, slvt in rows:
        if target:
            say(CHECK, f"{level}: utilisation {utilisation:.1f}%, {utilisation - target:+.1f} points from the "
                       f"{target:g}% that sized its outline{label}")
    print()
    finish(CHECK, misses, f"SLVT within {SLVT_LIMIT:g}% at {len(rows)} levels{label}")


if __name__ == "__main__":
    main()
