Third build of every level
==========================

Every level was built again from synthesis, and the outlines follow the new
synthesis areas: ``dmc_port`` 75 x 145.8 um (74 before), ``dmc_sched`` 128 x
115.83 um (129), the top 482 x 218.97 um (479 x 217.62). The RTL is that of
commit d2f778e (the commit check of DR-32 and the assertion arming of DR-37),
the partitions' flow that of commits d2f778e and c045705, the top's that of
b067613. The partitions ran
side by side (``dmc_port`` at 4 threads, ``dmc_sched`` at 8), then the top at
8. Each level was then signed off (``signoff run``, every check).

What changed and why
--------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - change
     - reason, from the run before
   * - port grid: M5 straps 0.312 um wide on a 1.62 um pitch over each
       register file; a strap pair at the rows' ends beside each column
     - IR 0.93% at the register files' terminals: their current crossed one
       cut at each M4 bar and two at each M6 strap; the west rails ran
       5.2 um to the first strap that reached them
   * - top scan pins on the south edge below each port partition; the
       scheduler's and the top's chains in the middle group
     - setup -37.9 ps on ``u_port0``'s scan inputs, 436 um from the pins
   * - top clock tree: repeaters on clock wires over 60 um, and
       ``flow/scripts/cts_skew.tcl``
     - port skew 84.9 ps: a leaf 141 um from its driver clocked the ready
       gates beside ``u_port3`` 85 ps after the mean
   * - top grid: M8 straps over the partitions in the gaps between their M6
       strap pairs, one grid a partition master
     - the project's own IR check found the top's stacks reaching 7 of the
       27 VDD straps of each port partition (8 of 27 VSS)
   * - top slew margin 25%, capacitance margin 20%; scheduler 10% and 10%
     - 23 slew pins at the top, one net at the scheduler, after routing

Flow
----

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - result
   * - dmc_port
     - clock tree, global route, detailed route
     - 91 s, 260 s, 3,546 s (508 violations after the first pass, 0 at the
       end); ECO: 355 cells to SLVT, no pin over an electrical limit
   * - dmc_sched
     - clock tree, global route, detailed route
     - 219 s, 474 s, 3,875 s to 0 violations; ECO: 359 cells to SLVT, 6 pins
       left over the slew limit (net repair is off)
   * - dmc_top
     - clock tree
     - 629 port registers at -43 to +31 ps around a mean of 542.0 ps on
       placement parasitics (latest +48 ps before the skew step); three
       leaves fed from level 2 of their branch; 23 repeaters on 15 long
       clock wires; 5,830 hold buffers
   * - dmc_top
     - global route and its repair
     - no overflow, 14.7% of the resources; 999 buffers in 563 nets for slew
       and long wires, 302 cells resized, 367 hold buffers; setup +20.5 ps,
       hold +10.0 ps on the global route's parasitics
   * - dmc_top
     - detailed route, ECO
     - 1,684 s to 0 violations; ECO: 56 cells and 5 clock drivers to SLVT, no
       pin over an electrical limit

Sign-off
--------

Figures of ``signoff run --record`` on each level, from a checkout of commit
006f632 (``dmc_port`` with ``-j 5``, ``dmc_sched`` with ``-j 6``, the top with
``-j 11``; a run of each without ``--record`` before gave the same figures);
the excerpts are ``2026-12-25-dmc_port-signoff-3.txt``,
``2026-12-25-dmc_sched-signoff-3.txt`` and ``2026-12-25-dmc_top-signoff-3.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - dmc_port
     - dmc_sched
     - dmc_top
   * - setup, SS (ps)
     - +0.7
     - +4.6
     - +42.8
   * - hold, FF (ps)
     - +5.9
     - +2.3
     - +11.3
   * - IR drop, worst of VDD and VSS
     - 0.28% (0.93% before)
     - 0.19%
     - 3.09% (10.07% before)
   * - port skew, SS (ps)
     - 27.5
     - 6.6
     - 81.4 (84.9 before)
   * - slew limit
     - within
     - 6 pins up to 325.4 ps against 320
     - within (23 pins before)
   * - DRC (judged markers)
     - 0 on 36 of 120 windows (and 0 on another 36, ``--seed 2``)
     - 0
     - 1,195 M4.W.3, inside the port partitions
   * - power, typical (mW)
     - 63.7
     - 10.0
     - 272.3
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
     - 63.3% / 75% (fails, 85% needed); 86.7% / 100% with the bench of
       commit cddf899
     - 96.7% / 95%; 100% / 95% with that bench

The bench, gate-level runs, equivalence, LVS, routing, constraints, crossings
and the grid pass at every level. The table run passes on every netlist.

DRC at the top
~~~~~~~~~~~~~~

The top's deck ran on all its windows and found 1,195 M4.W.3 markers inside
the four port partitions, at the M4 pads (0.312 by 0.096 um) of the vias from
each register file's M4 supply bars up to the new wide M5 straps. The port's
own run takes the register files, which have no layout, as their LEF pins, so
each pad lies within its 0.096 um bar; it found no M4.W.3 marker in two draws
of 36 of its 120 windows (``--seed 1`` and ``--seed 2``). In the top's run the
register files inside the port's GDS are empty cells and the pads stand alone.
Whether the merged pads break the rule is not yet shown; a via that ends
inside the bar, or the former narrow straps, would settle it, and either needs
the port and then the top built again. It stands in ``signoff/pending``.

Port skew at the top
~~~~~~~~~~~~~~~~~~~~

After the skew step every port register was within 43 ps of the mean on
placement parasitics. Once routed, six registers at SS (the AXI ready gates
beside ``u_port0`` and ``u_port1``, ``u_ready_gate1.ready_enable`` at 0.598 ns
against a mean of 0.517 ns) and one at TT are over 62.5 ps; FF is within. The
long wires to those leaves come out slower routed than estimated. No skew
repair follows routing.

IR drop at the top
~~~~~~~~~~~~~~~~~~

Sign-off's analyser puts each partition's current on the node of each M6
strap nearest the partition's centre. With that placement the project's own
solver (``scripts/ir_partition_feed.py --feed centre``) gives 3.10% VDD and
2.88% VSS against sign-off's 3.09% and 2.80%. With each partition's current
spread along its straps (``make check-ir-feed``) the worst is 1.90% on VDD and
2.62% on VSS, at the south-west strap ends of ``u_port0`` (2.41% at its
stacks): the west side has fewer VSS bumps, and below the partitions the top
has no M8 to spread the current. Both miss the 2.5% limit on VSS.

Project checks
--------------

``make checks`` on the final databases and the sign-off outputs
(``2026-12-25-checks-third-build.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift
     - pass: 4, 4 and 24 chains shift through their lengths
   * - four-state reset
     - RTL pass (54 control outputs); netlists fail: 7 scan outputs unknown
       after reset, their chains ending on flops without reset
   * - flat timing, func and shift, SS and FF
     - pass: no setup or hold violation between any two parts
   * - flat skew
     - SS fails: 19 port registers beside ``u_port0``, ``u_port1`` and
       ``u_port2`` up to 85.2 ps off the mean; FF passes
   * - utilisation and SLVT share
     - ``dmc_port`` 55.6% (target 54%), ``dmc_sched`` 52.2% (58%); SLVT
       3.9%, 16.1% and 6.6%
   * - IR at the partitions' feeds
     - VDD 1.90% worst; VSS 2.62% at ``u_port0`` (fails, 2.5%)

Still open
----------

- The scheduler's mutants: 11 of 30 survived in this run; with the bench of
  commit cddf899 (tests written for them) 4 survive, 86.7%, judged not
  killable by a test (*Verification*, section Coverage and
  mutants). The gate-level runs have not yet run that bench.
- DR-38: the guard's bank part for shared banks is not in the RTL. It is
  built on the branch ``dr38-shared-bank-guard``, where the scheduler
  synthesizes to 61,760 cells, over the size limit of 60,000.
- The M4.W.3 question at the register files' via pads, the top's port skew
  after routing, and the VSS drop at ``u_port0``.
