Ninth build: stopped by the scheduler's route running out of memory
===================================================================

The ninth build was to be the closure's one pass. It ran ``make signoff
THREADS=4 THREADS_dmc_top=14 SIGNOFF_FLAGS=--record`` on a clean clone of
commit 05e2896 with an empty build folder, starting at 23:30. That commit
adds the partition clock step (runs/2026-12-27-partition-clock-trial.rst)
and the ``hazard`` step for the top's control survivor 106. The build did
not finish. The kernel killed the scheduler's detailed router for lack of
memory at 00:22, 26.6 minutes into the route:

.. code-block:: text

   Out of memory: Killed process 31805 (openroad.bin) total-vm:21232284kB, anon-rss:20514128kB
   Command terminated by signal 9
   Elapsed time: 26:37.25[h:]min:sec. CPU time: user 9729.19 sys 212.88 (622%). Peak memory: 20514756KB.
   make[1]: *** [mk/flow.mk:170: dmc_sched-route] Error 2

The cause was on this machine, not in the flow. The partition clock trial's
top route ran beside the build in a scratch folder, its detailed router from
23:52 to 00:32, with a peak of 19.5 GB. With the scheduler's router at 20.5
GB and the port's runs beside them, the machine's 47 GB ran out. Two
detailed routes of this size must not overlap here. The eighth build's
scheduler route peaked at 21.9 GB with only the port's runs beside it.

``make`` kept going (``-k``). The port was built and signed off. Its figures
are the eighth build's to the digit, since its inputs did not change:

.. code-block:: text

   SIGNOFF PASS dmc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=17824 die_area_um2=11227 power_mw=63.676 period_ns=1.25 setup_slack_ns=0.004264 hold_slack_ns=0.005393
   PASS  bench        15 of 15 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 1102 s

The scheduler stopped at its route. The top never started, and the
project's checks failed for want of their databases, so ``make signoff``
ended with exit status 2. The port's views and ``PORT_CLOCK`` files at this
commit equal the trial's (237.13 ps at SS over 1,499 port registers).

At 01:35, when the failure was found, a new build from an empty folder
(about 3 hours 20 minutes) could no longer finish within the session.
Instead, sign-off's full run of the top and the project's checks ran on the
trial's databases. The trial record gives their results.
