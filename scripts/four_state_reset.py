#!/usr/bin/env python3
# Four-state reset check of dmc_top

import argparse
import re
import shutil
import sys
from pathlib import Path

from checklib import (LEVELS, MACRO_MODEL, MODELS, ROOT, CannotRun, cannot_run, cell_models, design_files, finish,
                      level_netlist, missing_cells, physical_stubs, run, say)

CHECK = "four_state_reset"
BENCH = ROOT / "scripts" / "four_state_tb.sv"


def plant_unreset_output(files, output, folder):
    """Copy the top's RTL and drive OUTPUT through a register that is never reset."""
    top = next((path for path in files if re.search(r"^\s*module\s+dmc_top\b", open(path).read(), re.M)), None)
    if top is None:
        raise CannotRun("no file of the design defines dmc_top")
    text = open(top).read()
    if not re.search(rf"\boutput\s+logic\s+(\[[^\]]*\]\s*)?{output}\b", text):
        raise CannotRun(f"dmc_top has no output {output} to plant a fault on")

    # rename the output's net, not the instance pins, then give the port back its name
    text = re.sub(rf"(?<!\.)\b{output}\b", f"{output}_design", text)
    text = re.sub(rf"(\boutput\s+logic\s+(\[[^\]]*\]\s*)?){output}_design\b", rf"\g<1>{output}", text)
    planted = (f"\n  logic {output}_design;\n  logic {output}_planted;\n"
               f"  always_ff @(posedge core_clk) {output}_planted <= {output}_planted;\n"
               f"  assign {output} = {output}_design | {output}_planted;\n")
    header_end = re.search(r"\n\);\n", text)
    text = text[:header_end.end()] + planted + text[header_end.end():]

    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "dmc_top.sv"
    copy.write_text(text)
    say(CHECK, f"fault planted on purpose: {output} comes from a register without reset ({copy.relative_to(ROOT)})")
    return [str(copy) if path == top else path for path in files]


def sources(arguments, out):
    """The files to compile: RTL, or netlists with the RTL of any level they leave out."""
    files = design_files()
    if arguments.plant:
        files = plant_unreset_output(files, arguments.plant, out / "planted")
    models = [str(MACRO_MODEL), str(MODELS / "asap7_icg.v")]
    if arguments.stage:
        netlists = [str(level_netlist(level, arguments.stage, out, CHECK)) for level in LEVELS]
    elif arguments.netlist:
        netlists = [str(ROOT / path) for path in arguments.netlist]
    else:
        return files + models

    for path in netlists:
        if not Path(path).is_file():
            raise CannotRun(f"no netlist {path}")
    models.append(str(cell_models(CHECK)))
    defined = {name for path in netlists for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)}
    rtl = [path for path in files if Path(path).stem not in defined]
    stubs = out / "physical_stubs.v"
    unknown = physical_stubs(missing_cells(netlists, models + rtl), stubs)
    if unknown:
        raise CannotRun(f"no model for {len(unknown)} cells: {', '.join(unknown[:8])}")
    say(CHECK, f"netlists define {', '.join(sorted(name for name in defined if name.startswith('dmc_')))}")
    return netlists + rtl + models + [str(stubs)]


def main():
    parser = argparse.ArgumentParser(description="No control output of dmc_top is unknown after reset (Icarus).")
    parser.add_argument("--netlist", nargs="+", help="gate-level netlists, in place of the RTL of the levels they hold")
    parser.add_argument("--stage", help="the netlists of every level from the flow: 6_final or a database stage")
    parser.add_argument("--plant", metavar="OUTPUT", help="drive this output from a register without reset")
    parser.add_argument("--out", default="build/checks/four_state", help="work folder")
    arguments = parser.parse_args()
    out = ROOT / arguments.out
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # compile and run
    try:
        files = sources(arguments, out)
        say(CHECK, f"{len(files)} source files")
        # Icarus drops the concurrent assertions, which it cannot run, and keeps the immediate ones.
        run(["iverilog", "-g2012", "-gsupported-assertions", "-o", str(out / "four_state.vvp"), "-s", "four_state_tb",
             str(BENCH)] + files, out / "iverilog.log", CHECK)
        log = run(["vvp", "-n", str(out / "four_state.vvp")], out / "vvp.log", CHECK)
    except CannotRun as reason:
        cannot_run(CHECK, str(reason))

    # read the verdict of the bench
    for line in log.splitlines():
        if line.startswith("four_state:"):
            print(line)
    summary = re.search(r"^FOUR_STATE samples (\d+) outputs (\d+) unknown (\d+)", log, re.M)
    if not summary or int(summary.group(1)) == 0:
        cannot_run(CHECK, f"the bench gave no summary line, see {(out / 'vvp.log').relative_to(ROOT)}")
    samples, outputs, unknown = (int(value) for value in summary.groups())
    misses = []
    by_output = {}
    for name in re.findall(r"^UNKNOWN \d+ ps (\S+)", log, re.M):
        by_output[name] = by_output.get(name, 0) + 1
    for name, count in sorted(by_output.items()):
        first = re.search(rf"^UNKNOWN (\d+) ps {re.escape(name)}$", log, re.M).group(1)
        misses.append(f"{name} unknown in {count} of {samples} samples, first at {int(first) / 1000:.3f} ns")
    if unknown and not misses:
        misses.append(f"{unknown} unknown samples that the log does not name")
    finish(CHECK, misses, f"{samples} samples of {outputs} control outputs, none unknown")


if __name__ == "__main__":
    sys.exit(main())
