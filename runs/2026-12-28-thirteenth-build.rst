Thirteenth build: release 1.3
=============================

The thirteenth build laid out and signed off the RTL of issue 27 (release
1.3) on a clean clone with an empty build folder, in two steps on one
checkout. The partitions were built first, side by side: ``make
dmc_port-views`` from 22:08 on 2026-12-28 (4 threads) and ``make
dmc_sched-views`` from 22:55 (11 threads), on commit 4ef3f2e. The clone was
then brought to 90fe052, whose commits after 4ef3f2e change only the bench
(the DR-45 step of ``+test=mode``), documents and run records, so every
stage's stamp still matched and no stage ran again. ``make signoff THREADS=4
THREADS_dmc_top=14 SIGNOFF_FLAGS=--record`` ran from 01:04 on 2026-12-29: it
built the top, signed off every level and ran the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - stage
     - clock time
     - note
   * - port, synthesis to views
     - 22:08 to 23:19
     - detailed route 51.8 min, peak 10.3 GB
   * - scheduler, synthesis to views
     - 22:55 to 00:12
     - detailed route 41.8 min, peak 21.1 GB
   * - top, synthesis to GDS and ECO
     - 01:04 to 02:05
     - detailed route 24.1 min, peak 19.2 GB, 0 router violations
   * - partitions' sign-off
     - 01:04 to 01:52
     - 4 threads each, one after the other, beside the top's build
   * - top sign-off
     - 02:05 to 02:27
     - 14 threads
   * - project checks and planted faults
     - 02:27 to 02:52
     -

Between 23:00 and 00:40 other work shared the machine (a sign-off timing run
of the twelfth build's top at 2 threads, bench builds at 2 to 3 threads).

Verdicts
--------

Excerpts: runs/2026-12-29-dmc_port-signoff-13.txt,
runs/2026-12-29-dmc_sched-signoff-13.txt,
runs/2026-12-29-dmc_top-signoff-13.txt.

.. code-block:: text

   SIGNOFF PASS dmc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmc_sched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run: it wrote the figures to
``runs/signoff.csv``. ``signoff/pending`` is empty. ``make checks
check-faults`` passed every check (scan shift, four-state reset, flat timing
at SS and FF in both modes, flat skew, level figures, feed IR), and
check-faults caught every planted fault and passed each good input
(``runs/2026-12-29-checks-thirteenth-build.txt``). ``make`` printed no error;
its exit status was not captured.

Flat timing, worst slack over the pairs of parts: setup +10.9 ps at SS
(``u_port2`` to the top, ``wd_valid`` to ``dfi_wrdata_mask[29]``); hold
+32.4 ps at SS (ports to ``u_port1``, ``axi1_rready``) and +9.4 ps at FF
(the top to ``u_sched``, ``csr_timing[3]`` to ``t_rcd[3]``). Flat skew: the
worst port register lay 45.7 ps from the mean of 511.0 ps at SS
(``u_port3``'s near end) and 30.4 ps from the mean of 306.7 ps at FF.

The build against the twelfth build
-----------------------------------

The flow repeated the twelfth build's layouts, which ran from the same flow
inputs at the same thread counts: the partitions' ``6_final.def``,
``6_final.v``, LEF and Liberty at SS, TT and FF, and the top's
``6_final.def``, ``6_final.v`` and ``6_final.sdc`` are byte for byte the
twelfth build's, and the top's ECO made the same swaps. The top's sign-off gives
the same slacks as the twelfth build's timing group. The partitions' pictures of
the twelfth build (``runs/2026-12-28-dmc_port-twelfth-build.png``,
``runs/2026-12-28-dmc_sched-twelfth-build.png``) therefore show these
layouts; the top's picture is ``runs/2026-12-29-dmc_top-release-1.3.png``
(``make picture``). Global routing left no overflow at any level.

Figures
-------

.. list-table:: Figures of the thirteenth build (release 1.2's in parentheses)
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
   * - synthesized cells
     - 17,824 (17,824)
     - 60,519 (59,254); ``size`` counts 54,329 without buffers and ties, limit 60,000
     - 10,071 of its own (10,071)
   * - routed utilisation
     - 54.3% (54.4%)
     - 59.8% (58.8%)
     - 60.0% (60.1%), the partitions counted as macros
   * - worst setup slack, all modes and corners
     - +5.2 (+4.3)
     - +5.3 (+5.1)
     - +15.7 (+35.7)
   * - worst hold slack, all modes and corners
     - +7.7 (+5.4)
     - +7.3 (+3.7)
     - +4.8 (+4.9)
   * - clock-pin slew at TT (limit 60 ps)
     - 53.5 (44.3)
     - 49.6 (51.1)
     - 28.2 (25.7)
   * - port register skew at SS (limit 62.5 ps)
     - 26.2 (24.0)
     - 8.7 (6.5)
     - 45.5 (49.3)
   * - worst data slew at SS (limit 320 ps)
     - 293.7 (272.6)
     - 246.8 (254.5)
     - 310 (312.6), ``output3500/Y``
   * - static IR drop
     - 0.28% (0.28%)
     - 0.23% (0.21%)
     - 2.08% (2.08%)
   * - power, typical corner
     - 63.7 mW (63.7)
     - 8.4 mW (8.4)
     - 270.6 mW (270.8)
   * - coverage, lines and branches
     - 99.5%, 99.5% (the same)
     - 100%, 99.8% (the same)
     - 99.9%, 99.7% (99.9%, 99.6%)
   * - mutants caught (control mutants)
     - 100% (100%)
     - 96.7% (96.7%), survivor 29 as before
     - 100% (100%)

Figures in ps unless named, from each run's ``report.json``. TNS is 0 at
every level, mode and corner. The bench in each level's run gives 85.5% of
DFI data beats in the sustained workload (84.8%), 6 cycles from a read
request to its first DFI command and 5 from DFI read data to R valid, no
reserved slot lost, and 139 cycles of wait for the DR-42 step's aged read
(107) against ``OVERRUN_LIMIT`` 512.

Setup and hold by mode and corner (``python3 scripts/signoff_corners.py
build/signoff/LEVEL``):

.. code-block:: text

   level      mode   corner  WNS (ps)  worst hold (ps)
   dmc_port   func   SS         +5.2        +17.3
   dmc_port   func   FF        +74.0         +7.7
   dmc_sched  func   SS         +5.3        +15.8
   dmc_sched  func   FF        +84.7         +7.3
   dmc_top    func   SS        +15.7        +31.6
   dmc_top    func   TT       +223.3        +13.5
   dmc_top    func   FF       +296.8         +4.8

   dmc_port   setup  rd_par[3] to u_read_return.rd_par_q[3]
   dmc_port   hold   u_read_return.rd_data_q[206] to g_data[3].u_data.u_macro/wdata_in[14]
   dmc_sched  setup  t_wr[0] to u_queue/entry_eligible[15]
   dmc_sched  hold   u_queue/count_q[48] to u_queue/g_entry[22].payload_stored[34]/SI
   dmc_top    setup  u_port2/wd_valid to u_wr_station.dfi_wrdata_mask[29]
   dmc_top    hold   axi1_rready to u_port1/axi_rready (FF)

The top's setup margin
----------------------

The top's worst setup path is release 1.2's family, from a port's
``wd_valid`` through the buffers across the hub to the write station's mask
registers, now from ``u_port2`` (+15.7 ps against +35.7 ps from
``u_port3``). The new scheduler's views changed the top's placement, and at
global route the flow saw -127.0 ps on ``u_port3`` to
``dfi_wrdata_mask[30]`` before its repair, and +27.4 ps after it. The ECO
moved 12 cells to SLVT on setup paths, one clock buffer for port register
skew and 8 clock buffers for hold into the partitions.

Not run
-------

``make bench-sweep`` was run on this RTL outside the build (see
``runs/2026-12-29-bench-sweep.txt``). The release runs and the hand-off are
in ``runs/2026-12-29-release-1.3.txt``.
