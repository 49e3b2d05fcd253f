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

![dmc_top routed floorplan, release 1.4](runs/2026-12-29-dmc_top-release-1.4.png)

The picture is the routed top of release 1.4 (476 x 216.27 um, the fourteenth build,
runs/2026-12-29-fourteenth-build.rst), drawn by `make picture` (scripts/draw_top.py) from
the routed database: the five partition instances, the keep-out, the placement
blockages, the pin edges and the top's own cells coloured by unit, with the hold
delay cells apart. Its floorplan, outlines and pin order are release 1.1's.

The RTL was frozen at commit 033a81e; each change since has its reason in the review
table (doc/design_review.rst) or in the release notes (doc/release.rst). The outlines
are fixed at the freeze from the fifth build's routed occupancy: `dmc_port` 77 x 145.8
um, `dmc_sched` 114 x 114.75 um, the top 476 x 216.27 um.

**Status: release 1.4, every level SIGNOFF PASS in one pass of `make signoff`, and
every project check passes.** Release 1.4 mends four scheduler faults of release 1.3
(issue 37): an urgent refresh keeps requests off its bank; the claims on a bank are
taken in order of age, so an aged precharge no longer gives way to younger row hits
(DR-45); a port dropped in degraded mode with requests queued starts the change again,
so a HI request behind one of them is served and the return completes; and in normal
mode the oldest request that has waited 192 cycles sets the bus direction. It also
states two arbitration rules of the interface specification as the scheduler selects
(issue 36). Each bench step for these faults fails on release 1.3's RTL and passes on
release 1.4's (runs/2026-12-29-bench-issue37.txt). The fourteenth build
(runs/2026-12-29-fourteenth-build.rst) built every level from an empty build folder,
the partitions first, and ran `make signoff THREADS=4 THREADS_dmc_top=14
SIGNOFF_FLAGS=--record` once on 772f2b9. It gave SIGNOFF PASS at `dmc_port` (28
checks), `dmc_sched` (27) and `dmc_top` (29), and `make checks check-faults` passed:
flat timing at SS and FF in both modes, flat skew (45.1 ps at SS against 62.5), scan
shift, four-state reset, level figures and feed IR, with every planted fault caught.
`signoff/pending` is empty. **Release 1.4** is commit 76b3eac (772f2b9 with the
build's figures in `runs/signoff.csv`): `signoff run --release` gave SIGNOFF PASS at
`dmc_port` (29 checks), `dmc_sched` (28) and `dmc_top` (30, control mutants 20 of 20),
and `make handoff` passed its manifest check (43 views). `make handoff-compare` against
release 1.3 was not run, because that hand-off is not on this machine
(doc/release.rst, runs/2026-12-29-release-1.4.txt).

No script or patch of an earlier ECO or metal change is outside this layout: the
routed database's timing ECO (`flow/scripts/eco.tcl`) is a stage of every build.

## Targets and results

From the fourteenth build, release 1.4 (sign-off `--record`, commit 772f2b9,
runs/2026-12-29-fourteenth-build.rst), unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| DFI data beats, sustained workload | at least 75% | 88.1% | sign-off `bench`, `+test=workload` |
| AXI read request to first DFI command | at most 6 cycles | 6 cycles | the same |
| DFI read data to AXI R valid | at most 7 cycles | 5 cycles | the same |
| aged HI read's wait in degraded mode (DR-42 step) | at most `OVERRUN_LIMIT` (512 cycles in the step) | 186 cycles, then the return to normal mode and the dropped port's first read | sign-off `bench`, `+test=mode` |
| reserved slots lost | 0 in either mode | 0 in all 13 standing runs; 0 in `make bench-sweep` (random 1 to 80, table 1 to 40, slots 1 to 30, 150 of 150 pass) | sign-off `bench`; `make bench-sweep` with the bench of 117211d (runs/2026-12-29-bench-issue37.txt) |
| die area goals | port 10,780 to 11,810 um2, scheduler 12,530 to 13,650 um2, top at most 106,000 um2 | 11,227, 13,082 and 102,945 um2 | sign-off `goals` |
| setup, routed, every mode and corner | no violation | `dmc_port` +5.2 ps, `dmc_sched` +7.5 ps, `dmc_top` +37.8 ps (TNS 0 at every level; release 1.3: +5.2, +5.3, +15.7) | sign-off `slack` |
| hold, routed, every mode and corner | no violation | `dmc_port` +7.7 ps, `dmc_sched` +1.3 ps, `dmc_top` +4.5 ps (at FF; release 1.3: +7.7, +7.3, +4.8) | the same |
| clock-pin slew at TT | at most 60 ps | 53.5, 46.4 and 26.9 ps | sign-off `clocks` |
| port register skew | at most 62.5 ps from the mean | 26.2, 6.4 and 52.1 ps (SS) | the same |
| electrical limits | Liberty's and the SDC's | clean at every level; worst data slew 293.7, 293.3 and 309.8 ps against 320 | sign-off `electrical` |
| static IR drop | 0.5% a partition, 2.5% top | 0.28%, 0.22% and 2.08% | sign-off `ir` |
| DRC, LVS, router violations | clean | 0 judged markers, LVS clean and router clean at every level (the deck on sampled windows) | sign-off `drc`, `lvs`, `routing` |
| coverage, lines and branches | at least 90% | 99.5%/99.5%, 99.8%/99.6% and 99.8%/99.5% | sign-off `coverage` |
| mutants caught | at least 85% | 100%, 93.3% and 96.7% (control mutants 100% at every level); survivors sched 19 and 29, top 10; 100%, 96.7% and 100% with the bench of 39bc20d, survivor sched 29 | sign-off `mutants`; CI run of 39bc20d |
| cells, buffers and ties aside | at most 60,000 at each partition (sign-off `size`) | 16,837 and 57,212 (17,824 and 63,757 synthesized with buffers and ties) | sign-off `size` |
| power | none set | 63.7 mW, 8.5 mW and 270.8 mW | sign-off `power` (typical corner) |
| flat timing, SS and FF, func and shift | no violation | no violation over 54 pairs of parts in func and 56 in shift | `make checks` |
| flat skew of the interface registers | within 62.5 ps of the mean | 45.1 ps at SS (release 1.3: 45.7) | `make checks` |

Figures in a cell without names are for `dmc_port`, `dmc_sched` and `dmc_top`, in
that order. Register-file figures rest on the macro's typical-only Liberty with a 10%
derate, so paths through them are estimates.

## Open items

- The scheduler's hold margin at FF is +1.3 ps (release 1.3: +7.3 ps), on the scan
  link from `u_bank/row_q[207]` to `u_queue/g_entry[9].payload_stored[40]`/SI behind
  the entry's clock gate (runs/2026-12-30-partition-rebuild.rst), and the top's
  port register skew 52.1 ps against 62.5 (45.5). The top's hold at FF, +4.5 ps, rests
  on the routed ECO's 9 clock buffers moved to SLVT for hold into the partitions, the
  root buffer `clkbuf_0_core_clk` among them (doc/release.rst, section Release 1.4).
- The worst data slews are 309.8 ps at the top (`output3486/Y`), 293.3 ps in the
  scheduler and 293.7 ps in the port, against the limit of 320 ps.
- Release 1.4's record lists the scheduler's mutant 19 (`read_before` stuck at 1 for
  one queue entry in the new direction logic) as a survivor. The `hazard` step of
  39bc20d, which came after the release, puts a lone late LO write into each of the 24
  queue entries and catches it: sign-off's mutant check in the CI run of 39bc20d gave
  100%, 96.7% and 100%, with sched 29 the only survivor
  (runs/2026-12-30-mutant-sched-19.txt).
- The twelve sign-off runs of the bench took 41 to 49 s together in sign-off's bench
  checks at 39bc20d, and 31 to 39 s in `make bench`, on a machine loaded by layout runs,
  against sign-off's guidance of 40 s (runs/2026-12-30-mutant-sched-19.txt).
- Issue 27, fault 4: the RTL holds a private bank's refresh through every cycle of
  its owner's reserved slots and while the owner's next slot starts within tRFCpb
  (tRP + tRFCpb for the precharge). It does not confine the refresh to the owner's
  refresh windows (a refresh slot and the K slots after it), which the interface
  specification used to state; the specification now states the rule as built.
- Issue 27, fault 2, case C (a row closed before its column when tWTR is above
  tRAS) is answered by a configuration rule (tWTR and tRTW below tRAS), not by the
  RTL. No bench step runs such a timing. The slot owner's own PREpb can still close a
  claimant's row before its column command, which the direction hold or the guard
  keeps back, and the claimant then opens the row again (interface specification,
  section Arbitration).
- In normal mode an aged request sets the bus direction against aged requests of the
  other direction only once it has waited 192 cycles, so an aged LO read among aged
  LO writes waits up to 192 cycles before the bound of section Arbitration starts.
  Turning the bus at the age cap (64 cycles) cost the bench's sustained workload 7
  points of data beats (runs/2026-12-29-bench-issue37.txt).
- The bench's steps for the aged read behind aged row hits pass by 16 to 21 cycles on
  this RTL. The issue's cases at 40 queue entries were not run: the bench builds the
  queue at 24.
- A bank claim's hold can start and end up to 18 cycles late (the bank scan), which
  the interface specification relies on tRAS to absorb; the configuration rules ask
  only tRAS of at least tRCD.
- The fault 3 step with aged HI requests misses on release 1.2's RTL because its HI
  reads get no column at all, not on its count of LO columns of the other direction.
- The slot judge cannot tell a refresh precharge of a private bank from a queued
  request's row-miss precharge by the pins alone. Since 2caef0c it leaves a precharge in
  the owner's slot that a queued request can explain unjudged and counts it (9 in the
  150 runs of `make bench-sweep`, 0 in the 13 standing runs). Before that fix the sweep
  on this RTL failed 7 seeds on such precharges (runs/2026-12-29-bench-sweep.txt).
- `+test=reset_both` seeds 27 and 35 fail on release 1.2's RTL with "cfg_ack rose
  without cfg_req", a weakness of the bench's register port model; seeds 1 to 40
  pass on this RTL.
- The bench's DR-42 step checks the wait of an aged HI read, and the count of aged
  HI writes it sees only as a lower bound from the pins; the window of a PHY request
  withdrawn in A - 1 (to A + 2) has not been seen to fail on a bad RTL.
- Mutant survivor judged not killable: sched 29, the rescan's phase after reset
  (doc/verification.rst).
- The top's GDS holds most standard cells' shapes two or three times over, exactly on
  top of each other, as release 1.2's did: the flow's GDS merge reads each partition's
  GDS into the top's layout, and KLayout adds a same-named cell's shapes to the one
  already loaded. The geometry is the same and sign-off's DRC and LVS ran on it
  (doc/integration.rst, section Hand-off views).
- The interface specification's bounds are all given; those that no bench check
  measures (the register transfer latency, the close-on-idle
  precharge and the cycle in which `STATUS` shows a new mode) are listed in
  doc/verification.rst, section Interface bounds.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, lints the RTL, checks that the bench's run lists agree,
runs the reference model's tests, and then, side by side, signoff's design, bench,
coverage and mutant checks at every level, the port partition through global
placement with its floorplan check, and signoff's early constraint check on every
level. On a clean clone with an empty HOME and PATH limited to the system's
directories it passed in 14 min 56 s at commit 05be730 (release 1.3's RTL with the bench's
slot judge fix of 2caef0c), beside the top's release sign-off run.

The whole build and sign-off, from a clean checkout:

    make signoff

It builds every level to GDS (the port with 4 threads and the scheduler with 11 side by side, then
the top with 11), applies the scripted ECO to each routed database, writes the
partitions' views, runs `signoff run` on each partition while the top is built and
then on the top (`THREADS`, or `THREADS_dmc_top` for one level), and the project's
own checks (`make checks check-faults`). Each level's flow repeats exactly only at its own
thread count, which `mk/flow.mk` fixes. The scheduler's and the top's detailed routes
each take about 20 GB, so no other route should run beside the build on a 48 GB
machine. After a change that moves the figures,
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A release then
commits that file and runs `signoff run signoff/LEVEL.toml --release --out
build/release/LEVEL` on each level and `make handoff` on the clean checkout
(doc/release.rst).

| target | what it does |
|---|---|
| `make bench`, `make bench-RUN` | the top-level testbench in Verilator (tb/): its 13 standing runs, or one of them |
| `make bench-sweep` | `+test=random` seeds 1 to 80, `+test=table` 1 to 40 and `+test=slots` 1 to 30, three at a time, into build/tb/sweep/summary.txt |
| `make model`, `make model-test` | the two Murphi models (outside CI) and the reference model's tests |
| `make LEVEL-place`, `-cts`, `-route`, `-final`, `-eco` | the flow of `dmc_port`, `dmc_sched` or `dmc_top` (partitions first) |
| `make LEVEL-report`, `make LEVEL-check` | timing and picture of a stage; floorplan and scan targets |
| `make dmc_port-views`, `make dmc_sched-views` | the partitions' LEF and Liberty, one corner a session |
| `make checks`, `make check-faults` | the project's own checks on the final databases (scan shift, four-state reset, flat timing and skew, utilisation and SLVT share, IR drop at the partitions' feeds), and each seen to fail on a bad input |
| `make picture` | the floorplan picture of the routed top (partitions, keep-out, pin edges, the top's cells by unit) into build/flow/dmc_top_floorplan.png |
| `make handoff` | the hand-off views of every level from one sign-off run (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, budget sets, pin order, flat timing) with `manifest.json` and its check (doc/integration.rst, section Hand-off views) |
| `make handoff-compare HANDOFF_EARLIER=DIR`, `make handoff-compare-faults` | this hand-off against an earlier release's, file by file: every level's LEF pins and pin order must be equal, and each level in `HANDOFF_SAME` equal but for dates; the faults target shows it report each kind of difference |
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
