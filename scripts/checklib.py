# Shared helpers of the project's own checks

import glob
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / "build" / "checks"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LIBRARY = PLATFORM / "lib" / "NLDM"
MODELS = ROOT / "scripts" / "models"
MACRO_MODEL = ROOT / "rtl" / "macros" / "fakeregfile_64x64.sv"
LEVELS = ("dmc_port", "dmc_sched", "dmc_top")
FLAVOURS = ("LVT", "SLVT", "RVT")
FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


class CannotRun(Exception):
    """A file, tool or report section that a check needs is missing."""


def say(check, text):
    print(f"{check}: {text}", flush=True)


def finish(check, misses, passed_text):
    """Print the verdict line and leave with its exit code."""
    if misses:
        for text in misses:
            say(check, f"MISS {text}")
        say(check, f"FAIL, {len(misses)} misses")
        sys.exit(1)
    say(check, f"PASS, {passed_text}")
    sys.exit(0)


def cannot_run(check, text):
    say(check, f"FAIL, cannot run: {text}")
    sys.exit(1)


def design_files(design="design.json"):
    """The RTL files of a design file, in its order, each once."""
    entries = json.loads((ROOT / design).read_text())["files"]
    files = []
    for entry in entries:
        matches = sorted(glob.glob(str(ROOT / entry)))
        if not matches:
            raise CannotRun(f"{entry} of {design} matches no file")
        files += [path for path in matches if path not in files]
    return files


def run(command, log, check, cwd=None):
    """Run a tool with its output in a log; raise CannotRun on a failure."""
    log.parent.mkdir(parents=True, exist_ok=True)
    say(check, f"running {Path(command[0]).name}, log {log.relative_to(ROOT) if log.is_relative_to(ROOT) else log}")
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        lines = log.read_text(errors="replace").splitlines()
        shown = [line for line in lines if re.search(r"error:|%Error|ERROR", line)][:12] or lines[-15:]
        raise CannotRun(f"{Path(command[0]).name} stopped with exit code {result.returncode}:\n  " + "\n  ".join(shown))
    return log.read_text(errors="replace")


def liberty_files(corner="TT"):
    """The kit's standard cell Liberty files of every flavour the flow uses."""
    files = []
    for flavour in FLAVOURS:
        for family in FAMILIES:
            found = sorted(LIBRARY.glob(f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
            if not found:
                raise CannotRun(f"no {family} {flavour} {corner} Liberty in {LIBRARY}")
            files.append(found[0])
    return files


def cell_models(check):
    """Verilog models of the kit's cells, made by Yosys from the Liberty functions."""
    target = BUILD / "cells" / "asap7_cells.v"
    if target.exists():
        return target
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files())
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {target}"], BUILD / "cells" / "yosys.log", check)
    say(check, f"cell models written to {target.relative_to(ROOT)}")
    return target


def missing_cells(netlists, model_files):
    """Modules that the netlists instantiate and that no file defines."""
    defined = set()
    for path in model_files + netlists:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))
    used = set()
    for path in netlists:
        used |= set(re.findall(r"^\s*(\w+)\s+(?:\\\S+\s+|\w+\s*)\(", Path(path).read_text(errors="replace"), re.M))
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "always", "initial"}
    return sorted(used - defined - keywords)


def physical_stubs(names, target):
    """Empty modules for cells with no signal pins (taps, fill, decap)."""
    kept = [name for name in names if re.match(r"(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7", name)]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(f"module {name};\nendmodule\n" for name in kept))
    return [name for name in names if name not in kept]


def flow_results(level):
    return ROOT / "build" / "flow" / level / "results" / "asap7" / level / "base"


def flow_reports(level):
    return ROOT / "build" / "flow" / level / "reports" / "asap7" / level / "base"


def database_views(level, stage, out, check, spef=False):
    """Write a level's netlist, and with spef its placement-estimated parasitics, from a flow database."""
    database = flow_results(level) / f"{stage}.odb"
    if not database.is_file():
        raise CannotRun(f"no database {database.relative_to(ROOT)}")
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / f"{level}.{stage}.v"
    parasitics = out / f"{level}.{stage}.spef"
    lines = []
    if spef:
        lines += [f"read_liberty {path}" for path in liberty_files("SS")]
        lines += [f"read_liberty {path}" for path in sorted(LIBRARY.glob("fakeregfile_*.lib"))]
    lines.append(f"read_db {database}")
    if spef:
        lines += [f"source {PLATFORM / 'setRC.tcl'}", f"estimate_parasitics -placement -spef_file {parasitics}"]
    lines.append(f"write_verilog {netlist}")
    script = out / f"{level}.{stage}.tcl"
    script.write_text("\n".join(lines) + "\n")
    run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)], out / f"{level}.{stage}.log", check)
    return netlist, parasitics if spef else None


def level_netlist(level, stage, out, check):
    """A level's netlist: the flow's 6_final.v, or one written from the database of an earlier stage."""
    if stage == "6_final":
        path = flow_results(level) / "6_final.v"
        if not path.is_file():
            raise CannotRun(f"no netlist {path.relative_to(ROOT)}")
        return path
    return database_views(level, stage, out, check)[0]
