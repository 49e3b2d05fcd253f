=====================
Gyrolite-DMC releases
=====================

Each release is the hard macro ``dmc_top``, with its partitions ``dmc_port``
(placed four times) and ``dmc_sched``, from one build whose levels are all
SIGNOFF PASS. The latest comes first.

Release 1.4
===========

Release 1.4 mends four faults of release 1.3's scheduler (issue 37) and states
two arbitration rules of *Gyrolite-DMC interface* as release 1.3 already
selects (issue 36). It is a new layout of the scheduler and the top; the port
partition's RTL and flow inputs are release 1.3's, and its layout gives release
1.3's figures. It is commit 76b3eac. Every level is SIGNOFF PASS in the
fourteenth build, one ``make signoff`` of one commit, every project check
passed in the same run, and ``signoff run --release`` passed at every level on
that build's databases.

Commit and run
--------------

The fourteenth build (run record *Fourteenth build: release 1.4*,
``runs/2026-12-29-fourteenth-build.rst``) started from an empty build folder
on a new machine. The port partition was built with ``make dmc_port-views``
at d66dd3a and the scheduler with ``make dmc_sched-views`` at 117211d, whose
flow inputs are those of the release. ``make signoff THREADS=4
THREADS_dmc_top=14 SIGNOFF_FLAGS=--record`` then ran once on 772f2b9 in a
checkout with no local change, built the top, signed off every level and ran
the project's checks. The release commit 76b3eac adds the build's figures in
``runs/signoff.csv``. The build's record, excerpts and picture, these notes and
the README followed in later commits, which change no file that the flow or
sign-off reads. On a checkout of 76b3eac with no local change, on the
build's databases, each level ran ``signoff run signoff/LEVEL.toml --release``
and gave SIGNOFF PASS, and ``make handoff`` at 41c0655, whose later commits
change documents only, wrote the 43 views and passed its manifest check
(``runs/2026-12-29-release-1.4.txt``). ``make handoff-compare`` against
release 1.3 was not run, because release 1.3's hand-off is not on this
machine.

No script or patch of an earlier ECO or metal change is left out of this
layout: the routed database's timing ECO (``flow/scripts/eco.tcl``) runs in
every build as a stage of the flow.

The changes and their reasons
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - fault
     - change
     - reason
   * - 1 (high)
     - From the cycle after a bank becomes urgent until its REFpb, no ACT,
       RD16 or WR16 of a request goes to the bank, in every mode, except the
       slot owner's own commands in its reserved slot (8d515c3).
     - The refresh precharge was offered only while tRTP allowed it, and
       another port's row hits restarted tRTP every 4 cycles, so the gap
       between two REFpb to a bank had no bound (6,576 cycles in the bench
       step against 2 x tREFI = 6,240).
   * - 2 (high)
     - The claims on a bank are taken in order of age, HI before LO in
       degraded mode, and a claimant gives way only to a claim before it
       (8d515c3).
     - A claimant that needed a precharge gave way to every claim whose next
       command was a column command on the bank, and row hits that kept
       coming became such claims, so an aged read of another row waited
       3,216 cycles (DR-45).
   * - 3 (high)
     - A port dropped in degraded mode or while returning with requests
       queued starts the change again: its requests drain, and degraded
       mode takes effect at the next frame boundary after the drain. A
       requested return is kept (8d515c3).
     - The dropped port's queued requests waited for normal mode, a HI read
       behind one of them under the same-block rule overran, and the
       overrun cancelled every return.
   * - 4 (medium)
     - In normal mode, when the requests that set the direction are of both
       directions and the strong ones do not decide, the oldest of them that
       has waited three age caps (192 cycles) sets the direction (8d515c3).
     - No direction was held, and a stream of aged writes kept an aged LO
       read waiting for thousands of cycles. Turning the bus at the age cap
       itself cost the sustained workload 7 points of data beats, because
       single aged writes among aged reads then took two turnarounds each.

Issue 36 changes section Arbitration of the interface specification only: the
direction hold and the write batch's direction count an LO request only while
its RD16 or WR16 is held back only by the bus timing (tCCD_S, tCCD_L, tWTR and
tRTW), judged in the cycle before, and the slot owner's own PREpb can close a
claimant's row before its column command, after which the claimant opens it
again. The configuration rule that keeps tWTR and tRTW below tRAS stays,
without the claim that it keeps the owner's PREpb clear of the claimant.

The other commits since release 1.3 change the bench, the reference model,
the documents and the run records. One bench change (117211d) lets the slots
step skip a late owner read whose bank a REFpb selected before the AR keeps
shut past the slot, as it already skipped one behind a WR16; with the new
scheduler's timing 7 seeds of ``make bench-sweep`` met that case. The
outlines, the pin order of every level, the power grid and the budget set are
release 1.3's. Between release 1.3 (9f5aa14) and release 1.4 the RTL differs
only in ``rtl/sched/dmc_sched.sv``, ``dmc_sched_mode.sv``,
``dmc_sched_queue.sv`` and ``dmc_sched_refresh.sv``, and the flow not at all.

Each fault has a bench step that fails on release 1.3's RTL and passes on
release 1.4's (``runs/2026-12-29-bench-issue37.txt``; *Verification*, section
Testbench runs, table Steps for the rules that release 1.3 broke). ``make model-test`` gives 58
passed, with no listed miss.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - ``make signoff`` (fourteenth build, ``--record``)
     - ``signoff run --release``
     - Outline
   * - ``dmc_port``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - 77 x 145.8 um (as 1.3)
   * - ``dmc_sched``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
     - 114 x 114.75 um (as 1.3)
   * - ``dmc_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (control mutants 20 of 20)
     - 476 x 216.27 um (as 1.3)

Nothing is entered in ``signoff/pending``. The project's checks (``make checks
check-faults``) passed at the end of the same ``make signoff``: scan shift,
four-state reset, flat timing at SS and FF in both modes (54 pairs of parts in
functional mode and 56 in scan shift, no violation), flat skew (every port
register within 62.5 ps of the mean, worst 45.1 ps at SS), level figures and
feed IR, with every planted fault caught.

.. list-table:: Figures of the fourteenth build (release 1.3's in parentheses)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
   * - worst setup slack (SS), hold slack (FF), ps
     - +5.2, +7.7 (the same)
     - +7.5, +1.3 (+5.3, +7.3)
     - +37.8, +4.5 (+15.7, +4.8)
   * - synthesized cells
     - 17,824 (the same)
     - 63,757 (60,519); 57,212 without buffers and ties (limit 60,000)
     - 10,071 of its own (the same)
   * - clock-pin slew at TT, port register skew at SS
     - 53.5, 26.2 ps (the same)
     - 46.4, 6.4 ps (49.6, 8.7)
     - 26.9, 52.1 ps (28.2, 45.5)
   * - worst data slew (limit 320 ps)
     - 293.7 ps (the same)
     - 293.3 ps (246.8)
     - 309.8 ps (310)
   * - static IR drop
     - 0.28%
     - 0.22% (0.23%)
     - 2.08%
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 99.8%, 99.6%
     - 99.8%, 99.5%
   * - mutants caught (control mutants)
     - 100% (100%)
     - 93.3% (96.7%), survivors 19 and 29 (100%)
     - 96.7% (100%), survivor 10 (100%)

At the top the sustained workload keeps 88.1% of the DFI cycles busy with data
(85.5%), a read takes 6 cycles to its first DFI command and 5 from the DFI
data to R valid, no reserved slot is lost, and the DR-42 step's aged read waits
186 cycles (139) against ``OVERRUN_LIMIT`` 512.

The scheduler's hold at FF, +1.3 ps, is its lowest margin and lower than
release 1.3's +7.3 ps. The top's setup at SS rose to +37.8 ps; its routed ECO
moved 9 clock buffers to SLVT for hold into the partitions, the root buffer
``clkbuf_0_core_clk`` among them, and its port register skew, 52.1 ps against
62.5, is higher than release 1.3's 45.5 ps.

Open items
----------

- **Mutant survivors.** Scheduler survivor 19 (``read_before`` stuck at 1 for
  one queue entry in the new direction logic, which turns the bus to reads) and
  top survivor 10 (``u_sched.u_slot.s1_later_ahead_q[8]`` stuck at 0) are new in
  this build's draw. Their bench steps came after the release commit. ``slots``
  phase 7 (2c09f46) catches top 10. The ``hazard`` step of 39bc20d puts a lone
  late LO write into each of the 24 queue entries and catches scheduler 19. In
  the CI run of 39bc20d sign-off's mutant check gave 100%, 96.7% and 100%, with
  scheduler survivor 29, judged not killable as before, the only one left.
- **Bench run time.** The twelve sign-off runs take 31 to 49 s together,
  depending on the machine's load, against sign-off's guidance of 40 s.
- **The bench's steps for an aged read behind aged row hits** pass by 16 to
  21 cycles, and the issue's cases at 40 queue entries were not run.
- **Direction threshold.** An aged request sets the direction against aged
  requests of the other direction only after 192 cycles.
- **Fault 4 of issue 27, fault 2 case C, the 18-cycle claim latency, the slot
  judge's private refresh check, the top's GDS and the estimates** stand as
  in release 1.3, below.
- **Not covered by any check:** current density in the supply grid, the
  chip's drop up to the bumps, the inside of the register files, antennas
  (the kit has no rules), devices in LVS (sign-off traces metal and vias to
  the pins), and DRC outside the windows that sign-off samples.

Release 1.3
===========

Release 1.3 mends five faults of release 1.2's RTL, four in the scheduler and
one in the top, and one flow constraint (issue 27), and closes DR-45. It is a
new layout of the scheduler and the top; the port partition's RTL is release
1.2's, and its layout changed only through the flow's new scan budget. It is
commit 9f5aa14. Every level is SIGNOFF PASS in the thirteenth build, one
``make signoff`` of one commit on a clean clone, every project check passed in
the same run, and ``signoff run --release`` passed at every level on that
build's databases.

Commit and run
--------------

The thirteenth build (run record *Thirteenth build: release 1.3*,
``runs/2026-12-28-thirteenth-build.rst``) ran on a clean clone with an empty
build folder. The partitions were built first, each with ``make
LEVEL-views`` at 4ef3f2e's flow inputs, which 90fe052 leaves unchanged; ``make
signoff THREADS=4 THREADS_dmc_top=14 SIGNOFF_FLAGS=--record`` then ran once on
90fe052, built the top and signed off every level, and ran the project's checks. It
printed no error; its exit status was not captured.

The release commit 9f5aa14 is 90fe052 with the build's figures in
``runs/signoff.csv``, which ``--record`` wrote. The build's record,
excerpts and picture, these notes and the README followed in later commits,
which change no file that the flow reads. One later commit, 2caef0c, changes
the bench's slot judge (``tb/slot_judge.svh``), which sign-off's ``bench``
check runs: with it the 13 standing runs pass (``make bench``), the seed
sweep passes 150 of 150, and sign-off's function checks (lock, design,
bench, coverage and mutants) passed at every level in the CI run of
05be730; the other sign-off checks were not run again with it. On a clean
checkout of 9f5aa14 in the build's clone, each level ran ``signoff run signoff/LEVEL.toml --release --out
build/release/LEVEL``, and ``make handoff`` wrote the views
(``runs/2026-12-29-release-1.3.txt``).

No script or patch of an earlier ECO or metal change is left out of this
layout: the routed database's timing ECO (``flow/scripts/eco.tcl``) runs in
every build as a stage of the flow.

The changes and their reasons
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - fault
     - change
     - reason
   * - 1 (high)
     - A port whose degraded action is THROTTLE with a limit of 0 is a
       dropped port in every respect: it is stopped, its queued requests
       drain during the change, and the drain check counts them. The
       throttle applies only to a limit above 0 (f40d182).
     - With a limit of 0, the port got no stop, its queued requests did not
       drain, and in degraded mode its limit blocked every column, so that a
       HI request behind its write waited for ever (*Gyrolite-DMC
       interface*, section Degraded mode).
   * - 2 (high)
     - A request past the age cap, a pressing request and a draining request
       claim their bank, in every mode. Requests of lower rank whose command
       would restart the bank timer that a claimant waits for, or close the
       row that it opened, are held back, except the slot owner's own
       commands in its reserved slot. The claims are registered and gathered
       by a bank scan, off the loop of the select and the bank state, so a
       hold can start up to 18 cycles late (a8267d9, 933a797). A rule in
       section Configuration rules keeps tWTR and tRTW below tRAS.
     - The scheduler took the first eligible candidate by rank, so younger
       requests of lower rank to the same bank restarted tRTP or closed the
       row in every cycle, and an old or draining request could wait without
       bound. DR-45 is the degraded-mode case between two HI ports.
   * - 3 (medium)
     - Aged, pressing and draining requests set the bus direction whatever
       their next command. In normal order, HI and pressing claims of one
       direction set it over aged LO requests (a8267d9, 32694cf). The run of
       8 stays in degraded order only, as in release 1.2.
     - Only open row hits counted for the direction, so an aged HI request
       that needed an ACT or a precharge set none, and a root blocker of a HI
       request kept its LO rank and was never pressing.
   * - 4 (medium)
     - The guard holds a private bank's REFpb and its refresh precharge
       through every cycle of its owner's running reserved slot, served or
       not (0f05528).
     - Once the owner had issued in its slot, the slot counted as served and
       the next one was far away, so refresh passed in the owner's slot.
   * - 5 (low)
     - The return FIFO's assertion allows a push in the cycle in which the
       oldest entry is popped (e1081bd).
     - At the largest allowed read latency (62 cycles) the FIFO is full when
       a push and the pop meet, which is safe, and the assertion fired.
   * - 6 (low)
     - The flow budgets of ``scan_en`` and ``scan_mode`` come from the 10 ns
       shift clock: ``-max -4750`` at the top and ``-max 250`` in the
       partitions, with a flow-only false path from ``scan_mode`` to
       ``scan_out*``. ``make check-scan-budget`` derives both budgets from
       the shift SDCs and requires the case analysis in both sign-off modes
       (e814d5d, 8ec0515).
     - The budgets rested on a 12.5 ns shift clock and on sign-off timing
       these pins in shift mode, which it does not: both sign-off modes hold
       them by case analysis.

The other commits since release 1.2 change the bench, the reference model,
the documents and the run records. The outlines, the pin order of every
level, the power grid and the budget set are release 1.2's. Between release
1.2 (a77d81c) and release 1.3 the RTL differs only in
``rtl/sched/dmc_sched.sv``, ``dmc_sched_guard.sv``, ``dmc_sched_mode.sv``,
``dmc_sched_queue.sv`` and ``rtl/top/dmc_top_rd_fifo.sv``, and the flow
only in ``flow/flow.sdc`` and ``flow/dmc_top/flow.sdc`` (``git diff --stat
a77d81c 90fe052``).

Rows that it closes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - row
     - the runs that reach the case
   * - DR-45
     - The last step of ``+test=mode``: in degraded mode with ports 1 and 3
       HI, port 3 writes row 1 of bank 11 every 22 cycles and port 1 reads
       row 2. On release 1.2's RTL port 1's reads get no RD16 in 562
       cycles, port 1 overruns and the return to normal mode is cancelled;
       on release 1.3's RTL they wait 106 and 119 cycles against the step's
       bound of 150, and the return completes
       (``runs/2026-12-29-bench-dr45.txt``). The ``latency`` step with aged
       reads behind row hits and the ``mode`` step with a drain behind row
       hits reach the same claim in normal mode and during the change, and
       fail on release 1.2's RTL (``runs/2026-12-28-bench-issue27.txt``).
       These are standing runs of ``make bench`` and of sign-off's
       ``bench``.

Each fault of issue 27 has a bench step that fails on release 1.2's RTL and
passes on release 1.3's (``runs/2026-12-28-bench-issue27.txt``;
*Verification*, section Steps for the rules that release 1.2 broke). ``make
model-test`` gives 50 passed and 1 strict expected failure, the listed miss
``test_aged_lo_reads_among_longer_aged_lo_writes``.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - ``make signoff`` (thirteenth build, ``--record``)
     - ``signoff run --release``
     - Outline
   * - ``dmc_port``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - 77 x 145.8 um (as 1.2)
   * - ``dmc_sched``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
     - 114 x 114.75 um (as 1.2)
   * - ``dmc_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (control mutants 20 of 20)
     - 476 x 216.27 um (as 1.2)

The release runs add ``record``, which compares each run's main figures
with ``runs/signoff.csv`` of the release commit. Nothing is entered in
``signoff/pending``. The project's checks (``make checks check-faults``)
passed at the end of the same ``make signoff``: flat timing at SS and FF in
both modes (worst setup +10.9 ps at SS, worst hold +32.4 ps at SS and +9.4
ps at FF), flat skew (45.7 ps from the mean at SS and 30.4 ps at FF, against
62.5), scan shift, four-state reset, level figures and feed IR, with every
planted fault caught (``runs/2026-12-29-checks-thirteenth-build.txt``).

.. list-table:: Figures of the thirteenth build (release 1.2's in parentheses)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
   * - synthesized cells
     - 17,824 (17,824)
     - 60,519 (59,254); 54,329 without buffers and ties (limit 60,000)
     - 10,071 of its own (10,071)
   * - clock-pin slew at TT, port register skew at SS
     - 53.5, 26.2 ps (44.3, 24.0)
     - 49.6, 8.7 ps (51.1, 6.5)
     - 28.2, 45.5 ps (25.7, 49.3)
   * - worst data slew (limit 320 ps)
     - 293.7 ps (272.6)
     - 246.8 ps (254.5)
     - 310 ps (312.6)
   * - static IR drop
     - 0.28% (the same)
     - 0.23% (0.21%)
     - 2.08% (the same)
   * - power, typical corner
     - 63.7 mW (the same)
     - 8.4 mW (the same)
     - 270.6 mW (270.8)
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 100%, 99.8%
     - 99.9%, 99.7%
   * - mutants caught (control mutants)
     - 100% (100%)
     - 96.7% (96.7%), survivor 29 as before
     - 100% (100%)

At the top the sustained workload keeps 85.5% of the DFI cycles busy with
data (84.8%), a read takes 6 cycles to its first DFI command and 5 from the
DFI data to R valid, no reserved slot is lost, and the DR-42 step's aged
read waits 139 cycles (107) against ``OVERRUN_LIMIT`` 512.

Margins against release 1.2
---------------------------

.. list-table:: Worst slack over every mode and corner, ps (thirteenth build; release 1.2 in parentheses)
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - setup (SS)
     - hold (FF)
     - against release 1.2
   * - ``dmc_port``
     - +5.2 (+4.3)
     - +7.7 (+5.4)
     - both higher
   * - ``dmc_sched``
     - +5.3 (+5.1)
     - +7.3 (+3.7)
     - both higher
   * - ``dmc_top``
     - +15.7 (+35.7)
     - +4.8 (+4.9)
     - setup lower, below

TNS is 0 at every level, mode and corner. **The top's setup at SS, +15.7 ps
(+35.7),** is on release 1.2's family of path, now from ``u_port2/wd_valid``
to ``u_wr_station.dfi_wrdata_mask[29]``: ``wd_valid`` leaves the port and
fans out through buffers across the hub to the write station's mask
registers. The top's own netlist is release 1.2's (10,071 cells), but the
new scheduler's views changed its placement. At global route the flow saw
-127.0 ps on ``u_port3`` to ``dfi_wrdata_mask[30]`` before its repair and
+27.4 ps after it; the routed ECO moved 12 cells to SLVT. The top's hold,
+4.8 ps at FF on ``axi1_rready`` into ``u_port1``, rests on the ECO's 8
clock buffers moved to SLVT for hold into the partitions, as in release 1.2.

The scheduler's worst setup path is in the loop of the select and the bank
state (``t_wr[0]`` to ``u_queue/entry_eligible[15]``). The bank claims are
registered, and the change reaches the strong claims registered (933a797),
so the claims are not in that loop; at 32694cf, before that, the loop went
through the mode's next state and missed by 63.8 ps
(``runs/2026-12-28-twelfth-build.rst``).

Views against release 1.2
-------------------------

``make handoff`` on the release commit wrote the 43 views and passed its
manifest check: every view was written from the databases that the
thirteenth build's sign-off runs judged, at 9f5aa14, and the partitions
inside the top's GDS equal their own GDS. ``make handoff-compare`` against
release 1.2's hand-off was not run, because that hand-off is not on this
machine and the repository does not hold it. Against the sizes that release
1.2's comparison lists (``runs/2026-12-27-handoff-compare-1.1-1.2.txt``), the
three LEFs (230,121, 97,190 and 618,650 bytes), the three pin orders
(85,289, 35,988 and 239,438 bytes), the six constraint files and the two
budget sets have the same sizes; their content was not compared. The
constraints under ``constraints/`` and the floorplan scripts that place the
pins did not change between the two releases.

Open items
----------

- **The top's setup margin** is +15.7 ps against release 1.2's +35.7 ps,
  above.
- **The top's worst data slew** is 310 ps at SS (``output3500/Y``) against
  320 ps, and the port's 293.7 ps.
- **Fault 4:** the guard holds a private bank's refresh through every cycle
  of its owner's reserved slots and while the owner's next slot starts
  within tRFCpb (tRP + tRFCpb for the precharge). It does not confine the
  refresh to the owner's refresh windows as the issue's rule states; the
  specification states the rule as built.
- **Fault 2, case C** (tWTR above tRAS) is answered by a configuration rule,
  not by the RTL, and no bench step runs such a timing.
- **Normal-mode aged LO reads** among other ports' aged LO writes have no
  bound (the model's listed miss, as in release 1.2), and no bench step.
- **A bank claim's hold** can start and end up to 18 cycles late, which the
  specification relies on tRAS to absorb.
- **A THROTTLE write to 0 in degraded mode** stops the port and leaves its
  queued requests for normal mode, so a HI request behind one of them can
  overrun. No rule excludes such a write.
- **The slot judge's private refresh check** leaves unjudged a precharge in
  the owner's slot that a queued request's row miss can explain (9 in the
  150 runs of ``make bench-sweep``, 0 in the standing runs); before that
  change the sweep failed 7 seeds on such precharges, which a probe of the
  scheduler showed to be other ports' row-miss precharges in a served slot
  (``runs/2026-12-29-bench-sweep.txt``).
- **Mutant survivor** sched 29 (the rescan's phase after reset) is judged
  not killable.
- **The top's GDS** holds most standard cells' shapes two or three times
  over, exactly on top of each other, as release 1.2's did (*Gyrolite-DMC
  integration notes*, section Hand-off views).
- **Estimates.** Paths through the register files rest on the macro's
  typical-only Liberty with a 10% derate.
- **Not covered by any check:** current density in the supply grid, the
  chip's drop up to the bumps, the inside of the register files, antennas
  (the kit has no rules), devices in LVS (sign-off traces metal and vias to
  the pins), and DRC outside the windows that sign-off samples.

Release 1.2
===========

Release 1.2 is a functional ECO of release 1.1: it fixes two faults of the
slot guarantees that release 1.1 listed as open, DR-42 in the scheduler and
DR-44 in the top's DFI control, and leaves the rest of the block as released.
It is commit a77d81c. Every level is SIGNOFF PASS in the eleventh build,
one ``make signoff`` of one commit from a clean clone on an empty build
folder; every project check passed in the same run; and ``signoff run
--release`` passed at every level on that build's databases.

Commit and run
--------------

The eleventh build (run record *Eleventh build: release 1.2*,
``runs/2026-12-27-eleventh-build.rst``) ran ``make signoff THREADS=4
THREADS_dmc_top=14 SIGNOFF_FLAGS=--record`` once, on a clean clone of
56026c8 with an empty build folder, from synthesis of every level to the
project's checks, in 2 h 40 min, and ended with exit status 0.

The release commit a77d81c is 56026c8 with the build's figures in
``runs/signoff.csv``, which ``--record`` wrote, the hand-off comparison
(``make handoff-compare``, commit 79ac842), and the build's record and
excerpts under ``runs/``; the pictures, these notes and the README followed
in later commits, which change no file that the flow or sign-off reads. None
of the files
that sign-off judged differs between 56026c8 and a77d81c, as the
hand-off's manifest check confirms for all 60 of them. On a clean
checkout of a77d81c in the build's clone, each level then ran
``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``
(3, 3 and 6 threads), and ``make handoff`` wrote the views. The release
runs' excerpts are in ``runs/2026-12-27-release-1.2.txt``.

The change and its reason
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - row
     - change
     - reason
   * - DR-42 (medium)
     - In degraded mode, while the aged HI requests whose column command
       waits only for the bus timing are of both directions, the direction
       of the last aged HI column command keeps the bus until 8 such
       commands in a row have had it, and then the other direction takes
       it (*Gyrolite-DMC interface*, section Arbitration). The scheduler's
       queue counts the run with a direction bit and a 4-bit count, fed
       from the command register, so that the count is outside the loop of
       the select and the bank state (commits f5d2f85 and 0520a97). The
       specification names the cycle in which the RTL applies the
       direction, one cycle after it is judged, for this rule and for
       DR-36's, and says why every bound still holds; the reference model
       follows that cycle (d995dff).
     - With three HI ports in degraded mode, an aged HI read could starve
       behind the aged writes of the other HI ports: in the model case
       ``degraded_aged_writes_of_other_ports`` port 1's reads waited at
       least 2,213 cycles, the overrun cancelled the return to normal mode
       and the dropped port was never resumed.
   * - DR-44 (low)
     - The top's DFI control raises ``dfi_phyupd_ack`` in cycle *A* only
       while ``dfi_phyupd_req`` is still high at the pins in cycle *A* - 1;
       the update's state still steps as in release 1.1, so that the hold
       and a controller update that falls due keep their timing (209bc7f).
       The specification gives a request withdrawn in *A* - 1 the window of
       a withdrawn request, to *A* + 2 (e1b8fd7; section Updates).
     - Under the handshake of *Gyrolite-DMC interface*, section Updates,
       the acknowledge answers only a request that the PHY still holds;
       release 1.1 acknowledged a request withdrawn in cycle *A* - 1 for
       one cycle.

The other commits since release 1.1 change the bench, the documents, the
flow's partition clock step (its buffer trials in one procedure, 1d3dfd6,
with identical log lines on one tree:
``runs/2026-12-27-partition-clock-refactor.txt``), the floorplan picture
(``make picture``) and the hand-off comparison. The outlines, the pin order
of every level, the power grid and the budget set are release 1.1's.

Rows that it closes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - row
     - the run that reaches the case
   * - DR-42
     - ``make model-test``: ``degraded_aged_writes_of_other_ports`` and
       ``degraded_aged_writes_dense`` pass, with no expected failure left.
       The bench's DR-42 step, the last steps of ``+test=mode`` (three HI
       ports in degraded mode, two streaming writes and one reading and
       writing, port 2 dropped), asserts the aged read's wait against
       ``OVERRUN_LIMIT``, the return to normal mode and the dropped port's
       first read after it: the read waited 107 cycles in the
       eleventh build's sign-off bench. On release 1.1's RTL the step fails
       (``a HI read of port 1 (accepted 47933) waited 1222 cycles,
       OVERRUN_LIMIT 512``; *Verification*).
   * - DR-44
     - The end of ``+test=random``: the bench's DFI model withdraws PHY
       requests in *A* - 1, on an idle controller, with data in flight and
       with a controller update due, and fails any acknowledge of a
       withdrawn request and any command in its window. On release 1.1's
       RTL it fails (``dfi_phyupd_ack rose in cycle 17744 for the request
       from 17737 withdrawn in cycle 17743 (A - 1)``).

Both are standing runs of ``make bench`` and of sign-off's ``bench``. Of 15
hand mutants of the changed lines, the bench of 261cf70 caught 8, and the two
steps of ``mode`` in 8ac4f0f catch the other 7 (the 8 were not run again with
the final bench); sign-off's own mutants are below. ``make bench-sweep`` passed 150
of 150 runs with no slot lost on the ECO's RTL (bench of 8d91ae5). DR-45,
found by the bench's tuning sweeps of the DR-42 step, stays open.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - ``make signoff`` (eleventh build, ``--record``)
     - ``signoff run --release``
     - Outline
   * - ``dmc_port``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - 77 x 145.8 um (as 1.1)
   * - ``dmc_sched``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
     - 114 x 114.75 um (as 1.1)
   * - ``dmc_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (control mutants 20 of 20)
     - 476 x 216.27 um (as 1.1)

The release runs add ``record``, which compares each run's main figures
with ``runs/signoff.csv`` of the release commit. Nothing is entered in
``signoff/pending``. The project's checks (``make checks check-faults``)
passed at the end of the same ``make signoff``: flat timing at SS and FF in
both modes (worst setup +32.4 ps at SS, worst hold +18.3 ps at SS and +7.0 ps
at FF), flat skew (53.2 ps from the mean at SS and 34.8 ps at FF, against
62.5), scan shift, four-state reset, level figures and feed IR, with every
planted fault caught (``runs/2026-12-27-checks-eleventh-build.txt``).

.. list-table:: Figures of the eleventh build (release 1.1's in parentheses)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
   * - synthesized cells
     - 17,824 (17,824)
     - 59,254 (59,071)
     - 10,071 of its own (10,018)
   * - clock-pin slew at TT, port register skew at SS
     - 44.3, 24.0 ps (the same)
     - 51.1, 6.5 ps (42.9, 9.6)
     - 25.7, 49.3 ps (45.4, 51.8)
   * - worst data slew (limit 320 ps)
     - 272.6 ps (the same)
     - 254.5 ps (255.0)
     - 312.6 ps (314.2)
   * - static IR drop
     - 0.28% (the same)
     - 0.21% (the same)
     - 2.08% (the same)
   * - power, typical corner
     - 63.7 mW (the same)
     - 8.4 mW (the same)
     - 270.8 mW (270.9)
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 100%, 99.8%
     - 99.9%, 99.6%
   * - mutants caught (control mutants)
     - 100% (100%)
     - 96.7% (100%), survivor 29 as in 1.1
     - 100% (100%)

At the top the sustained workload keeps 84.8% of the DFI cycles busy with
data, a read takes 6 cycles to its first DFI command and 5 from the DFI data
to R valid, no reserved slot is lost, and the DR-42 step's aged read waits
107 cycles against ``OVERRUN_LIMIT`` 512 (the bench's figures in each run).

Margins against release 1.1
---------------------------

.. list-table:: Worst slack over every mode and corner, ps (eleventh build; release 1.1 in parentheses)
   :header-rows: 1
   :widths: 16 20 20 44

   * - Level
     - setup (SS)
     - hold (FF)
     - against release 1.1
   * - ``dmc_port``
     - +4.3 (+4.3)
     - +5.4 (+5.4)
     - equal: the same database
   * - ``dmc_sched``
     - +5.1 (+4.9)
     - +3.7 (+6.2)
     - hold lower, below
   * - ``dmc_top``
     - +35.7 (+50.6)
     - +4.9 (+4.6)
     - setup lower, below

TNS is 0 at every level, mode and corner. Two margins are below release
1.1's, both positive:

- **The scheduler's hold at FF, +3.7 ps (+6.2).** The worst hold path, in
  both modes, is a scan link: ``u_mode/mode[0]`` (QN) to the SI pin of
  ``u_queue/g_entry[1].payload_stored[26]``, whose clock comes through the
  entry's payload clock gate 16 ps after the launching register's. The run's
  new registers changed the scan order, which the flow stitches by
  placement, so this link is new (in release 1.1 that SI pin was fed from
  ``g_entry[2].payload_stored[26]`` with +44.2 ps). The flow's hold repair
  after global routing aims at 10 ps on the global route's estimate, and the
  routed link came out at +3.7 ps. The next paths are +3.8 ps
  (``req_col[14]`` to ``g_entry[7].payload_stored[26]``) and +5.0 ps.
- **The top's setup at SS, +35.7 ps (+50.6).** The worst path is release
  1.1's, from ``u_port3/wd_valid`` to ``u_wr_station.dfi_wrdata_mask[24]``:
  ``wd_valid`` leaves the port at 654 ps and fans out through eleven
  buffers across the hub to the write station's mask registers. Its data
  arrive at 1,660 ps against 1,614 ps in release 1.1. The top's netlist
  changed with DR-44's gate (10,071 synthesized cells against 10,018), so
  its placement and the buffering of this net came out otherwise, and the
  path is 46 ps longer. Flat timing gives the same path +32.4 ps.

The scheduler's setup rose from +4.9 to +5.1 ps; its worst path is an
output path (``u_select/rd_tag[8]`` to ``p1_rd_tag[3]``), and its worst
register-to-register path is in the loop of the select and the bank state
(``t_rp[2]`` to ``u_queue/candidate_q[23]``, +8.0 ps). The run's count and
direction registers have +410.6 ps at their inputs and start no endpoint's
worst path, so the count is not in that loop. The scheduler has 59,254
synthesized cells against sign-off's limit of 60,000.

Views against release 1.1
-------------------------

``make handoff-compare HANDOFF_EARLIER=<release 1.1's hand-off>
HANDOFF_SAME=dmc_port`` (``scripts/handoff/compare.py``) compared the 43
files of the two hand-offs, file by file, and passed
(``runs/2026-12-27-handoff-compare-1.1-1.2.txt``). It requires every level's
LEF pins and pin order to equal the earlier hand-off's, and each file of the
port partition, whose inputs did not change, to be equal but for its dates;
``make handoff-compare-faults`` shows it pass new dates and report each of
four planted faults (a GDS coordinate, a LEF pin shape, two rows of the
pin order, a netlist line).

.. list-table:: Release 1.2's views against release 1.1's
   :header-rows: 1
   :widths: 24 76

   * - Views
     - against release 1.1
   * - LEF of every level
     - equal in bytes: 1,487 pins of ``dmc_port``, 615 of ``dmc_sched`` and
       3,798 of ``dmc_top``, with their directions, uses, shapes, sizes and
       obstructions
   * - pin order of every level
     - equal in bytes (1,485, 613 and 3,796 signal pins)
   * - constraints of every level, budget sets of both partitions
     - equal in bytes
   * - ``dmc_port``: netlist and Liberty at SS, TT and FF
     - equal in bytes
   * - ``dmc_port``: GDS and SPEF at SS, TT and FF
     - equal but for the dates: the GDS's 117 structures are equal once the
       118 date records (BGNLIB, BGNSTR) are set aside, and each SPEF
       differs in its ``*DATE`` line only
   * - ``dmc_sched``: GDS, netlist, Liberty and SPEF
     - changed (DR-42): the GDS's ``dmc_sched`` structure and two via
       structures differ, with 10 standard cells no longer used and 4 new
       ones
   * - ``dmc_top``: GDS, netlist, Liberty, SPEF and flat timing
     - changed (DR-44, and the scheduler inside it): 212 of the GDS's
       structures are equal, ``dmc_port`` among them

The port partition's database is the tenth build's, byte for byte, because
its sources and flow inputs did not change and its flow repeats exactly at
its fixed thread count; only the date records that the GDS and SPEF writers
put in differ. Between release 1.1 (baeb054) and release 1.2 the flow,
constraints, sign-off configurations and design files differ only in
``flow/scripts/partition_clock_balance.tcl`` (the refactor above), and the
RTL only in ``rtl/sched/dmc_sched.sv``, ``dmc_sched_queue.sv``,
``dmc_sched_select.sv`` (DR-42) and ``rtl/top/dmc_top_dfi_ctrl.sv`` (DR-44)
(``git diff --stat baeb054 a77d81c``). So the power grid and the budget set
are release 1.1's; the LEFs are equal, and the static IR drop is the same at
every level.

Open items
----------

- **Margins** below release 1.1's: the scheduler's hold at FF (+3.7 against
  +6.2 ps) and the top's setup at SS (+35.7 against +50.6 ps), above.
  Against the fifth build, setup at SS is also lower at the port (+4.3
  against +5.2 ps), and hold at FF at the port (+5.4 against +7.9 ps).
- **The top's worst data slew** is 312.6 ps at SS (``output3484/Y``)
  against 320 ps.
- **DR-45** (medium, open): in degraded mode an aged HI request whose next
  command is a precharge can wait behind another HI port's row hits to its
  bank; no rule bounds it, and neither the model nor the RTL is changed. It
  was found by the bench's tuning sweeps of the DR-42 step, and release
  1.1's RTL behaves the same.
- **The bench's DR-42 step** bounds the aged read's wait; the count of aged
  HI writes that it sees is only a lower bound from the pins. DR-44's window
  of a request withdrawn in *A* - 1 (to *A* + 2) has not been seen to fail
  on a bad RTL.
- **Hand mutants:** of the 15 hand mutants of the changed lines, the bench
  of 261cf70 caught 8, and the two steps of ``mode`` in 8ac4f0f catch the
  other 7; the 8 were not run again with the final bench.
- **Mutant survivor** sched 29 (the rescan's phase after reset) is judged
  not killable (*Verification*, section Coverage and mutants).
- **The top's GDS** holds most standard cells' shapes two or three times
  over, exactly on top of each other (96 of its 165 standard cells three
  times, 63 twice), as release 1.1's did: the flow's GDS merge reads each
  partition's GDS into the top's layout, and KLayout adds the shapes of a
  same-named cell to the one already loaded (*Gyrolite-DMC integration
  notes*, section Hand-off views). The geometry is the same, sign-off's DRC
  and LVS ran on this GDS, and the partitions inside it equal their own GDS;
  a tool that counts shapes sees the repeats.
- **Estimates.** Paths through the register files rest on the macro's
  typical-only Liberty with a 10% derate.
- **Not covered by any check:** current density in the supply grid, the
  chip's drop up to the bumps, the inside of the register files, antennas
  (the kit has no rules), devices in LVS (sign-off traces metal and vias to
  the pins), and DRC outside the windows that sign-off samples.

Release 1.1
===========

Release 1.1 is the hard macro ``dmc_top``, with its partitions ``dmc_port``
(placed four times) and ``dmc_sched``, at commit baeb054. Every level is
SIGNOFF PASS in the tenth build, one ``make signoff`` of one commit from a
clean clone on an empty build folder; every project check passed in the same
run; and ``signoff run --release`` passed at every level on that build's
databases.

Commit and run
--------------

The tenth build (run record *Tenth build: the closure's one pass*,
``runs/2026-12-27-tenth-build.rst``) ran ``make signoff THREADS=4
THREADS_dmc_top=14 SIGNOFF_FLAGS=--record`` once, on a clean clone of
592bf28 with an empty build folder, from synthesis of every level to the
project's checks, in 4 h 30 min, and ended with exit status 0.

The release commit baeb054 is 592bf28 with the build's figures in
``runs/signoff.csv``, which ``--record`` wrote, and the build's record,
excerpts and pictures under ``runs/`` and the README. No file that the flow
or sign-off reads differs between the two but ``runs/signoff.csv``, which
only ``record`` reads. On a clean checkout of baeb054 in the build's clone,
each level then ran ``signoff run signoff/LEVEL.toml --release --out
build/release/LEVEL`` (3, 3 and 6 threads), and ``make handoff`` wrote the
views. The release runs' excerpts are in ``runs/2026-12-27-release-1.1.txt``.

Changes since release 1.0
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - what it gained
   * - the top balances the partitions' clock pins after global routing
       against its own registers (05e2896, 0ff06df; specification section
       Clock plan)
     - the pins lie 33.1 ps apart at SS (120.3 in release 1.0), and the
       project's flat skew check passes at SS: 45.7 ps from the mean against
       62.5 (83.3 in release 1.0, 7 misses)
   * - the bench's ``hazard`` step reads bursts of 9 to 64 blocks on every
       port (d4e64eb)
     - the top's control survivor 106 is caught; sign-off's mutant run of
       the top catches 20 of 20 control mutants
   * - the partitions' views also write ``PORT_CLOCK``, the mean clock
       arrival at their port registers, one session a corner
     - the figure that the top's balancing step aims at (237.1 ps in the
       port partition and 228.1 ps in the scheduler at SS)

The RTL is unchanged since release 1.0.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - ``make signoff`` (tenth build, ``--record``)
     - ``signoff run --release``
     - Outline
   * - ``dmc_port``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - 77 x 145.8 um
   * - ``dmc_sched``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
     - 114 x 114.75 um
   * - ``dmc_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - 476 x 216.27 um

The release runs add ``record``, which compares each run's main figures
with ``runs/signoff.csv`` of the release commit. Nothing is entered in
``signoff/pending``. The project's checks (``make checks check-faults``)
passed at the end of the same ``make signoff``: flat timing at SS and FF in
both modes, flat skew, scan shift, four-state reset, level figures and feed
IR, with every planted fault caught
(``runs/2026-12-27-checks-tenth-build.txt``).

.. list-table:: Figures of the tenth build
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
   * - worst setup, every mode and corner
     - +4.3 ps (SS)
     - +4.9 ps (SS)
     - +50.6 ps (SS)
   * - worst hold, every mode and corner
     - +5.4 ps (FF)
     - +6.2 ps (FF)
     - +4.6 ps (FF)
   * - clock-pin slew at TT, port register skew at SS
     - 44.3 ps, 24.0 ps
     - 42.9 ps, 9.6 ps
     - 45.4 ps, 51.8 ps
   * - worst data slew (limit 320 ps)
     - 272.6 ps
     - 255.0 ps
     - 314.2 ps
   * - static IR drop
     - 0.28%
     - 0.21%
     - 2.08%
   * - power, typical corner
     - 63.7 mW
     - 8.4 mW
     - 270.9 mW
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 100%, 99.8%
     - 99.9%, 99.6%
   * - mutants caught (control mutants)
     - 100% (100%)
     - 96.7% (100%)
     - 100% (100%)
   * - synthesized cells
     - 17,824
     - 59,071
     - 10,018 of its own

At the top the sustained workload keeps 84.8% of the DFI cycles busy with
data, a read takes 6 cycles to its first DFI command and 5 from the DFI
data to R valid, and no reserved slot is lost.

Setup and hold by mode and corner are in the run record. TNS is 0 in every
mode and corner at every level. Flat timing across both levels and every
instance found no violation: worst setup +37.9 ps (functional mode, SS),
worst hold +6.4 ps at SS and +5.7 ps at FF. The flat skew of the interface
registers is 45.7 ps from the mean at SS and 33.2 ps at FF, against 62.5 ps.

Views and manifest
------------------

``make handoff`` wrote 43 views of every level from the tenth build's
databases, with ``manifest.json``, whose check passed: every view is the
file that the manifest lists, each was written from a database, layout or
constraint file that its sign-off run judged, the checkout equals commit
baeb054 in the 60 files that sign-off judged, and the partitions inside the
top's GDS equal their own GDS. The views are built, not committed;
``runs/2026-12-27-handoff-tenth-build.txt`` lists them, and
*Gyrolite-DMC integration notes*, section Hand-off views, describes them.

.. list-table:: Views of release 1.1 (manifest.json of ``make handoff`` at baeb054)
   :header-rows: 1
   :widths: 14 12 54 20

   * - View
     - Level
     - Files
     - Bytes
   * - gds
     - ``dmc_port``
     - ``gds/dmc_port.gds``
     - 31,325,830
   * - gds
     - ``dmc_sched``
     - ``gds/dmc_sched.gds``
     - 90,008,736
   * - gds
     - ``dmc_top``
     - ``gds/dmc_top.gds``
     - 190,720,424
   * - abstract
     - ``dmc_port``
     - ``lef/dmc_port.lef``
     - 230,121
   * - abstract
     - ``dmc_sched``
     - ``lef/dmc_sched.lef``
     - 97,190
   * - abstract
     - ``dmc_top``
     - ``lef/dmc_top.lef``
     - 618,650
   * - timing
     - ``dmc_port``
     - ``lib/dmc_port_fast.lib``, ``lib/dmc_port_slow.lib``, ``lib/dmc_port_typical.lib``
     - 3,678,524
   * - timing
     - ``dmc_sched``
     - ``lib/dmc_sched_fast.lib``, ``lib/dmc_sched_slow.lib``, ``lib/dmc_sched_typical.lib``
     - 1,192,241
   * - timing
     - ``dmc_top``
     - ``lib/dmc_top_fast.lib``, ``lib/dmc_top_slow.lib``, ``lib/dmc_top_typical.lib``
     - 9,198,978
   * - netlist
     - ``dmc_port``
     - ``netlist/dmc_port.v``
     - 3,183,337
   * - netlist
     - ``dmc_sched``
     - ``netlist/dmc_sched.v``
     - 9,402,292
   * - netlist
     - ``dmc_top``
     - ``netlist/dmc_top.v``
     - 2,507,252
   * - parasitics
     - ``dmc_port``
     - ``spef/dmc_port_FF.spef``, ``spef/dmc_port_SS.spef``, ``spef/dmc_port_TT.spef``
     - 105,722,826
   * - parasitics
     - ``dmc_sched``
     - ``spef/dmc_sched_FF.spef``, ``spef/dmc_sched_SS.spef``, ``spef/dmc_sched_TT.spef``
     - 339,793,293
   * - parasitics
     - ``dmc_top``
     - ``spef/dmc_top_FF.spef``, ``spef/dmc_top_SS.spef``, ``spef/dmc_top_TT.spef``
     - 166,118,226
   * - constraints
     - ``dmc_port``
     - ``sdc/dmc_port.func.sdc``, ``sdc/dmc_port.shift.sdc``
     - 7,756
   * - constraints
     - ``dmc_sched``
     - ``sdc/dmc_sched.func.sdc``, ``sdc/dmc_sched.shift.sdc``
     - 5,483
   * - constraints
     - ``dmc_top``
     - ``sdc/dmc_top.func.sdc``, ``sdc/dmc_top.shift.sdc``
     - 7,637
   * - budget
     - ``dmc_port``
     - ``budget/dmc_port.budget.tsv``
     - 3,206
   * - budget
     - ``dmc_sched``
     - ``budget/dmc_sched.budget.tsv``
     - 4,085
   * - pin order
     - ``dmc_port``
     - ``pins/dmc_port.pins.tsv``
     - 85,289
   * - pin order
     - ``dmc_sched``
     - ``pins/dmc_sched.pins.tsv``
     - 35,988
   * - pin order
     - ``dmc_top``
     - ``pins/dmc_top.pins.tsv``
     - 239,438
   * - flat timing
     - ``dmc_top``
     - ``flat/pairs.tsv``, ``flat/timing_func_FF.rpt``, ``flat/timing_func_SS.rpt``, ``flat/timing_shift_FF.rpt``, ``flat/timing_shift_SS.rpt``
     - 58,774


Open items
----------

- **Margins.** Setup at SS is below the fifth build's at the port (+4.3
  against +5.2 ps) and the scheduler (+4.9 against +5.2 ps), and hold at FF
  at the port (+5.4 against +7.9 ps). All are positive.
- **The top's hold at FF** (+4.6 ps) rests on the routed ECO's move of 11
  clock buffers above ``u_port2``'s and ``u_sched``'s clock pins to SLVT.
  Routing made those pins 19 and 20 ps later than the global route's
  estimate, and the hold repair after global routing allows 10 ps for the
  routed loss on paths into the partitions. That allowance is not changed.
- **The top's worst data slew** is 314.2 ps at SS against 320 ps.
- **DR-42** (medium): in degraded mode with three HI ports, an aged HI read
  can starve behind aged writes of other HI ports. The bounded rule and its
  RTL are on the branch ``dr42-rtl`` (46f85b0) and not in this release.
- **DR-44** (low): a PHY update request withdrawn in the cycle before its
  acknowledge is still acknowledged for one cycle. No run reaches the case.
- **Mutant survivor** sched 29 (the rescan's phase after reset) is judged not
  killable (*Verification*, section Coverage and mutants).
- **Estimates.** Paths through the register files rest on the macro's
  typical-only Liberty with a 10% derate.
- **Not covered by any check:** current density in the supply grid, the
  chip's drop up to the bumps, the inside of the register files, antennas
  (the kit has no rules), devices in LVS (sign-off traces metal and vias to
  the pins), and DRC outside the windows that sign-off samples (212 of the
  top's 1,056 windows of 10 um, 36 of 120 in the port and 36 of 144 in the
  scheduler).

Release 1.0
===========

Release 1.0 (commit 1e23497) came from the eighth build, three passes of
``make signoff`` on one build folder (``runs/2026-12-26-eighth-build.rst``),
with every level SIGNOFF PASS at sign-off and at ``--release``
(``runs/2026-12-26-release-1.0.txt``, ``runs/2026-12-26-handoff-eighth-build.txt``).
Its project checks failed the flat skew at SS (83.3 ps against 62.5 ps),
and its top's release run caught 19 of 20 control mutants (survivor 106).
Release 1.1 closes both.
