Eleventh build: release 1.2
===========================

The eleventh build ran ``make signoff THREADS=4 THREADS_dmc_top=14
SIGNOFF_FLAGS=--record`` once, on a clean clone of commit 56026c8 with an
empty build folder, from 19:17 to 21:57 (2 h 40 min), with no other flow run
on the machine. It built every level from synthesis to GDS, applied the
scripted ECO, wrote the partitions' views, ran sign-off on each level and then
the project's checks (``make checks check-faults``). ``make`` ended with exit
status 0.

Commit 56026c8 holds the ECO of release 1.2: DR-42 in the scheduler (f5d2f85,
0520a97), DR-44 in the top's DFI control (209bc7f), the bench's steps for both
(a840f25 to 8ac4f0f), the partition clock step's buffer trials in one
procedure (1d3dfd6) and the floorplan picture's generator (1245cdd). Its flow
inputs equal those of the ECO trial (runs/2026-12-27-eco-trial.rst); the
commits after the trial's flow runs change the bench and documents only.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - stage
     - clock time
     - note
   * - partitions, synthesis to GDS
     - 19:17 to 20:21
     - side by side; the port's GDS at 20:15, the scheduler's at 20:21
   * - detailed route
     - port 45.4 min, scheduler 39.2 min
     - peak 9.9 GB and 20.9 GB, side by side
   * - partitions' sign-off
     - 20:16 to 20:50
     - 4 threads each, one after the other, beside the top's build
   * - top, synthesis to GDS
     - 20:22 to 21:17
     - the partition clock step in the global route stage; detailed route
       23.4 min, peak 19.1 GB
   * - top sign-off
     - 21:17 to 21:38
     - 14 threads; ``drc`` ended at 1,263 s
   * - project checks and planted faults
     - 21:38 to 21:57
     -

The same flows took 4 h 30 min in the tenth build; this machine's runs were
faster at the same thread counts (the scheduler's global route stage took 280
s against 418 s in the trial), and the results are the same.

Verdicts
--------

Excerpts: runs/2026-12-27-dmc_port-signoff-11.txt,
runs/2026-12-27-dmc_sched-signoff-11.txt,
runs/2026-12-27-dmc_top-signoff-11.txt.

.. code-block:: text

   SIGNOFF PASS dmc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmc_sched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run: it wrote the figures to
``runs/signoff.csv``, which is committed from this build. ``signoff/pending``
is empty.

The build against the ECO trial
-------------------------------

Each level's flow repeated the trial's databases. For both partitions
``1_2_yosys.v``, ``4_cts.odb``, ``5_1_grt.odb``, ``6_final.odb``,
``6_final.v``, ``6_final.def`` and the views (LEF, and Liberty at SS, TT and
FF) are byte for byte the trial's. At the top ``1_2_yosys.v``, ``4_cts.odb``,
``6_final.v`` and ``6_final.def`` are the trial's; its ``5_1_grt.odb`` and
later databases differ in bytes, but the DEF written from the two global
route databases is identical, as are the stage logs but for run times and the
databases' digests. The GDS files differ in their dates, and the SPEF in its
``*DATE`` line. In ``report.json`` every figure of every level equals the
trial's but the bench's simulation time (107 figures at each partition, 115
at the top).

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
   * - routed utilisation
     - 54.4% (54.4%)
     - 58.8% (59.1%)
     - 60.1% (60.1%), the partitions counted as macros
   * - worst setup slack, all modes and corners
     - +4.3 (+4.3)
     - +5.1 (+4.9)
     - +35.7 (+50.6)
   * - worst hold slack, all modes and corners
     - +5.4 (+5.4)
     - +3.7 (+6.2)
     - +4.9 (+4.6)
   * - clock-pin slew at TT (limit 60 ps)
     - 44.3 (44.3)
     - 51.1 (42.9)
     - 25.7 (45.4)
   * - port register skew at SS (limit 62.5 ps)
     - 24.0 (24.0)
     - 6.5 (9.6)
     - 49.3 (51.8)
   * - worst data slew at SS (limit 320 ps)
     - 272.6 (272.6), ``_22016_/C``
     - 254.5 (255.0)
     - 312.6 (314.2), ``output3484/Y``
   * - static IR drop
     - 0.28% (0.28%)
     - 0.21% (0.21%)
     - 2.08% (2.08%)
   * - power, typical corner
     - 63.7 mW (63.7)
     - 8.4 mW (8.4)
     - 270.8 mW (270.9)
   * - coverage, lines and branches
     - 99.5%, 99.5% (the same)
     - 100%, 99.8% (the same)
     - 99.9%, 99.6% (the same)
   * - mutants caught (control mutants)
     - 100% (100%)
     - 96.7% (100%), survivor 29
     - 100% (100%)

Figures in ps unless named, from each run's ``report.json`` and its timing
folders; release 1.1's (tenth build) in parentheses. TNS is 0 at every level,
mode and corner.

Setup and hold by mode and corner (``python3 scripts/signoff_corners.py
build/signoff/LEVEL``):

.. code-block:: text

   level     mode  corner   WNS (ps)  worst hold (ps)
   dmc_port  func  SS         +4.3        +11.9
   dmc_port  func  TT        +50.0        +15.4
   dmc_port  func  FF        +71.4         +5.4
   dmc_port  shift SS       +523.2        +11.9
   dmc_port  shift TT       +621.7        +15.4
   dmc_port  shift FF       +669.6         +5.4
   dmc_sched func  SS         +5.1         +9.9
   dmc_sched func  TT        +53.6        +10.4
   dmc_sched func  FF        +81.0         +3.7
   dmc_sched shift SS       +805.1         +9.9
   dmc_sched shift TT       +852.1        +10.4
   dmc_sched shift FF       +878.1         +3.7
   dmc_top   func  SS        +35.7        +16.1
   dmc_top   func  TT       +232.2        +12.7
   dmc_top   func  FF       +285.2         +4.9
   dmc_top   shift SS       +761.4        +16.1
   dmc_top   shift TT       +879.4        +12.7
   dmc_top   shift FF       +945.6         +4.9

Worst paths (each run's ``timing/MODE/CORNER/sta.tsv``):

- ``dmc_port``: setup at SS ``rd_data[44]`` to
  ``u_read_return.rd_data_q[44]`` (+4.3 ps), hold at FF
  ``u_read_return.rd_data_q[89]`` to a register file's ``wdata_in[25]``
  (+5.4 ps), as in release 1.1.
- ``dmc_sched``: setup at SS the output path from ``u_select/rd_tag[8]`` to
  ``p1_rd_tag[3]`` (+5.1 ps; release 1.1: ``u_select/pin_bank[1]`` to
  ``cmd_bank[1]``, +4.9). The worst register-to-register path is in the loop
  of the select and the bank state, ``t_rp[2]`` to
  ``u_queue/candidate_q[23]`` (+8.0 ps). The run's registers
  (``u_queue/run_count_q``, ``run_write_q``) have +410.6 ps at their own
  inputs, and no endpoint's worst path starts at them. Hold at FF, in both
  modes, is the scan link from ``u_mode/mode[0]`` (QN) to the SI pin of
  ``u_queue/g_entry[1].payload_stored[26]`` (+3.7 ps; next +3.8 ps, from
  ``req_col[14]`` to ``g_entry[7].payload_stored[26]``).
- ``dmc_top``: setup at SS ``u_port3/wd_valid`` to
  ``u_wr_station.dfi_wrdata_mask[24]`` (+35.7 ps), the path of release 1.1
  (+50.6); hold at FF ``axi3_rready`` into ``u_port3`` (+4.9 ps).

The causes of the lower margins are in *Gyrolite-DMC releases*, section
Release 1.2.

The top's flow
--------------

The hold repair after the top's tree put in 6,561 delay cells for 5,121
endpoints with hold misses (tenth build: 6,484 for 5,416), and the repair
after global routing 7 more for 5 endpoints. The partition clock step gave,
at the slow corner (ps against each pin's target):

.. code-block:: text

   partition clocks: before, slow, top mean 522.9 ps; pins against their targets: u_port0 +47.7, u_port1 +0.9, u_port2 -4.0, u_port3 +34.8, u_sched +17.7
   partition clocks: u_port0/core_clk now fed from net5025, -4.6 ps against its target
   partition clocks: u_port3/core_clk now fed from clknet_0_core_clk, -9.5 ps against its target
   partition clocks: u_sched/core_clk now fed from delaynet_7_core_clk, +2.9 ps against its target
   partition clocks: u_port2/core_clk delayed by 1 buffers, +5.4 ps against its target
   partition clocks: legalised and routed, slow, top mean 520.7 ps; pins against their targets: u_port0 +11.7, u_port1 +3.8, u_port2 +5.5, u_port3 -10.0, u_sched +2.8

The routed ECO moved 11 clock buffers to SLVT for port register skew, one
(``clkbuf_partition_3``) for hold into ``u_port3``, and 11 data cells to
SLVT (tenth build: 4, 11 and 54):

.. code-block:: text

   eco: 11 clock buffers moved to SLVT for port register skew
   eco: hold into u_port3: clkbuf_partition_3 to SLVT, setup into +104.5 ps, hold out +63.1 ps
   eco: 11 cells left in SLVT, 0 clock drivers, 11 clock buffers for skew, 1 for partition hold
   eco: 0 pins over the slew, capacitance or fanout limits

The project's checks
--------------------

Excerpt: runs/2026-12-27-checks-eleventh-build.txt. Every check passed, and
every planted fault was caught:

.. code-block:: text

   scan_shift_sim: PASS, 4 chains of dmc_port shift their data through the reported lengths
   scan_shift_sim: PASS, 4 chains of dmc_sched shift their data through the reported lengths
   scan_shift_sim: PASS, 24 chains of dmc_top shift their data through the reported lengths
   four_state_reset: PASS, 412 samples of 54 control outputs, none unknown
   flat_timing: PASS, 54 pairs of parts, no setup or hold violation     (func SS and FF)
   flat_timing: PASS, 56 pairs of parts, no setup or hold violation     (shift SS and FF)
   flat_skew: PASS, every port register within 62.5 ps of the mean arrival 507.3 ps   (func SS)
   flat_skew: PASS, every port register within 62.5 ps of the mean arrival 298.7 ps   (func FF)
   level_figures: PASS, SLVT within 35% at 3 levels
   ir_partition_feed: PASS, every partition's straps within 2.5% on VDD and VSS
   PARTITION_CLOCK slow spread 11.2
   PARTITION_CLOCK fast spread 5.4

Flat timing, worst slack over the pairs of parts (from the check's tables in
the build's log):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps)
   * - func, SS
     - +32.4 (``u_port3`` to the top, ``wd_valid`` to ``dfi_wrdata_mask[24]``)
     - +18.3 (ports to ``u_port2``, ``axi2_rready``)
   * - func, FF
     - +251.6 (ports to ``u_port0``)
     - +7.0 (ports to ``u_port3``, ``axi3_rready``)
   * - shift, SS
     - +5,425.6
     - +18.3
   * - shift, FF
     - +5,626.6
     - +7.0

Tenth build: setup +37.9 ps at SS, hold +6.4 ps at SS and +5.7 ps at FF.
Flat skew: the worst port register lies 53.2 ps from the mean at SS
(``u_sched``, far end; tenth build 45.7) and 34.8 ps at FF (33.2). The routed
partition pins lie 11.2 ps apart at SS and 5.4 ps at FF (tenth build: 33.1 and
21.6).

Release runs and hand-off
-------------------------

Release 1.2 is commit a77d81c: 56026c8 with the build's ``runs/signoff.csv``,
this record and its excerpts, and the hand-off comparison of 79ac842. In the
build's clone, checked out clean at a77d81c, the three release runs ran side
by side from 22:02, at 3, 3 and 6 threads, beside ``make handoff`` (3 jobs
of one thread, 22:02 to 22:07) and then the pictures below:

.. code-block:: text

   SIGNOFF PASS dmc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (22:02 to 22:20)
   SIGNOFF PASS dmc_sched: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (22:02 to 22:26)
   SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                  (22:02 to 22:44)

Excerpts: runs/2026-12-27-release-1.2.txt. ``make handoff`` wrote 43 views,
and its check passed on all 60 files that sign-off judged, at commit a77d81c
(runs/2026-12-27-handoff-eleventh-build.txt). ``make handoff-compare``
against release 1.1's hand-off, with ``HANDOFF_SAME=dmc_port``, passed, and
``make handoff-compare-faults`` on this hand-off passed
(runs/2026-12-27-handoff-compare-1.1-1.2.txt): 18 of the 43 files are equal
in bytes (the three LEFs, pin orders, constraint files and budget sets, and
the port's netlist and Liberty), the port's GDS and its three SPEF files are
equal but for their dates, and the scheduler's and the top's GDS, netlists,
Liberty and SPEF, and the flat timing reports, changed.

Pictures
--------

``make LEVEL-report`` drew the routed layouts in the build's clone at a77d81c:
runs/2026-12-27-dmc_port-eleventh-build.png,
runs/2026-12-27-dmc_sched-eleventh-build.png and
runs/2026-12-27-dmc_top-eleventh-build.png. ``make picture`` drew the
floorplan of the routed top (runs/2026-12-27-dmc_top-release-1.2.png, the
README's picture): 6,568 hold delay cells (6,537 HB4xp67 and 31 BUFx2),
3,778 pin buffers, 2,790 repair and clock tree buffers, and the top's units
from 123 to 3,113 cells, with 8 cells traced to no unit.

What is still open
------------------

- The two margins below release 1.1's, above (the scheduler's hold at FF and
  the top's setup at SS), both positive.
- The top's GDS repeats the shapes of standard cells that the partitions also
  use (*Gyrolite-DMC integration notes*, section Hand-off views), as in
  release 1.1.
- DR-45 stays open (review table).
