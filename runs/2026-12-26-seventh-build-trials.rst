Trials before the seventh build
===============================

The sixth build's top stopped in global routing: the hold repair after it
found 786 endpoints, put 1,402 delay cells on the AXI inputs of ``u_port0``
and ``u_port3``, and the incremental route that followed did not end. These
trials ran on the sixth and fifth builds' databases after the clock tree
(``4_cts.odb``), with the partitions' views of the same build, at 3 or 4
threads each.

Clock estimates at global routing
---------------------------------

A probe ran the top's global routing stage with its own hook in place of
``flow/scripts/global_route_repair.tcl``: the flow's global route, then the
clock arrival at the partitions' clock pins and the mean over the top's
registers (sign-off's measure), and the hold endpoints under the flow's
constraints, before any repair.

.. list-table:: clock arrival at FF, ps (SS in brackets)
   :header-rows: 1

   * - pin
     - fifth, tree
     - fifth, global route
     - fifth, routed
     - sixth, tree
     - sixth, global route
   * - top's mean
     - 319.7 (518.4)
     - 313.8 (533.2)
     - 290.0 (490.0)
     - 317.3 (521.2)
     - 310.9 (535.6)
   * - ``u_port0/core_clk``
     - 175.0 (271.2)
     - 189.9 (311.1)
     - 182.5 (290.3)
     - 175.3 (285.5)
     - 202.8 (340.4)
   * - ``u_port1/core_clk``
     - 148.6 (239.3)
     - 158.2 (270.3)
     - 146.8 (245.7)
     - 147.4 (251.3)
     - 165.7 (293.8)
   * - ``u_port2/core_clk``
     - 149.1 (235.2)
     - 171.1 (281.8)
     - 146.1 (242.9)
     - 147.4 (247.0)
     - 168.1 (290.1)
   * - ``u_port3/core_clk``
     - 174.6 (266.1)
     - 201.0 (317.2)
     - 180.4 (282.8)
     - 174.7 (280.0)
     - 196.0 (323.9)
   * - ``u_sched/core_clk``
     - 190.8 (305.0)
     - 200.9 (342.7)
     - 168.3 (290.8)
     - 190.9 (318.2)
     - 204.0 (356.8)

The global route's estimate puts every partition pin later than the tree's
estimate and than the routed extraction, in both builds, and the top's
registers a little earlier. So at global routing most of the shift that the
flow's 40 ps of extra hold uncertainty on the partition pins stand for is
already in the estimate, and the flow counted it twice. From the fifth
build's global route estimate to its routed extraction, a path into a
partition lost at most 16.4 ps of hold at FF (``u_port0``: the top's mean
23.8 ps earlier, the pin 7.4 ps earlier), and at the other pins it lost
12.4 ps or gained.

Before any repair at this stage, under the flow's constraints, the fifth
build had 4 hold endpoints (worst -8.0 ps) and the sixth 447 (worst
-64.0 ps at ``u_port0/axi_rready``, then the ports' write data at -14 to
-17 ps). One endpoint in both builds:

.. code-block:: text

   u_port0/axi_wvalid at FF      fifth    sixth
   u_port0/core_clk              202.1    215.6
   library hold time             108.3    104.1
   slack (40 ps uncertainty)     +28.8     +7.2

The sixth build's repair after the tree had left the ports' inputs with less
margin than the fifth build's (it ended at -15.5 ps on ``u_port0/axi_rready``
under its 30 ps margin, where the fifth ended at +18.8 ps); why is not
settled here. Its repair after the tree met 5,220 endpoints with 6,492 delay
cells, against 5,140 and 1,863 in the fifth.

Fix: the repair after global routing gives the partition pins 10 ps of
extra hold uncertainty instead of 40 (``GRT_PARTITION_HOLD_UNCERTAINTY`` in
``flow/dmc_top/config.mk``), which with its 10 ps margin covers the 16.4 ps
above, and sets the 40 ps again after it.

Global routing with the fix
---------------------------

The top's global routing stage ran on the sixth build's tree with the fix
(4 threads):

.. code-block:: text

   [INFO RSZ-0046] Found 7 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -33.490 | -57.503 | u_port0/axi_rready
       final |       0 |      14 |            0 |    +0.0% |  12.758 |   0.000 | u_wr_station.dfi_wrdata[120]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 14 hold buffers.
   worst slack max 23.82
   Elapsed time: 10:56.40

.. list-table::
   :header-rows: 1

   * - repair after global routing
     - sixth build
     - trial with the fix
   * - hold endpoints found
     - 786
     - 7
   * - delay cells put in
     - 1,402
     - 14
   * - stage
     - stopped after 50 minutes
     - 10 min 56 s
   * - worst setup after it
     - not reached
     - +23.8 ps

The worst hold figure that the stage reports at its end (-17.0 ps) counts the
full 40 ps again, so it is +23.0 ps without the flow's extra uncertainty.
The main build takes the fix (commit f29e279).

Scan chains by clock gate (not taken)
-------------------------------------

The worst hold endpoints after the tree were scan inputs in the write
station. On the sixth build's tree one step of a chain, from
``u_wr_station.fail_q[26]`` on the ungated register tree (clocked at
285.4 ps at FF) to ``u_wr_station.dfi_wrdata_mask[27]`` behind the station's
clock gate (348.2 ps), needed two delay cells. A trial stitched the top's
chains so that they pass the flops behind each clock gate in turn, gated
groups first, and ran placement and the clock tree again on the sixth
build's floorplan (8 threads):

.. list-table::
   :header-rows: 1

   * - after the tree
     - by location (sixth build)
     - by clock gate, then location
   * - hold endpoints
     - 5,220
     - 5,164
   * - worst, total
     - -108.6 ps, -55,327 ps
     - -102.0 ps, -52,824 ps
   * - chain wiring, flop to flop (chains 20, 21, 22)
     - 2,011, 1,091, 1,557 um
     - 2,157, 1,242, 1,826 um

The total fell by 5% only: most of the hold work after the tree is on the
ports' AXI inputs, whose hold at the top the budget set gives to the top.
The change was not taken, and the trial was stopped during the hold repair.

After the build: the scheduler's slew margin
--------------------------------------------

The seventh build's scheduler failed sign-off's ``electrical`` check at FF on
five pins of one net, ``net11151`` in the request queue (322.8 ps against
320). Its driver is a BUFx5, which the ECO had moved to SLVT, with 29 loads
over 52 x 18 um and 116 um of routed wire. On the sign-off extraction a
larger driver hardly helps, so the net needs a repeater:

.. list-table:: slew at ``u_queue/_31239_/A`` on the sign-off extraction
   :header-rows: 1

   * - driver of ``net11151``
     - slew
   * - BUFx5 SLVT (as built)
     - 322.8 ps at FF, 310.7 at SS
   * - BUFx12f LVT
     - 310.1 ps
   * - BUFx16f SLVT
     - 307.3 ps

Global routing had estimated the same pin at 237.9 ps, inside the flow's
20% slew margin (256 ps), so neither the repair after global routing nor the
ECO took it up. The global routing stage ran again on the build's clock tree
with a 30% margin (4 threads, 9 min 5 s): the repair found 21 slew
violations against 4, put 34 buffers on 19 nets against 7 on 4, and split
``net11151`` (22 of its loads now on a BUFx16f repeater). Setup endpoints
before repair (239) and hold endpoints (119 against 118) were as in the
build. The trial was not routed. Main takes the 30% margin for the
scheduler's next build.
