Top: second build
=================

The top was built again on the partitions' final views (flow of commits
319e23f and 7512527, bench of dc6b91c, 8 threads), to take its supply stacks
to the deck's spacing and to repair slew, capacitance and setup after global
routing. Both partitions were first taken through the ECO again and signed
off on the GDS that the top took; their figures equal those of the rebuild
(runs/2026-12-25-partitions-rebuild.rst).

Partitions: net repair in the ECO, tried and not kept
-----------------------------------------------------

``flow/scripts/eco.tcl`` gained a net repair: ``repair_design`` on sign-off's
parasitics, the new and resized cells legalised with every other cell
locked, the wires of their nets removed, incremental global routing and
detailed routing. On ``dmc_sched`` it buffered the one net over the slew
limit (2 cells, 4 nets). Detailed routing then stopped on a pin without an
access point on an untouched net (DRT-1231), was run again with that net's
wires removed, and after 64 passes over the whole partition (30 minutes)
left 218 violations, most of them spacing between clock nets and the rails.
The repair is therefore off at every level (``flow_eco_repair_nets_LEVEL`` in
``mk/flow.mk``) and the scheduler keeps its swap-only ECO and its one slow
net (pending).

Top: first two attempts
-----------------------

The first attempt's repair after global routing worked for 900 passes on
the scan enable paths without progress (-419 ps at ``u_port0/scan_en``):
the partitions' views give that pin the setup time of the whole enable tree
inside them, and the flow gave scan enable only the core cycle. Sign-off
times those paths in shift mode only, with 8.5 ns. The top's flow
constraints (``flow/dmc_top/flow.sdc``) now give them that budget.

The second attempt repaired slew, capacitance and setup after global routing
but not hold. Placement-based timing of its 5_1_grt database then showed
about 40 hold misses up to -66 ps (``u_port_csr2.cnt_data[1]``): the new
buffers and larger drivers had shortened paths that the hold repair after the
tree had lengthened. It was stopped in detailed routing, and the hook now
repairs hold last with a 10 ps margin.

Top: the third attempt
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 5,130 endpoints under the hold margin, 5,995 hold buffers (8,914 with
       the former 60 ps margin on every endpoint; now 30 ps, and 40 ps of
       hold uncertainty on the partitions' clock pins in the flow only)
   * - global route
     - no overflow, 15.1% of the resources used
   * - repair after it
     - 396 slew misses and 420 long wires: 268 cells resized, 921 buffers
       in 533 nets; setup of 9 endpoints, -19.2 ps left on the scan inputs of
       ``u_port0``; hold of 196 endpoints, 197 buffers; 3 pins still over the
       slew limit (350 ps); 9 minutes
   * - detailed route
     - 7,292, 1,699, 1,414, 113, 22 and 9 violations after the first passes,
       0 at the end, 33 minutes
   * - ECO
     - before the swaps -3.9 ps setup and -20.3 ps hold in the flow's
       constraints (the hold figure carries the flow's extra 32 ps at the
       partitions' pins); 5 clock drivers, 5 slow-net drivers and 1 setup
       cell to SLVT; 23 pins left over the electrical limits, not repaired

The flow's finish stage rebuilt the top from ``1_synth`` once, because the
partitions' views had been written again with the same content and the flow
compared their dates. The rebuilt clock tree gave the same 5,995 hold buffers,
and the run was stopped in global routing and the routed stages kept. The
views are now inputs of the top's synthesis by content (commit 7512527).

Sign-off of the top
-------------------

``signoff run signoff/dmc_top.toml -j 12 --record``, every check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -37.9 ps at SS on 3 of 8,010 endpoints, the scan inputs of
       ``u_port0`` in functional mode (TNS -0.062 ns); hold met; output
       setup met (-0.7 ps before)
   * - clocks
     - port skew 84.9 ps at SS against 62.5 ps, 4 of 631 port registers
       (``u_ready_gate3.ready_enable`` at 0.600 ns, mean 0.516 ns); 76.4 ps at
       TT and 70.4 ps at FF
   * - electrical
     - 23 pins over the 320 ps slew limit at SS, 2 at TT, 1 at FF (worst
       ``_09894_/B2``, 420 ps); no capacitance miss (273 before)
   * - power
     - the workload runs on the final netlist now (it failed on the read
       parity before the bench fix)
   * - ir
     - 10.07% VDD and 8.74% VSS, at the port partitions' terminals, which
       the analyser puts on M1 at each partition's centre with the partition's
       whole power; the top's own cells reach 1.08%
   * - gatesim
     - 11 runs fail on the final netlist from random start 3 (DR-37); the
       table run fails from every start (DR-32)
   * - bench, coverage, mutants
     - the table run fails (DR-32); coverage and mutants refuse
   * - routing, LVS, equiv, rtl, SDC, crossings, structure
     - pass

The DRC deck, on 212 of the die's 1,056 windows, found no V6 spacing and no
M7 width marker (14,535 and 71 in the first build); 105,528 markers lie in the
19 rules that stock blocks break too, which sign-off does not judge. The
check failed only on the two pending rows that no longer matched anything.
The top's power is 274.3 mW at the typical corner, each port partition
counted with its own run's 63.88 mW and the scheduler with 10.19 mW; hold is
met by 9.7 ps. The excerpt of the run is ``2026-12-25-dmc_top-signoff-2.txt``.

The scan inputs miss because the top's scan pins all lie on the east edge
(x 479 um), 436 um from ``u_port0``'s scan inputs, and the repeaters that the
repair put on those nets take 0.43 ns. The fix is to put each partition's scan
pins on the edge beside it (``flow/floorplan.py``), which needs the top built
again from its floorplan.
