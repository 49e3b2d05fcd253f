Tenth build: the closure's one pass
===================================

The tenth build ran ``make signoff THREADS=4 THREADS_dmc_top=14
SIGNOFF_FLAGS=--record`` once, on a clean clone of commit 592bf28 with an
empty build folder, from 03:14 to 07:44 (4 h 30 min), with no other flow
run on the machine. It built every level from synthesis to GDS, applied
the scripted ECO, wrote the partitions' views, ran sign-off on each level
and then the project's checks (``make checks check-faults``). ``make``
ended with exit status 0.

Commit 592bf28 holds the partition clock step (05e2896, specification
section Clock plan) and the ``hazard`` step of the bench, which the ninth
build was to judge (runs/2026-12-27-ninth-build.rst). Its flow and sign-off
inputs equal 05e2896's; the commits after it change documents only.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - stage
     - clock time
     - note
   * - partitions, synthesis to GDS
     - 03:14 to 05:02
     - side by side; the port's GDS at 04:37, the scheduler's at 05:02
   * - scheduler, detailed route
     - 1 h 10 min
     - peak 21.4 GB (the eighth build's: 21.9 GB)
   * - top, synthesis to GDS
     - 05:05 to 06:43
     - the partition clock step in the global route stage; detailed route
       38 min, peak 19.4 GB
   * - top sign-off
     - 06:43 to 07:33
     - 14 threads; ``drc`` took 1,952 s
   * - project checks and planted faults
     - 07:33 to 07:44
     -

Verdicts
--------

Excerpts: runs/2026-12-27-dmc_port-signoff-10.txt,
runs/2026-12-27-dmc_sched-signoff-10.txt,
runs/2026-12-27-dmc_top-signoff-10.txt.

.. code-block:: text

   SIGNOFF PASS dmc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmc_sched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run: it wrote the figures to
``runs/signoff.csv``, which is committed from this build. ``levels`` at the
top passed with both partitions' runs beside it. ``signoff/pending`` is
empty.

Both partitions' figures in ``report.json`` equal the eighth build's in all
95 figures but the bench's simulation time (their flow inputs have not
changed since). The top's equal the partition clock trial's in all 103
figures but that one: the trial had run the top's route stage of this
commit's flow, at the same thread count, on the eighth build's tree, which
this build made again from the same inputs. The flows repeat exactly at a
fixed thread count.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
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
     - +4.9 ps
     - +50.6 ps
   * - worst hold slack, all modes and corners
     - +5.4 ps
     - +6.2 ps
     - +4.6 ps (FF)
   * - clock-pin slew at TT, port register skew at SS
     - 44.3 ps, 24.0 ps
     - 42.9 ps, 9.6 ps
     - 45.4 ps, 51.8 ps
   * - worst data slew (limit 320 ps)
     - 272.6 ps (SS)
     - 255.0 ps (SS)
     - 314.2 ps (SS, ``_09764_/C``)
   * - static IR drop
     - 0.28%
     - 0.21%
     - 2.08%
   * - power (typical corner)
     - 63.7 mW
     - 8.4 mW
     - 270.9 mW
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 100%, 99.8%
     - 99.9%, 99.6%
   * - mutants caught (control mutants)
     - 100% (100%)
     - 96.7% (100%), survivor 29
     - 100% (100%)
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
   dmc_sched func  SS         +4.9        +12.4
   dmc_sched func  TT        +51.8        +13.4
   dmc_sched func  FF        +78.7         +6.2
   dmc_sched shift SS       +804.9        +12.4
   dmc_sched shift TT       +851.8        +13.4
   dmc_sched shift FF       +878.6         +6.2
   dmc_top   func  SS        +50.6        +12.0
   dmc_top   func  TT       +206.0        +10.3
   dmc_top   func  FF       +269.5         +4.6
   dmc_top   shift SS       +775.4        +12.0
   dmc_top   shift TT       +881.3        +10.3
   dmc_top   shift FF       +941.7         +4.6

Against the fifth build, whose margins the closure was to keep, setup at SS
is lower at the port (+4.3 against +5.2 ps) and the scheduler (+4.9 against
+5.2 ps), and hold at FF is lower at the port (+5.4 against +7.9 ps), all
positive and unchanged since the eighth build. The top's setup at SS is
+50.6 ps (fifth build +7.0) and its hold at FF +4.6 ps (fifth build -4.6).
The top's worst data slew at SS is 314.2 ps, 5.8 ps under the limit (307.7
ps in the eighth build).

The partition clock step
------------------------

The step after the top's global routing gave, to the tenth of a ps, the
trial's figures (pins against their targets at SS, ps):

.. code-block:: text

   partition clocks: after feeding late pins from further up, slow, top mean 529.1 ps; pins against their targets: u_port0 -5.3, u_port1 -10.9, u_port2 -22.3, u_port3 +5.4, u_sched -62.7
   partition clocks: u_port2/core_clk delayed by 1 buffers, +0.1 ps against its target
   partition clocks: u_sched/core_clk delayed by 3 buffers, +8.6 ps against its target
   partition clocks: legalised and routed, slow, top mean 529.1 ps; pins against their targets: u_port0 +0.7, u_port1 -11.2, u_port2 +0.3, u_port3 +4.2, u_sched +8.4

The routed ECO then moved 4 clock buffers to SLVT for port register skew,
11 above ``u_port2`` and ``u_sched`` for hold into them, and 54 data cells
to SLVT, as on the trial:

.. code-block:: text

   eco: 11 clock buffers moved to SLVT for hold into the partitions
   eco: 54 cells left in SLVT, 0 clock drivers, 4 clock buffers for skew, 11 for partition hold
   eco: 0 pins over the slew, capacitance or fanout limits

The project's checks
--------------------

Excerpt: runs/2026-12-27-checks-tenth-build.txt. Every check passed, and
every planted fault was caught:

.. code-block:: text

   scan_shift_sim: PASS, 4 chains of dmc_port shift their data through the reported lengths
   scan_shift_sim: PASS, 4 chains of dmc_sched shift their data through the reported lengths
   scan_shift_sim: PASS, 24 chains of dmc_top shift their data through the reported lengths
   four_state_reset: PASS, 412 samples of 54 control outputs, none unknown
   flat_timing: PASS, 54 pairs of parts, no setup or hold violation     (func SS and FF)
   flat_timing: PASS, 56 pairs of parts, no setup or hold violation     (shift SS and FF)
   flat_skew: PASS, every port register within 62.5 ps of the mean arrival 498.5 ps   (func SS)
   flat_skew: PASS, every port register within 62.5 ps of the mean arrival 298.2 ps   (func FF)
   level_figures: PASS, SLVT within 35% at 3 levels
   ir_partition_feed: PASS, every partition's straps within 2.5% on VDD and VSS

Flat timing, worst slack over the pairs of parts (from the check's tables):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps)
   * - func, SS
     - +37.9 (ports to ``u_port3``)
     - +6.4 (ports to ``u_port1``)
   * - func, FF
     - +236.7 (ports to ``u_port3``)
     - +5.7 (top to ``u_sched``)
   * - shift, SS
     - +5,412.9
     - +6.4
   * - shift, FF
     - +5,611.7
     - +5.7

Flat skew: the latest port registers are 45.7 ps from the mean at SS (83.3
ps in the eighth build) and 33.2 ps at FF. ``make report-partition-clocks``
gives the routed pins 33.1 ps apart at SS and 21.6 ps at FF (120.3 and 77.4
in the eighth build).

Pictures
--------

``make LEVEL-report`` drew the routed layouts:
runs/2026-12-27-dmc_port-tenth-build.png,
runs/2026-12-27-dmc_sched-tenth-build.png and
runs/2026-12-27-dmc_top-tenth-build.png.

What is still open
------------------

- The margins below the fifth build's named above.
- The GRT hold allowance: routing made the pins of ``u_port2`` and
  ``u_sched`` 19 and 20 ps later than the global route's estimate, and the
  ECO moved 11 clock buffers above them to SLVT. The flow's 10 ps
  allowance after global routing is unchanged.
- ``duplicates`` finds the loop that tries each buffer size twice in
  flow/scripts/partition_clock_balance.tcl (steps 2 and 3); it was left as
  trialled and built.
