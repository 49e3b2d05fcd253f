Partition clock pins: trial on the eighth build's tree
======================================================

The eighth build failed the flat skew check at SS by up to 83.3 ps. The
top's tree had left the five partition clock pins 120.3 ps apart at SS once
routed, with the scheduler early and ``u_port3`` late. The tree builder
balances a macro pin by the clock tree path of the macro's timing view,
which runs from the earliest register inside to the latest (211.4 to
299.3 ps at SS on ``dmc_port``, 212.4 to 332.0 ps on ``dmc_sched``), while
the flat check judges the port registers, which sit near the middle of
that range.

Commit 05e2896 adds two things:

- Each partition's flow writes the mean clock arrival at its port registers
  beside its views, one file a corner (``PORT_CLOCK``).
- The top brings each pin to its mean register arrival less that figure,
  after global routing and on the global route's parasitics
  (flow/scripts/partition_clock_balance.tcl).

This trial ran the new step on the eighth build's own databases in a
scratch folder: the partitions' final databases and the top's clock tree
(``4_cts.odb``) of commit 9168b21. The route stage, finish, ECO, a sign-off
extraction and the flat checks then ran on it. The top's flow ran at its
committed 11 threads, so the clean ninth build repeats this route exactly.

Why after global routing
------------------------

A first trial balanced the pins after the tree, on placement parasitics.
Set against the eighth build's routed extraction, that estimate was wrong by
nearly 60 ps between the pins and the top's registers:

.. list-table:: Pin arrival at SS on the eighth build's tree, ps
   :header-rows: 1

   * - parasitics
     - top's mean
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
     - ``u_sched``
   * - placement estimate after the tree
     - 520.7
     - 280.9
     - 246.1
     - 270.0
     - 303.9
     - 235.0
   * - sign-off extraction, routed, before the ECO
     - 491.6
     - 308.8
     - 257.0
     - 286.4
     - 324.0
     - 203.7

The long wires to the pins were routed half as long again as their Steiner
trees. The wire into ``u_port3``'s pin buffer, for example, is 57 um
between its ends but was routed as 56.1 um of M4 and 32.8 um of M5. Against
this, the top's short register tree came out 29 ps earlier than its
estimate. The step therefore runs on the global route, where every change is
routed before it is timed.

What the step did
-----------------

Targets at SS are the top's mean register arrival less 237.1 ps for a port
and 228.1 ps for the scheduler (the partitions' ``PORT_CLOCK`` figures). A
positive lateness means that the pin is later than its target.

.. code-block:: text

   partition clocks: before, slow, top mean 537.9 ps; pins against their targets: u_port0 +44.3, u_port1 -3.4, u_port2 +23.4, u_port3 +47.8, u_sched -54.7
   partition clocks: u_port0/core_clk now fed from net5031, +3.2 ps against its target
   partition clocks: u_port3/core_clk now fed from net5032, +3.3 ps against its target
   partition clocks: u_sched/core_clk delayed by 3 buffers, +8.6 ps against its target
   partition clocks: legalised and routed, slow, top mean 529.1 ps; pins against their targets: u_port0 +0.7, u_port1 -11.2, u_port2 +0.3, u_port3 +4.2, u_sched +8.4

``u_port0`` and ``u_port3`` were fed from higher in the trunk through new
repeaters, and their old repeaters (four buffers) were removed. The register
tree was not delayed. The scheduler got three buffers in front of its pin
buffer, and ``u_port2`` got one. No single buffer brought ``u_port1``
nearer than -10.9 ps, so it was left there. The stage's hold repair then
found 15 endpoints and inserted 15 buffers (the eighth build: 7 and 12). Its
closing report was setup +27.5 ps and hold -19.9 ps, against +28.3 and
-14.2 ps in the eighth build. Both figures count the flow's 40 ps of extra
hold uncertainty on the partition pins. Detailed routing ended with 0
violations.

Routed and after the ECO
------------------------

On the routed database, before the ECO, the pins were late by +5.6, +2.7,
+18.9, +28.2 and +19.9 ps (``u_port0`` to ``u_sched``), with sign-off's
extraction. Routing therefore added 5 to 24 ps to what the global route
had given. The ECO then moved four clock buffers to SLVT for the top's
port register skew, and eleven above the pins of ``u_port2`` and
``u_sched`` for hold into them.

.. list-table:: Partition pins on the routed top, sign-off's extraction (make report-partition-clocks)
   :header-rows: 1

   * - corner
     - run
     - top's mean
     - ``u_port0``
     - ``u_port1``
     - ``u_port2``
     - ``u_port3``
     - ``u_sched``
     - spread
   * - SS
     - eighth build
     - 483.8
     - 274.4
     - 243.5
     - 286.4
     - 324.1
     - 203.8
     - 120.3
   * - SS
     - trial
     - 487.2
     - 258.6
     - 255.7
     - 242.9
     - 276.0
     - 252.8
     - 33.1
   * - FF
     - eighth build
     - 285.6
     - 178.1
     - 143.9
     - 162.9
     - 195.4
     - 117.9
     - 77.4
   * - FF
     - trial
     - 285.8
     - 154.8
     - 148.1
     - 146.7
     - 168.4
     - 154.5
     - 21.6

The flat checks ran on the trial's top with the eighth build's partition
extractions and netlists (``scripts/flat_sta.py``, func mode):

.. list-table:: Flat checks, func mode
   :header-rows: 1

   * - check
     - eighth build
     - trial
   * - flat skew at SS, worst off the mean (limit 62.5 ps)
     - 83.3 ps, FAIL (7 misses)
     - 45.7 ps (``u_port3`` near end), PASS
   * - flat skew at FF
     - PASS
     - 33.2 ps, PASS
   * - flat timing at SS, worst setup and hold
     - +37.0 / (no hold miss)
     - +37.9 (``axi3_rready`` into ``u_port3``) / +6.4 ps (``axi1_rready`` into ``u_port1``), PASS
   * - flat timing at FF, worst hold
     - +7.0 ps
     - +5.7 ps (``u_sched_csr`` into ``u_sched``), PASS

.. code-block:: text

   mean arrival at 6558 port registers: 498.5 ps, budget +-62.5 ps
   instance  side  registers  mean ps   min ps   max ps worst off
   u_port0   near       1181    502.7    481.1    526.8      28.3
   u_port1   near       1181    500.8    479.1    524.9      26.4
   u_port2   near       1181    486.6    465.1    510.7      33.4
   u_port3   near       1181    520.1    498.5    544.2      45.7
   u_sched   near        490    484.9    477.5    491.6      21.0
   flat_skew: PASS, every port register within 62.5 ps of the mean arrival 498.5 ps

Sign-off and the project's checks on the trial
----------------------------------------------

Sign-off's full run of the trial's top (``signoff run signoff/dmc_top.toml
-j 12``) ran from a checkout of 32197c0, with the eighth build's partition
databases and their own sign-off runs beside it. It gave SIGNOFF PASS with
30 checks (runs/2026-12-27-dmc_top-signoff-trial.txt):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 79 s
   PASS  clocks       16 of 16 items passed, 469 s
   PASS  drc          3 of 3 items passed, 1933 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first run of the same had failed ``levels`` and ``record``. Its folder
held ``dmc_port``'s sign-off run from the ninth build, which had judged
that build's own GDS, not the copy in the trial's folder, so the top
counted no power for the four ports (16.2 mW against the recorded 270.9
mW). With the eighth build's run of ``dmc_port`` in its place, the second
run passed.

.. list-table:: The top, release 1.0 against the trial
   :header-rows: 1

   * - figure
     - release 1.0 (eighth build)
     - trial
   * - setup WNS, func SS / TT / FF (ps)
     - +42.2 / +223.7 / +282.8
     - +50.6 / +206.0 / +269.5
   * - worst hold, func SS / TT / FF (ps)
     - +15.4 / +14.0 / +3.0
     - +12.0 / +10.3 / +4.6
   * - shift WNS, SS / TT / FF (ps)
     - +779.0 / +886.4 / +947.9
     - +775.4 / +881.3 / +941.7
   * - port register skew at SS (ps)
     - 51.3
     - 51.8
   * - clock-pin slew at TT (ps)
     - 38.7
     - 45.4
   * - IR drop, power
     - 2.08%, 270.9 mW
     - 2.08%, 270.9 mW
   * - coverage, lines and branches
     - 99.9%, 99.6%
     - 99.9%, 99.6%
   * - mutants, control mutants
     - 100%, 100%
     - 100%, 100%

TNS is 0 in every mode and corner, and shift-mode hold equals func hold at
each corner. ``make checks`` ran on the same folder. Every check passed:

- scan shift: 4, 4 and 24 chains;
- four-state reset: RTL and netlists, 412 samples of 54 outputs;
- flat timing: SS and FF, func and shift, 54 and 56 pairs of parts;
- flat skew: SS and FF;
- level figures: SLVT within 35% at 3 levels;
- partition-feed IR: every strap within 2.5%.

The top's scan chain report was taken from the eighth build, whose placement
the trial shares. The first run of ``check-scan`` failed for want of that
file and passed once it was copied. ``make check-faults`` caught every
planted fault. The ninth build at the same commit did not get as far as the
top (runs/2026-12-27-ninth-build.rst), so these results stand for the flow
of 05e2896 only through this trial.
