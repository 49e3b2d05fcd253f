ECO trial: DR-42 and DR-44 through the flow
===========================================

This trial built the ECO of release 1.2 (DR-42 in the scheduler, DR-44 in the
top's DFI control) in a scratch clone of branch eco12, outside the
repository's build folder, and signed off each level there. It is not the
release build: the levels were built by separate make targets as the ECO's
commits came in, and the sign-off runs came after them. Each level's flow ran
at the thread count that mk/flow.mk fixes for it (port 4, scheduler 11, top
11), so a clean build of the same inputs is expected to make the same
databases again. The release build, one pass of ``make signoff`` on a clean
clone, is still to run.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - level
     - commit of its inputs
     - flow run (clock time)
   * - ``dmc_sched``
     - 0520a97
     - 13:44 to 15:12 to its views; detailed route 52.5 min, peak 20.8 GB
   * - ``dmc_port``
     - 0520a97 (its inputs equal release 1.1's)
     - 14:17 to 15:28; detailed route 52.8 min, peak 10.1 GB
   * - ``dmc_top``
     - 209bc7f
     - 16:22 to 17:18; detailed route 26.1 min, peak 19.4 GB

A first top run from 89c2d60 was stopped in detailed routing at 16:20, when the
bench showed that commit's DFI control raising a due controller update's
request before its commands had drained (review table, DR-44). The commits
after 209bc7f change the bench and documents only.

The sign-off runs used the bench of 8d91ae5, which has the DR-42 step (last
step of ``+test=mode``) and the DR-44 step (end of ``+test=random``). The two
steps for the hand mutants' survivors (8ac4f0f) came later and are not in
them. Each run had ``--record``, which wrote the scratch clone's own
``runs/signoff.csv``; the repository's file is release 1.1's.

Verdicts
--------

Excerpts: runs/2026-12-27-dmc_port-signoff-eco-trial.txt,
runs/2026-12-27-dmc_sched-signoff-eco-trial.txt and
runs/2026-12-27-dmc_top-signoff-eco-trial.txt.

.. code-block:: text

   SIGNOFF PASS dmc_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmc_sched: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable because the scratch clone has no lock folder
beside it; ``signoff lock`` passes in the checkout. The first sign-off runs of
the partitions (before --record and the new bench) failed only ``record``,
on figures that the ECO moved (the scheduler's wire length, 363,842 um
against 371,960). The top's first run failed ``levels``, because it had
started before the port's run had ended, and with it ``record`` on power (16.1
mW, the top's own cells, since a partition's power counts only with its passing
run). The runs above came after them.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
   * - synthesized cells
     - 17,824 (17,824)
     - 59,254 (59,071), limit 60,000
     - 10,071 of its own (10,018)
   * - setup slack at SS
     - +4.3 (+4.3)
     - +5.1 (+4.9)
     - +35.7 (+50.6)
   * - hold slack at FF
     - +5.4 (+5.4)
     - +3.7 (+6.2)
     - +4.9 (+4.6)
   * - worst data slew at SS (limit 320 ps)
     - 272.6 (272.6)
     - 254.5 (255.0)
     - 312.6 (314.2) (314.2)
   * - clock-pin slew at TT (limit 60 ps)
     - 44.3 (44.3)
     - 51.1 (42.9)
     - 25.7 (45.4)
   * - static IR drop, power (typical corner)
     - 0.28%, 63.7 mW (the same)
     - 0.21%, 8.4 mW (the same)
     - 2.08%, 270.8 mW (2.08%, 270.9 mW)
   * - mutants (control mutants)
     - 100% (100%)
     - 96.7% (100%), survivor 29
     - 100% (100%)

Release 1.1's figures are in parentheses (tenth build). TNS is 0 at every level,
mode and corner.

The port partition's inputs are release 1.1's. Its netlist (1_2_yosys.v and
6_final.v), DEF, LEF and slow Liberty are byte for byte those of the tenth
build, and its sign-off figures equal the tenth build's. Its GDS differs only
in the dates of the library and structure records (BGNLIB and BGNSTR):
KLayout's layout comparison finds the two layouts identical. The
scheduler's LEF pins (615) and the port's (1,487) have the same names, layers
and shapes as release 1.1's views.

Margins below release 1.1
-------------------------

- **Scheduler hold at FF, +3.7 ps (+6.2).** The worst hold path is a scan link,
  ``u_mode/mode[0]`` (QN) to the SI pin of
  ``u_queue/g_entry[1].payload_stored[26]``, whose clock comes through the
  entry's payload clock gate and is 16 ps later than the launching
  register's. The new registers of the aged run changed the scan order, and
  the flow's hold repair after global routing stops at its 10 ps allowance
  on the global route's estimate.
- **Top setup at SS, +35.7 ps (+50.6).** The worst path is the one of release
  1.1, from ``u_port3/wd_valid`` to ``u_wr_station.dfi_wrdata_mask[24]``:
  ``wd_valid`` leaves the port at 654 ps and fans out through eleven buffers
  across the hub to the write station's mask registers. Its data arrive at
  1,660 ps against 1,614 in release 1.1. The top's netlist changed with the
  DFI control's gate (10,071 synthesized cells against 10,018), so its
  placement and the buffering of this net came out differently, and the
  path is 46 ps longer.

The scheduler's setup at SS rose from +4.9 to +5.1 ps. The selection's new
flag (``cmd_aged``) and the run's count are registered, so the count is not in
the loop of the select and the bank state; the worst setup path is in that
loop as before.

The partition clock step
------------------------

The step, now with its buffer trials in one procedure (runs/2026-12-27-partition-clock-refactor.txt),
balanced the new tree's pins at the slow corner from +47.7, +0.9, -4.0, +34.8
and +17.7 ps against their targets (u_port0 to u_port3, u_sched) to +11.7,
+3.8, +5.5, -10.0 and +2.8 ps once legalised and routed.

Project checks
--------------

``make -k checks check-faults`` ran in the scratch clone on the trial's
databases from 18:34 to 18:53, beside the top's sign-off run:

.. code-block:: text

   scan_shift_sim: PASS, 4 chains of dmc_port shift their data through the reported lengths
   scan_shift_sim: PASS, 4 chains of dmc_sched shift their data through the reported lengths
   scan_shift_sim: PASS, 24 chains of dmc_top shift their data through the reported lengths
   four_state_reset: PASS, 412 samples of 54 control outputs, none unknown
   flat_timing: PASS, 54 pairs of parts, no setup or hold violation        (func, SS and FF)
   flat_timing: PASS, 56 pairs of parts, no setup or hold violation        (shift, SS and FF)
   flat_skew: PASS, every port register within 62.5 ps of the mean arrival 507.3 ps   (SS)
   flat_skew: PASS, every port register within 62.5 ps of the mean arrival 298.7 ps   (FF)
   level_figures: PASS, SLVT within 35% at 3 levels
   ir_partition_feed: PASS, every partition's straps within 2.5% on VDD and VSS
   PARTITION_CLOCK slow spread 11.2
   PARTITION_CLOCK fast spread 5.4

Every planted fault of ``check-faults`` was caught, and each good input
passed. The partition pins are 11.2 ps apart at SS and 5.4 ps at FF (tenth
build: 33.1 and 21.6). The worst flat slacks and the flat skew's worst
register were not taken from the logs.

Not run
-------

- The release build: one pass of ``make signoff`` on a clean clone.
- The release runs and ``make handoff``, with the comparison of the two
  hand-offs' files.
- The routed pictures of the flow's own report target. The floorplan picture
  of the routed top from ``make picture`` is runs/2026-12-27-dmc_top-eco-trial.png.
