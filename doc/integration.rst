==============================
Gyrolite-DMC integration notes
==============================

Gyrolite-DMC is delivered as one hard macro, ``dmc_top``, that connects four
AXI4 clients of the NoC to one DFI 5.0 PHY for an x32 LPDDR5-6400 interface at
800 MHz in ASAP7. The chip places two of them, one beside each PHY. Inside,
four copies of the port partition ``dmc_port`` and one scheduler partition
``dmc_sched`` sit under the top level. The ports, registers and reset behaviour
are specified in *Gyrolite-DMC interface*, and the implementation in
*Gyrolite-DMC specification*.

The outline described here is the one fixed at the RTL freeze. Figures marked
(eighth build) were measured on the eighth build (run record *Eighth build of
every level*, ``runs/2026-12-26-eighth-build.rst``), which is built on this
outline and whose sign-off runs and checks ran at commit 9168b21. A figure
that the eighth build did not measure names the build that did. Release 1.2
(the eleventh build, run record *Eleventh build: release 1.2*,
``runs/2026-12-27-eleventh-build.rst``) keeps the outlines, the pin order,
the power grid and the budget set of release 1.1; its figures are marked
(eleventh build) where they moved. Release 1.3 (the thirteenth build, run
record *Thirteenth build: release 1.3*,
``runs/2026-12-28-thirteenth-build.rst``) keeps them too, with new layouts of
the scheduler and the top and the port's layout under the flow's new scan
budget; its figures are marked (thirteenth build). Release 1.4 (the
fourteenth build, run record *Fourteenth build: release 1.4*,
``runs/2026-12-29-fourteenth-build.rst``) keeps them too, with new layouts of
the scheduler and the top and release 1.3's port layout; its sign-off status
is below, and its other figures are in that record.


Outline and placement
=====================

The macro is 476 x 216.27 um (2.20:1), with its origin at the south-west
corner. Its core, which holds the rows and the supply grid, runs from
(0.432, 0.54) to (475.524, 215.73) um. The south edge faces the PHY and the
north edge the NoC.

.. list-table:: Places inside the macro, in its coordinates
   :header-rows: 1
   :widths: 26 22 22 30

   * - Object
     - x (um)
     - y (um)
     - Contents
   * - keep-out
     - 0 to 25
     - 0 to 25
     - no cells and no wires on M1 to M8, for the chip's thermal and
       voltage monitor
   * - ``u_port0``, ``u_port1``
     - 4.896 to 81.896, 91.872 to 168.872
     - 64.53 to 210.33
     - client ports 0 and 1, ten register files each
   * - ``u_sched``
     - 180.864 to 294.864
     - 95.58 to 210.33
     - scheduler
   * - ``u_port2``, ``u_port3``
     - 306.864 to 383.864, 393.84 to 470.84
     - 64.53 to 210.33
     - client ports 2 and 3
   * - hub
     - 168.872 to 306.864
     - 64.53 to 95.58
     - DFI stations, write data merge, read return FIFO
   * - south band
     - 0 to 476
     - 0 to 64.53
     - channel from the ports to the hub, register port at its west end

The band of 5.9 um between the partitions' north edge (210.33 um) and the
macro's north edge holds the AXI pins' input and output buffers and most of the
top's hold delay cells. The AXI and DFI inputs have a minimum input delay of 0
from the mean clock arrival, and many of the registers behind them, in the
partitions, are clocked later than the mean. The hold repair after the top's
clock tree therefore put in 6,484 delay cells for 5,416 endpoints, beside the
top's 10,018 synthesized cells (eighth build, runs/2026-12-26-eighth-build.rst,
and the same in the tenth), and 6,561 delay cells for 5,121 endpoints beside
10,071 synthesized cells in release 1.2, with 7 more after global routing
(eleventh build). In release 1.3 the routed top holds 5,945 of them (HB4xp67
and BUFx2, counted by ``make picture``; thirteenth build). In the eighth build a 25 x 16 um window of the band
above ``u_port3`` held 609 of them among 290 input and 105 output buffers. The
routed top picture in the README colours them apart from the top's units.

The pins lie on the kit's tracks counted from the macro's origin (M3 at
0.009 um plus multiples of 0.036 um, M4 and M5 at 0.012 plus multiples of
0.048, M6 at 0.016 plus multiples of 0.064). If your tracks are counted from
the chip's origin in the same way, place each copy unrotated (R0) with its
origin on a multiple of 0.144 um in x and 0.192 um in y, and the pins stay on
track. A mirrored or rotated copy cannot have both its M3 and its M5 pins (or
its M4 and its M6 pins) on track, for the reason given in *Gyrolite-DMC
specification*, section Pins.


Keep-out and layers
===================

The south-west corner from (0, 0) to (25, 25) um is left to the chip for its
thermal and voltage monitor beside the PHY. The macro has no rows, cells or
wires there on M1 to M8. Its M9 supply straps cross the corner, and the VDD
bump at (20, 20) partly covers it. Route the monitor's connections below M8
from the south or the west.

.. list-table:: Layers
   :header-rows: 1
   :widths: 16 44 40

   * - Layers
     - Over the macro
     - In the keep-out
   * - M1 to M7
     - the macro's signals, and its M1 and M2 rails
     - free for the chip
   * - M8
     - supply straps over each partition
     - free for the chip
   * - M9
     - VDD and VSS straps over the whole core, which are the supply pins
     - the macro's straps
   * - above M9
     - the chip's bumps, landing on the M9 straps
     - the chip's bumps

Outside the keep-out the macro takes M1 to M9, and you route nothing over it.
Note that the top's LEF in the eighth build's hand-off obstructs the whole
outline on M1 to M9, the keep-out included, so a tool that reads only that
abstract sees no room for the monitor. Until the abstract leaves the corner
open, place the monitor by the coordinates above.


Pins
====

The macro has 3,796 signal pins: 3,088 on the north edge, 621 on the south
edge, 87 on the west edge and none on the east edge. Along each edge the pins
are about 0.072 um apart, each on its track, and take M3 and M5 (north and
south) or M4 and M6 (west) in turn. Each client port's AXI pins lie above its
port partition. The DFI pins are centred on the south edge with the write data
lanes to the west and the read data lanes to the east, and ``core_clk``,
``core_rst_n`` and the scan controls between them. On the north and south edges
each data byte lies beside its strobe, mask and parity bits, which keeps a byte
lane together.

The two tables are generated by ``python3 scripts/pin_groups.py`` from the pin
order of ``flow/floorplan.py`` and the top's port list, which the flow writes
when it places the pins. Positions are pin centres along the edge.

.. Generated by scripts/pin_groups.py from 3796 ports; do not edit.

.. list-table:: Pin groups of the top, west to east and south to north
   :header-rows: 1
   :widths: 8 7 45 8 9 11 11

   * - Edge
     - Order
     - Pins
     - Count
     - Layers
     - From (um)
     - To (um)
   * - north
     - 1
     - ``axi0_*``, over ``u_port0``, in the port order below
     - 772
     - M3, M5
     - 15.633
     - 71.148
   * - north
     - 2
     - ``axi1_*``, over ``u_port1``, in the port order below
     - 772
     - M3, M5
     - 102.609
     - 158.124
   * - north
     - 3
     - ``axi2_*``, over ``u_port2``, in the port order below
     - 772
     - M3, M5
     - 317.601
     - 373.116
   * - north
     - 4
     - ``axi3_*``, over ``u_port3``, in the port order below
     - 772
     - M3, M5
     - 404.577
     - 460.092
   * - south
     - 1
     - ``scan_in[3:0]``, ``scan_out[3:0]``, the chains of ``u_port0``, below
       its middle
     - 8
     - M3, M5
     - 43.137
     - 43.644
   * - south
     - 2
     - ``scan_in[7:4]``, ``scan_out[7:4]``, the chains of ``u_port1``, below
       its middle
     - 8
     - M3, M5
     - 130.113
     - 130.620
   * - south
     - 3
     - ``dfi_wrdata[255:0]`` and ``dfi_wrdata_mask[31:0]``, byte lane by byte
       lane
     - 288
     - M3, M5
     - 216.837
     - 237.516
   * - south
     - 4
     - ``dfi_wrdata_en``
     - 1
     - M3
     - 237.573
     - 237.573
   * - south
     - 5
     - ``dfi_address[13:0]``, ``dfi_cs``, ``dfi_reset_n``,
       ``dfi_init_complete``, ``dfi_init_start``, ``dfi_ctrlupd_ack``,
       ``dfi_ctrlupd_req``, ``dfi_phyupd_ack``, ``dfi_phyupd_req``
     - 22
     - M3, M5
     - 237.660
     - 239.157
   * - south
     - 6
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[23:16]``, ``scan_out[23:16]``
     - 20
     - M3, M5
     - 239.244
     - 240.597
   * - south
     - 7
     - ``dfi_rddata_en``, ``dfi_rddata_valid``
     - 2
     - M3, M5
     - 240.684
     - 240.741
   * - south
     - 8
     - ``dfi_rddata[255:0]``, byte lane by byte lane
     - 256
     - M3, M5
     - 240.828
     - 259.173
   * - south
     - 9
     - ``scan_in[11:8]``, ``scan_out[11:8]``, the chains of ``u_port2``, below
       its middle
     - 8
     - M3, M5
     - 345.105
     - 345.612
   * - south
     - 10
     - ``scan_in[15:12]``, ``scan_out[15:12]``, the chains of ``u_port3``,
       below its middle
     - 8
     - M3, M5
     - 432.081
     - 432.588
   * - west
     - 1
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr[15:0]``,
       ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_err``, ``cfg_irq``,
       ``cfg_rdata[31:0]``
     - 87
     - M4, M6
     - 41.676
     - 47.868

.. list-table:: Pins of ``axi0_``, west to east
   :header-rows: 1
   :widths: 8 7 45 8 9 11 11

   * - Edge
     - Order
     - Pins
     - Count
     - Layers
     - From (um)
     - To (um)
   * - north
     - 1
     - ``axi0_wdata[255:0]``, ``axi0_wstrb[31:0]`` and ``axi0_wpar[31:0]``,
       byte lane by byte lane
     - 320
     - M3, M5
     - 15.633
     - 38.604
   * - north
     - 2
     - ``axi0_wvalid``, ``axi0_wready``, ``axi0_wlast``
     - 3
     - M3, M5
     - 38.673
     - 38.817
   * - north
     - 3
     - ``axi0_awvalid``, ``axi0_awready``, ``axi0_awid[7:0]``,
       ``axi0_awaddr[39:0]``, ``axi0_awlen[7:0]``, ``axi0_awsize[2:0]``,
       ``axi0_awburst[1:0]``, ``axi0_awpar[4:0]``
     - 68
     - M3, M5
     - 38.892
     - 43.713
   * - north
     - 4
     - ``axi0_bvalid``, ``axi0_bready``, ``axi0_bid[7:0]``, ``axi0_bresp[1:0]``
     - 12
     - M3, M5
     - 43.788
     - 44.577
   * - north
     - 5
     - ``axi0_arvalid``, ``axi0_arready``, ``axi0_arid[7:0]``,
       ``axi0_araddr[39:0]``, ``axi0_arlen[7:0]``, ``axi0_arsize[2:0]``,
       ``axi0_arburst[1:0]``, ``axi0_arpar[4:0]``
     - 68
     - M3, M5
     - 44.652
     - 49.473
   * - north
     - 6
     - ``axi0_rvalid``, ``axi0_rready``, ``axi0_rid[7:0]``,
       ``axi0_rresp[1:0]``, ``axi0_rlast``
     - 13
     - M3, M5
     - 49.548
     - 50.412
   * - north
     - 7
     - ``axi0_rdata[255:0]`` and ``axi0_rpar[31:0]``, byte lane by byte lane
     - 288
     - M3, M5
     - 50.481
     - 71.148

``axi1_``, ``axi2_`` and ``axi3_`` repeat this order 86.976, 301.968 and
388.944 um further east.

Each bus runs from bit 0 up in the direction of the table. The hand-off's pin
tables (``pins/``, see `Hand-off views`_) list each pin with its position as
the routed database holds it.

Twelve signal pins have no timing arc in the top's Liberty views (eighth
build). ``axiN_wlast`` reaches no register, because a port takes a burst's
length from ``AWLEN``, and ``axiN_bresp[0]`` and ``axiN_rresp[0]`` are driven
0, because the ports answer only OKAY or SLVERR. The PHY must also meet two
rules of *Gyrolite-DMC interface*, section DFI behaviour: ``WRLAT`` is at least
3, and ``RDDATA_EN`` plus the PHY's read latency stays within 62 cycles.


Power
=====

Supply grid
-----------

The supply pins are the top's M9 straps, which run north to south over the
whole core. They are 1.4 um wide and alternate VSS and VDD at a 2.5 um pitch,
so each rail has a strap at a 5 um pitch, with the first VSS strap centred at
x = 0.832 um and each VDD strap 2.5 um east of a VSS strap. The M1 and M2 rails
rise to each M9 strap of their net through via stacks three cuts wide. Over
each partition, M8 straps 2.0 um wide run east to west, VDD and VSS in turn
5.4 um apart, and spread the current across the M9 straps. Via stacks from M9
reach the partition's M6 straps, which are its supply pins. The grid is
described in *Gyrolite-DMC specification*, section Power grid.

Bumps
-----

The grid assumes the chip's bumps on two lattices of 40 um pitch, one a rail,
with the other rail's bumps at the centres of each lattice's squares. A pad is
16 um wide. Only bumps whose pad lies wholly over the core are fed, and on this
outline each of them covers three M9 straps of its rail.

.. list-table:: Bumps in the macro's coordinates
   :header-rows: 1
   :widths: 14 34 34 18

   * - Rail
     - Centres in x (um)
     - Centres in y (um)
     - Bumps
   * - VDD
     - 20 to 460, 40 apart
     - 20 to 180, 40 apart
     - 60
   * - VSS
     - 40 to 440, 40 apart
     - 40 to 200, 40 apart
     - 55

Your bump map must put a bump of the right rail at each of these centres.
Sign-off feeds each bump as three points on each M9 strap of its rail under its
pad (1 um inside each end of the pad and its centre), 1,035 points in all,
which ``python3 flow/floorplan.py bumps dmc_top`` writes into
``signoff/dmc_top.power.toml``. With fewer or other bumps the IR figures below
do not hold.

IR budget
---------

The requirements allow a static drop of 3% a rail (21 mV of the 0.70 V supply
at the typical corner). Because the drops of the levels add, the budget is
shared and each level is signed off against its share, measured from the bumps.
The chip's drop up to the bumps is outside it. The measured figures are those
of sign-off's ``ir`` check in the eighth build's runs
(``runs/2026-12-26-eighth-build.rst``).

.. list-table:: IR budget and measured drop, worst of VDD and VSS (eighth build)
   :header-rows: 1
   :widths: 24 18 18 40

   * - Level
     - Budget
     - Measured
     - Measured from
   * - top
     - 2.5% (17.5 mV)
     - 2.08%
     - the bumps, to the top's cells and the partitions' M6 straps
   * - each port partition
     - 0.5% (3.5 mV)
     - 0.28%
     - its M6 straps
   * - scheduler partition
     - 0.5% (3.5 mV)
     - 0.21%
     - its M6 straps

The project's solver (``scripts/ir_partition_feed.py``, record
``runs/2026-12-26-eighth-build.rst``) put the top's drop at the partitions'
straps at 1.16% on VDD and 1.38% on VSS at worst (eighth build), so a port
partition's cells see at most about 1.7%. The drop is
computed at the power that sign-off's ``power`` check finds at the typical
corner with the testbench's workload on the final netlist, 270.9 mW for the
macro with its partitions (eighth build). Of that, 60 mW are the 40 register
files at the assumed 1.5 mW each.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 14 34

   * - Clock
     - Pin
     - Functional
     - Scan shift
     - Notes
   * - ``core_clk``
     - south edge, x 239.244 um
     - 1.25 ns (800 MHz)
     - 10 ns
     - the LPDDR5-6400 CK rate, DFI at 1:1
   * - ``cfg_clk``
     - west edge, y 41.676 um
     - 10 ns (100 MHz)
     - 10 ns
     - register port front end and ``cfg_irq``

The two clocks are asynchronous, and no phase relation between them is assumed.
Both must run while either reset is asserted. Setup uncertainty is 38 ps and
hold uncertainty 8 ps in both modes. The paths between the clocks (the register
port handshake, the interrupt and the synchroniser of ``core_rst_n`` on
``cfg_clk``) are bounded to 1.25 ns and not checked for hold.

``core_clk`` runs from its pin as a trunk to the hub and to each partition's
``core_clk`` pin at its south edge, and a BUFx12 beside each partition pin
gives that pin the sharp edge that the partition's view assumes. In release 1.0
the tree builder balanced the pins by the clock paths of the partitions' views.
The table gives the
rising arrival at each partition pin in functional mode, with propagated clocks
and the 5% derates on sign-off's extraction of the routed top, as
``make report-partition-clocks`` measured it in the eighth build
(``runs/2026-12-26-eighth-build.rst``). An arrival is taken as sign-off
takes it, halfway between the early and the late arrival, and the offsets are
from the mean arrival at the top's registers, which is the point that the pin
budgets count from.

.. list-table:: Clock arrival at the partition pins in ps (eighth build)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Instance
     - Pin, SS
     - Pin to the top's mean, SS
     - Pin, FF
     - Pin to the top's mean, FF
   * - ``u_port0``
     - 274.4
     - -209.4
     - 178.1
     - -107.5
   * - ``u_port1``
     - 243.5
     - -240.3
     - 143.9
     - -141.7
   * - ``u_port2``
     - 286.4
     - -197.4
     - 162.9
     - -122.7
   * - ``u_port3``
     - 324.1
     - -159.7
     - 195.4
     - -90.3
   * - ``u_sched``
     - 203.8
     - -280.0
     - 117.9
     - -167.7

The mean arrival at the top's registers was 483.8 ps at SS and 285.6 ps at FF,
and the five partition pins lay within 120.3 ps of each other at SS and
77.4 ps at FF (eighth build, 62.7 ps and 50.2 ps in the seventh). The eighth
build's top was built again from synthesis, and its ECO moved five LVT clock
buffers above ``u_port0``'s pin to SLVT to repair hold into that partition.
Two of these buffers also clock other partitions. Inside the partitions, the
mean arrival at a partition's own registers from its clock pin is 292.7 ps in
the port partition and 257.2 ps in the scheduler at SS (eighth build, each
partition's sign-off run).

From commit 05e2896 the top's flow balances the pins after global routing,
each against the top's mean register arrival less the partition's mean
insertion to its port registers (237.1 ps in the port partition and 228.1 ps
in the scheduler at SS), as the specification's section Clock plan
describes. The tenth build, one pass of ``make signoff`` at commit 592bf28
(run record *Tenth build: the closure's one pass*,
``runs/2026-12-27-tenth-build.rst``), brought the pins to 258.6, 255.7,
242.9, 276.0 and 252.8 ps at SS (``u_port0`` to ``u_sched``), which is
-228.6, -231.5, -244.2, -211.2 and -234.4 ps from the top's mean of
487.2 ps, and to 154.8, 148.1, 146.7, 168.4 and 154.5 ps at FF (mean
285.8 ps). They lay within 33.1 ps of each other at SS and 21.6 ps at FF
(``make report-partition-clocks``). These equal the figures of the trial
of that flow on the eighth build's databases
(``runs/2026-12-27-partition-clock-trial.rst``). The routed ECO then moved
11 LVT clock buffers above ``u_port2``'s and ``u_sched``'s pins to SLVT to
repair hold into them. In release 1.2 (eleventh build) the same step brought
the pins to 270.4, 268.3, 270.5, 259.2 and 267.8 ps at SS, against the top's
mean of 486.7 ps, and to 156.9, 151.6, 154.8, 157.0 and 152.3 ps at FF (mean
283.5 ps), 11.2 ps apart at SS and 5.4 ps at FF; the routed ECO moved one
clock buffer, ``clkbuf_partition_3`` above ``u_port3``'s pin, to SLVT for
hold into it, and 11 for the top's port register skew. In release 1.3
(thirteenth build) the pins came to 256.4, 250.4, 272.3, 282.7 and 287.7 ps
at SS against the top's mean of 498.1 ps, and to 159.0, 150.9, 163.1, 168.3
and 165.8 ps at FF (mean 290.8 ps), 37.3 ps apart at SS and 17.4 ps at FF;
the routed ECO moved 8 clock buffers above the pins of ``u_port0``,
``u_port1`` and ``u_port3`` to SLVT for hold into them, and one for the
top's port register skew.

The latest register of a partition, its pin's late arrival plus the view's
longest clock path inside, came at most +69.2 ps after the top's mean at SS
(``u_port3``, and +69.1 ps in ``u_port0``) and +55.2 ps at FF in the seventh
build (``scripts/budget_wires.py``,
``runs/2026-12-26-budget-wires-seventh-build.txt``; +62.1 ps in the fifth
build). That figure is a bound from the views, with the late derate and the
longest path inside, not a register's arrival. It has not been measured on
the eighth build, whose pin arrivals differ (see the table above).

Sign-off holds the registers on port paths within 62.5 ps of their mean (5% of
the period), measured at each register. The port skew at SS was 24.0 ps in the
port partition, 9.6 ps in the scheduler and 51.3 ps at the top (eighth build,
each level's sign-off run). The flat check across both levels, which measures
every port register of the macro against their common mean, passed at FF
(worst 54.9 ps from the mean of 307.1 ps) and failed at SS in the eighth
build. At SS the mean was 511.9 ps, and 7 of its 10 groups had registers more
than 62.5 ps off it: all 490 registers at the scheduler's near end, clocked
from 428.6 to 442.7 ps, and 519 of the 1,181 at ``u_port3``'s near end, the
latest at 592.6 ps, so the worst lay 83.3 ps early and 80.7 ps late. The
seventh build had passed at both corners (worst 60.0 ps at SS). In the
tenth build, with the pins balanced, the check passed at both corners: the
worst register lay 45.7 ps from the mean of 498.5 ps at SS and 33.2 ps from
the mean of 298.2 ps at FF (``runs/2026-12-27-checks-tenth-build.txt``). In
release 1.2 (eleventh build) the worst lay 53.2 ps from the mean of 507.3 ps
at SS (the scheduler's far end) and 34.8 ps from the mean of 298.7 ps at FF
(``runs/2026-12-27-checks-eleventh-build.txt``). In release 1.3 (thirteenth
build) the worst lay 45.7 ps from the mean of 511.0 ps at SS (``u_port3``'s
near end) and 30.4 ps from the mean of 306.7 ps at FF
(``runs/2026-12-29-checks-thirteenth-build.txt``).

Resets
======

Both resets are active low and asynchronous at their pins, and each is
synchronised inside in its domain. The paths from the pins to their
synchronisers are bounded to 1.25 ns and not checked for hold. What each reset
does is specified in *Gyrolite-DMC interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 40

   * - Reset
     - Minimum length
     - Clears
     - Alone
   * - ``core_rst_n`` (south edge, x 239.301 um)
     - 32 ``core_clk`` cycles and 4 ``cfg_clk`` cycles (40 ns at the nominal
       clocks)
     - the scheduler, the ports, the DFI state, the configuration registers
       and, through ``dfi_reset_n``, the DRAM
     - Counting the first ``core_clk`` edge that samples the pin low as
       edge 1, the AXI readies are low from edge 3 and the logic is reset at
       edge 6. Requests accepted before it get no response, the DRAM
       contents are lost and the initialisation runs again. The register port
       holds back its requests and ``cfg_ack`` within four ``cfg_clk``
       cycles.
   * - ``cfg_rst_n`` (west edge, y 41.744 um)
     - 4 ``cfg_clk`` cycles
     - the register port front end and the ``cfg_irq`` synchroniser
     - Counting the first ``cfg_clk`` edge that samples the pin low as
       edge 1, ``cfg_ack`` and ``cfg_irq`` are low from edge 3. A transfer that
       it cuts loses its response, and a write that has already crossed into
       the core takes effect. The core domain and its traffic are not
       affected.

At power-up, assert both with the clocks running, and release them in either
order. No port accepts a transfer while the logic behind it is in reset, and
the first transfer after the readies rise is accepted normally. Because a core
reset drops the responses of the requests that it cuts, reset the AXI clients
with the core domain, or have them drop their outstanding transactions.


Scan
====

Scan is full scan in 24 chains, each inside one clock domain, so no lockup
latch is needed. In functional mode you hold ``scan_en`` and ``scan_mode`` at
0, and ``scan_out`` is then held at 0. For test, ``scan_mode`` is held at 1 for
the whole test, which makes each reset synchroniser pass its pin straight
through, and ``scan_en`` selects shift and enables the clock gates. Both clocks
shift at 10 ns.

.. list-table:: Scan chains (eighth build)
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - Chains
     - Ports
     - Level
     - Clock
     - Flops a chain
   * - 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``u_port0``
     - ``core_clk``
     - 1,232, 1,231, 1,232, 1,231
   * - 4 to 7
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - ``u_port1``
     - ``core_clk``
     - as chains 0 to 3
   * - 8 to 11
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - ``u_port2``
     - ``core_clk``
     - as chains 0 to 3
   * - 12 to 15
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - ``u_port3``
     - ``core_clk``
     - as chains 0 to 3
   * - 16 to 19
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``u_sched``
     - ``core_clk``
     - 1,341, 1,340, 1,341, 1,340
   * - 20 to 22
     - ``scan_in[22:20]``, ``scan_out[22:20]``
     - top
     - ``core_clk``
     - 715, 714, 715
   * - 23
     - ``scan_in[23]``, ``scan_out[23]``
     - top
     - ``cfg_clk``
     - 97

The lengths are those that the flow's stitch wrote to each level's
``scan_chains.rpt``, and the scan shift simulation shifted data through all 24
chains at these lengths in the eighth build's checks
(``runs/2026-12-26-eighth-build.rst``). The longest chain of 1,341 flops
takes 13.41 us to load at 100 MHz. A scan flop
(``SDFHx1``) drives only its inverted output, so a chain inverts the shifted
pattern once for each flop, and a chain of an odd number of flops gives out the
inverse of what it was loaded with. That holds for the chains of 1,231, 1,341,
715 and 97 flops (eighth build). The flow stitches the chains by placement, so
a new build can change their lengths.


Budgets
=======

The delays at the macro's pins come from the requirements. They count from the
mean clock arrival at the macro's registers, not from the clock pin, as the
sign-off constraints set them, so balance your clock to those registers (see
Clocks). The constraints drive each input from a BUFx2_ASAP7_75t_R and load
each output with 4 fF.

.. list-table:: Budgets at the macro's pins
   :header-rows: 1
   :widths: 34 14 18 16 18

   * - Pins
     - Clock
     - Input and output delay, functional
     - Scan shift
     - Minimum (hold)
   * - ``axiN_`` (north)
     - ``core_clk``
     - 625 ps
     - 4 ns
     - 0
   * - ``dfi_`` (south)
     - ``core_clk``
     - 440 ps
     - 4 ns
     - 0
   * - ``cfg_`` (west)
     - ``cfg_clk``
     - 4.5 ns
     - 4 ns
     - 0
   * - ``scan_en``, ``scan_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``core_clk``
     - 625 ps
     - 4 ns
     - 0
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``cfg_clk``
     - 4.5 ns
     - 4 ns
     - 0

Inside the macro each partition is closed alone against one budget set, which
holds for all four port instances because it is written from the worst of them.
The set is derived in *Gyrolite-DMC specification*, section Budgets. Delays are
those outside the partition, from the mean clock arrival at its registers. In
scan shift each pin has 9,000 ps outside and keeps 1 ns of the 10 ns inside.
The hold owner is the level that repairs the path's hold.

.. list-table:: Budget set of the partitions (ps, functional mode)
   :header-rows: 1
   :widths: 12 36 10 11 11 10 10

   * - Level
     - Pins
     - Direction
     - Outside, max
     - Inside
     - Outside, min
     - Hold owner
   * - ``dmc_port``
     - ``axi_*`` but the readies
     - in
     - 700
     - 550
     - 40
     - top
   * - ``dmc_port``
     - ``axi_rready``, ``axi_bready``
     - in
     - 750
     - 500
     - 40
     - top
   * - ``dmc_port``
     - ``axi_*``
     - out
     - 700
     - 550
     - 0
     - chip
   * - ``dmc_port``
     - ``req_*``
     - out
     - 1,050
     - 200
     - -40
     - port
   * - ``dmc_port``
     - ``req_credit``, ``req_stop``, ``sch_*``
     - in
     - 1,050
     - 200
     - 40
     - scheduler
   * - ``dmc_port``
     - ``wd_*``, ``csr_cnt_data*``, ``csr_addr_err``
     - out
     - 1,050
     - 200
     - 0
     - top
   * - ``dmc_port``
     - ``rd_*``, ``csr_cnt_sel*``, ``csr_cnt_clear``, ``rst_n``, ``scan_in*``
     - in
     - 1,050
     - 200
     - 40
     - top
   * - ``dmc_sched``
     - ``pN_req_*``, ``pN_stop_ack``
     - in
     - 1,050
     - 200
     - 40
     - port
   * - ``dmc_sched``
     - ``pN_credit``, ``pN_stop``, ``pN_rd_*``, ``pN_wr_*``
     - out
     - 1,050
     - 200
     - -40
     - scheduler
   * - ``dmc_sched``
     - ``cmd_*``, ``csr_*``
     - out
     - 1,050
     - 200
     - 0
     - top
   * - ``dmc_sched``
     - ``csr_*``, ``rst_n``, ``scan_in*``
     - in
     - 1,050
     - 200
     - 40
     - top
   * - both
     - ``scan_en``, ``scan_mode``
     - in
     - 1,050
     - 200
     - 40
     - none (held in both modes)
   * - both
     - ``scan_out*``
     - out
     - 1,050
     - 200
     - 0
     - chip

Of the 1,212 ps that a hop between two partitions, or between a partition and a
DFI station, has after the uncertainty, each end keeps 200 ps and the top
812 ps. In the seventh build the top's part of these hops took at most
963.2 ps for the port's ``wd_*`` through the write data merge to the station,
against the 1,012 ps left to it, 431.9 ps for ``cmd_*``, 371.9 ps for ``rd_*``
and 198.8 ps between two partitions, as
``runs/2026-12-26-budget-wires-seventh-build.txt`` records. These hop delays
have not been measured on the eighth build, whose top was routed again,
because ``make budget-wires`` was not run on it. The eighth build's flat timing
across both levels had its least setup slack on the same write data hop,
+37.0 ps at SS in functional mode from ``u_port3``'s ``wd_valid`` to the write
data station, and its least hold slack, +7.0 ps at FF in both modes, on
``axi0_rready`` into ``u_port0`` (``runs/2026-12-26-eighth-build.rst``).


Timing views and corners
========================

Each level is signed off in two modes, ``func`` and ``shift``, set by case
analysis on ``scan_en`` and ``scan_mode``, at three corners, with 5% on-chip
variation early and late and the parasitics extracted from the final layout.
The kit has one RC set, so the extraction is the same at all corners.

.. list-table::
   :header-rows: 1
   :widths: 10 18 26 46

   * - Corner
     - Liberty view
     - Conditions
     - Signed off for
   * - SS
     - ``LEVEL_slow.lib``
     - 0.63 V, 100 C
     - setup and hold
   * - TT
     - ``LEVEL_typical.lib``
     - 0.70 V, 25 C
     - power, IR drop and clock-pin slew
   * - FF
     - ``LEVEL_fast.lib``
     - 0.77 V, 0 C
     - setup and hold

Use ``dmc_top``'s Liberty views and LEF for the chip. The partitions' views and
parasitics are part of the hand-off for flat timing across both levels.

Register-file model
-------------------

The 40 register files (``fakeregfile_64x64``, ten in each port partition) have
a typical-only Liberty, so their delays carry a 10% derate at every corner,
which gives about 240 ps from clock to read data and 55 ps of setup. These
results rest on that model and are estimates:

- the setup and hold of the paths into and out of the register files in the
  port partitions, 748 endpoints into the ten macros of a port and 896 out of
  them (eighth build) by the manifest of that build's hand-off,
- the port partitions' sign-off slack and the flat timing wherever their worst
  paths run through a register file.

No pin of any level has a timing arc through a register file, so the arcs of
the Liberty views at the pins are not estimates. ``make handoff`` names any
such pin, and it found none at any level (eighth build). The partitions'
power and IR drop do not come from the model either. They take the
requirements' 1.5 mW for each macro. The register files are empty cells in
the GDS, so DRC and LVS saw only the layout around them.


Sign-off status
===============

Every level is signed off, and the macro is clear of the project's own
checks. The fourteenth build (release 1.4), one ``make signoff`` of commit
772f2b9 on an empty build folder with the partitions built first, gave these
verdicts, each as its ``report.json`` states it, and the project's checks at
the end of the same ``make signoff`` gave those of the last two rows
(``runs/2026-12-29-fourteenth-build.rst``; the thirteenth build, release 1.3,
the eleventh, release 1.2, and the tenth, release 1.1, gave the same
verdicts):

.. list-table:: Verdicts (fourteenth build)
   :header-rows: 1
   :widths: 22 20 58

   * - Run
     - Verdict
     - What is open
   * - ``dmc_port``
     - PASS
     - nothing, 28 checks passed
   * - ``dmc_sched``
     - PASS
     - nothing, 27 checks passed
   * - ``dmc_top``
     - PASS
     - nothing, 29 checks passed
   * - flat timing, SS and FF, both modes
     - PASS
     - nothing, 54 pairs of parts in functional mode and 56 in scan shift
   * - flat skew, SS and FF, functional mode
     - PASS
     - nothing; worst 45.1 ps from the mean at SS (see Clocks)

The checks that are not in these counts had nothing to judge (N/A). At every
level ``frozen`` found that the configuration freezes nothing, ``antenna``
that the kit has no antenna rules, ``rebuilt`` and ``faults`` that none are
listed, and ``record`` wrote its figures to ``runs/signoff.csv`` without
comparing them. In both partitions ``levels`` found no hardened block, and in
the scheduler ``macros`` found no macro. Nothing is entered in
``signoff/pending``. The seventh build's slew miss in the scheduler is gone
with the slew margin of 30% at global routing, and the eighth build's worst
data slew in the scheduler is 255.0 ps at SS against the 320 ps limit.

The eighth build's sign-off runs at commit 9168b21 also passed at every
level, and ``signoff run --release`` on its databases, at commit 1e23497,
gave SIGNOFF PASS at ``dmc_port`` (29 checks), ``dmc_sched`` (28) and
``dmc_top`` (30), as release 1.0; its flat skew check failed at SS (83.3 ps
against 62.5 ps). The release runs on the tenth, eleventh and thirteenth
builds are recorded in *Gyrolite-DMC releases*, sections Release 1.1,
Release 1.2 and Release 1.3.

These are not covered by any check:

- current density in the supply grid, which sign-off does not judge,
- the chip's drop up to the bumps, and the IR drop with any bump map other than
  the one above,
- the inside of the register files (empty GDS cells, typical-only timing),
- antennas, for which the kit has no rules,
- devices in LVS, since sign-off's LVS on this kit traces the metal and vias to
  the pins and extracts no devices,
- DRC outside the windows that sign-off samples, which were 212 of the top's
  1,056 windows of 10 um, 36 of 120 in the port partition and 36 of 144 in the
  scheduler (eighth build), and the rules that stock blocks of the kit also
  break, which sign-off counts apart.


Hand-off views
==============

You get the views of every level from one sign-off run with ``make handoff``.
It reads the final databases that the runs in ``build/signoff`` judged (or in
``HANDOFF_SIGNOFF``) and writes the views into ``build/handoff`` (or
``HANDOFF_OUT``). It writes ``manifest.json`` last and checks it. With three
jobs of one thread (``HANDOFF_JOBS``) it wrote 43 views and took 5 min 14 s
from its first view to the end of its check (eighth build).

The check fails when a view is not the file that the manifest lists, when a
view was written from a database, layout or constraint file other than the one
that its run recorded, or when the partitions inside the top's GDS differ from
their own GDS. A hand-off must come from the commit whose sign-off runs it
uses, so run ``make signoff`` and then ``make handoff`` on one checkout. With
``SIGNOFF_FLAGS=--record``, sign-off writes its figures into
``runs/signoff.csv`` of that checkout, and the check then fails because the
checkout differs from its commit. Restore that file from the commit before
``make handoff``. The eighth build's hand-off was made at commit 1e23497, which
is 9168b21 with the record run's ``runs/signoff.csv`` committed, and its check
passed on all 60 files that sign-off judged. The check passes on runs that are
OPEN or FAIL and says so in a note, because whether the views may be released
is for the sign-off verdicts to decide.

To see what a new release changes, ``make handoff-compare
HANDOFF_EARLIER=DIR`` compares this hand-off with an earlier one, file by
file (``scripts/handoff/compare.py``). It fails unless every level's LEF pins
(names, directions, uses and shapes) and pin order equal the earlier ones,
and, for each level named in ``HANDOFF_SAME``, unless every file equals the
earlier one but for the records that carry the date of writing (GDS BGNLIB
and BGNSTR, SPEF ``*DATE``). Other differences are listed, and a GDS that
differs is compared structure by structure. Release 1.2's hand-off against
release 1.1's, with ``HANDOFF_SAME=dmc_port``, passed: all three LEFs, pin
orders, constraint files and budget sets, and the port's netlist and
Liberty, are equal in bytes, and the port's GDS and SPEF equal but for their
dates (``runs/2026-12-27-handoff-compare-1.1-1.2.txt``).

The top's GDS holds a standard cell's shapes more than once where the
partitions use the cell too. The flow's GDS merge (``util/def2stream.py`` of
the flow scripts) reads the kit's GDS and then each partition's GDS into one
layout, and KLayout's reader by default adds the shapes of a cell whose name
it already holds to that cell (cell conflict resolution ``AddToCell``). In
release 1.2's top GDS each of the 165 standard cells has the kit's shapes
once plus once for each partition GDS that holds the cell: 6 once, 63 twice
and 96 three times, exactly on top of each other (release 1.1: 7, 63 and 99
of 169). This was read from the GDS files with KLayout, cell by cell against
the kit's GDS. The geometry is the same, and sign-off's DRC and LVS ran on
this GDS; a tool that counts shapes or checks for duplicates sees the
repeats. A merge that skips a partition's copy of a cell already loaded would
remove them; it is not in this release.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Folder
     - Files
     - Contents
   * - ``gds/``
     - ``LEVEL.gds``
     - each level's final GDS, the top's with both partitions merged, the
       register files as empty cells
   * - ``lef/``
     - ``LEVEL.lef``
     - abstract of each level with its pins, its obstructions by layer and
       its VDD and VSS straps
   * - ``lib/``
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Liberty of each level at SS, TT and FF, written from the routed
       database with its extracted parasitics, one corner a session
   * - ``netlist/``
     - ``LEVEL.v``
     - final netlist with scan, as sign-off wrote it from the judged database
   * - ``spef/``
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of each level from sign-off's extraction
   * - ``sdc/``
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints as signed off
   * - ``budget/``
     - ``dmc_port.budget.tsv``, ``dmc_sched.budget.tsv``
     - port delays of each partition by interface, direction and mode, one
       set for all four port instances
   * - ``pins/``
     - ``LEVEL.pins.tsv``
     - each level's pins along each edge, in order, with direction, layer,
       position and interface
   * - ``flat/``
     - ``timing_MODE_CORNER.rpt``, ``pairs.tsv``
     - flat timing reports at SS and FF in both modes, and the worst slack of
       every path group between the partitions and the top
   * - top folder
     - ``manifest.json``
     - the commit, each run's report, verdict, database and GDS, and for
       every view its SHA-256, size, generator and each source with its
       SHA-256 and role, in the format of
       ``scripts/handoff/manifest_format.json``

Paths through the register files' typical-only model are estimates, and the
ports whose arcs pass through it are named in the library comment of each
Liberty view and under ``estimates`` in the manifest. The constraints source
the sign-off command's ``sdc.tcl``, which refers each budget to the register
nearest the mean clock arrival. Where that file is not installed, take the
delays from the budget tables.

Known limits of the views:

- The SS, TT and FF SPEF files are identical, because sign-off's extraction is
  one for all corners.
- Some partition pins have no timing arc in the views (eighth build). Nothing
  inside reads the inputs ``axi_wlast``, ``sch_rd_issue`` and
  ``sch_rd_tag[4:0]`` of ``dmc_port``, and its outputs ``axi_bresp[0]`` and
  ``axi_rresp[0]`` are driven 0. In ``dmc_sched`` nothing reads 56 inputs:
  bits 3 to 7, 11 to 15, 19 to 23 and 27 to 31 of ``csr_port_class``, bits 6
  and 7 of each byte of ``csr_timing[95:0]``, ``csr_timing[127:120]``, and
  bits 6, 7, 14 and 15 of ``csr_write_batch``.
