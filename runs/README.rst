Runs
====

Each row is one flow or sign-off run that decided something. The record of a run
(its tool lines, the diagnosis and the fix that followed) is the ``.rst`` file
named in the last column. Slack is at the slow corner (SS, 0.63 V, 100 C) unless
the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 2026-12-24 placement
     - dmc_sched
     - 3_place
     - -43.4
     - -0.45
     - -0.5
     - not run
     - not run
     - 6,759 (die 119 x 115.83)
     - 2026-12-24-placement.rst
   * - 2026-12-24 placement
     - dmc_port
     - 3_place
     - -87.7
     - -20.6
     - -13.7
     - not run
     - not run
     - 3,037 and 10 macros (die 64 x 145.8)
     - 2026-12-24-placement.rst
   * - 2026-12-24 placement
     - dmc_top
     - 3_place
     - +239
     - 0
     - -0.1
     - not run
     - not run
     - 1,955 own (die 429 x 194.94)
     - 2026-12-24-placement.rst
   * - 2026-12-24 port clock-tree trial
     - dmc_port
     - 4_1_cts (stopped)
     - -238.7
     - -748.4
     - 1,770 endpoints
     - not run
     - not run
     - not measured
     - 2026-12-24-dmc_port-cts-trial.rst
   * - 2026-12-24 first routed pass
     - dmc_sched
     - sign-off, after the ECO
     - +3.9
     - 0
     - +5.4
     - 0
     - 0
     - not kept
     - 2026-12-25-partitions-first-signoff.rst
   * - 2026-12-24 first routed pass
     - dmc_port
     - sign-off, after the ECO
     - -8.6
     - not kept
     - +7.4
     - 0
     - 0
     - not kept (utilisation 65.8%, die 64 x 145.8)
     - 2026-12-25-partitions-first-signoff.rst
   * - 2026-12-25 rebuild
     - dmc_port
     - sign-off, after the ECO of commit b37165d
     - +5.1
     - 0
     - +6.3
     - 0
     - 0
     - 3,567 and 10 macros (die 74 x 145.8)
     - 2026-12-25-partitions-rebuild.rst
   * - 2026-12-25 rebuild
     - dmc_sched
     - sign-off, after the ECO of commit b37165d
     - +5.0
     - 0
     - +7.3
     - 0
     - 0
     - 7,481 (die 129 x 115.83)
     - 2026-12-25-partitions-rebuild.rst
   * - 2026-12-25 first top route
     - dmc_top
     - 5_2_route (stopped)
     - not timed
     - not timed
     - not timed
     - 0
     - 1,526 after 8 passes
     - not measured
     - 2026-12-25-dmc_top-route.rst
   * - 2026-12-25 top, four-cut rail stacks
     - dmc_top
     - sign-off, no ECO (flow of commit f19b1d8)
     - -155.8
     - -1.10
     - -3.7
     - 0
     - 0
     - 2,997 own (die 479 x 217.62)
     - 2026-12-25-dmc_top-route.rst
   * - 2026-12-25 top, after its ECO
     - dmc_top
     - sign-off (flow of commit a463928)
     - -105.7
     - -0.55
     - met
     - 0
     - 0
     - 2,997 own (die 479 x 217.62)
     - 2026-12-25-dmc_top-route.rst
   * - 2026-12-25 partitions, ECO again
     - dmc_port, dmc_sched
     - sign-off (ECO of commit 319e23f, net repair off)
     - +5.1, +5.0
     - 0, 0
     - +6.3, +7.3
     - 0
     - 0
     - 3,567 and 7,481
     - 2026-12-25-dmc_top-second-build.rst
   * - 2026-12-25 top, second build
     - dmc_top
     - 5_1_grt, after its repair
     - -19.2 (flow)
     - not kept
     - -29.8 (flow, with 32 ps extra at the partitions)
     - 0
     - not run
     - not measured
     - 2026-12-25-dmc_top-second-build.rst
   * - 2026-12-25 top, second build
     - dmc_top
     - sign-off (flow of commits 319e23f and 7512527, with its ECO)
     - -37.9
     - -0.062
     - +9.7
     - 0
     - 0
     - 3,140 own (die 479 x 217.62)
     - 2026-12-25-dmc_top-second-build.rst
   * - 2026-12-25 third build
     - dmc_port
     - sign-off (RTL of d2f778e, flow of c045705, with its ECO)
     - +0.7
     - 0
     - +5.9
     - 0
     - 0
     - 3,576 (die 75 x 145.8)
     - 2026-12-25-third-build.rst
   * - 2026-12-25 third build
     - dmc_sched
     - sign-off (RTL of d2f778e, flow of c045705, with its ECO)
     - +4.6
     - 0
     - +2.3
     - 0
     - 0
     - 7,555 (die 128 x 115.83)
     - 2026-12-25-third-build.rst
   * - 2026-12-25 third build
     - dmc_top
     - sign-off (flow of b067613, with its ECO)
     - +42.8
     - 0
     - +11.3
     - 0
     - 0
     - 3,162 own (die 482 x 218.97)
     - 2026-12-25-third-build.rst
   * - 2026-12-25 fourth build
     - dmc_port
     - sign-off (RTL of d2f778e, flow of dde2a21, with its ECO)
     - +6.5
     - 0
     - +7.3
     - 0
     - 0
     - 3,576 (die 75 x 145.8)
     - 2026-12-25-fourth-build.rst
   * - 2026-12-25 fourth build
     - dmc_sched
     - sign-off (RTL of d2f778e, flow of e048b38, with its ECO)
     - +6.5
     - 0
     - +2.3
     - 0
     - 0
     - 7,558 (die 128 x 115.83)
     - 2026-12-25-fourth-build.rst
   * - 2026-12-25 fourth build
     - dmc_top
     - sign-off (flow of 0c9a0d9, with its ECO)
     - +8.1
     - 0
     - +14.0
     - 0
     - 0
     - 3,147 own (die 482 x 218.97)
     - 2026-12-25-fourth-build.rst
   * - 2026-12-26 fifth build
     - dmc_port
     - sign-off (make signoff in a clone of 0f81859, with its ECO)
     - +5.2
     - 0
     - +7.9
     - 0
     - 0
     - 3,582 (die 75 x 145.8)
     - 2026-12-26-fifth-build.rst
   * - 2026-12-26 fifth build
     - dmc_sched
     - sign-off (the same, RTL of d7f526b)
     - +5.2
     - 0
     - +6.2
     - 0
     - 0
     - 7,390 (die 128 x 115.83)
     - 2026-12-26-fifth-build.rst
   * - 2026-12-26 fifth build
     - dmc_top
     - sign-off (the same)
     - +7.0
     - 0
     - -4.6
     - 0
     - 0
     - 3,195 own (die 482 x 218.97)
     - 2026-12-26-fifth-build.rst
   * - 2026-12-26 trial
     - dmc_sched
     - global route at 114 x 114.75 um (RTL of 033a81e)
     - -3.25
     - -0.008
     - not kept
     - 0
     - not run
     - 7,330 placed (die 114 x 114.75)
     - 2026-12-26-sixth-build-trials.rst
   * - 2026-12-26 trial
     - dmc_top
     - clock tree with the partition buffers before it (fifth build's placement)
     - not kept
     - not kept
     - 5,766 hold buffers
     - not run
     - not run
     - not kept
     - 2026-12-26-sixth-build-trials.rst
   * - 2026-12-26 trial
     - dmc_port
     - clock tree with the pin-fed inputs at -50 ps
     - not kept
     - not kept
     - -96.1
     - not run
     - not run
     - not kept
     - 2026-12-26-sixth-build-trials.rst
   * - 2026-12-26 trial
     - dmc_port
     - global route with the sixth build's budgets
     - -23.7
     - -0.046
     - not kept
     - not kept
     - not run
     - not kept
     - 2026-12-26-sixth-build-trials.rst
   * - 2026-12-26 sixth build
     - dmc_port
     - sign-off (make signoff in a clean clone of 13004f4, with its ECO)
     - +4.3
     - 0
     - +5.4
     - 0
     - 0
     - 3,602 (die 77 x 145.8)
     - 2026-12-26-sixth-build.rst
   * - 2026-12-26 sixth build
     - dmc_sched
     - sign-off (the same)
     - +3.8
     - 0
     - +6.8
     - 0
     - 0
     - 7,541 (die 114 x 114.75)
     - 2026-12-26-sixth-build.rst
   * - 2026-12-26 sixth build
     - dmc_top
     - global route, stopped in its incremental routing
     - -144.1 (estimate)
     - -1.04
     - not measured
     - 0 before the last repair
     - not run
     - not kept
     - 2026-12-26-sixth-build.rst
   * - 2026-12-26 top global route trial
     - dmc_top
     - 5_1_grt on the sixth build's tree, 10 ps on the partition pins
     - +23.8 (estimate)
     - 0
     - +23.0 (estimate, without the flow's 40 ps)
     - 0
     - not run
     - not kept
     - 2026-12-26-seventh-build-trials.rst
   * - 2026-12-26 scheduler slew margin trial
     - dmc_sched
     - 5_1_grt on the seventh build's tree, slew margin 30%
     - not kept
     - not kept
     - not kept
     - 0
     - not run
     - not kept
     - 2026-12-26-seventh-build-trials.rst
   * - 2026-12-26 seventh build
     - dmc_port
     - sign-off (make signoff in a clean clone of f29e279, with its ECO)
     - +4.3
     - 0
     - +5.4
     - 0
     - 0
     - 3,602 (die 77 x 145.8)
     - 2026-12-26-seventh-build.rst
   * - 2026-12-26 seventh build
     - dmc_sched
     - sign-off (the same)
     - +5.4
     - 0
     - +5.4
     - 0
     - 0
     - 7,549 (die 114 x 114.75)
     - 2026-12-26-seventh-build.rst
   * - 2026-12-26 seventh build
     - dmc_top
     - sign-off (the same)
     - +27.0
     - 0
     - +1.6
     - 0
     - 0
     - 3,193 own and 5 partitions (die 476 x 216.27)
     - 2026-12-26-seventh-build.rst
   * - 2026-12-26 eighth build, first pass
     - dmc_port
     - sign-off (make signoff in a clean clone of cfa2118, empty build folder)
     - +4.3
     - 0
     - +5.4
     - 0
     - 0
     - 3,602 (die 77 x 145.8)
     - 2026-12-26-eighth-build.rst
   * - 2026-12-26 eighth build, first pass
     - dmc_sched
     - sign-off (the same)
     - +4.9
     - 0
     - +6.2
     - 0
     - 0
     - 7,551 (die 114 x 114.75)
     - 2026-12-26-eighth-build.rst
   * - 2026-12-26 eighth build, first pass
     - dmc_top
     - 5_1_grt (stopped: congestion after 30 rounds)
     - not run
     - not run
     - not run
     - 688 (M4 150, M6 538)
     - not run
     - not measured
     - 2026-12-26-eighth-build.rst
   * - 2026-12-26 top global-route trials
     - dmc_top
     - 5_1_grt on the first pass's tree: 30 and 100 rounds, 20% layer adjustment, pin access then 100 rounds
     - not run
     - not run
     - not run
     - 459, 0, 0, 0
     - not run
     - not measured
     - 2026-12-26-eighth-build.rst
   * - 2026-12-26 eighth build, second pass
     - dmc_top
     - sign-off (the clone at 1b753b8, the top from synthesis)
     - +43.7
     - 0
     - -8.4
     - 0
     - 0
     - 3,195 own and 5 partitions (die 476 x 216.27)
     - 2026-12-26-eighth-build.rst
   * - 2026-12-26 eighth build, third pass
     - dmc_port
     - sign-off (the clone at 9168b21, every ECO again)
     - +4.3
     - 0
     - +5.4
     - 0
     - 0
     - 3,602 (die 77 x 145.8)
     - 2026-12-26-eighth-build.rst
   * - 2026-12-26 eighth build, third pass
     - dmc_sched
     - sign-off (the same)
     - +4.9
     - 0
     - +6.2
     - 0
     - 0
     - 7,551 (die 114 x 114.75)
     - 2026-12-26-eighth-build.rst
   * - 2026-12-26 eighth build, third pass
     - dmc_top
     - sign-off (the same)
     - +42.2
     - 0
     - +3.0
     - 0
     - 0
     - 3,196 own and 5 partitions (die 476 x 216.27)
     - 2026-12-26-eighth-build.rst
   * - 2026-12-26 release 1.0
     - dmc_port
     - signoff run --release at 1e23497 on the third pass's databases
     - +4.3
     - 0
     - +5.4
     - 0
     - 0
     - 3,602 (die 77 x 145.8)
     - 2026-12-26-eighth-build.rst
   * - 2026-12-26 release 1.0
     - dmc_sched
     - signoff run --release at 1e23497 on the third pass's databases
     - +4.9
     - 0
     - +6.2
     - 0
     - 0
     - 7,551 (die 114 x 114.75)
     - 2026-12-26-eighth-build.rst
   * - 2026-12-26 release 1.0
     - dmc_top
     - signoff run --release at 1e23497 on the third pass's databases
     - +42.2
     - 0
     - +3.0
     - 0
     - 0
     - 3,196 own and 5 partitions (die 476 x 216.27)
     - 2026-12-26-eighth-build.rst
   * - 2026-12-27 ninth build
     - dmc_port
     - make signoff at 05e2896, clean clone, empty folder
     - +4.3
     - 0
     - +5.4
     - 0
     - 0
     - 3,602 (die 77 x 145.8)
     - 2026-12-27-ninth-build.rst
   * - 2026-12-27 ninth build
     - dmc_sched
     - 5_2_route, killed for lack of memory
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - 2026-12-27-ninth-build.rst
   * - 2026-12-27 partition clock trial
     - dmc_top
     - route stage of 05e2896 on the eighth build's tree, ECO, signoff run
     - +50.6
     - 0
     - +4.6
     - 0
     - 0
     - 3,197 own and 5 partitions (die 476 x 216.27)
     - 2026-12-27-partition-clock-trial.rst
   * - 2026-12-27 tenth build
     - dmc_port
     - make signoff at 592bf28, clean clone, empty folder, one pass; SIGNOFF PASS
     - +4.3
     - 0
     - +5.4
     - 0
     - 0
     - 3,602 (die 77 x 145.8)
     - 2026-12-27-tenth-build.rst
   * - 2026-12-27 tenth build
     - dmc_sched
     - make signoff at 592bf28, clean clone, empty folder, one pass; SIGNOFF PASS
     - +4.9
     - 0
     - +6.2
     - 0
     - 0
     - 7,551 (die 114 x 114.75)
     - 2026-12-27-tenth-build.rst
   * - 2026-12-27 tenth build
     - dmc_top
     - make signoff at 592bf28, clean clone, empty folder, one pass; SIGNOFF PASS
     - +50.6
     - 0
     - +4.6
     - 0
     - 0
     - 3,197 own and 5 partitions (die 476 x 216.27)
     - 2026-12-27-tenth-build.rst
   * - 2026-12-27 ECO trial
     - dmc_port
     - make dmc_port-views at 0520a97 in a scratch clone, signoff run at 8d91ae5; SIGNOFF PASS
     - +4.3
     - 0
     - +5.4
     - 0
     - 0
     - 3,602 (die 77 x 145.8)
     - 2026-12-27-eco-trial.rst
   * - 2026-12-27 ECO trial
     - dmc_sched
     - make dmc_sched-views at 0520a97 in a scratch clone, signoff run at 8d91ae5; SIGNOFF PASS
     - +5.1
     - 0
     - +3.7
     - 0
     - 0
     - 7,512 (die 114 x 114.75)
     - 2026-12-27-eco-trial.rst
   * - 2026-12-27 ECO trial
     - dmc_top
     - make dmc_top-eco at 209bc7f in a scratch clone, signoff run at 8d91ae5; SIGNOFF PASS
     - +35.7
     - 0
     - +4.9
     - 0
     - 0
     - 3,206 own and 5 partitions (die 476 x 216.27)
     - 2026-12-27-eco-trial.rst
   * - 2026-12-27 eleventh build
     - dmc_port
     - make signoff at 56026c8, clean clone, empty folder, one pass (release 1.2); SIGNOFF PASS
     - +4.3
     - 0
     - +5.4
     - 0
     - 0
     - 3,602 (die 77 x 145.8)
     - 2026-12-27-eleventh-build.rst
   * - 2026-12-27 eleventh build
     - dmc_sched
     - make signoff at 56026c8, clean clone, empty folder, one pass (release 1.2); SIGNOFF PASS
     - +5.1
     - 0
     - +3.7
     - 0
     - 0
     - 7,512 (die 114 x 114.75)
     - 2026-12-27-eleventh-build.rst
   * - 2026-12-27 eleventh build
     - dmc_top
     - make signoff at 56026c8, clean clone, empty folder, one pass (release 1.2); SIGNOFF PASS
     - +35.7
     - 0
     - +4.9
     - 0
     - 0
     - 3,206 own and 5 partitions (die 476 x 216.27)
     - 2026-12-27-eleventh-build.rst
   * - 2026-12-28 twelfth build
     - dmc_sched
     - routed and ECO at 32694cf (issue 27, claims in normal order)
     - -63.8
     - -1.32
     - not kept
     - not kept
     - not kept
     - not kept
     - 2026-12-28-twelfth-build.rst
   * - 2026-12-28 twelfth build
     - dmc_port
     - sign-off of the port with the new scan budget, without --record; SIGNOFF FAIL on record only
     - +5.2
     - 0
     - +7.7
     - 0
     - 0
     - 3,596 (die 77 x 145.8)
     - 2026-12-28-twelfth-build.rst
   * - 2026-12-28 twelfth build
     - dmc_sched
     - sign-off at 933a797, without --record; SIGNOFF FAIL on record only
     - +5.3
     - 0
     - +7.3
     - 0
     - 0
     - 7,635 (die 114 x 114.75)
     - 2026-12-28-twelfth-build.rst
   * - 2026-12-28 twelfth build
     - dmc_top
     - routed and ECO at 933a797; sign-off's timing group only (8 of 8 passed)
     - +15.7
     - 0
     - +4.8
     - 0
     - 0
     - 3,132 own and 5 partitions (die 476 x 216.27)
     - 2026-12-28-twelfth-build.rst
   * - 2026-12-29 thirteenth build
     - dmc_port
     - make signoff at 90fe052, clean clone, empty folder (release 1.3); SIGNOFF PASS
     - +5.2
     - 0
     - +7.7
     - 0
     - 0
     - 3,596 (die 77 x 145.8)
     - 2026-12-28-thirteenth-build.rst
   * - 2026-12-29 thirteenth build
     - dmc_sched
     - make signoff at 90fe052, clean clone, empty folder (release 1.3); SIGNOFF PASS
     - +5.3
     - 0
     - +7.3
     - 0
     - 0
     - 7,635 (die 114 x 114.75)
     - 2026-12-28-thirteenth-build.rst
   * - 2026-12-29 thirteenth build
     - dmc_top
     - make signoff at 90fe052, clean clone, empty folder (release 1.3); SIGNOFF PASS
     - +15.7
     - 0
     - +4.8
     - 0
     - 0
     - 3,132 own and 5 partitions (die 476 x 216.27)
     - 2026-12-28-thirteenth-build.rst
   * - 2026-12-29 fourteenth build
     - dmc_port
     - make signoff at 772f2b9, partitions built first, empty folder (release 1.4); SIGNOFF PASS
     - +5.2
     - 0
     - +7.7
     - 0
     - 0
     - 3,596 (die 77 x 145.8)
     - 2026-12-29-fourteenth-build.rst
   * - 2026-12-29 fourteenth build
     - dmc_sched
     - make signoff at 772f2b9, partitions built first, empty folder (release 1.4); SIGNOFF PASS
     - +7.5
     - 0
     - +1.3
     - 0
     - 0
     - 8,040 (die 114 x 114.75)
     - 2026-12-29-fourteenth-build.rst
   * - 2026-12-29 fourteenth build
     - dmc_top
     - make signoff at 772f2b9, partitions built first, empty folder (release 1.4); SIGNOFF PASS
     - +37.8
     - 0
     - +4.5
     - 0
     - 0
     - 3,127 own and 5 partitions (die 476 x 216.27)
     - 2026-12-29-fourteenth-build.rst
   * - 2026-12-30 partition rebuild
     - dmc_port
     - views at 4717ed9 on a new machine, empty folder; signoff run at 39bc20d: 28 passed, record failed (two new bench figures not yet recorded)
     - +5.2
     - 0
     - +7.7
     - 0
     - 0
     - 3,596 (die 77 x 145.8)
     - 2026-12-30-partition-rebuild.rst
   * - 2026-12-30 partition rebuild
     - dmc_sched
     - views at 4717ed9 on a new machine, empty folder; signoff run with the bench of 39bc20d and the record of 63f36fc: SIGNOFF PASS (28 checks)
     - +7.5
     - 0
     - +1.3
     - 0
     - 0
     - 8,040 (die 114 x 114.75)
     - 2026-12-30-partition-rebuild.rst

Area counts the standard cells' area in um2, without macros. Hold is at the fast
corner (FF). Overflow is global routing's, and DRC counts the detailed router's
violations; sign-off's own DRC deck is reported in each record. Figures marked
"not kept" were lost with the machine that ran them.
