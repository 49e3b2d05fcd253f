Placement of every level on the derived floorplan
==================================================

What ran
--------

The scheduler RTL at ``QUEUE_DEPTH`` 24, with its request inputs captured at
the pin, was taken through placement on an outline derived from its synthesized
area. The port partition was placed again on its 64 x 146 um outline with its
current RTL, and the top was placed with the placed timing views of both
partitions::

    make dmc_sched-views FLOW_CORES=6
    make dmc_port-views FLOW_CORES=2
    make dmc_top-place FLOW_CORES=6
    make dmc_port-report dmc_sched-report dmc_top-report
    make dmc_sched-check dmc_top-check

All figures are at placement: slow corner (SS, 0.63 V, 100 C), 5% OCV, 38 ps
setup uncertainty, ideal clocks, placement parasitics, scan flops in. No clock
tree or routing was run. Reports and pictures are beside this record
(``2026-12-24-LEVEL-place.rpt.txt``, and the pictures ``.png`` written by
``make LEVEL-report``).

Cause and fix
-------------

The scheduler had missed the cycle by 558 ps on a 120 x 120 um trial outline,
because a new request was compared against every queue entry, ranked and made
eligible in the cycle in which it reached the pins. The request is now captured
at the pin and written with its eligibility one cycle later, and the queue has
24 entries. The arrival and refresh paths no longer fail. What remains is the
selection loop: the issued command's code fans out to every entry's bank-state
and eligibility update::

    u_queue/entry_eligible[21]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1183.44 1226.80  -43.36 (VIOLATED)
    u_queue/candidate_q[21]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1183.53 1216.46  -32.93 (VIOLATED)
    cmd_code[2] (output)                  162.00  170.89   -8.89 (VIOLATED)
    Startpoint: u_select/cmd_code[2]$_SDFF_PN0_

All 36 failing endpoints start at ``u_select/cmd_code[2]``. The output pin
misses because the same flop also drives the queue's update tree. A register
copy of the command for the pin and a decoded copy for the queue are the next
RTL change.

The outline is no longer fixed at 70 x 70 um. ``flow/floorplan.py`` reads the
synthesized cell area, adds 25% of the sequential area for the scan flops
(SDFHx1 against DFFHQNx1) and 16% for repair and the clock tree, and sizes the
scheduler's core at 58% of that. The result, 119 x 115.83 um, is wider than the
plan's middle column, so the top grew from 380 x 190 to 429 x 194.94 um, with
the south band raised to 43.2 um to hold the die at 2.2:1. The floorplan check
holds the placed top to these rectangles and to channels of at most 12 um.

The first top run read too good a slack on every path that starts inside a
partition. A view written from the placed database gave ``core_clk`` the
unbuilt tree's delay as its ``max_clock_tree_path`` (400.41 ps for ``dmc_port``,
68.56 ps for ``dmc_sched``), although its arcs count from an ideal clock, and the
timer subtracted that figure from every output arc::

    u_port0/req_valid (dmc_port)  -197.83 ps arrival at the top
    axi0_rdata[248] (output)      587.00 -115.68  702.68 (MET)

``flow/scripts/write_views.tcl`` now writes the clock tree path as zero for a
view taken before the tree, and the top was placed again on the new views.
The same path then reads::

    axi0_rdata[248] (output)              587.00  284.74  302.26 (MET)

The top's own worst path is now +239 ps (``axiN_awready``), and the worst path
across a partition boundary +298 ps (``u_port3`` write data to the DFI
station's mask register).

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - failing
     - cells
     - scan flops
     - clock gates
     - SLVT
     - utilisation
   * - ``dmc_sched`` before (depth 32, trial)
     - 120 x 120
     - -558
     - -252
     - not run
     - 1,410
     - 62,309
     - 5,729
     - not counted
     - 17.6%
     - 56%
   * - ``dmc_sched`` after
     - 119 x 115.83
     - -43.4
     - -0.45
     - -0.5
     - 36
     - 52,734
     - 4,907
     - 24
     - 16.8%
     - 50.2%
   * - ``dmc_port``
     - 64 x 145.8
     - -87.7
     - -20.6
     - -13.7
     - not counted
     - 19,310
     - 4,925
     - 71
     - 4.2%
     - 59.4%
   * - ``dmc_top`` (own cells)
     - 429 x 194.94
     - +239
     - 0
     - -0.1
     - 0
     - 14,354
     - 2,207
     - 2
     - 9.4%
     - 64.2% with partitions

The port partition's misses are its R payload outputs after the output stage
change of the same day (2:1 multiplexer behind the read select). Every flop and
clock gate is LVT at every level, and ``check_floorplan`` passes on the placed
scheduler and top.

What failed or went unchecked
-----------------------------

- No clock tree, timing repair after the tree, or routing was run on any level.
  The loop of the scheduler and the port's R outputs are judged before repair.
- The top's partition paths rest on views from placement with ideal clocks.
  The worst of them (+298 ps, ``u_port3`` write data to the DFI station) must be
  judged again with views from the built tree (``4_cts``) and in flat timing.
- The register files' Liberty is typical only (10% derate), so the port's
  figures and the top's paths through the ports are estimates.
- The port partition passes the utilisation band at placement (59.4% against
  54 +- 8), but an earlier clock tree trial of it reached 65.7%, which fails it.
- ``signoff run --early`` was not run on these databases.
