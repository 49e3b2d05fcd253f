# Gyrolite-DMC

Gyrolite-DMC is a mixed-criticality LPDDR5-6400 memory controller for one x32
interface (two x16 channels in lockstep, BL16) in ASAP7 at 800 MHz. Four AXI4
client ports with 256-bit data share one DFI 5.0 interface. A 16-slot
time-division table reserves command slots for high-criticality ports, low-criticality
ports share the other cycles by open-page first-ready oldest-first selection, and an
overrun monitor can switch to a degraded mode that throttles or drops them.

The design has two levels: the port partition `dmc_port` (placed four times, ten
`fakeregfile_64x64` macros each), the scheduler partition `dmc_sched`, and the top
`dmc_top` with the DFI data path, the register port and the reset and clock plan.

![dmc_top routed](runs/2026-12-25-dmc_top-third-build.png)

**Status: not signed off.** Every level was built again from synthesis and routed
to GDS with no router violation, and every level has had a full `signoff run` with
`--record` (runs/2026-12-25-third-build.rst). `dmc_port` is SIGNOFF PASS. `dmc_sched`
is OPEN: six slew pins (its mutant score, 63.3% in that run, is 86.7% with the
bench of commit cddf899). `dmc_top` misses port skew, IR drop
and one DRC rule, M4.W.3, at via pads inside the port partitions that the port's own
run does not flag (see below). Every miss stands in `signoff/pending` with its
figure, and the list below says why.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| DFI data beats, sustained workload | at least 75% | 84.8% | `make bench` (`+test=workload`), commit d2f778e |
| AXI read request to first DFI command | at most 6 cycles | 6 cycles | `make bench` (`+test=latency`), commit d2f778e |
| DFI read data to AXI R valid | at most 7 cycles | 5 cycles | `make bench` (`+test=latency`), commit d2f778e |
| reserved slots lost | 0 in either mode | 0 in all 12 runs; 1 in `+test=table` with seeds 2, 10 and 20 (open, DR-38) | `make bench`, commit d2f778e; seeds 1 to 40 by hand |
| setup at SS, routed | no violation | `dmc_port` +0.7 ps, `dmc_sched` +4.6 ps, `dmc_top` +42.8 ps | sign-off runs of the third build (runs/2026-12-25-third-build.rst) |
| hold at FF, routed | no violation | `dmc_port` +5.9 ps, `dmc_sched` +2.3 ps, `dmc_top` +11.3 ps | the same runs |
| static IR drop | 0.5% a partition, 2.5% top | `dmc_port` 0.28%, `dmc_sched` 0.19%, `dmc_top` 3.09% (open); own check with each partition's current spread: 1.90% VDD, 2.62% VSS | the same runs; `make check-ir-feed` |
| clock-pin slew at TT | at most 60 ps | every level within | the same runs |
| port skew | at most 62.5 ps | partitions within; `dmc_top` 81.4 ps at SS, 63.0 ps at TT (open) | the same runs |
| DRC, LVS, router violations | clean | LVS and router clean everywhere; DRC clean at the partitions (the port's deck on 36 of 120 windows); `dmc_top` 1,195 M4.W.3 markers at via pads inside the port partitions (open) | the same runs |
| electrical limits | Liberty's and the SDC's | `dmc_port` and `dmc_top` clean; `dmc_sched` 6 pins up to 325.4 ps against 320 ps (open) | the same runs |
| coverage, lines and branches | at least 90% | 99.5%/99.5%, 100%/100%, 99.9%/99.8% | sign-off `coverage` of each level |
| mutants caught | at least 85% | `dmc_port` 100%, `dmc_sched` 86.7%, `dmc_top` 100% | `signoff run --only coverage,mutants` with the bench of commit cddf899 (63.3% at the scheduler with the bench before) |
| partition utilisation | 54% port, 58% scheduler, plan +- 8 | 55.6% and 52.2% | `make checks` (`scripts/level_figures.py`) on the final databases, runs/2026-12-25-checks-third-build.txt |
| SLVT share | at most 35% of cells | `dmc_port` 3.9%, `dmc_sched` 16.1%, `dmc_top` 6.6% | the same |
| cells (synthesized) | at most 1.5 times the planned 40,000 at each partition (sign-off `size`) | 17,824 and 58,421 | sign-off `size` |
| power | none set | `dmc_port` 63.7 mW, `dmc_sched` 10.0 mW, `dmc_top` 272.3 mW with its partitions | sign-off `power` (typical corner) |

Register-file figures rest on the macro's typical-only Liberty with a 10% derate,
so paths through them are estimates.

## Open items

- DR-38: in `+test=table` with seeds 2, 10 and 20 (of 1 to 40) port 1 loses a
  reserved slot in the 8-cycle step, because an LO precharge of a shared bank
  closes its row inside its slot. The specification's guard holds that precharge
  and the reference model does, but the RTL's bank part covers private banks
  only. The whole rule is built on the branch `dr38-shared-bank-guard`, where
  the scheduler synthesizes to 61,760 cells, over the 60,000 size limit; it is
  not on main. The twelve runs use seed 1.
- Outside the twelve runs, `+test=random +seed=49` fails: in degraded mode a HI
  read waits behind its own port's writes until it overruns (DR-36).
- `dmc_top` DRC: 1,195 M4.W.3 markers inside the port partitions, at the M4
  pads (0.312 by 0.096 um) of the vias from the register files' M4 supply bars
  up to the port grid's new wide M5 straps. The port's own run takes the
  register files, which have no layout, as their LEF pins, so the pads lie
  within the bars, and it finds none (two draws of 36 of its 120 windows); in
  the top's run the register files inside the port's GDS are empty and the
  pads stand alone. Whether merged pads break the rule is not yet shown. A via
  that ends inside the bar, or the former narrow straps, would settle it; either
  needs the port and the top built again.
- `dmc_top` port skew 81.4 ps at SS: the clock tree step that feeds late leaves
  from further up their branch (`flow/scripts/cts_skew.tcl`) put every port
  register within 43 ps of the mean on placement parasitics, but routing made
  the AXI ready gates beside `u_port0` and `u_port1` late again.
- `dmc_top` IR drop 3.09% VDD and 2.80% VSS in sign-off, which puts each
  partition's current at the node of each strap nearest its centre. The
  project's own check (`make check-ir-feed`) spreads each partition's current
  along its straps and gives 1.90% VDD and 2.62% VSS, at the south-west strap
  ends of `u_port0`, where VSS bumps are fewer and the top has no M8 below the
  partitions. The top's stacks now reach every M6 strap of each partition (7 of
  27 before).
- `dmc_sched`: six pins are up to 5.4 ps over the 320 ps slew limit after
  routing; the ECO's net repair, which would buffer them, is off because on
  this level it left 218 router violations. Its mutant score was 63.3% in the
  third build's sign-off run; with the bench of commit cddf899 it is 86.7%, and
  the four survivors, with the top's one, are judged not killable by a test
  (doc/verification.rst). The gate-level runs have not yet run this bench.
- The project's own checks on the final databases (`make checks`,
  runs/2026-12-25-checks-third-build.txt): scan shift passes on all 4+4+24
  chains; flat timing across the levels passes in both modes at SS and FF (the
  flat hold miss at `axi0_rready` of the build before is gone); flat clock skew
  at SS puts 19 registers beside `u_port0`, `u_port1` and `u_port2` up to 85.2 ps
  off the mean (FF within); 7 scan outputs are unknown after reset in the
  four-state check on the netlists, because their chains end on flops without
  reset; the partition-feed IR check misses on VSS at `u_port0` (2.62%).
- `make signoff` has not been run end to end from a clean checkout; its stages
  ran one by one here.
- The interface specification does not give the credit return latency or when
  the read return buffer frees space, which the bench's slot judge takes from
  the RTL (8 and 12 cycles).

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks at every level,
lints the RTL, runs the reference model's tests, takes the port partition through
global placement with its floorplan check, and runs signoff's early constraint
check on every level.

The whole build and sign-off, from a clean checkout:

    make signoff

It builds every level to GDS (the partitions with 4 and 8 threads side by side, then
the top with 8), applies the scripted ECO to each routed database, writes the
partitions' views, runs `signoff run` on each level and the project's own checks
(`make checks check-faults`). Each level's flow repeats exactly only at its own
thread count, which `mk/flow.mk` fixes.

| target | what it does |
|---|---|
| `make bench`, `make bench-TEST` | the top-level testbench in Verilator (tb/) |
| `make model`, `make model-test` | the two Murphi models (outside CI) and the reference model's tests |
| `make LEVEL-place`, `-cts`, `-route`, `-final`, `-eco` | the flow of `dmc_port`, `dmc_sched` or `dmc_top` (partitions first) |
| `make LEVEL-report`, `make LEVEL-check` | timing and picture of a stage; floorplan and scan targets |
| `make dmc_port-views`, `make dmc_sched-views` | the partitions' LEF and Liberty, one corner a session |
| `make checks`, `make check-faults` | the project's own checks on the final databases (scan shift, four-state reset, flat timing and skew, utilisation and SLVT share, IR drop at the partitions' feeds), and each seen to fail on a bad input |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command,
which judges every level; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, OpenSTA, KLayout,
Rumur (Debian package `rumur`, for `make model`), Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts. Nothing of the kit is copied into the repository.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` holds the project's model of `fakeregfile_64x64` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model of the scheduling rules and the Murphi models |
| `constraints/` | SDC for each level in `func` and `shift` mode |
| `flow/`, `mk/` | flow configuration, hooks, floorplan generation and make fragments |
| `scripts/` | the project's own checks beside signoff |
| `signoff/` | signoff configurations, the specification's locked limits and the pending list |
| `doc/` | the specification, interface, review table, verification and integration notes |
| `runs/` | the run table, run records, layout pictures, report excerpts and `signoff.csv` |
| `tests/` | the model's tests; `tests/cases/` holds inputs that the project writes |
