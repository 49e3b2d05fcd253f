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

![dmc_top routed](runs/2026-12-25-dmc_top-fourth-build.png)

**Status: not signed off.** Every level was built again and routed to GDS with no
router violation, and every level has had a full `signoff run` with `--record`
(runs/2026-12-25-fourth-build.rst). All three are OPEN. The top's port skew, IR drop
and DRC misses of the build before are gone. What stays open: the scan outputs,
which the scan output gate now drives without a buffer at every level; the
scheduler's clock-pin slew at TT on one gated clock; and the top's `levels` check,
which waits for both partitions. Every miss stands in `signoff/pending` with its
figure, and the list below says why.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| DFI data beats, sustained workload | at least 75% | 84.8% | `make bench` (`+test=workload`), commit 8d6b753; sign-off `bench` of the fourth build |
| AXI read request to first DFI command | at most 6 cycles | 6 cycles | the same |
| DFI read data to AXI R valid | at most 7 cycles | 5 cycles | the same |
| reserved slots lost | 0 in either mode | 0 in all 12 runs; 1 in `+test=table` with seeds 2, 10 and 20 (open, DR-38) | `make bench`, commit 8d6b753; seeds 1 to 40 by hand |
| setup at SS, routed | no violation | `dmc_port` +6.5 ps, `dmc_sched` +6.5 ps, `dmc_top` +8.1 ps | sign-off runs of the fourth build (runs/2026-12-25-fourth-build.rst) |
| hold at FF, routed | no violation | `dmc_port` +7.3 ps, `dmc_sched` +2.3 ps, `dmc_top` +14.0 ps | the same runs |
| static IR drop | 0.5% a partition, 2.5% top | `dmc_port` 0.28%, `dmc_sched` 0.19%, `dmc_top` 2.23% (3.09% before) | the same runs |
| clock-pin slew at TT | at most 60 ps | `dmc_port` 44.7 ps, `dmc_top` 38.0 ps; `dmc_sched` 62.5 ps on 9 of 5,121 pins (open) | the same runs |
| port skew | at most 62.5 ps | `dmc_port` 26.3 ps, `dmc_sched` 4.8 ps, `dmc_top` 46.5 ps (81.4 before) | the same runs |
| DRC, LVS, router violations | clean | LVS and router clean everywhere; DRC: 0 judged markers at every level (the decks on 36 of 120, 36 of 156 and 216 of 1,078 windows; at the top 0 on another 216 with `--seed 2`) | the same runs |
| electrical limits | Liberty's and the SDC's, a buffer at each switching port | slew, capacitance and fanout clean everywhere; `scan_out` driven by the scan output gate without a buffer at every level (open) | the same runs |
| coverage, lines and branches | at least 90% | 99.5%/99.5%, 100%/100%, 99.9%/99.8% | the same runs |
| mutants caught | at least 85% | `dmc_port` 100%, `dmc_sched` 86.7%, `dmc_top` 100% | the same runs |
| partition utilisation | 54% port, 58% scheduler, plan +- 8 | 55.6% and 52.2% | `make checks` on the final databases, runs/2026-12-25-checks-fourth-build.txt |
| SLVT share | at most 35% of cells | `dmc_port` 3.9%, `dmc_sched` 16.0%, `dmc_top` 6.4% | the same |
| cells (synthesized) | at most 1.5 times the planned 40,000 at each partition (sign-off `size`) | 17,824 and 58,421 | sign-off `size` |
| power | none set | `dmc_port` 63.7 mW, `dmc_sched` 10.0 mW, `dmc_top` 272.4 mW with its partitions | sign-off `power` (typical corner) |

Register-file figures rest on the macro's typical-only Liberty with a 10% derate,
so paths through them are estimates.

## Open items

- Scan outputs: each chain now leaves through an AND with `scan_mode`, so that
  `scan_out` is 0 after reset in functional mode, but the gate drives the port
  directly, and sign-off wants a buffer at every switching port (pending at every
  level). An ECO that added the buffers and routed them in place did not converge
  (692 router violations at `dmc_port`) and was withdrawn. The stitch is to put the
  buffer after the gate at the next build.
- `dmc_sched` clock-pin slew at TT: 62.5 ps on 9 pins of one queue entry's gated
  update clock, after the ECO moved its driver to SLVT; sizing it up needs a reroute.
- DR-38: in `+test=table` with seeds 2, 10 and 20 (of 1 to 40) port 1 loses a
  reserved slot in the 8-cycle step, because an LO precharge of a shared bank closes
  its row inside its slot. The specification's guard holds that precharge and the
  reference model does, but the RTL's bank part covers private banks only. The whole
  rule is built on the branch `dr38-shared-bank-guard` (57,734 cells at commit
  50a9fee, under the 60,000 limit); it enters main with the next build of the
  scheduler and the top. The bench's slot judge on main now settles shared reads
  from the R pins, which the branch's random seed 79 needed. The twelve runs use
  seed 1.
- Outside the twelve runs, `+test=random +seed=49` fails: in degraded mode a HI read
  waits behind its own port's writes until it overruns (DR-36).
- `dmc_port` was SIGNOFF PASS in the third build; it is OPEN now only for its scan
  outputs' buffer.
- The project's own checks on the final databases (`make checks`,
  runs/2026-12-25-checks-fourth-build.txt): scan shift passes on all 4+4+24 chains;
  the four-state check passes on the RTL and on the netlists (7 scan outputs were
  unknown before); flat clock skew passes at SS and FF (19 registers up to 85.2 ps
  before); the partition-feed IR check passes (worst 1.41%). Flat timing misses one
  path in func mode at SS: `u_port3`'s write-data valid register to the top's
  `u_wr_station.dfi_wrdata_mask[22]`, -12.1 ps, which each level's own run passes
  against the port's timing view (the top +8.1 ps); shift mode and FF pass.
- `make signoff` has not been run end to end from a clean checkout; its stages ran
  one by one here, from the committed files.
- The interface specification does not give the credit return latency or when the
  read return buffer frees space, which the bench's slot judge takes from the RTL
  (8 and 12 cycles).

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks at every level,
lints the RTL, runs the reference model's tests, takes the port partition through
global placement with its floorplan check, and runs signoff's early constraint
check on every level.

The whole build and sign-off, from a clean checkout:

    make signoff

It builds every level to GDS (the partitions with 8 threads each side by side, then
the top with 8), applies the scripted ECO to each routed database, writes the
partitions' views, runs `signoff run` on each level and the project's own checks
(`make checks check-faults`). Each level's flow repeats exactly only at its own
thread count, which `mk/flow.mk` fixes. After a change that moves the figures,
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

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
