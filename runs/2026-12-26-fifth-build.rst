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
the flow's 20% slew margin. The net is in ``signoff/pending``. A branch,
``sched-fanout-cap``, caps fanout at 32 in the scheduler's flow constraints;
its placement repair found 378 nets over the cap, and its global route has
setup -2.3 ps (-4.0 ps here). Its detailed route had not ended when this
record was written.

Sign-off
--------

TOP_SIGNOFF_TABLE

Project checks
--------------

CHECKS_TABLE

Still open
----------

OPEN_LIST
