#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import json
import random
import re
import shutil
import sys
from pathlib import Path

from checklib import (LEVELS, MACRO_MODEL, MODELS, ROOT, CannotRun, cannot_run, cell_models, finish,
                      flow_reports, level_netlist, missing_cells, physical_stubs, run, say)

CHECK = "scan_shift_sim"
DESIGNS = {"dmc_top": "design.json", "dmc_port": "designs/dmc_port.json", "dmc_sched": "designs/dmc_sched.json"}
SETTLE_SAMPLES = 64
EXTRA_CYCLES = 200


def read_chains(path):
    """Chain report lines: chain N IN OUT FLOPS INVERSIONS [INSTANCE:CHAIN ...]."""
    if not path.is_file():
        raise CannotRun(f"no chain report {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] != "chain" or len(words) < 6 or not all(word.isdigit() for word in words[1:2] + words[4:6]):
            raise CannotRun(f"{path.name} line {number} is not a chain line: {line.strip()}")
        through = []
        for word in words[6:]:
            instance, _, chain = word.partition(":")
            if not chain.isdigit():
                raise CannotRun(f"{path.name} line {number}: {word} is not INSTANCE:CHAIN")
            through.append((instance, int(chain)))
        chains[int(words[1])] = {"in": words[2], "out": words[3], "flops": int(words[4]),
                                 "inversions": int(words[5]), "through": through}
    if not chains:
        raise CannotRun(f"{path.name} lists no chain")
    return chains


def module_text(netlists, name):
    for path in netlists:
        text = Path(path).read_text(errors="replace")
        found = re.search(rf"^\s*module\s+{name}\b.*?^\s*endmodule", text, re.M | re.S)
        if found:
            return found.group(0)
    raise CannotRun(f"no netlist defines module {name}")


def ports_of(text):
    """{name: (direction, width)} from the declarations of a netlist module."""
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.replace(",", " ").split():
            ports[name] = (direction, width)
    return ports


def expected(level_chains, netlists, sub_chains):
    """Each chain's length and inversions, adding the chains of the instances it passes through."""
    top_text = None
    result = {}
    for index, chain in sorted(level_chains.items()):
        flops, inversions = chain["flops"], chain["inversions"]
        for instance, inner in chain["through"]:
            if top_text is None:
                top_text = "\n".join(Path(path).read_text(errors="replace") for path in netlists)
            found = re.search(rf"^\s*(\w+)\s+\\?{re.escape(instance)}\s*\(", top_text, re.M)
            if not found:
                raise CannotRun(f"chain {index} passes through {instance}, which the netlist does not hold")
            module = found.group(1)
            if module not in sub_chains:
                raise CannotRun(f"no chain report for {module} (instance {instance})")
            inner_chains = sub_chains[module]
            if inner not in inner_chains:
                raise CannotRun(f"{module} has no chain {inner}")
            flops += inner_chains[inner]["flops"]
            inversions += inner_chains[inner]["inversions"]
        result[index] = (flops, inversions % 2)
    return result


def count_scan_flops(text):
    return len(re.findall(r"^\s*SDF[HL]x\d\w*\s", text, re.M))


def write_bench(out, top, ports, design, cycles):
    """A bench that holds the scan controls and shifts one pattern a cycle."""
    clocks = {clock["port"] for clock in design.get("clocks", [])}
    resets = {entry["port"]: entry["active"] for entry in [design.get("reset", {})] + design.get("more_resets", []) if entry}
    width = ports["scan_in"][1]
    connections = []
    for name, (direction, port_width) in ports.items():
        if name in clocks:
            value = "shift_clk"
        elif name in resets:
            value = "1'b1" if resets[name] == "low" else "1'b0"
        elif name in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = f"{port_width}'d0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    bench = f"""// Scan shift bench of {top}

`timescale 1ns/1ps

module scan_shift_tb;

  logic shift_clk = 1'b0;
  logic [{width - 1}:0] pattern [{cycles}];
  logic [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  integer out_file;

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  // Apply each pattern while the clock is low, sample scan_out just before
  // the rising edge, so that a chain of N flops gives out[k] = in[k - N].
  initial begin
    $readmemb("pattern.mem", pattern);
    out_file = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fwrite(out_file, "%b\\n", scan_out);
      #1 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
    end
    $fclose(out_file);
    $display("SCAN_SHIFT cycles {cycles}");
    $finish;
  end

endmodule
"""
    (out / "scan_shift_tb.sv").write_text(bench)


def describe(flops, inverted):
    return f"{flops} flop{'' if flops == 1 else 's'}, {'inverted' if inverted else 'not inverted'}"


def find_lag(sent, seen, polarity_guess, longest):
    """The delay and inversion under which scan_out repeats scan_in, or None."""
    for lag in range(0, longest + 1):
        compared = len(seen) - lag
        if compared < SETTLE_SAMPLES:
            break
        for polarity in (polarity_guess, 1 - polarity_guess):
            if all(seen[k] == (sent[k - lag] ^ polarity) for k in range(lag, len(seen))):
                return lag, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level.")
    parser.add_argument("--level", choices=LEVELS, help="a level of the design, from the flow's results")
    parser.add_argument("--stage", default="6_final", help="6_final (the flow's 6_final.v) or a database stage such as 3_place")
    parser.add_argument("--netlist", nargs="+", help="netlist files, in place of the flow's")
    parser.add_argument("--chains", help="chain report, in place of the flow's")
    parser.add_argument("--sub-chains", nargs="*", default=[], metavar="MODULE=REPORT",
                        help="chain reports of the partitions, in place of the flow's")
    parser.add_argument("--design", help="design file with the top, clocks and resets")
    parser.add_argument("--plant", action="store_true", help="tie the scan input of the level's first scan flop low, in a copy")
    parser.add_argument("--out", help="work folder")
    arguments = parser.parse_args()
    if not arguments.level and not (arguments.netlist and arguments.chains and arguments.design):
        parser.error("give --level, or --netlist, --chains and --design")
    name = arguments.level or Path(arguments.design).stem
    out = ROOT / (arguments.out or f"build/checks/scan_shift/{name}")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    try:
        # gather the netlists and chain reports
        design = json.loads((ROOT / (arguments.design or DESIGNS[arguments.level])).read_text())
        top = design["top"]
        if arguments.netlist:
            netlists = [str(ROOT / path) for path in arguments.netlist]
        else:
            levels = LEVELS if arguments.level == "dmc_top" else [arguments.level]
            netlists = [str(level_netlist(level, arguments.stage, out, CHECK)) for level in levels]
        report = ROOT / arguments.chains if arguments.chains else flow_reports(top) / "scan_chains.rpt"
        chains = read_chains(report)
        sub_chains = {}
        for entry in arguments.sub_chains:
            module, _, path = entry.partition("=")
            sub_chains[module] = read_chains(ROOT / path)
        if top == "dmc_top" and not arguments.sub_chains:
            sub_chains = {module: read_chains(flow_reports(module) / "scan_chains.rpt") for module in ("dmc_port", "dmc_sched")}
        say(CHECK, f"{top}: {len(chains)} chains in {report.name}, netlists {', '.join(Path(path).name for path in netlists)}")

        # compare the report with the ports and the scan flops of the level
        text = module_text(netlists, top)
        ports = ports_of(text)
        misses = []
        if "scan_in" not in ports or "scan_out" not in ports:
            raise CannotRun(f"{top} has no scan_in or scan_out port")
        width = ports["scan_in"][1]
        if sorted(chains) != list(range(width)):
            misses.append(f"the report lists chains {sorted(chains)}, {top} has {width} scan inputs")
        for index, chain in chains.items():
            if chain["in"] != f"scan_in[{index}]" and not (width == 1 and chain["in"] == "scan_in"):
                misses.append(f"chain {index} starts at {chain['in']}, not scan_in[{index}]")
            if chain["out"] != f"scan_out[{index}]" and not (width == 1 and chain["out"] == "scan_out"):
                misses.append(f"chain {index} ends at {chain['out']}, not scan_out[{index}]")
        scan_flops = count_scan_flops(text)
        listed = sum(chain["flops"] for chain in chains.values())
        if scan_flops != listed:
            misses.append(f"{top} holds {scan_flops} scan flops, its chains list {listed}")
        else:
            say(CHECK, f"{top}: {scan_flops} scan flops of its own, all on chains")
        lengths = expected(chains, netlists, sub_chains)

        # plant a fault: tie the scan input of the level's first scan flop low
        if arguments.plant:
            source = next(Path(path) for path in netlists if re.search(rf"^\s*module\s+{top}\b", Path(path).read_text(), re.M))
            whole = source.read_text()
            start = re.search(rf"^\s*module\s+{top}\b", whole, re.M).start()
            link = re.compile(r"(^\s*SDF[HL]x\d\w*\s+(\\\S+|\w+)\s*\([^;]*?\.SI\()\s*[^()\s]+\s*\)", re.M | re.S)
            found = link.search(whole, start)
            if not found:
                raise CannotRun(f"{top} has no scan flop to plant a fault on")
            planted = out / "planted.v"
            planted.write_text(whole[:found.start()] + found.group(1) + "1'b0)" + whole[found.end():])
            netlists = [str(planted) if path == str(source) else path for path in netlists]
            say(CHECK, f"fault planted on purpose: scan flop {found.group(2).strip()} has SI tied low")

        # models for every cell
        models = [str(cell_models(CHECK)), str(MODELS / "asap7_icg.v"), str(MACRO_MODEL)]
        unknown = physical_stubs(missing_cells(netlists, models), out / "physical_stubs.v")
        if unknown:
            raise CannotRun(f"no model for {len(unknown)} cells: {', '.join(unknown[:8])}")

        # bench and pattern
        longest = max(length for length, _ in lengths.values())
        cycles = longest + SETTLE_SAMPLES + EXTRA_CYCLES
        generator = random.Random(2024)
        sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
        (out / "pattern.mem").write_text("".join(
            "".join(str(sent[chain][cycle]) for chain in reversed(range(width))) + "\n" for cycle in range(cycles)))
        write_bench(out, top, ports, design, cycles)
        say(CHECK, f"shifting {cycles} cycles through {width} chains, the longest {longest} flops")

        # build and run with Verilator
        sources = [str(out / "scan_shift_tb.sv")] + netlists + models + [str(out / "physical_stubs.v")]
        run(["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--top-module", "scan_shift_tb", "--Mdir", str(out / "obj"), "-o", "scan_shift"] + sources,
            out / "verilator.log", CHECK)
        log = run([str(out / "obj" / "scan_shift")], out / "run.log", CHECK, cwd=out)
        if "SCAN_SHIFT cycles" not in log:
            raise CannotRun(f"the bench stopped early, see {(out / 'run.log').relative_to(ROOT)}")
        rows = (out / "scan_out.txt").read_text().split()
        if len(rows) != cycles or any(len(row) != width or set(row) - {"0", "1"} for row in rows):
            raise CannotRun(f"scan_out.txt has {len(rows)} rows, not {cycles} of {width} bits")
    except CannotRun as reason:
        cannot_run(CHECK, str(reason))

    # judge each chain
    for index in sorted(lengths):
        length, parity = lengths[index]
        seen = [int(row[width - 1 - index]) for row in rows]
        found = find_lag(sent[index], seen, parity, cycles - SETTLE_SAMPLES)
        if found is None:
            misses.append(f"chain {index}: scan_out[{index}] repeats scan_in[{index}] at no delay (broken chain)")
        elif found != (length, parity):
            misses.append(f"chain {index}: shifts through {describe(*found)}, the report gives {describe(length, parity)}")
        else:
            say(CHECK, f"chain {index}: {describe(length, parity)}, data as shifted in")
    finish(CHECK, misses, f"{len(lengths)} chains of {top} shift their data through the reported lengths")


if __name__ == "__main__":
    sys.exit(main())
