Fourth build of every level
===========================

Every level was built again: ``dmc_port`` and ``dmc_sched`` from synthesis,
the top from synthesis on their new views. The RTL is that of commit d2f778e,
as in the third build. ``dmc_port`` was built twice (see below); the build
that stands is that of commit dde2a21 at 8 threads. ``dmc_sched`` is the build
of commit e048b38 at 8 threads, the top that of commit 0c9a0d9 at 8 threads.
The ECO that each level keeps is that of ``flow/scripts/eco.tcl`` at commits
e0213a8 to dde2a21 and 0c9a0d9 (the same file). Each level was then signed off
(``signoff run --record``, every check).

What changed and why
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason, from the run before
   * - port grid: the pads of the vias onto the register files' M4 supply
       bars are 0.072 um high (``flow/scripts/pdn_via_widths.tcl``)
     - 1,195 M4.W.3 markers at the top: the pads were 0.312 x 0.096 um, an
       even multiple of the M4 minimum width, and stood alone where the top
       reads the register files' empty layouts
   * - each scan chain leaves through an AND with ``scan_mode`` in place of
       a buffer (``flow/scripts/scan_stitch.tcl``)
     - the four-state check found 7 scan outputs unknown after reset: the
       chains end on flops without reset
   * - top M9 straps 1.4 um wide every 2.5 um (VSS and VDD each every 5 um),
       from 1.6 um every 5 um (each rail every 10 um); feed points follow
     - IR 3.09% VDD and 2.80% VSS at the top. Sign-off draws each
       partition's current from the points nearest its centre, up to 5 um
       along the M6 straps from a stack, and a VSS bump pad covered one VSS
       strap (165 VSS feed points, 360 VDD). Regridding the third build's
       top this way, ``scripts/ir_partition_feed.py --feed centre`` gave
       2.29% and 1.61%, against 3.10% and 2.88% on the old grid
   * - top clock tree: the skew step counts from the mean of all registers,
       as sign-off does, and keeps a move only if no port register ends
       further from it; the ECO moves the LVT clock buffer nearest each port
       register later than 50 ps after that mean to SLVT, a round at a time
     - port skew 81.4 ps at SS and 63.0 ps at TT. On the third build's
       routed top with sign-off's extraction, the ECO step gave 48.6 and
       46.1 ps (17 buffers)
   * - repair margins: scheduler slew 20% and capacitance 15%; port the same
       (second port build)
     - six scheduler pins up to 325.4 ps against 320 ps; in this build's
       first port build a 130-load select net reached 430 ps on 42 pins
   * - ``dmc_port`` at 8 threads
     - the scheduler and the top run at 8

Flow
----

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - result
   * - dmc_port, first build (e048b38, 4 threads)
     - route, ECO
     - detailed route to 0 violations; ECO: 383 cells to SLVT, setup -4.4 ps
       left in the flow's constraints and 42 pins over the slew limit (one
       130-load net at 430 ps). Not kept: built again with repair margins
   * - dmc_port (dde2a21)
     - clock tree, global route, detailed route, ECO
     - 72 s, 147 s, 1,761 s (7,093 violations after the first pass, 0 at the
       end); ECO: 358 cells to SLVT, no pin over an electrical limit
   * - dmc_sched (e048b38)
     - clock tree, global route, detailed route, ECO
     - 155 s, 331 s, 3,291 s (23,656 violations after the first pass, 0 at
       the end); ECO: 301 cells and 2 clock drivers to SLVT, no pin over an
       electrical limit
   * - dmc_top (0c9a0d9)
     - clock tree
     - skew step: 629 port registers, latest 582.6 ps against a mean of
       523.4 ps before, 492.9 to 567.1 ps around 529.4 after, three leaves
       fed from higher up their branch; 5,810 hold buffers
   * - dmc_top
     - global route and its repair
     - no overflow, 15.3% of the resources; setup +46.9 ps, hold +10.1 ps on
       the global route's parasitics
   * - dmc_top
     - detailed route, ECO
     - 1,813 s (10,858 violations after the first pass, 0 at the end); ECO:
       5 clock drivers to SLVT for slew; port skew +54.4 ps at SS before the
       skew step, +46.5 ps after one leaf buffer to SLVT (+35.9 ps at TT);
       no cell needed for setup

An ECO that also put a buffer at each output port driven by logic (the scan
outputs' AND) and sized up clock drivers, with the cells legalised and their
nets routed in place, was tried on both partitions (commit 4b553ea). Detailed
routing over the whole level did not converge: ``dmc_port`` stopped at 692
violations (M1 and M2 metal spacing, 518 on M2) over three iterations of its
second attempt, after a pin without an access point (DRT-1231) had freed one
net, and ``dmc_sched`` stood at 142 after three iterations. Both runs were
stopped and the step withdrawn (0c9a0d9); the levels keep the databases of the
ECO before it.

When the ECO above was started on ``dmc_sched``, make found the scheduler's
floorplan stamp older than ``flow/floorplan.py``, whose bump constants had
changed for the top after the scheduler's build began, and removed
``2_1_floorplan.odb`` before the run was stopped. The scheduler's die, core,
pins, keep-out and strips that the script gives are the same before and after
that change (compared output by output), so the floorplan stage was run again
alone: its database equals, byte for byte, the copy that the macro stage had
made of the first one, and the stamp was renewed by hand.

Sign-off
--------

Figures of ``signoff run --record`` on each level (``dmc_port`` and
``dmc_sched`` with ``-j 3`` while the top was built, the top with ``-j 13``).
The partitions' first runs, from commit 0c9a0d9, ended FAIL: their pending
rows for the scan outputs were written during the runs, which read the list at
their start. The runs that stand, from 9246828, end OPEN with the same
figures. A run of ``dmc_sched`` before those (dde2a21) also failed its
structure check on an allowance for ``scan_mode`` as an unread input, which
the scan output gate now reads; the allowance is gone at both partitions. The excerpts are ``2026-12-25-dmc_port-signoff-4.txt``,
``2026-12-25-dmc_sched-signoff-4.txt`` and ``2026-12-25-dmc_top-signoff-4.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - dmc_port
     - dmc_sched
     - dmc_top
   * - verdict
     - OPEN
     - OPEN
     - OPEN (levels: both partitions OPEN)
   * - setup, SS (ps)
     - +6.5 (+0.7 before)
     - +6.5 (+4.6)
     - +8.1 (+42.8)
   * - hold, FF (ps)
     - +7.3
     - +2.3
     - +14.0
   * - IR drop, worst of VDD and VSS
     - 0.28%
     - 0.19%
     - 2.23% (3.09% before)
   * - port skew, SS (ps)
     - 26.3
     - 4.8
     - 46.5 (81.4 before)
   * - clock-pin slew, TT (ps)
     - 44.7
     - 62.5 on 9 of 5,121 pins (open)
     - 38.0
   * - electrical
     - ``scan_out[0]`` to ``[3]`` without a buffer (open)
     - the same (open); no slew pin over the limit (6 before)
     - ``scan_out[20]`` to ``[23]`` without a buffer (open)
   * - DRC (judged markers)
     - 0 on 36 of 120 windows
     - 0 on 36 of 156 windows
     - 0 on 216 of 1,078 windows, and 0 on another 216 with ``--seed 2``
       (1,195 M4.W.3 on all windows before)
   * - power, typical (mW)
     - 63.7
     - 10.0
     - 272.4
   * - synthesized cells
     - 17,824
     - 58,421
     - 10,018
   * - coverage, lines / branches
     - 99.5% / 99.5%
     - 100% / 100%
     - 99.9% / 99.8%
   * - mutants, all / control
     - 100% / 100%
     - 86.7% / 100%
     - 100% / 95%

Equivalence, LVS, routing, the bench and its gate-level runs, coverage,
mutants, constraints, crossings, the grid and IR pass at every level. The
checks that are open: ``electrical`` at ``dmc_port``; ``clocks`` and
``electrical`` at ``dmc_sched``; ``electrical`` and ``levels`` at the top.

Project checks
--------------

``make checks`` on the final databases and the sign-off outputs, and ``make
check-faults`` (``2026-12-25-checks-fourth-build.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift
     - pass: 4, 4 and 24 chains shift through their lengths
   * - four-state reset
     - pass on the RTL and on the netlists: 54 control outputs, none unknown
       after reset (7 scan outputs before)
   * - flat timing, func and shift, SS and FF
     - func at SS misses one path: ``u_port3``'s
       ``u_write_buffer.wd_valid`` to the top's
       ``u_wr_station.dfi_wrdata_mask[22]``, -12.1 ps; the top's own run,
       on the port's timing view, has +8.1 ps. Func at FF and shift pass
   * - flat skew
     - pass at SS and FF (19 registers up to 85.2 ps at SS before)
   * - utilisation and SLVT share
     - ``dmc_port`` 55.6% (target 54%), ``dmc_sched`` 52.2% (58%); SLVT 3.9%,
       16.0% and 6.4%
   * - IR at the partitions' feeds
     - pass: 1.13% VDD and 1.41% VSS worst (2.62% VSS before)
   * - each check on a bad input (``check-faults``)
     - every fault caught, every good input passes

The floorplan check (``make dmc_port-check``) walks the chains through the
scan output gate; with the gate's enable moved to ``scan_en`` on purpose
(``CHECK_FAULT=output_gate``) it reports chain 0 ending nowhere and fails, and
``flow-ci`` now runs that fault beside the cut chain.

Still open
----------

- Flat timing: the path above from ``u_port3`` to the top misses by 12.1 ps
  at SS in func mode. The port's view and the flat run disagree on it by
  20 ps; the next build needs that margin on the port's output budget.

- The scan outputs: sign-off wants a buffer at each output port that
  switches, and the scan output AND drives ``scan_out`` directly at every
  level (pending at each). The stitch is to put a buffer after the gate at the
  next build of every level; an ECO that adds it needs a reroute that did not
  converge here.
- ``dmc_sched`` clock-pin slew at TT: 62.5 ps on 9 of 5,121 pins of
  ``u_queue/g_entry[1]``'s gated update clock (pending). The ECO's move of
  their driver to SLVT was not enough, and sizing it up needs the reroute.
- DR-38 and DR-36 (*Gyrolite-DMC review*).
