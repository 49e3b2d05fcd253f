Eighth build of every level
===========================

The eighth build ran ``make signoff THREADS=4 THREADS_dmc_top=14
SIGNOFF_FLAGS=--record`` three times on one clone and one build folder, each
time after one commit that the pass before had shown to be needed. The
first pass started from a clean clone of commit cfa2118 with an empty build
folder at 16:34. Between passes the clone was brought to the next commit of
main (``git pull``, a clean checkout), and the flow's stage stamps restarted
each level at the first stage whose inputs' content had changed. The
second pass was stopped during its checks, once the top had failed sign-off;
the third ran every sign-off run and every project check again.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - pass
     - commit
     - what ran, and its outcome
   * - 1
     - cfa2118
     - both partitions from synthesis to sign-off, both SIGNOFF PASS; the
       top's global routing stopped with congestion (below)
   * - 2
     - 1b753b8
     - the top from synthesis, with 100 rounds of rip-up and reroute; it
       routed, and its sign-off run failed ``slack`` (hold at FF) and
       ``clocks`` (port register skew at SS)
   * - 3
     - 9168b21
     - the ECO of every level again, with two new ECO steps; the partitions'
       ECO changes nothing, since both steps act only at the top

The third pass reran the ECO of every level (its script is an input of that
stage at each level), each level's final report, GDS and views, all three
sign-off runs, and the project's checks. The partitions' ECO made the same
swaps as in the first pass (254 cells to SLVT in the port, 365 in the
scheduler), and their sign-off figures equal the first pass's. Every
database that sign-off judged comes from committed files: the partitions'
from cfa2118, the top's up to its route from 1b753b8, and every ECO from
9168b21, whose other inputs equal those commits'. A build of 9168b21 from an
empty folder has not been run.

What changed and why
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason, from the run before
   * - the scheduler's slew margin at global routing, 20% to 30% (6eb03ae,
       in the first pass)
     - the seventh build's scheduler missed the slew limit at FF on five
       pins of one net (322.8 ps against 320)
   * - 100 rounds of rip-up and reroute for the top's global routing
       (1b753b8)
     - the first pass's top overflowed by one track in the north pin band
       after 30 rounds
   * - the ECO's port-skew walk climbs through clock gates, and a new ECO
       step moves the LVT buffers over a partition's clock pin to SLVT while
       a path into it misses hold (9168b21)
     - the second pass's top missed port register skew at SS (72.8 ps
       against 62.5) and hold at FF into ``u_port0`` (-8.4 ps)

Results
-------

From the third pass's sign-off runs (``--record``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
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
     - +42.2 ps
   * - worst hold slack, all modes and corners
     - +5.4 ps
     - +6.2 ps
     - +3.0 ps (FF)
   * - clock-pin slew at TT, port register skew at SS
     - 44.3 ps, 24.0 ps
     - 42.9 ps, 9.6 ps
     - 38.7 ps, 51.3 ps
   * - worst data slew (limit 320 ps)
     - 272.6 ps (SS)
     - 255.0 ps (SS)
     - 307.7 ps (SS)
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
     - 0 judged markers on 36 of 120 windows, clean, 0
     - 0 judged markers on 36 of 144 windows, clean, 0
     - 0 judged markers on 212 of 1,056 windows, clean, 0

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
   dmc_top   func  SS        +42.2        +15.4
   dmc_top   func  TT       +223.7        +14.0
   dmc_top   func  FF       +282.8         +3.0
   dmc_top   shift SS       +779.0        +15.4
   dmc_top   shift TT       +886.4        +14.0
   dmc_top   shift FF       +947.9         +3.0

Against the fifth build, whose margins the closure was to keep, setup at SS
is lower at the port (+4.3 against +5.2 ps) and the scheduler (+4.9 against
+5.2 ps), and hold at FF is lower at the port (+5.4 against +7.9 ps), all
still positive. The port's figures have not moved since the sixth build.
The top's setup at SS rose from +7.0 to +42.2 ps and its hold at FF from
-4.6 to +3.0 ps.

The top's flow in the second pass: the hold repair after the tree put in
6,484 delay cells for 5,416 endpoints (6,377 for 5,277 in the seventh
build), global routing took 50 rounds and 280 s and left no overflow, the
repair after it put in 1,035 buffers for 498 slew violations and 12 delay
cells for 7 hold endpoints, and detailed routing ended with no violations
in 23.5 minutes.

The scheduler's slew
--------------------

With the slew margin at 30%, the repair after global routing found 16 slew
violations on the scheduler and put in 25 buffers on 15 nets (20% had found
none that the routed extraction would pass). The routed ECO found no pin
over the slew, capacitance or fanout limits, and sign-off's ``electrical``
check passed at every corner:

.. code-block:: text

   slew/func/SS: 0 pins over; worst u_queue/_47053_/B 0.255 ns (at most 0.32)
   slew/func/FF: 0 pins over; worst u_select/_10078_/B 0.251 ns (at most 0.32)

The seventh build's miss on ``net11151`` (322.8 ps at FF) is gone, and the
scheduler's setup slack at SS fell from +5.4 to +4.9 ps, its hold at FF rose
from +5.4 to +6.2 ps.

The top's first global route
----------------------------

The first pass of this build, from commit cfa2118, built both partitions and
signed them off, but the top's global routing stopped with congestion after
its 30 rounds of rip-up and reroute:

.. code-block:: text

   M4             1189064        287573           24.18%             2 /  0 / 150
   M6              818103        147235           18.00%             3 /  0 / 538
   Total          6472361       1018750           15.74%             5 /  0 / 688
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report names a few gcells at x 432.1 to 433.2 um and y 209.8
to 214.3 um, each one track over (capacity 23, usage 24). That is the band
of 5.9 um between the partitions' north edge (210.33 um) and the die's north
edge, above ``u_port3``, where the pins of ``axi3_awsize``, ``axi3_bid``,
``axi3_bresp``, ``axi3_bvalid`` and ``axi3_bready`` sit and where the I/O
buffers and the delay cells of the hold repair on the ports' input paths
must be placed. In a 25 x 16 um window there, the tree's hold repair had put
609 delay cells (489 in the seventh build) among 290 input and 105 output
buffers. The scheduler's new views moved the top's hold repair a little
(6,484 delay cells for 5,416 endpoints, against 6,377 for 5,277), and the
band, free of overflow in the seventh build, went one track over.

Four global routes of the same tree, outside the flow, at 4 threads (2 for
the last):

.. list-table::
   :header-rows: 1

   * - trial
     - rounds used
     - overflow M4 / M6 / total
     - wire length (um)
   * - as the flow: 30 rounds
     - 30
     - 146 / 313 / 459
     - 627,123
   * - 100 rounds
     - 48
     - 0 / 0 / 0
     - 623,135
   * - layer adjustment 20% instead of 25%, 30 rounds
     - 10
     - 0 / 0 / 0
     - 616,222
   * - pin access first, then 100 rounds (as the flow runs it)
     - 45
     - 0 / 0 / 0
     - 623,142

The overflow fell through the rounds (the report's list of gcells shrank
from round 5 to round 30), so the router needed more rounds, not more
capacity. The top's flow now allows 100 rounds (1b753b8) and keeps the
layer adjustment, which leaves detailed routing its reserve of tracks. In
the second pass the top's global route used 50 rounds and ended with no
overflow, in 280 s against 44 s.

The top's two misses in the second pass
---------------------------------------

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 62 s
           fail hold/func/FF: -0.008391 ns (at least 0), axi0_rready to u_port0/axi_rready; 1 of 8004 endpoints miss, by 0.008391 ns in all
           fail hold/shift/FF: -0.008391 ns (at least 0), axi0_rready to u_port0/axi_rready; 1 of 8002 endpoints miss, by 0.008391 ns in all
   FAIL  clocks       15 of 16 items passed, 497 s
           fail port_skew/func/SS/core_clk: 0.072819 ns (at most 0.0625), u_wr_station.dfi_wrdata[0]$_DFF_P_/CLK at 0.5621, mean 0.4892; 16 of 629 port registers over
   SIGNOFF FAIL dmc_top (not signed off): 27 passed; failed: slack, clocks

**Port register skew.** Sixteen DFI write data registers of the write
station were clocked 72.8 ps after the mean at SS. Their clock runs through
the station's clock gate, and the tree had balanced the gated branch with
seven single-fanout buffers above the gate (``delaybuf_0_core_clk`` to
``delaybuf_6_core_clk``). The clock reached the gate 30.2 ps later than in
the seventh build (1645.7 against 1615.5 ps on the capture edge at SS),
because a repeater on the branch (``max_length5039``, BUFx6f) drove
23.5 fF at 56 ps of slew into the first of those buffers. The ECO moved
the station's own clock buffers to SLVT (39 of them) and stopped at the
gate: its walk up a late register's clock path ended at the first cell
that was not a buffer, so the buffers above the gate stayed LVT and the
registers stayed at +72.8 ps. The walk now climbs through a clock gate
(which itself stays LVT). On this pass's route the ECO then moved the
seven buffers above the gate as well, one a round, and the latest port
register came to +49.4 ps at SS and +46.0 ps at TT (target 50, sign-off's
limit 62.5), the earliest to -26.8 ps.

**Hold into u_port0.** The path from ``axi0_rready`` through three delay
cells and the input buffer reached the partition's pin at 324.4 ps at FF,
against 332.8 ps required by the port view's hold check at its clock pin
(201.8 ps, through ``clkbuf_partition_0``). In the seventh build the same
path had four delay cells and passed by 8.1 ps, with the pin's clock at
194.4 ps. The hold repair after global routing had brought this endpoint
from -12.6 ps to at least its 10 ps margin, with 10 ps of extra uncertainty
on the partition pins, so the routed extraction took at least 20 ps from
the global route's estimate on this path, more than the 16.4 ps seen in the
fifth build. The ECO's hold step only returns SLVT data cells to LVT, and it
times the partition pins with the flow's 40 ps of extra uncertainty, under
which 509 endpoints miss, so it could not see or mend this one. An ECO
that adds a delay cell needs new wires in the congested north pin band.

A new ECO step times the partition pins with the clock's own uncertainty
(as sign-off does) and, while a path into a partition misses hold by the
ECO margin of 5 ps, moves the LVT buffers above that partition's clock pin
to SLVT, nearest the pin first, one a round, so that the pin's clock
arrives earlier. A swap is undone if setup into the partition or hold out
of it falls under the margin. A timing session on this pass's route and
sign-off's extraction, with the three buffers that clock ``u_port0``
alone moved to SLVT, gave:

.. list-table:: paths at ``u_port0``, ps
   :header-rows: 1

   * - figure
     - before
     - three buffers in SLVT
   * - hold into, FF
     - -8.4
     - +0.1
   * - setup into, SS
     - +138.5
     - +118.2
   * - hold out, FF
     - +100.3
     - +92.8
   * - setup out, SS
     - +71.9
     - +94.8

In the ECO the step moved five buffers (``clkbuf_partition_0``,
``wire5034``, ``wire5035``, ``clkbuf_1_0_0_core_clk`` and ``wire5032``)
and brought the endpoint from -6.2 ps to +6.8 ps by its own measure, with
setup into the partition at +103.9 ps and hold out of it at +86.7 ps. The
last two buffers also clock other partitions, whose hold into them rose
(``u_port1`` +14.8 ps). The other partitions needed no swap.

In the third pass sign-off judged the ECO's result:

.. code-block:: text

   port_skew/func/SS/core_clk: 0.051282 ns (at most 0.0625), u_wr_station.dfi_wrdata[0]$_DFF_P_/CLK at 0.5351, mean 0.4838; 0 of 629 port registers over
   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS dmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: the top, second and third pass
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - port register skew, SS
     - 72.8 ps
     - 51.3 ps
   * - worst hold, FF
     - -8.4 ps (``axi0_rready`` into ``u_port0``)
     - +3.0 ps
   * - worst setup, SS
     - +43.7 ps
     - +42.2 ps
   * - worst hold, TT
     - +1.4 ps
     - +14.0 ps
   * - clock buffers moved to SLVT by the ECO
     - 39 for skew
     - 46 for skew, 5 for hold into ``u_port0``


The project's checks
--------------------

``make checks check-faults`` ran at the end of the third pass
(runs/2026-12-26-checks-eighth-build.txt). Every check passed but the flat
skew at SS, and every planted fault was caught:

.. code-block:: text

   scan_shift_sim: PASS, 24 chains of dmc_top shift their data through the reported lengths
   four_state_reset: PASS, 412 samples of 54 control outputs, none unknown
   flat_timing: PASS, 54 pairs of parts, no setup or hold violation     (func SS and FF)
   flat_timing: PASS, 56 pairs of parts, no setup or hold violation     (shift SS and FF)
   flat_skew: FAIL, 7 misses                                            (func SS)
   flat_skew: PASS, every port register within 62.5 ps of the mean arrival 307.1 ps   (func FF)
   level_figures: PASS, SLVT within 35% at 3 levels
   ir_partition_feed: PASS, every partition's straps within 2.5% on VDD and VSS

Flat timing across both levels and every instance, with each level's
extraction, found no setup or hold violation on any pair of parts in either
mode at SS or FF.

**Flat skew at SS.** The check holds every register at a partition's
interface, on both ends, within 62.5 ps of the mean arrival over all of
them, the limit that each level's port budgets assume. At SS the mean was
511.9 ps. The scheduler's near-end registers came at 428.6 to 442.7 ps (up
to 83.3 ps early), and 519 of ``u_port3``'s 1,181 near-end registers later
than the limit (up to 592.6 ps, 80.7 ps late):

.. code-block:: text

   instance  side  registers  mean ps   min ps   max ps worst off
   u_port0   near       1181    519.2    497.6    543.2      31.3
   u_port1   near       1181    488.2    466.5    512.2      45.4
   u_port2   near       1181    531.1    509.5    555.2      43.3
   u_port3   near       1181    568.5    546.9    592.6      80.7
   u_sched   near        490    436.0    428.6    442.7      83.3
   flat_skew: FAIL, 7 misses

The cause is the top's clock tree at the partitions' pins. Against the
seventh build, ``u_sched/core_clk`` came 33.2 ps earlier and
``u_port3/core_clk`` 24.5 ps later at SS (``make report-partition-clocks``),
and the scheduler's own insertion delay rose by 5 ps (252.2 to 257.2 ps).
``u_port0/core_clk`` came 24.7 ps earlier, with the five buffers on its
path that the ECO moved to SLVT, and ``u_port0`` stayed inside the limit. Flat timing passes with
this skew, so no path misses, but the partitions' budgets assume the
spread. It is open: the ECO can bring a late pin earlier by SLVT swaps,
but not an early one later without new cells and wires.

.. list-table:: clock arrival at the partitions' pins, ps
   :header-rows: 1

   * - pin
     - SS, seventh build
     - SS, eighth
     - FF, seventh
     - FF, eighth
   * - ``u_port0/core_clk``
     - 299.1
     - 274.4
     - 183.2
     - 178.1
   * - ``u_port1/core_clk``
     - 256.2
     - 243.5
     - 148.5
     - 143.9
   * - ``u_port2/core_clk``
     - 267.6
     - 286.4
     - 156.3
     - 162.9
   * - ``u_port3/core_clk``
     - 299.6
     - 324.1
     - 181.1
     - 195.4
   * - ``u_sched/core_clk``
     - 237.0
     - 203.8
     - 133.0
     - 117.9

What failed or was not checked
------------------------------

- ``make signoff`` of the third pass ended with exit status 1, because the
  flat skew check failed at SS (above). Every sign-off run passed.
- A build of 9168b21 (or of the release commit) from an empty build folder
  in one pass was not run.
- The second pass's ``make checks`` was stopped once its top had failed
  sign-off, so it has no check results.
- Sign-off's DRC judges sampled windows, and LVS extracts no devices.

Release runs
------------

On a clean checkout of the release commit 1e23497 (9168b21 with this pass's
``runs/signoff.csv``), ``signoff run signoff/LEVEL.toml --release --out
build/release/LEVEL`` ran on each level with 3, 3 and 6 threads side by side,
from 21:08 to 21:54 (runs/2026-12-26-release-1.0.txt):

.. code-block:: text

   SIGNOFF PASS dmc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmc_sched: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each adds ``record``, which found every main figure within 2% of
``runs/signoff.csv``. The top's release run counts control mutants by the
design's own bench alone and caught 19 of 20: survivor 106
(``dmc_port_read_queue.sv`` line 194, bit 3 of ``cur_left - 1`` stuck at 0,
in ``u_port3``) has no test of its own yet.
