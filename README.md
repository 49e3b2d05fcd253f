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

![dmc_top routed, fifth build](runs/2026-12-26-dmc_top-fifth-build.png)

The picture is the fifth build's routed top (482 x 218.97 um); the sixth build did not
route the top.

The RTL is frozen at commit 033a81e; each change since has its reason in the review
table (doc/design_review.rst). The outlines are fixed at the freeze from the fifth
build's routed occupancy: `dmc_port` 77 x 145.8 um, `dmc_sched` 114 x 114.75 um, the
top 476 x 216.27 um.

**Status: not signed off.** The sixth build ran as one `make signoff` from a clean
clone of commit 13004f4 with an empty build folder (runs/2026-12-26-sixth-build.rst).
`dmc_port` is SIGNOFF PASS. `dmc_sched` is FAIL on one check, the clock-pin slew at
TT: 10 of 5,362 clock pins at 63.7 ps against 60. `dmc_top` has no layout in this build: its global routing was stopped after the hold repair that follows it had put 1,402 delay cells on the AXI inputs of `u_port0` and `u_port3` (786 endpoints, against 2 in the fifth build) and the incremental routing did not finish in over 25 minutes. The top's sign-off, `levels`, flat timing and the checks that need its layout did not run. The scheduler's slew
miss now stands in `signoff/pending` with its cause, and main carries the fix for
the next build.

## Targets and results

From the sixth build's sign-off runs (`--record`, commit 13004f4), unless the row
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| DFI data beats, sustained workload | at least 75% | 84.8% | sign-off `bench`, `+test=workload` |
| AXI read request to first DFI command | at most 6 cycles | 6 cycles | the same |
| DFI read data to AXI R valid | at most 7 cycles | 5 cycles | the same |
| reserved slots lost | 0 in either mode | 0 in all 13 standing runs; 0 in `make bench-sweep` (random 1 to 80, table 1 to 40, slots 1 to 30, 150 of 150 pass) | `make bench` and `make bench-sweep` at 13004f4 |
| die area goals | port 10,780 to 11,810 um2, scheduler 12,530 to 13,650 um2, top at most 106,000 um2 | 11,227, 13,082 and planned 102,945 (not built) um2 | sign-off `goals` |
| setup, routed, every mode and corner | no violation | `dmc_port` +4.3 ps, `dmc_sched` +3.8 ps, `dmc_top` not built (fifth build +7.0 ps) | sign-off `slack` |
| hold, routed, every mode and corner | no violation | `dmc_port` +5.4 ps, `dmc_sched` +6.8 ps, `dmc_top` not built (fifth build -4.6 ps at FF) | the same |
| clock-pin slew at TT | at most 60 ps | `dmc_port` passes, `dmc_sched` 63.7 ps on 10 of 5,362 pins (open), `dmc_top` not built | sign-off `clocks` |
| electrical limits | Liberty's and the SDC's | clean at `dmc_port` and `dmc_sched` (the fanout cap ended the scheduler's slew miss), `dmc_top` not built | sign-off `electrical` |
| static IR drop | 0.5% a partition, 2.5% top | `dmc_port` 0.28%, `dmc_sched` 0.21%, `dmc_top` not built (fifth build 2.24%) | sign-off `ir` |
| DRC, LVS, router violations | clean | 0 judged markers and LVS and router clean at `dmc_port` and `dmc_sched` (the deck on sampled windows); `dmc_top` not built | sign-off `drc`, `lvs`, `routing` |
| coverage, lines and branches | at least 90% | `dmc_port` 99.5%/99.5%, `dmc_sched` 100%/99.8%; `dmc_top` 99.9%/99.6% in CI at 13004f4 | sign-off `coverage` |
| mutants caught | at least 85% | `dmc_port` 100%, `dmc_sched` 93.3%, `dmc_top` 93.3% (CI) at 13004f4; with the survivor tests on main, 96.7% and 100% | sign-off `mutants`; `make check-function-LEVEL` at 101a941 |
| cells (synthesized) | at most 60,000 at each partition (sign-off `size`) | 17,824 and 59,071 | sign-off `size` |
| power | none set | `dmc_port` 63.7 mW, `dmc_sched` 8.4 mW, `dmc_top` not built (fifth build 270.5 mW) | sign-off `power` (typical corner) |
| flat timing, SS and FF, func and shift | no violation | not run, the top was not built (fifth build: two misses in func at SS, -14.9 and -12.3 ps) | `make checks` |

Register-file figures rest on the macro's typical-only Liberty with a 10% derate,
so paths through them are estimates.

## Open items

- `dmc_sched` clock-pin slew: ten payload registers of queue entry 23 hang on one
  leaf behind the entry's clock gate, a BUFx12 (already SLVT) driving 16 sinks over
  46 x 28 um; the leaf clustering does not reach the subtrees behind the queue's
  clock gates. Main now puts repeaters on the scheduler's clock wires over 40 um;
  on the sixth build's placement that took the worst estimate after the tree from
  60.6 to 38.4 ps. It enters the layout with the next build.
- `dmc_top`: not built in the sixth build. After its clock tree the hold repair put
  in 6,492 buffers (5,220 endpoints); global routing then put the clock at
  `u_port3/core_clk` 63 ps later than the tree had (343.2 ps at SS, where the fifth
  build's routed top had 282.8 ps), its hold repair added 1,402 delay cells on the
  ports' AXI inputs, and the incremental routing after them stayed in its maze
  routing until the build was stopped. The next step is to compare the estimates at
  global routing pin by pin and keep that repair off the paths into the partitions.
- Flat timing and the budget set: the budgets are written and stated in the
  partitions' constraints and `[[timing.port]]` entries (doc/specification.rst,
  section Budgets), but flat timing across both levels has not run on them.
- DR-42 (open): in degraded mode, with three HI ports, an aged HI read can still
  starve behind aged writes of other HI ports, because the rule of DR-36 holds
  neither direction while aged requests are of both directions. A bounded rule (the
  aged requests' direction turns after 8 column commands in a row) was written in
  the specification and the reference model on a branch, `dr36-f1-rule`, that did
  not land; it is not in the RTL. The model case stands as a listed
  miss (expected to fail) in `make model-test`.
- The scheduler has 59,071 synthesized cells against sign-off's limit of 60,000.
- Mutant survivor judged not killable: sched 29, the rescan's phase after reset
  (doc/verification.rst). Top 104 is now caught by the bench's check of the
  controller update request's cycle (sign-off's mutant run at 720cd1d, 30 of 30).
- The interface specification's gaps filled from reading the RTL (write path,
  update handshakes, register read sampling and others) were checked by two bench
  runs only; its bounds are now all given, and those that no bench check measures
  (the cycles of the controller update request and the PHY acknowledge, the
  register transfer latency, the close-on-idle precharge and the cycle in which
  `STATUS` shows a new mode) are listed in doc/verification.rst, section Interface
  bounds.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, lints the RTL, checks that the bench's run lists agree,
runs the reference model's tests, and then, side by side, signoff's design, bench,
coverage and mutant checks at every level, the port partition through global
placement with its floorplan check, and signoff's early constraint check on every
level. On a clean clone with an empty HOME it passed in 11 min 47 s at commit
2c36c5f, on an otherwise idle machine (26 minutes before the levels ran side by
side).

The whole build and sign-off, from a clean checkout:

    make signoff

It builds every level to GDS (the port with 4 threads and the scheduler with 11 side by side, then
the top with 11), applies the scripted ECO to each routed database, writes the
partitions' views, runs `signoff run` on each partition while the top is built and
then on the top (`THREADS`, or `THREADS_dmc_top` for one level), and the project's
own checks (`make checks check-faults`). Each level's flow repeats exactly only at its own
thread count, which `mk/flow.mk` fixes. After a change that moves the figures,
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

| target | what it does |
|---|---|
| `make bench`, `make bench-RUN` | the top-level testbench in Verilator (tb/): its 13 standing runs, or one of them |
| `make bench-sweep` | `+test=random` seeds 1 to 80, `+test=table` 1 to 40 and `+test=slots` 1 to 30, three at a time, into build/tb/sweep/summary.txt |
| `make model`, `make model-test` | the two Murphi models (outside CI) and the reference model's tests |
| `make LEVEL-place`, `-cts`, `-route`, `-final`, `-eco` | the flow of `dmc_port`, `dmc_sched` or `dmc_top` (partitions first) |
| `make LEVEL-report`, `make LEVEL-check` | timing and picture of a stage; floorplan and scan targets |
| `make dmc_port-views`, `make dmc_sched-views` | the partitions' LEF and Liberty, one corner a session |
| `make checks`, `make check-faults` | the project's own checks on the final databases (scan shift, four-state reset, flat timing and skew, utilisation and SLVT share, IR drop at the partitions' feeds), and each seen to fail on a bad input |
| `make handoff` | the hand-off views of every level from one sign-off run (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, budget sets, pin order, flat timing) with `manifest.json` and its check (doc/integration.rst, section Hand-off views) |
| `make budget-wires` | the top's wire length and delay to every partition pin, the figures behind the budget set |
| `make report-partition-clocks` | clock insertion at each partition pin of the routed top against the mean of the top's registers |
| `make sched-units` | the scheduler synthesized by the flow at 24 and 32 queue entries and flat, with its cells and area by unit (the specification's scheduler size table) |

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
