Partition rebuild on a new machine, 2026-12-30
==============================================

The build folder was empty on a new machine (15 cores at 2.0 GHz, 48 GB).
From 15:02 ``make dmc_port-views`` (4 threads) and ``make dmc_sched-views``
(11 threads) ran side by side at 4717ed9, whose RTL and flow inputs are release
1.4's. ``make dmc_top-eco`` followed from 18:28 on the new views, with the
project's CI, a sign-off mutant run of the scheduler and sign-off of the port
partition beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - stage
     - clock time
     - note
   * - port, synthesis to views
     - 15:02 to 17:34
     - detailed routing alone took 7,206 s (about 70 minutes for the whole
       port flow in the fourteenth build, on the machine of that day)
   * - scheduler, synthesis to views
     - 15:02 to 18:28
     - beside the port flow and a 3-thread bench helper
   * - top, synthesis to ECO
     - from 18:28
     - global route: worst setup +23.8 ps and hold -18.6 ps in the flow's
       constraints, which add the partitions' hold uncertainty; the routed
       ECO times hold into the partitions without it

Scheduler timing
----------------

``signoff run signoff/dmc_sched.toml -j 3 --only parasitics,slack,corners``
on the rebuilt scheduler gave the fourteenth build's figures to the last digit:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 454 s
   PASS  slack        30 of 30 items passed, 456 s
   PASS  corners      11 of 11 items passed, 456 s
   figures: period_ns=1.25 setup_slack_ns=0.007458 hold_slack_ns=0.001324

The flow repeats at a fixed thread count, and the views that the top is built
on are release 1.4's. The worst hold path at FF, +1.3 ps, is a scan link into
a queue entry's payload register, whose clock comes through the entry's gate
and two more levels of tree, 53 ps after the source register's:

.. code-block:: text

   0.1363 ^ u_bank/row_q[207]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   0.1667 v u_bank/row_q[207]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
   0.2030 v hold13163/Y (HB4xp67_ASAP7_75t_L)
   0.2030 v u_queue/g_entry[9].payload_stored[40]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.1077 ^ u_queue/g_entry[9].u_payload_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
   0.1892 ^ u_queue/g_entry[9].payload_stored[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0013   slack (MET)

The flow's hold repair, at a margin of 10 ps, left one delay cell on the
link. A second one on this and the other links within 5 ps, by a scripted
ECO on the routed scheduler, is the next step for this margin. It would
change the scheduler's views and so the top's layout, which this session had
no time to rebuild and sign off.

Port sign-off and the record
----------------------------

``signoff run signoff/dmc_port.toml -j 4`` on the rebuilt port partition at
39bc20d passed every check but ``record``:

.. code-block:: text

   FAIL  record       25 of 26 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_aged_write_gap_cycles, bench_aged_write_wait_cycles
   figures: ... setup_slack_ns=0.005239 hold_slack_ns=0.007677 ...
   SIGNOFF FAIL dmc_port (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The two figures come from the ``hazard`` step for the aged LO writes among
aged LO reads (5d17050), which came after release 1.4's record. Every full
sign-off run of main since then would fail ``record`` at every level, while
CI, which runs only the function checks, passed. ``signoff run
signoff/LEVEL.toml -j 3 --only lock,design,bench --record`` at each level on
39bc20d wrote the bench's 14 figures into runs/signoff.csv, which added the
two rows of each level (wait 692 cycles, gap 257) and left the other figures
as they were. The port's other figures equal the fourteenth build's (setup
+5.2 ps, hold +7.7 ps, 17,824 synthesized cells).

Scheduler sign-off
------------------

``signoff run signoff/dmc_sched.toml -j 4`` on the rebuilt scheduler, started
at 39bc20d's bench before the record rows were written and reading them at
its end (63f36fc), gave SIGNOFF PASS with 28 checks, ``record`` among them
(runs/2026-12-30-dmc_sched-signoff-rebuild.txt):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3469 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS dmc_sched: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Not run
-------

The top's build had not finished when the session's work was landed, and no
sign-off run of the top, no ``make checks`` and no ``--release`` run was made
on this build.
