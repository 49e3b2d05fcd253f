Fifth build of every level
==========================

Every level was built from synthesis by ``make signoff`` in a clean clone of
main with an empty build folder, and signed off with ``--record``. The clone
followed main while the build ran, and each stage read the files of the
commit that the clone held when the stage started:

1. ``make signoff`` from commit 29ff9a0 (e2057b0 before any clock tree was
   built) built ``dmc_port`` to its views and signed it off. Its run ended
   FAIL only on its pending row for the scan outputs, which nothing failed
   under any more. The scheduler's first build was stopped at its clock tree
   when sign-off's mutant run showed DR-39.
2. ``make dmc_sched-views`` from commit d7f526b built the scheduler from
   synthesis.
3. ``make signoff THREADS=7 THREADS_dmc_top=14 SIGNOFF_FLAGS=--record`` from
   commit 0f81859 found every partition stage's stamp equal to its inputs and
   rebuilt none of them, signed off both partitions, built the top from
   synthesis on the partitions' views, signed it off and ran the project's
   checks.
4. The scheduler's sign-off run was repeated from commit 05a4452, with its
   slew miss in ``signoff/pending``; the run of step 3 had ended FAIL on it.

So every database of this build was made from files whose content is that of
commit 0f81859; the commits after it change records, documents and the
pending list. Every level's
flow runs at 8 threads.

What changed and why
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason, from the run before
   * - a BUFx2 after each scan output gate (``flow/scripts/scan_stitch.tcl``)
     - sign-off's ``electrical`` wants a buffer at each switching port, and
       the flow's port buffering passes these outputs by; the ECO that added
       the buffers on the routed levels did not converge (fourth build)
   * - scheduler clock leaves of at most 16 sinks within 30 um
       (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``)
     - 62.5 ps at TT on 9 clock pins: BUFx12 leaves of 17 sinks spread over
       up to 50 um. On the fourth build's databases the worst estimate after
       the tree was 53.5 ps at TT and the routed value 62.5 ps; with the new
       leaves the estimate after the tree is 46.1 ps
   * - a BUFx12 beside each partition's clock pin at the top
       (``CTS_PARTITION_CLOCK_BUFFER``, ``flow/scripts/cts_post.tcl``)
     - flat timing missed u_port3's ``wd_valid`` to the top by 12.1 ps, which
       the top passed at +8.1 ps on the port's view. The top's tree reached
       the partitions' clock pins at 58 to 118 ps of slew (u_port2 115 ps at
       SS), the views assume an ideal edge there, and a view written with a
       60 ps edge has a clock-to-output 15.6 ps later, which is what flat
       timing showed (16.4 ps)
   * - the shared-bank guard of DR-38 (commits 5a83f03, 3eea15f)
     - ``+test=table`` seeds 2, 10 and 20 lost a reserved slot
   * - the select stage's port groups indexed by an integer (d7f526b, DR-39)
     - with the DR-38 rule every bench run failed on the scheduler as Yosys
       reads it: the PORT_W cast around ``i / SCHED_PORT_ENTRIES`` was
       evaluated at two bits, and every winner went to port 0
   * - bench steps for four mutant survivors (d9cf0df)
     - the DR-38 rule left 24 of 30 scheduler mutants caught (80%)

Flow
----

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - result
   * - dmc_port
     - clock tree, global route, detailed route, ECO
     - 80 s, 184 s, 1,639 s (7,269 violations after the first pass, 0 at the
       end); ECO: 330 cells to SLVT, no pin over an electrical limit. The
       four scan outputs are driven by their buffers (``scan_out[3]`` by a
       BUFx6f, resized by repair)
   * - dmc_sched
     - clock tree, global route, detailed route, ECO
     - 189 s, 358 s (setup -4.0 ps on the global route's parasitics), 3,818 s
       (24,470 violations after the first pass, 0 at the end); ECO: setup
       -41.9 ps and TNS -0.78 ns on sign-off's extraction before it, +5.2 ps
       after 363 cells to SLVT; 31 pins over the slew limit, all loads of one
       net (below), left as they are: the ECO does not repair nets here
   * - dmc_top
     - clock tree
     - 5 partition clock pins driven by their buffer; skew step: 629 port
       registers, latest 572.4 ps against a mean of 493.2 ps before, 474.2 to
       526.9 ps around 496.0 ps after, three leaves fed from higher up;
       1,863 hold buffers (5,810 in the fourth build)
   * - dmc_top
     - global route and its repair
     - no overflow, 15.2% of the resources; setup +40.5 ps, hold +10.5 ps on
       the global route's parasitics
   * - dmc_top
     - detailed route, ECO
     - 1,831 s (10,631 violations after the first pass, 0 at the end); ECO:
       port skew +73.3 ps at SS before the skew step, +47.0 ps after 4 clock
       buffers to SLVT; 6 cells to SLVT for setup (+4.1 ps to +7.0 ps in the
       flow's constraints); no pin over an electrical limit. Hold reads
       -24.5 ps there, in the flow's constraints, which give the paths into
       the partitions 40 ps more hold uncertainty than sign-off

The first synthesis of the scheduler with the DR-38 rule reached its clock
tree before sign-off's mutant run showed DR-39; that scheduler build was
stopped and the fixed RTL built from synthesis.

The scheduler's slew miss
-------------------------

``u_queue/net5692`` is driven by a BUFx10 (``u_queue/place5693``, placed by
repair) with 103 loads, 67 to 88 fF. Its far loads lie about 20 um from the
driver, and the routed extraction gives them up to 329 ps at SS, 333 ps at TT
and 352 ps at FF, against 320 ps. Placement and global routing had it within
the flow's 20% slew margin. The net is in ``signoff/pending``. The branch
``sched-fanout-cap`` caps fanout at 32 in the scheduler's flow constraints
(``flow/dmc_sched/flow.sdc``), and main takes it for the next build. Built in
a clone of its own at 8 threads, from the RTL of this build: placement repair
found 378 nets over the cap; global routing had setup -2.3 ps (-4.0 ps here);
detailed routing ended with 0 violations; the ECO moved 217 cells to SLVT and
left no pin over an electrical limit. ``signoff run --only
parasitics,electrical,slack,clocks`` on it: no slew pin over the limit,
setup +5.0 ps at SS, hold +6.9 ps at FF, clocks pass. Its electrical check
failed only on this build's pending row, under which nothing failed there.
That run is partial, and its layout is not the one that the top of this
build holds.

Sign-off
--------

Figures of ``signoff run --record`` on each level; the excerpts are
``2026-12-26-dmc_port-signoff-5.txt``, ``2026-12-26-dmc_sched-signoff-5.txt`` and
``2026-12-26-dmc_top-signoff-5.txt``. The scheduler's run of step 3 and the
top's first run ended FAIL, each on a miss that was not yet in
``signoff/pending``; the runs that stand were started again with the miss
listed (commits 05a4452 and 2818fbb), on the same databases.

.. list-table::
   :header-rows: 1

   * - figure
     - dmc_port
     - dmc_sched
     - dmc_top
   * - verdict
     - PASS
     - OPEN (electrical)
     - OPEN (slack; levels: the scheduler OPEN)
   * - setup, SS, func / shift (ps)
     - +5.2 / +474.3
     - +5.2 / +805.2
     - +7.0 / +774.8
   * - hold, SS, func and shift (ps)
     - +13.8
     - +6.8
     - +18.2
   * - setup, FF, func / shift (ps)
     - +75.4 / +596.0
     - +80.8 / +876.4
     - +221.8 / +941.3
   * - hold, FF, func and shift (ps)
     - +7.9
     - +6.2
     - -4.6 on 1 of 8,004 endpoints (open)
   * - TNS, every mode and corner
     - 0
     - 0
     - 0 for setup; hold -0.005 ns at FF
   * - IR drop, worst of VDD and VSS
     - 0.28%
     - 0.18%
     - 2.24%
   * - port skew, SS (ps)
     - 29.0
     - 15.1
     - 50.4
   * - clock-pin slew, TT (ps)
     - 36.5
     - 54.2 (62.5 before)
     - 35.5
   * - electrical
     - clean; each ``scan_out`` has its buffer
     - slew: 17 pins at SS, 18 at TT, 31 at FF of one net, up to 352 ps
       against 320 ps (open)
     - clean
   * - DRC (judged markers)
     - 0 on 36 of 120 windows
     - 0 on 36 of 156 windows
     - 0 on 216 of 1,078 windows
   * - power, typical (mW)
     - 63.7
     - 8.1
     - 270.5
   * - synthesized cells
     - 17,824
     - 57,965
     - 10,018
   * - coverage, lines / branches
     - 99.5% / 99.5%
     - 100% / 99.8%
     - 99.9% / 99.6%
   * - mutants, all / control
     - 100% / 100%
     - 93.3% / 100%
     - 93.3% / 90%

Equivalence, LVS, routing, the bench and its gate-level runs, coverage,
mutants, constraints, crossings, the grid and IR pass at every level.

Project checks
--------------

``make checks`` on the final databases and the sign-off outputs, and ``make
check-faults`` (``2026-12-26-checks-fifth-build.txt``), both run by ``make
signoff`` in step 3:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift
     - pass: 4, 4 and 24 chains shift through their lengths
   * - four-state reset
     - pass on the RTL and on the netlists: 54 control outputs, none unknown
       after reset
   * - flat timing, func and shift, SS and FF
     - func at SS misses two paths from the top's inputs into the ports:
       ``axi0_rready`` to ``u_port0``'s ``u_read_return.u_r_stage.out_data[287]``
       by 14.9 ps and ``axi3_rready`` to ``u_port3``'s by 12.3 ps. The
       fourth build's miss from ``u_port3``'s ``wd_valid`` to the top is gone.
       Func at FF and shift pass
   * - flat skew
     - pass at SS and FF
   * - utilisation and SLVT share
     - ``dmc_port`` 55.7% (target 54%), ``dmc_sched`` 51.0% (58%); SLVT 4.0%,
       14.6% and 6.3%
   * - IR at the partitions' feeds
     - pass: 1.13% VDD and 1.41% VSS worst
   * - each check on a bad input (``check-faults``)
     - every fault caught, every good input passes

The two flat misses come from the top's hold repair. On the fourth build's
databases the same path from ``axi0_rready`` had +22.1 ps: the top's input
path held two BUFx2 (``hold12025``, ``hold12026``, 67 ps with the port buffer).
Here it holds an HB4xp67 (``hold9635``, 83.8 ps), 107 ps with the port buffer,
40 ps more, while the capture register's clock is 21 ps later. The top's flow
constraints give every path that a partition's clock pin captures 40 ps more
hold uncertainty than sign-off, a margin for the long clock nets to the
partitions that arrived later once routed. The buffers beside the partitions'
clock pins now drive those pins over a few um, so the margin is larger than the
nets need, and the next build is to lower it. The fourth build's paths from the
ports to the top pass (the ``u_port3`` miss of -12.1 ps is gone).

Still open
----------

- ``dmc_sched`` slew on ``u_queue/net5692`` (pending; above). The branch
  ``sched-fanout-cap`` is for the next build.
- ``dmc_top`` hold at FF, -4.6 ps: ``scan_in[20]`` through ``hold9413`` (an
  HB4xp67) and ``scan_in_buffer_20`` to ``u_reset.u_core_sync.stage1`` SI, whose
  clock arrives at 327.8 ps against the mean of 272.3 ps, from which the
  input's budget counts (pending). Hold was repaired before routing with 30 ps
  of margin; the ECO moves cells between LVT and SLVT only. RVT twins keep the
  footprint, so an ECO step that takes such a path's cells to RVT needs no
  reroute.
- ``dmc_top`` ``levels``: open until the scheduler passes.
- Flat timing: the two input paths above, at SS in func mode; the top's extra
  hold uncertainty on the partitions' clock pins is to come down.
- DR-38's wider ACT hold (branch ``dr38-act-row``) and DR-36 (branch
  ``dr36-aged-hi-rank``), *Gyrolite-DMC design review*.
