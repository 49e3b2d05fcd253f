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

![dmc_top routed](runs/2026-12-25-dmc_top-routed.png)

**Status: not signed off.** Every level is routed to GDS with no router violation,
and every level has had a full `signoff run`: both partitions are OPEN (every miss is
on the pending list). The top FAILed: its gate-level runs from one random start
failed, which was not yet listed, and four pending rows no longer matched any miss
(its V6 and M7 DRC markers, output setup and power now pass). The first is fixed in
the RTL's assertions (DR-37), the second in the pending list. The top misses setup
on three scan inputs, port skew, a few slew limits and its IR figure at the
partitions' terminals. Every open item stands in `signoff/pending` with its figure,
and the list below says why.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| DFI data beats, sustained workload | at least 75% | 84.8% | `make bench` (`+test=workload`), commit d88b5fb |
| AXI read request to first DFI command | at most 6 cycles | 6 cycles | `make bench` (`+test=latency`), commit d88b5fb |
| DFI read data to AXI R valid | at most 7 cycles | 5 cycles | `make bench` (`+test=latency`), commit d88b5fb |
| reserved slots lost | 0 in either mode | 0 in 11 of the 12 runs; 1 in `+test=table` (open, DR-32) | `make bench`, commit d88b5fb |
| setup at SS, routed | no violation | `dmc_port` +5.1 ps, `dmc_sched` +5.0 ps, `dmc_top` -37.9 ps on 3 scan inputs (open) | sign-off runs of 2026-12-25 (partitions: ECO of commit 319e23f; top: flow of 319e23f and 7512527, with its ECO) |
| hold at FF, routed | no violation | `dmc_port` +6.3 ps, `dmc_sched` +7.3 ps, `dmc_top` +9.7 ps | the same runs |
| static IR drop | 0.5% a partition, 2.5% top | `dmc_port` 0.93% (open), `dmc_sched` 0.23%, `dmc_top` 10.07% at the port partitions' terminals (open); the top's own cells 1.08% | the same runs |
| clock-pin slew at TT | at most 60 ps | every level within | the same runs |
| port skew | at most 62.5 ps | partitions within; `dmc_top` 84.9 ps at 4 registers (open) | the same runs |
| DRC, LVS, router violations | clean | every level clean | the same runs (the top's deck on 212 of its 1,056 windows) |
| electrical limits | Liberty's and the SDC's | `dmc_port` clean; `dmc_sched` one net at 335 ps (open); `dmc_top` 23 pins at SS up to 420 ps (open) | the same runs |
| partition utilisation | 54% port, 58% scheduler, plan +- 8 | 56.3% and 51.3% | `scripts/level_figures.py` on the final databases |
| SLVT share | at most 35% of cells | `dmc_port` 3.6%, `dmc_sched` 16.5%, `dmc_top` 6.6% | the same |
| cells (synthesized) | at most 1.5 times the planned 40,000 at each partition (sign-off `size`) | 17,711 and 58,738 | sign-off `size` |
| power | none set | `dmc_port` 63.9 mW, `dmc_sched` 10.2 mW, `dmc_top` 274.3 mW with its partitions | sign-off `power` (typical corner) |

Register-file figures rest on the macro's typical-only Liberty with a 10% derate,
so paths through them are estimates.

## Open items

- The bench's `table` run loses one reserved slot of port 1 (DR-32). No
  deadline rule serves two owners that alternate 12-cycle slots with a write
  and a read each, and the commit check accepts such a table. A check that
  refuses it is proposed and not built. While this run fails, sign-off's
  coverage and mutant checks refuse to report, and its gate-level check fails on
  this run alone (every other run passes on both netlists from three random
  starts and from all ones).
- Outside the twelve runs, `+test=random +seed=49` fails: in degraded mode a HI
  read waits behind its own port's writes until it overruns (DR-36). The other
  79 of seeds 1 to 80 pass.
- The port partition's static IR drop is 0.93% against its 0.5%. The worst
  nodes are the register files' supply terminals, which the analyser puts at
  each macro's centre. Standard cells reach 0.77% at the west ends of the rows
  beside the west column, where the rails run 5.5 um past the last M5 strap and
  carry the register files' clock buffers; a strap pair there is the fix, not
  yet built. Straps added over the macros raised the terminals' figure in the
  same analyser (runs/2026-12-25-partitions-rebuild.rst).
- The scheduler has one net over the SDC's 320 ps slew limit after routing
  (335 ps at SS). The ECO's net repair buffered it, but its detailed routing
  then left 218 router violations, so the repair is off and the swap-only ECO
  stands (runs/2026-12-25-dmc_top-second-build.rst).
- The top misses setup by 37.9 ps on three scan inputs of `u_port0` in the
  functional mode's budget: the top's scan pins all lie on its east edge,
  436 um away. Placing each partition's scan pins beside it needs the top built
  again from its floorplan. Its port skew is 84.9 ps at four registers beside
  `u_port3`, and 23 pins exceed the slew limit at SS (up to 420 ps)
  (runs/2026-12-25-dmc_top-second-build.rst).
- The top's IR figure, 10.07%, is at the port partitions' terminals, where the
  analyser puts each partition's whole power on one M1 node at its centre; the
  top's own cells reach 1.08%. No check of the current entering over the
  partitions' M6 straps has been run, so it is not known how much of the figure
  the grid gives.
- From random start 3 every gate-level run on the top's final netlist stopped
  on an assertion at the third clock edge: a random 0 in a port's reset pin
  register armed its checks before the real reset arrived (DR-37). The checks
  now arm after six low cycles of the reset, and the top's gate-level check
  passes every run but `table`. The layouts predate this change: synthesis
  removes the new registers, but the levels then map differently (the port
  partition to 17,824 cells rather than 17,711, the scheduler to 58,241 rather
  than 58,738, the top to 10,018 rather than 10,074), so the next build of every
  level takes it.
- Flat timing across the levels on the final databases (`make checks`,
  runs/2026-12-25-flat-final.txt): setup misses only on the scan paths of
  `u_port0` in functional mode (-67.0 ps in, -13.7 ps out), and hold by
  12.1 ps at FF from `axi0_rready` into `u_port0`, which the top's sign-off,
  timed with the partitions' views, passes (+9.7 ps); every path between the
  partitions and the top's own logic passes. Flat clock skew at SS puts 11
  registers beside `u_port2` and `u_port3` up to 100.7 ps off the mean. All
  24 scan chains shift through their lengths on the final databases. On the
  netlists, 7 scan outputs are unknown after reset in the four-state check,
  because their chains end on flops without reset.
- The interface specification does not give the credit return latency or when
  the read return buffer frees space, which the bench's slot judge takes from
  the RTL (8 and 12 cycles).

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design and bench checks at every level, lints the RTL, runs
the reference model's tests, takes the port partition through global placement
with its floorplan check, and runs signoff's early constraint check on every level.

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
| `make checks`, `make check-faults` | the project's own checks on the final databases, and each seen to fail on a bad input |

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
