Fourteenth build: release 1.4
=============================

The fourteenth build laid out and signed off the RTL of issue 37 (release
1.4), from an empty build folder on a new machine, in one checkout. The port
partition was built first, with ``make dmc_port-views`` from 15:18 on
2026-12-29 (4 threads) at d66dd3a, whose port sources and flow inputs are the
release's. The scheduler followed with ``make dmc_sched-views`` from 16:11
(11 threads) at 117211d, whose RTL and flow inputs are the release's. ``make
signoff THREADS=4 THREADS_dmc_top=14 SIGNOFF_FLAGS=--record`` then ran from
17:54 on 772f2b9, in a checkout with no local change: every partition stage's
stamp matched, so no partition stage ran again, and it built the top, signed
off every level and ran the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - stage
     - clock time
     - note
   * - port, synthesis to views
     - 15:18 to 16:28
     - alone, then beside the scheduler's synthesis
   * - scheduler, synthesis to views
     - 16:11 to 17:51
     - global route -0.24 ps (TNS -0.24 ps), routed ECO 258 cells to SLVT
   * - top, synthesis to ECO
     - 17:54 to 19:05
     - beside the partitions' sign-off runs
   * - sign-off runs
     - 17:54 to 19:45
     - port, then scheduler, beside the top's build; the top at 14 threads
   * - ``make checks check-faults``
     - 19:45 to 20:20
     -

Verdicts
--------

Excerpts: runs/2026-12-29-dmc_port-signoff-14.txt,
runs/2026-12-29-dmc_sched-signoff-14.txt,
runs/2026-12-29-dmc_top-signoff-14.txt.

.. code-block:: text

   SIGNOFF PASS dmc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmc_sched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run: it wrote the figures to
``runs/signoff.csv``. ``signoff/pending`` is empty. ``make checks
check-faults`` passed every check (scan shift, four-state reset, flat timing
at SS and FF in both modes over 54 pairs of parts in functional mode and 56 in
scan shift, flat skew with the worst port register 45.1 ps from the mean at
SS, level figures, feed IR), and check-faults caught every planted fault and
passed each good input. ``make`` printed no failure line; its exit status was
not captured (it ran under ``nohup`` in the background).

The port partition's sign-off gives release 1.3's figures (setup +5.2 ps,
hold +7.7 ps, the same cell counts, slews and skew), as the same flow inputs
at the same thread count give.

Figures
-------

.. list-table:: Figures of the fourteenth build (release 1.3's in parentheses)
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
   * - synthesized cells
     - 17,824 (17,824)
     - 63,757 (60,519); ``size`` counts 57,212 without buffers and ties, limit 60,000
     - 10,071 of its own (10,071)
   * - worst setup slack, all modes and corners
     - +5.2 (+5.2)
     - +7.5 (+5.3)
     - +37.8 (+15.7)
   * - worst hold slack, all modes and corners
     - +7.7 (+7.7)
     - +1.3 (+7.3)
     - +4.5 (+4.8)
   * - clock-pin slew at TT (limit 60 ps)
     - 53.5 (53.5)
     - 46.4 (49.6)
     - 26.9 (28.2)
   * - port register skew at SS (limit 62.5 ps)
     - 26.2 (26.2)
     - 6.4 (8.7)
     - 52.1 (45.5)
   * - worst data slew at SS (limit 320 ps)
     - 293.7 (293.7)
     - 293.3 (246.8), ``u_queue/u_age``
     - 309.8 (310), ``output3486/Y``
   * - static IR drop
     - 0.28% (0.28%)
     - 0.22% (0.23%)
     - 2.08% (2.08%)
   * - power, typical corner
     - 63.7 mW
     - 8.5 mW (8.4)
     - 270.8 mW (270.6)
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 99.8%, 99.6% (100%, 99.8%)
     - 99.8%, 99.5% (99.9%, 99.7%)
   * - mutants caught (control mutants)
     - 100% (100%)
     - 93.3% (96.7%), survivors 19 and 29
     - 96.7% (100%), survivor 10
   * - sustained workload, DFI data beats
     - 88.1% (85.5%)
     - the same bench
     - the same bench

TNS is 0 at every level, mode and corner. The scheduler's lowest margin is its
hold at FF, +1.3 ps. The top's ECO moved 9 clock buffers to SLVT for hold into
the partitions, among them the root buffer ``clkbuf_0_core_clk`` for hold into
``u_port0``, and 25 cells to SLVT for setup.

Mutant survivors
----------------

Sign-off draws its mutants from the netlist, so a new scheduler gives a new
draw. Scheduler survivor 29 (the rescan's phase after reset) is the one judged
not killable before. Scheduler survivor 19 is in the new direction logic
(``read_before`` stuck at 1 in ``u_queue.oldest_write``, which always turns
the bus to reads), and top survivor 10 is ``u_sched.u_slot.s1_later_ahead_q[8]``
stuck at 0. Both clear the limits (85% and 70% for control), and the steps
written for them after this build are recorded in *Verification*, section
Coverage and mutants.

Not run
-------

Sign-off's ``--release`` runs are recorded in
``runs/2026-12-29-release-1.4.txt``. The issue's cases at 40 queue entries
were not run.
