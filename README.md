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

![dmc_top placed](runs/2026-12-24-dmc_top-place.png)

**Status: not signed off.** Every level has been synthesised and placed, but no
level has been routed and `signoff run` has not been run in full. The open items
are listed under "Open items" and in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| DFI data beats, sustained workload | at least 75% | 84.6% | bench `+test=workload`, commit 502e593 |
| AXI read request to first DFI command | at most 6 cycles | 6 cycles | bench `+test=latency`, commit 502e593 |
| DFI read data to AXI R valid | at most 7 cycles | 5 cycles | bench `+test=latency`, commit 502e593 |
| reserved slots lost | 0 in either mode | 0 in the workload run; 1 each in the slots, hazard and reset_cfg runs (open) | bench, all runs, commit 502e593 |
| placed WNS at SS, every level | no worse than -62 ps (trial netlist) | dmc_sched -43.4 ps, dmc_port -87.7 ps (open), dmc_top +239 ps | runs/2026-12-24-placement.rst, RTL of commit e33f4fb |
| setup and hold at SS and FF, routed | no violation | not run | |
| SLVT share | at most 35% of cells | dmc_sched 16.8%, dmc_port 4.2%, dmc_top 9.4% | runs/2026-12-24-placement.rst, RTL of commit e33f4fb |
| static IR drop | 2.5% top, 0.5% a partition | not run | |
| DRC and LVS | clean | not run | |

## Open items

Every open item of signoff stands in `signoff/pending` with its figure.

- Three bench runs lose one reserved slot each (`slots`, `hazard`, `reset_cfg`).
  The guard's per-kind slot deadlines of the specification are not built in the
  scheduler yet, and the other two losses are not analysed yet.
- The scheduler does not yet let a throttled request that a draining or HI
  request waits for issue during the change to degraded mode, so the deadlock of
  the second review's case 3 is still possible in the RTL.
- The port partition misses the placed target by 26 ps (-87.7 ps against
  -62 ps), on its R payload outputs.
- No level has a clock tree, routing, GDS or a full `signoff run`. Scan chains
  are not stitched. A trial clock tree of the port partition ran out of hold
  buffers (runs/README.rst lists the runs).
- The register files' Liberty is typical only (10% derate), so figures on paths
  through them are estimates.
- Coverage and mutants refuse to report while bench runs fail. From their raw
  data, lines are about 99.5% and branches 99.4% covered, and a copy of the
  mutants check without the three failing runs caught 24 of 30 (bar 26) and 19
  of 20 in control logic (bar 14). These are not signoff results.
- The reference model's tests run at 32 queue entries. At 24, eight of its 25
  tests fail; the counterexample cases were derived at 32 and have not been
  re-derived.
- The scheduler is 45,195 cells in a quick flat count and 52,734 placed, against
  the first plan's 20,000; the specification's size table and floorplan follow
  the measured figures.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design and bench checks at every level, lints the RTL, runs
the reference model's tests, takes the port partition through global placement
with its floorplan check, and runs signoff's early constraint check on every level.
It takes about 20 minutes on 8 cores.

Other targets:

| target | what it does |
|---|---|
| `make bench`, `make bench-TEST` | the top-level testbench in Verilator (tb/) |
| `make model`, `make model-test` | the two Murphi models (outside CI) and the reference model's tests |
| `make LEVEL-place`, `make LEVEL-cts`, `make LEVEL-route`, `make LEVEL-final` | the flow of `dmc_port`, `dmc_sched` or `dmc_top` (partitions first) |
| `make LEVEL-report`, `make LEVEL-check` | placed timing and picture; floorplan and scan targets |
| `make dmc_port-views`, `make dmc_sched-views` | the partitions' LEF and Liberty, one corner a session |
| `make checks-estimate`, `make check-faults` | the project's own checks on the placed databases, and each seen to fail on a bad input |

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
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tests/` | the model's tests; `tests/cases/` holds inputs that the project writes |
