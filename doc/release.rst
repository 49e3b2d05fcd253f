===========================
Gyrolite-DMC release 1.1
===========================

Release 1.1 is the hard macro ``dmc_top``, with its partitions ``dmc_port``
(placed four times) and ``dmc_sched``, at commit baeb054. Every level is
SIGNOFF PASS in the tenth build, one ``make signoff`` of one commit from a
clean clone on an empty build folder; every project check passed in the same
run; and ``signoff run --release`` passed at every level on that build's
databases.

Commit and run
==============

The tenth build (run record *Tenth build: the closure's one pass*,
``runs/2026-12-27-tenth-build.rst``) ran ``make signoff THREADS=4
THREADS_dmc_top=14 SIGNOFF_FLAGS=--record`` once, on a clean clone of
592bf28 with an empty build folder, from synthesis of every level to the
project's checks, in 4 h 30 min, and ended with exit status 0.

The release commit baeb054 is 592bf28 with the build's figures in
``runs/signoff.csv``, which ``--record`` wrote, and the build's record,
excerpts and pictures under ``runs/`` and the README. No file that the flow
or sign-off reads differs between the two but ``runs/signoff.csv``, which
only ``record`` reads. On a clean checkout of baeb054 in the build's clone,
each level then ran ``signoff run signoff/LEVEL.toml --release --out
build/release/LEVEL`` (3, 3 and 6 threads), and ``make handoff`` wrote the
views. The release runs' excerpts are in ``runs/2026-12-27-release-1.1.txt``.

Changes since release 1.0
=========================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - what it gained
   * - the top balances the partitions' clock pins after global routing
       against its own registers (05e2896, 0ff06df; specification section
       Clock plan)
     - the pins lie 33.1 ps apart at SS (120.3 in release 1.0), and the
       project's flat skew check passes at SS: 45.7 ps from the mean against
       62.5 (83.3 in release 1.0, 7 misses)
   * - the bench's ``hazard`` step reads bursts of 9 to 64 blocks on every
       port (d4e64eb)
     - the top's control survivor 106 is caught; sign-off's mutant run of
       the top catches 20 of 20 control mutants
   * - the partitions' views also write ``PORT_CLOCK``, the mean clock
       arrival at their port registers, one session a corner
     - the figure that the top's balancing step aims at (237.1 ps in the
       port partition and 228.1 ps in the scheduler at SS)

The RTL is unchanged since release 1.0.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - ``make signoff`` (tenth build, ``--record``)
     - ``signoff run --release``
     - Outline
   * - ``dmc_port``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - 77 x 145.8 um
   * - ``dmc_sched``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
     - 114 x 114.75 um
   * - ``dmc_top``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - 476 x 216.27 um

The release runs add ``record``, which compares each run's main figures
with ``runs/signoff.csv`` of the release commit. Nothing is entered in
``signoff/pending``. The project's checks (``make checks check-faults``)
passed at the end of the same ``make signoff``: flat timing at SS and FF in
both modes, flat skew, scan shift, four-state reset, level figures and feed
IR, with every planted fault caught
(``runs/2026-12-27-checks-tenth-build.txt``).

.. list-table:: Figures of the tenth build
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
   * - worst setup, every mode and corner
     - +4.3 ps (SS)
     - +4.9 ps (SS)
     - +50.6 ps (SS)
   * - worst hold, every mode and corner
     - +5.4 ps (FF)
     - +6.2 ps (FF)
     - +4.6 ps (FF)
   * - clock-pin slew at TT, port register skew at SS
     - 44.3 ps, 24.0 ps
     - 42.9 ps, 9.6 ps
     - 45.4 ps, 51.8 ps
   * - worst data slew (limit 320 ps)
     - 272.6 ps
     - 255.0 ps
     - 314.2 ps
   * - static IR drop
     - 0.28%
     - 0.21%
     - 2.08%
   * - power, typical corner
     - 63.7 mW
     - 8.4 mW
     - 270.9 mW
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 100%, 99.8%
     - 99.9%, 99.6%
   * - mutants caught (control mutants)
     - 100% (100%)
     - 96.7% (100%)
     - 100% (100%)
   * - synthesized cells
     - 17,824
     - 59,071
     - 10,018 of its own

At the top the sustained workload keeps 84.8% of the DFI cycles busy with
data, a read takes 6 cycles to its first DFI command and 5 from the DFI
data to R valid, and no reserved slot is lost.

Setup and hold by mode and corner are in the run record. TNS is 0 in every
mode and corner at every level. Flat timing across both levels and every
instance found no violation: worst setup +37.9 ps (functional mode, SS),
worst hold +6.4 ps at SS and +5.7 ps at FF. The flat skew of the interface
registers is 45.7 ps from the mean at SS and 33.2 ps at FF, against 62.5 ps.

Views and manifest
==================

``make handoff`` wrote 43 views of every level from the tenth build's
databases, with ``manifest.json``, whose check passed: every view is the
file that the manifest lists, each was written from a database, layout or
constraint file that its sign-off run judged, the checkout equals commit
baeb054 in the 60 files that sign-off judged, and the partitions inside the
top's GDS equal their own GDS. The views are built, not committed;
``runs/2026-12-27-handoff-tenth-build.txt`` lists them, and
*Gyrolite-DMC integration notes*, section Hand-off views, describes them.

.. list-table:: Views of release 1.1 (manifest.json of ``make handoff`` at baeb054)
   :header-rows: 1
   :widths: 14 12 54 20

   * - View
     - Level
     - Files
     - Bytes
   * - gds
     - ``dmc_port``
     - ``gds/dmc_port.gds``
     - 31,325,830
   * - gds
     - ``dmc_sched``
     - ``gds/dmc_sched.gds``
     - 90,008,736
   * - gds
     - ``dmc_top``
     - ``gds/dmc_top.gds``
     - 190,720,424
   * - abstract
     - ``dmc_port``
     - ``lef/dmc_port.lef``
     - 230,121
   * - abstract
     - ``dmc_sched``
     - ``lef/dmc_sched.lef``
     - 97,190
   * - abstract
     - ``dmc_top``
     - ``lef/dmc_top.lef``
     - 618,650
   * - timing
     - ``dmc_port``
     - ``lib/dmc_port_fast.lib``, ``lib/dmc_port_slow.lib``, ``lib/dmc_port_typical.lib``
     - 3,678,524
   * - timing
     - ``dmc_sched``
     - ``lib/dmc_sched_fast.lib``, ``lib/dmc_sched_slow.lib``, ``lib/dmc_sched_typical.lib``
     - 1,192,241
   * - timing
     - ``dmc_top``
     - ``lib/dmc_top_fast.lib``, ``lib/dmc_top_slow.lib``, ``lib/dmc_top_typical.lib``
     - 9,198,978
   * - netlist
     - ``dmc_port``
     - ``netlist/dmc_port.v``
     - 3,183,337
   * - netlist
     - ``dmc_sched``
     - ``netlist/dmc_sched.v``
     - 9,402,292
   * - netlist
     - ``dmc_top``
     - ``netlist/dmc_top.v``
     - 2,507,252
   * - parasitics
     - ``dmc_port``
     - ``spef/dmc_port_FF.spef``, ``spef/dmc_port_SS.spef``, ``spef/dmc_port_TT.spef``
     - 105,722,826
   * - parasitics
     - ``dmc_sched``
     - ``spef/dmc_sched_FF.spef``, ``spef/dmc_sched_SS.spef``, ``spef/dmc_sched_TT.spef``
     - 339,793,293
   * - parasitics
     - ``dmc_top``
     - ``spef/dmc_top_FF.spef``, ``spef/dmc_top_SS.spef``, ``spef/dmc_top_TT.spef``
     - 166,118,226
   * - constraints
     - ``dmc_port``
     - ``sdc/dmc_port.func.sdc``, ``sdc/dmc_port.shift.sdc``
     - 7,756
   * - constraints
     - ``dmc_sched``
     - ``sdc/dmc_sched.func.sdc``, ``sdc/dmc_sched.shift.sdc``
     - 5,483
   * - constraints
     - ``dmc_top``
     - ``sdc/dmc_top.func.sdc``, ``sdc/dmc_top.shift.sdc``
     - 7,637
   * - budget
     - ``dmc_port``
     - ``budget/dmc_port.budget.tsv``
     - 3,206
   * - budget
     - ``dmc_sched``
     - ``budget/dmc_sched.budget.tsv``
     - 4,085
   * - pin order
     - ``dmc_port``
     - ``pins/dmc_port.pins.tsv``
     - 85,289
   * - pin order
     - ``dmc_sched``
     - ``pins/dmc_sched.pins.tsv``
     - 35,988
   * - pin order
     - ``dmc_top``
     - ``pins/dmc_top.pins.tsv``
     - 239,438
   * - flat timing
     - ``dmc_top``
     - ``flat/pairs.tsv``, ``flat/timing_func_FF.rpt``, ``flat/timing_func_SS.rpt``, ``flat/timing_shift_FF.rpt``, ``flat/timing_shift_SS.rpt``
     - 58,774


Open items
==========

- **Margins.** Setup at SS is below the fifth build's at the port (+4.3
  against +5.2 ps) and the scheduler (+4.9 against +5.2 ps), and hold at FF
  at the port (+5.4 against +7.9 ps). All are positive.
- **The top's hold at FF** (+4.6 ps) rests on the routed ECO's move of 11
  clock buffers above ``u_port2``'s and ``u_sched``'s clock pins to SLVT.
  Routing made those pins 19 and 20 ps later than the global route's
  estimate, and the hold repair after global routing allows 10 ps for the
  routed loss on paths into the partitions. That allowance is not changed.
- **The top's worst data slew** is 314.2 ps at SS against 320 ps.
- **DR-42** (medium): in degraded mode with three HI ports, an aged HI read
  can starve behind aged writes of other HI ports. The bounded rule and its
  RTL are on the branch ``dr42-rtl`` (46f85b0) and not in this release.
- **DR-44** (low): a PHY update request withdrawn in the cycle before its
  acknowledge is still acknowledged for one cycle. No run reaches the case.
- **Mutant survivor** sched 29 (the rescan's phase after reset) is judged not
  killable (*Verification*, section Coverage and mutants).
- **Estimates.** Paths through the register files rest on the macro's
  typical-only Liberty with a 10% derate.
- **Not covered by any check:** current density in the supply grid, the
  chip's drop up to the bumps, the inside of the register files, antennas
  (the kit has no rules), devices in LVS (sign-off traces metal and vias to
  the pins), and DRC outside the windows that sign-off samples (212 of the
  top's 1,056 windows of 10 um, 36 of 120 in the port and 36 of 144 in the
  scheduler).

Release 1.0
===========

Release 1.0 (commit 1e23497) came from the eighth build, three passes of
``make signoff`` on one build folder (``runs/2026-12-26-eighth-build.rst``),
with every level SIGNOFF PASS at sign-off and at ``--release``
(``runs/2026-12-26-release-1.0.txt``, ``runs/2026-12-26-handoff-eighth-build.txt``).
Its project checks failed the flat skew at SS (83.3 ps against 62.5 ps),
and its top's release run caught 19 of 20 control mutants (survivor 106).
Release 1.1 closes both.
