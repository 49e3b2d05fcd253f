Twelfth build: the RTL of issue 27 (release 1.3, unfinished)
=============================================================

The twelfth build lays out the RTL that mends issue 27 (faults 1 to 5) with
the flow's new scan budgets (fault 6). It ran level by level in a clone of
the integration branch, at ``FLOW_CORES`` of ``mk/flow.mk`` (port 4,
scheduler 11, top 11), with sign-off at 4 threads. It is not a release: it ran
level by level over two sessions, and the top's full sign-off did not run on
it. The thirteenth build is the release run.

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

Sign-off of the scheduler (933a797's layout, bench of 933a797) passed every
check but ``record``. Its worst setup slack is +5.3 ps and its worst hold
slack +7.3 ps over every mode and corner. The mutant check caught 26 of 30
(86.7%, control mutants 20 of 20) with that bench: survivors 0, 1 and 20 are
new with this RTL, beside the judged survivor 29. The bench steps of c4c0307
catch all three, and sign-off's mutant check on that bench caught 29 of 30
(doc/verification.rst, section Tests for the survivors at 32694cf); the full
sign-off run has not been repeated with it. Sign-off's mutant check of
``dmc_top`` (``--only mutants``) on the RTL and bench of 9cb3726 passed and
listed no survivor; at 32694cf it had left one, entry 3's claim, which the
step of 2148dcd now catches.

Top
---

The top's flow started at 21:10 from the new views, with the flow SDC's
scan budget of -4,750 ps. Global routing's own repair left the flow's setup
slack at +27.4 ps (it began at -127.0 ps, TNS -797.7 ps, on ``u_port3`` to
``u_wr_station.dfi_wrdata_mask[30]``, the family of release 1.2's worst
routed path). The detailed route of that session was stopped with the
session. In the next session the route stage was started again from the
global route's database, whose stamp the stopped run had written as
``5_1_grt.odb.inputs.next``: its inputs' hashes equalled those of the
checkout, so it was taken as the stamp and only the detailed route ran
again (``make dmc_top-eco``, 11 threads, 22:07 to 22:53 on 2026-12-28).

.. code-block:: text

   5_2_route   1,704 s, peak 19.5 GB, 0 router violations, 0 antenna violations
   eco: before the swaps          worst slack max -1.99, min -34.55
   eco: 2 drivers of slow nets, 1 clock buffer for port skew, 8 clock buffers for partition hold, 12 cells to SLVT
   eco: after                     worst slack max 15.68, min -26.95

The flow's hold figure includes its extra 40 ps of hold uncertainty at
each partition clock pin (``PARTITION_HOLD_UNCERTAINTY``), which sign-off
does not add; the worst such path, ``axi1_rready`` into ``u_port1``, is
-28.2 ps in the flow's final report and +4.8 ps in sign-off's timing.
Sign-off's timing group on this database (``signoff run
signoff/dmc_top.toml -j 2 --only timing``) passed all 8 of its checks:

.. code-block:: text

   level    mode   corner  WNS (ps)  worst hold (ps)
   dmc_top  func   SS        +15.7        +31.6
   dmc_top  func   TT       +223.3        +13.5
   dmc_top  func   FF       +296.8         +4.8
   dmc_top  shift  SS       +725.3        +31.6
   dmc_top  shift  FF       +906.7         +4.8

   setup/func/SS  u_port2/wd_valid to u_wr_station.dfi_wrdata_mask[29]
   hold/func/FF   axi1_rready to u_port1/axi_rready
   port skew at SS 45.5 ps (limit 62.5), clock-pin slew at TT 28.2 ps (limit 60)
   worst data slew at SS 310 ps at output3500/Y (limit 320)

The top's full sign-off was not run on this database: the release build
(thirteenth build) lays out the same inputs again from an empty build
folder and signs off every level.

Sign-off
--------

Excerpts: runs/2026-12-28-dmc_port-signoff-12.txt,
runs/2026-12-28-dmc_sched-signoff-12.txt.

.. code-block:: text

   SIGNOFF FAIL dmc_port (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dmc_sched (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The runs were made without ``--record``, so ``record`` compared their
figures with release 1.2's ``runs/signoff.csv`` and failed on the bench's
moved figures: the DR-42 step's aged HI read now waits 139 cycles against
107 (both levels), and at the scheduler the synthesized cells (60,519
against 59,254) and the wire length (382,850 um against 363,840 um). The
sustained workload gives 85.5% of data beats against 84.8%. Every other
check passed. ``record`` passes only in the ``--record`` run of a release.

.. list-table:: Figures (release 1.2's in parentheses)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``dmc_port``
     - ``dmc_sched``
   * - synthesized cells, and ``size``'s count without buffers and ties
     - 17,824 and 16,837 (the same)
     - 60,519 and 54,329 (59,254)
   * - worst setup slack, all modes and corners
     - +5.2 ps (+4.3)
     - +5.3 ps (+5.1)
   * - worst hold slack, all modes and corners
     - +7.7 ps (+5.4)
     - +7.3 ps (+3.7)
   * - port register skew
     - 26.2 ps (24.0)
     - 8.7 ps (6.5)
   * - static IR drop
     - 0.28% (0.28%)
     - 0.23% (0.21%)
   * - power, typical corner
     - 63.7 mW (63.7)
     - 8.4 mW (8.4)
   * - mutants caught, control mutants
     - 100%, 100%
     - 86.7% with the bench of 933a797, 100% (96.7%, 100%)

Not run
-------

The top's sign-off other than its timing group, ``make checks
check-faults``, ``signoff run --release`` and ``make handoff``: these ran
in the thirteenth build. ``make bench-sweep`` was not run on this RTL.
