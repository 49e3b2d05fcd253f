Twelfth build: the RTL of issue 27 (release 1.3, unfinished)
=============================================================

The twelfth build lays out the RTL that mends issue 27 (faults 1 to 5) with
the flow's new scan budgets (fault 6). It ran level by level in a clone of
the integration branch, at ``FLOW_CORES`` of ``mk/flow.mk`` (port 4,
scheduler 11, top 11), with sign-off at 4 threads. It is not a release: the
session ended before the top was built and signed off, so ``make signoff``
has not run on one commit, and ``runs/signoff.csv`` is still release 1.2's.

Port partition
--------------

The port's RTL is release 1.2's, and only ``flow/flow.sdc`` changed among
its flow inputs (the scan budget of 250 ps and the false path from
``scan_mode`` to ``scan_out``). Its databases are those of a trial run of
the same inputs earlier on 2026-12-28: every stage's stamp (the SHA-256 of
its inputs) equals the hash of the files at 933a797, so ``make
dmc_port-views`` repeated no stage. In that trial, before the false path was
added, the flow's report had -140.4 ps on ``scan_mode`` to ``scan_out[3]``, a
path that sign-off does not time in either mode.

Scheduler partition
-------------------

Three layouts of the scheduler ran, each from synthesis:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - RTL
     - change
     - result
   * - ad4d5d3
     - claims and direction of faults 2 and 3, the run of 8 in every mode
     - global route +0.5 ps; stopped in detailed route when the bench's
       sustained workload fell to 76.0% of data beats
   * - 32694cf
     - the run of 8 in degraded order only; strong claims set the
       direction in normal order
     - routed and ECO: -63.8 ps at SS, TNS -1,315 ps
   * - 933a797
     - strong claims read the change as registered
     - global route -2.6 ps (TNS -7.3 ps), after the route's repair -24.9
       ps, after the scripted ECO +5.3 ps and hold +7.3 ps in the flow's
       report; sign-off below

The path of 32694cf ran from ``u_select/cmd_rd`` through the bank state,
``u_close``'s ``stopping_rows_open`` and the mode's next state
(``changing_next``) into each queue entry's strong-claim term, then the OR
over the queue and the direction hold into ``entry_eligible``. 933a797
registers the change for that term, so the direction reads it one cycle
later, as it reads the claims. The worst path at global route is again the
loop of the select and the bank state (``u_select/cmd_column`` to
``u_select/rd_tag[17]``).

SCHED_SECTION

Top
---

TOP_SECTION

Sign-off
--------

Excerpts: runs/2026-12-28-dmc_port-signoff-12.txt,
runs/2026-12-28-dmc_sched-signoff-12.txt.

.. code-block:: text

   PORT_VERDICT
   SCHED_VERDICT

The runs were made without ``--record``, so ``record`` compared their
figures with release 1.2's ``runs/signoff.csv`` and failed on the bench's
moved figures: the DR-42 step's aged HI read now waits 139 cycles against
107, and the sustained workload gives 85.5% of data beats against 84.8%.
Every other check passed.

.. list-table:: Figures (release 1.2's in parentheses)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``dmc_port``
     - ``dmc_sched``
   * - synthesized cells, and ``size``'s count without buffers and ties
     - 17,824 and 16,837 (the same)
     - SCHED_CELLS
   * - worst setup slack, all modes and corners
     - +5.2 ps (+4.3)
     - SCHED_SETUP
   * - worst hold slack, all modes and corners
     - +7.7 ps (+5.4)
     - SCHED_HOLD
   * - port register skew
     - 26.2 ps (24.0)
     - SCHED_SKEW
   * - static IR drop
     - 0.28% (0.28%)
     - SCHED_IR
   * - power, typical corner
     - 63.7 mW (63.7)
     - SCHED_POWER
   * - mutants caught, control mutants
     - 100%, 100%
     - SCHED_MUT

Not run
-------

The top's flow from the new scheduler's views past the point given above,
the top's sign-off, ``make checks check-faults``, ``signoff run --release``
and ``make handoff``. ``make bench-sweep`` was not run on this RTL.
