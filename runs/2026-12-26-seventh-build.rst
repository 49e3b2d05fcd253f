Seventh build of every level
============================

One ``make signoff THREADS=4 THREADS_dmc_top=14 SIGNOFF_FLAGS=--record`` ran
from a clean clone of commit f29e279 with an empty build folder, in one pass:
the port (4 threads) and the scheduler (11 threads) from synthesis side by
side, their ECOs and views, each partition's sign-off run beside the top's
build, the top from synthesis on the partitions' views (11 threads), its
sign-off run and the project's checks. It started at 11:44. The partitions'
flows and views had ended by 13:19, the top's flow by 14:12, the top's
sign-off run by 14:38 and the project's checks at 15:02. Every database of this build comes from the files of commit
f29e279. The trials that decided its changes are in *Trials before the
seventh build*.

What changed and why
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason, from the run before
   * - repeaters on the scheduler's clock wires over 40 um
       (``CTS_MAX_CLOCK_WIRE``)
     - the sixth build's scheduler missed the clock-pin slew limit at TT
       (63.7 ps on 10 pins behind one queue entry's clock gate)
   * - the top's hold repair after global routing gives the partition pins
       10 ps of extra hold uncertainty, not 40
     - in the sixth build that repair found 786 endpoints and put in 1,402
       delay cells, and the incremental route after it did not end; the
       global route's estimate already holds most of the shift that the
       40 ps stand for
   * - thread counts of the flows: port 4, scheduler 11, top 11
     - the top waits for the scheduler, which took 99 minutes to its views
       at 8 threads
   * - the floorplan check counts SLVT clock buffers from the ECO
     - the sixth build's check called the ECO's three SLVT clock leaves
       misses, against the specification's own exception

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL on ``electrical`` only, 26 checks passed
     - SIGNOFF FAIL on ``levels`` only, 28 checks passed
   * - die (um), die area goal
     - 77 x 145.8, 11,227 um2 (10,780 to 11,810)
     - 114 x 114.75, 13,082 um2 (12,530 to 13,650)
     - 476 x 216.27, 102,945 um2 (at most 106,000)
   * - routed utilisation
     - 54.4%
     - 59.1%
     - 60.1%, the partitions counted as macros
   * - synthesized cells
     - 17,824
     - 59,071 (limit 60,000)
     - 10,018 of its own
   * - worst setup slack, all modes and corners
     - +4.3 ps
     - +5.4 ps
     - +27.0 ps
   * - worst hold slack, all modes and corners
     - +5.4 ps
     - +5.4 ps
     - +1.6 ps (``axi3_rready`` into ``u_port3``, FF)
   * - clock-pin slew at TT, clock skew
     - 44.3 ps, 54.1 ps
     - 47.5 ps, 85.5 ps
     - 39.6 ps, 80.1 ps
   * - static IR drop
     - 0.28%
     - 0.21%
     - 2.08%
   * - power (typical corner)
     - 63.7 mW
     - 8.4 mW
     - 270.8 mW
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 100%, 99.8%
     - 99.9%, 99.6%
   * - mutants caught (control mutants)
     - 100% (100%)
     - 96.7% (100%), survivor 29
     - 100% (95.0%; 90.0% by the design's own bench alone, which binds at a
       release), control survivor 104
   * - DRC, LVS, router violations
     - 0 judged markers, clean, 0
     - 0 judged markers, clean, 0
     - 0 judged markers, clean, 0

Setup and hold by mode and corner, from the runs' timing folders
(``python3 scripts/signoff_corners.py build/signoff/LEVEL``). TNS is 0 in
every row.

.. code-block:: text

   level     mode  corner   WNS (ps)  worst hold (ps)
   dmc_port  func  SS         +4.3        +11.9
   dmc_port  func  TT        +50.0        +15.4
   dmc_port  func  FF        +71.4         +5.4
   dmc_port  shift SS       +523.2        +11.9
   dmc_port  shift TT       +621.7        +15.4
   dmc_port  shift FF       +669.6         +5.4
   dmc_sched func  SS         +5.4        +11.3
   dmc_sched func  TT        +53.1        +12.3
   dmc_sched func  FF        +80.3         +5.4
   dmc_sched shift SS       +805.4        +11.3
   dmc_sched shift TT       +851.9        +12.3
   dmc_sched shift FF       +877.2         +5.4
   dmc_top   func  SS        +27.0        +14.8
   dmc_top   func  TT       +225.9        +11.9
   dmc_top   func  FF       +281.3         +1.6
   dmc_top   shift SS       +788.8        +14.8
   dmc_top   shift TT       +894.8        +11.9
   dmc_top   shift FF       +955.9         +1.6

The port's figures equal the sixth build's: none of its inputs changed, and
its flow at 4 threads gave the same routed wire length (194,625 um).

The scheduler's clock check passes: with repeaters on clock wires over
40 um the worst clock-pin slew at TT is 47.5 ps (63.7 ps in the sixth
build), and the ECO moved no clock driver to SLVT.

The top built through global routing in 7 minutes: its repair after the
tree put in 6,377 delay cells for 5,277 endpoints, and the repair after
global routing found 3 endpoints and put in 9. Detailed routing ended with
no violations in 23.6 minutes. Its sign-off run passed every check but
``levels``, which fails because the scheduler's run failed:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail dmc_sched: build/signoff/dmc_sched/report.json says FAIL
   SIGNOFF FAIL dmc_top (not signed off): 28 passed; failed: levels

The scheduler's slew miss
-------------------------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 816 s
           fail slew/func/FF: 5 pins over; worst u_queue/_31239_/A 0.3228 ns (at most 0.32), u_queue/_40307_/A 0.3227 ns (at most 0.32)
           fail slew/shift/FF: 5 pins over; worst u_queue/_31239_/A 0.3228 ns (at most 0.32), u_queue/_40307_/A 0.3227 ns (at most 0.32)

The five pins are loads of one net of the request queue, ``net11151``: a
BUFx5 driving 29 loads over 52 x 18 um on 116 um of routed wire. The ECO
moved its driver to SLVT, which left it at 322.8 ps. Global routing had
estimated it at 237.9 ps, inside the flow's 20% slew margin (256 ps), and a
larger driver gives 307 ps at best on the sign-off extraction, so the net
needs a repeater, which the routed ECO does not insert. The miss stands in
``signoff/pending`` (written after the run, so the run shows FAIL), and main
raises the scheduler's slew margin to 30% for the next build. On this
build's tree that margin split the net at global routing (*Trials before the
seventh build*). It is not in a layout yet.

The project's checks
--------------------

``make checks check-faults`` ran at the end of the same ``make signoff`` and
passed; every planted fault was caught (runs/2026-12-26-checks-seventh-build.txt):

.. code-block:: text

   scan_shift_sim: PASS, 24 chains of dmc_top shift their data through the reported lengths
   four_state_reset: PASS, 412 samples of 54 control outputs, none unknown
   flat_timing: PASS, 54 pairs of parts, no setup or hold violation     (func SS and FF)
   flat_timing: PASS, 56 pairs of parts, no setup or hold violation     (shift SS and FF)
   flat_skew: PASS, every port register within 62.5 ps of the mean arrival 514.9 ps
   level_figures: PASS, SLVT within 35% at 3 levels
   ir_partition_feed: PASS, every partition's straps within 2.5% on VDD and VSS

Flat timing across both levels and every instance, with each level's
extraction, had its worst setup at +22.4 ps (func, SS) and its worst hold at
+5.4 ps (FF, both modes), over the pairs of parts (partition to partition,
partition to top and back). The fifth build's two flat setup misses on
``axi0_rready`` and ``axi3_rready`` are gone with the budget set. The clock
at the partitions' pins on the routed top, against the mean of the top's
registers (``make report-partition-clocks``):

.. list-table:: clock arrival, ps
   :header-rows: 1

   * - pin
     - SS
     - FF
   * - top's mean
     - 489.5
     - 286.9
   * - ``u_port0/core_clk``
     - 299.1
     - 183.2
   * - ``u_port1/core_clk``
     - 256.2
     - 148.5
   * - ``u_port2/core_clk``
     - 267.6
     - 156.3
   * - ``u_port3/core_clk``
     - 299.6
     - 181.1
   * - ``u_sched/core_clk``
     - 237.0
     - 133.0

What failed or was not checked
------------------------------

- ``dmc_sched`` ``electrical``: the slew above.
- ``dmc_top`` ``levels``: fails with the scheduler's run.
- Sign-off's DRC judges sampled windows, and LVS extracts no devices.
- ``make check-faults`` ran the planted-fault flat sessions in the folders
  of the real flat runs at SS (``build/checks/flat/timing_func_SS`` and
  ``skew_func_SS``), so the build's folders hold the planted design's
  reports. The real results stand in the run's log, in the excerpt above and
  in the hand-off's flat views. Main now gives each fault run a folder of its
  own under ``build/checks/faults`` (check-faults run on this build, every
  fault caught).
- The top's control mutants: survivor 104 (``dfi_ctrlupd_req`` one cycle
  late) is caught by the bench's check of that cycle, which main has since
  this build's commit (20 of 20 control mutants in sign-off's mutant run at
  720cd1d); the build's run predates it.
