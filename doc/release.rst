===========================
Gyrolite-DMC release 1.0
===========================

Release 1.0 is the hard macro ``dmc_top``, with its partitions ``dmc_port``
(placed four times) and ``dmc_sched``, at commit 1e23497. Every level is
SIGNOFF PASS in the eighth build, and ``signoff run --release`` passed at
every level on that build's databases.

Commit and run
==============

The eighth build (run record *Eighth build of every level*,
``runs/2026-12-26-eighth-build.rst``) ran ``make signoff THREADS=4
THREADS_dmc_top=14 SIGNOFF_FLAGS=--record`` three times on one clone and
one build folder. The first pass started from a clean clone of cfa2118 with
an empty folder. The second (1b753b8) and third (9168b21) restarted each
level at the first stage whose inputs' content had changed, and the third
ran every sign-off run and project check again. The third pass is the run that stands
behind the release. Its databases come from committed files only: the
partitions' flows up to their route from cfa2118, the top's from 1b753b8,
and every ECO, final report, GDS and view from 9168b21, whose other inputs
equal those commits'. A build of the release commit from an empty folder in
one pass has not been run.

The release commit 1e23497 is 9168b21 with the third pass's figures in
``runs/signoff.csv``, which ``--record`` wrote. No file that the flow or
sign-off reads differs between the two. On a clean checkout of 1e23497 in
the same build folder, each level then ran
``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``
(3, 3 and 6 threads, side by side), and ``make handoff`` wrote the views.
The release runs' excerpts are in ``runs/2026-12-26-release-1.0.txt``.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - ``make signoff`` (third pass, ``--record``)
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
``signoff/pending``.

.. list-table:: Figures of the third pass
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``dmc_port``
     - ``dmc_sched``
     - ``dmc_top``
   * - worst setup, every mode and corner
     - +4.3 ps (SS)
     - +4.9 ps (SS)
     - +42.2 ps (SS)
   * - worst hold, every mode and corner
     - +5.4 ps (FF)
     - +6.2 ps (FF)
     - +3.0 ps (FF)
   * - clock-pin slew at TT, port register skew at SS
     - 44.3 ps, 24.0 ps
     - 42.9 ps, 9.6 ps
     - 38.7 ps, 51.3 ps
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
   * - mutants caught
     - 100%
     - 96.7%
     - 100%
   * - synthesized cells
     - 17,824
     - 59,071
     - 10,018 of its own

At the top the sustained workload keeps 84.8% of the DFI cycles busy with
data, a read takes 6 cycles to its first DFI command and 5 from the DFI
data to R valid, and no reserved slot is lost.

Setup and hold by mode and corner are in the run record. TNS is 0 in every
mode and corner at every level. Flat timing across both levels and every
instance (``make checks``) found no violation: worst setup +37.0 ps
(functional mode, SS), worst hold +7.0 ps (FF). The project's flat skew
check failed at SS (see Open items).

Views and manifest
==================

``make handoff`` wrote 43 views of every level from the third pass's
databases, with ``manifest.json``, whose check passed: every view is the
file that the manifest lists, each was written from a database, layout or
constraint file that its sign-off run judged, the checkout equals commit
1e23497 in the 60 files that sign-off judged, and the partitions inside the
top's GDS equal their own GDS. The views are built, not committed;
``runs/2026-12-26-handoff-eighth-build.txt`` lists them, and
*Gyrolite-DMC integration notes*, section Hand-off views, describes them.

.. list-table:: Views of release 1.0 (manifest.json of ``make handoff`` at 1e23497)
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
     - 190,466,066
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
     - 9,199,527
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
     - 2,506,083
   * - parasitics
     - ``dmc_port``
     - ``spef/dmc_port_FF.spef``, ``spef/dmc_port_SS.spef``, ``spef/dmc_port_TT.spef``
     - 105,722,832
   * - parasitics
     - ``dmc_sched``
     - ``spef/dmc_sched_FF.spef``, ``spef/dmc_sched_SS.spef``, ``spef/dmc_sched_TT.spef``
     - 339,793,299
   * - parasitics
     - ``dmc_top``
     - ``spef/dmc_top_FF.spef``, ``spef/dmc_top_SS.spef``, ``spef/dmc_top_TT.spef``
     - 164,574,210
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
     - 58,533


Open items
==========

- **Flat skew at SS** (the project's check): at the top's partition pins the
  scheduler's clock came 33.2 ps earlier and ``u_port3``'s 24.5 ps later than
  in the seventh build. The scheduler's interface registers are up to
  83.3 ps before the mean of all interface registers (511.9 ps) and
  ``u_port3``'s up to 80.7 ps after it, against 62.5 ps. No flat path
  misses, but the partitions' budgets assume the tighter spread, and the
  third pass of ``make signoff`` ended with exit status 1 on this check.
- **One-pass build.** The release's databases come from three passes on
  one build folder, not from one ``make signoff`` of the release commit on
  an empty folder, as the closure asks for.
- **Margins.** Setup at SS is below the fifth build's at the port (+4.3
  against +5.2 ps) and the scheduler (+4.9 against +5.2 ps), and hold at FF
  at the port (+5.4 against +7.9 ps). All are positive.
- **The top's hold at FF** (+3.0 ps) rests on the routed ECO's move of five
  clock buffers above ``u_port0``'s clock pin to SLVT. The hold repair after
  global routing allows 10 ps for the routed loss on paths into the
  partitions, and the path from ``axi0_rready`` lost at least 20 ps in this
  build. The flow's allowance is not yet changed.
- **DR-42** (medium): in degraded mode with three HI ports, an aged HI read
  can starve behind aged writes of other HI ports. The bounded rule and its
  RTL are on the branch ``dr42-rtl`` (46f85b0) and not in this release.
- **DR-44** (low): a PHY update request withdrawn in the cycle before its
  acknowledge is still acknowledged for one cycle. No run reaches the case.
- **Mutant survivor at the release bar.** The top's release run counts the
  control mutants by the design's own bench alone and caught 19 of 20
  (95.0%, at least 70%). Survivor 106 sits in ``dmc_port_read_queue.sv``
  line 194 (bit 3 of ``cur_left - 1`` stuck at 0, in ``u_port3``). It has no
  test of its own yet.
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
