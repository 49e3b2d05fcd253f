===========================
Gyrolite-DMC specification
===========================

Gyrolite-DMC is a mixed-criticality LPDDR5-6400 memory controller for one x32
interface (two x16 channels in lockstep, BL16) in ASAP7 at 800 MHz. The chip
carries two of them, one for each x32 interface. Four AXI4 client ports on the
north edge share one DFI 5.0 interface on the south edge. A 16-slot
time-division table gives high-criticality (HI) ports reserved command slots,
and low-criticality (LO) ports share the remaining cycles by open-page,
first-ready, oldest-first (FR-FCFS) selection. An overrun monitor switches the
controller to a degraded mode in which LO ports are throttled or dropped.

What is seen at the top's ports and registers, including the scheduling rules,
is specified in *Gyrolite-DMC interface*. This document covers the
implementation: levels, clocks, the pipeline, the partition interfaces, the
memories, the floorplan, the power grid, the clock plan and the budgets. Each
area, power and timing figure in it is the plan's estimate unless it says that
it was measured.


Levels and partitions
=====================

The design is built in two levels. The port partition is hardened once and
placed four times. The scheduler partition is hardened once. The top holds the
DFI data path and the configuration, and places the five partition instances.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 16 14 16

   * - Level
     - Module
     - Instances
     - Own cells (plan)
     - Macros
     - Sign-off name
   * - top
     - ``dmc_top``
     - 1
     - 13,000
     - none
     - ``dmc_top``
   * - port partition
     - ``dmc_port``
     - ``u_port0`` to ``u_port3``
     - 20,000 each
     - 10 each
     - ``dmc_port``
   * - scheduler partition
     - ``dmc_sched``
     - ``u_sched``
     - 20,000
     - none
     - ``dmc_sched``

The plan's total is about 113,000 cells and 40 macros of
``fakeregfile_64x64``. The scheduler's queue depth ``QUEUE_DEPTH`` (a constant
in ``dmc_pkg``) moves its size most. The plan has 32 entries, and any value
from 24 to 40 is accepted. The first synthesis of ``dmc_sched`` at 32 entries
gave about 60,000 cells against the plan's 20,000, so ``QUEUE_DEPTH`` is set
to 24, the accepted depth nearest the estimate. It is never overridden at an
instance, and the partitions are instantiated with no parameter override.

The RTL is frozen at commit 033a81e. From there an RTL change needs a reason
from a report, a review finding or a failing test, which its commit message
and the review table in *Gyrolite-DMC design review* name. The floorplan,
clocking and budgets below are those of the frozen RTL as built.

The planned size of each level is corrected to what the flow's synthesis
measures. The first synthesis counts are these:

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Level
     - Plan
     - First synthesis
     - Count it came from
   * - ``dmc_port``
     - 20,000
     - 12,906 cells, its 10 macros included
     - quick Yosys count of the RTL
   * - ``dmc_sched``
     - 20,000
     - 60,413 cells, 6,646 of them buffers, at ``QUEUE_DEPTH`` = 32
     - the flow's synthesis, hierarchy kept
   * - ``dmc_top``
     - 13,000
     - 6,745 cells
     - quick Yosys count, partitions as black boxes

The quick counts are not the flow's. At 24 entries the flow's synthesis of
the scheduler (RTL of commit 938ea6b, hierarchy kept) counts 58,696 cells,
within 1.5 times the 40,000 that sign-off allows for its planned size. The
port partition (RTL of commit 5faf028) counts 17,854 cells with its 10
macros.

SRAMs, clock gates and synchronisers sit behind wrappers in ``rtl/common``:
``dmc_regfile``, ``dmc_clock_gate``, ``dmc_sync`` and ``dmc_reset_sync``.

Port partition
--------------

``dmc_port`` holds one client's AXI4 slave and everything that belongs to that
client:

- the AXI front end with skid buffers and the address parity check,
- the request queues (16 read bursts, 8 write bursts, 16 complete write blocks
  waiting for a credit),
- the split of bursts into 64-byte blocks and the address map,
- a 64-entry write buffer (256 data, 32 strobe and 32 parity bits a beat) in
  five macros,
- a 64-entry read return buffer (256 data and 32 parity bits a beat, and the
  response) in five macros,
- the B response (ID and response) of each accepted write, kept apart from
  the write buffer,
- the R and B output stages,
- the credit counter and the stop handshake towards the scheduler,
- the bandwidth and latency counters.

A write block takes a buffer block when its first W beat arrives, and a read
takes its return space when its request is loaded. A request therefore goes to
the scheduler only with its data present (write) or its return space held
(read). A 5-bit tag names one of the 32 buffer blocks of two beats. The WR
fetch frees a write's block, which can happen before its B is accepted while
``bready`` is low, so the B state must never be read from the block.

R and B are driven straight from an output register, with a skid register
behind it, which gives each stage two entries. A beat that arrives while the
output register is full is parked in the skid register. The output register
loads through a hold mux at its D input, which keeps its value while the ready
pin is low. Its clock gate is enabled by a push or a valid skid entry, never by
``axi_rready`` or ``axi_bready``. A clock gate sits near the root of the clock
tree, so a path from a pin into its enable would lose the whole insertion
delay.

Scheduler partition
-------------------

``dmc_sched`` holds:

- a ``QUEUE_DEPTH``-entry (24) request queue, six entries for each port,
  with each entry's bank, row-hit state, eligibility and same-block blocker,
  and an age matrix, fed from an input register of each port's request,
- 16 banks in four bank groups with per-bank timers (tRCD, tRP, tRAS, tRC,
  tWR, tRTP, tRFCpb) and global timers (tRRD, tFAW, tCCD_S, tCCD_L, tWTR,
  tRTW),
- per-bank refresh and close-on-idle precharge,
- the active, next and pending slot tables with the commit check,
- the slot guard, kept as registered per-bank and per-direction masks,
- the overrun monitor and the degraded-mode controller,
- the credit grant and the stop handshake of the four ports.

Scheduler size
--------------

The flow synthesizes ``dmc_sched`` with its hierarchy kept, and sign-off's
``size`` check allows it 60,000 cells, 1.5 times its planned 40,000, counted
without buffers and ties. At the RTL of commit 033a81e the flow's synthesis
counts 57,965 cells with them. At the RTL of commit 32694cf it counts 60,464
cells, of which sign-off's ``size`` check counts 54,276 without buffers and
ties (``signoff run signoff/dmc_sched.toml --only size`` on the flow's
synthesized netlist). The
table gives the cells of each unit at the package's 24 queue entries and at
32. A row counts the unit's own logic without the units listed under it,
and the rows add up to the total.

The table is generated by ``scripts/sched_units.py`` (``make sched-units``,
run at commit 6a65c3f, whose RTL is that of 033a81e), which also writes it as
``build/sched_units/table.rst``. The script runs the flow's own synthesis
stage of ``dmc_sched`` on a scratch work folder, with the flow's
configuration and its list of excluded cells. Its count at 24 entries is
exactly that of the fifth build. For 32 entries it changes only
``QUEUE_DEPTH`` in a copy of ``dmc_pkg``. Each run takes about three minutes
on one thread.

.. list-table::
   :header-rows: 1
   :widths: 26 13 11 11 13 13 13

   * - Unit
     - Module
     - Cells at 24
     - Cells at 32
     - Change, 24 to 32
     - Flip-flops at 24
     - Area at 24 (um2)
   * - ``u_queue``
     - ``dmc_sched_queue``
     - 26,496
     - 33,742
     - +7,246
     - 2,209
     - 3,166.2
   * - ``u_slot``
     - ``dmc_sched_slot``
     - 7,751
     - 7,662
     - -89
     - 630
     - 929.0
   * - ``u_bank``
     - ``dmc_sched_bank``
     - 6,673
     - 6,673
     - 0
     - 768
     - 788.7
   * - ``u_select``
     - ``dmc_sched_select``
     - 5,920
     - 8,101
     - +2,181
     - 151
     - 684.9
   * - ``u_guard``
     - ``dmc_sched_guard``
     - 1,899
     - 1,737
     - -162
     - 0
     - 201.1
   * - ``u_notify``
     - ``dmc_sched_notify``
     - 1,846
     - 1,846
     - 0
     - 321
     - 230.7
   * - ``u_commit``
     - ``dmc_sched_commit``
     - 1,546
     - 1,498
     - -48
     - 156
     - 189.4
   * - ``u_queue.u_age``
     - ``dmc_sched_age``
     - 1,500
     - 2,664
     - +1,164
     - 276
     - 177.2
   * - ``u_refresh``
     - ``dmc_sched_refresh``
     - 947
     - 938
     - -9
     - 61
     - 103.8
   * - own logic
     - ``dmc_sched``
     - 926
     - 926
     - 0
     - 444
     - 153.2
   * - ``u_bus``
     - ``dmc_sched_bus``
     - 868
     - 868
     - 0
     - 81
     - 100.9
   * - ``u_mode``
     - ``dmc_sched_mode``
     - 447
     - 447
     - 0
     - 43
     - 52.5
   * - ``u_close``
     - ``dmc_sched_close``
     - 441
     - 441
     - 0
     - 10
     - 44.3
   * - ``u_credit``
     - ``dmc_sched_credit``
     - 409
     - 419
     - +10
     - 44
     - 51.2
   * - ``u_queue.u_alloc``
     - ``dmc_sched_alloc``
     - 272
     - 373
     - +101
     - 28
     - 28.8
   * - ``u_queue.g_entry[*].u_payload_gate``
     - ``dmc_clock_gate``
     - 24 (24 copies)
     - 32 (32 copies)
     - +8
     - 0
     - 6.6
   * - total
     - 
     - 57,965
     - 68,367
     - +10,402
     - 5,222
     - 6,908.6

Eight more entries add 10,402 cells (18%), about 1,300 cells an entry. These
units grow with the entries:

- the request queue (``u_queue``), at 906 cells an entry. Each entry keeps
  its payload and state in 84 flip-flops with its own eligibility and rank
  logic, and each arriving request is compared with every entry for the
  same-block and shared-bank checks.
- the age matrix (``u_queue.u_age``), which has one flip-flop for each pair
  of entries (276 at 24 entries, 496 at 32) and grows with the square of the
  depth.
- the selection (``u_select``), which finds the oldest ready entry of each
  rank by comparing each entry with every older one.
- the entry allocation and the payload clock gate of each entry.

These units hold 34,212 cells at 24 entries, 59% of the scheduler. The other
23,753 cells are set by the 16 banks (bank state and timers, refresh and
close-on-idle), the 16 slots (slot tables, commit check and guard masks), the
four ports (credits), the bus timers, the write fetch notification and the
mode controller, and their RTL does not depend on the depth apart from the
credit limit of 6 or 8 entries a port. Their counts still move by up to 162
cells (``u_guard``, 9%). The guard's netlist as read is identical at both
depths, and the difference is the mapping's own variation when the rest of
the netlist changes. A change of a few hundred cells in one unit therefore
need not come from its RTL.

At each RTL measured, the depth moves the scheduler by about 10,000 cells
from 24 to 32 entries. The earlier figures of 60,413 cells at 32 entries and
58,696 at 24 (see *Levels and partitions*) came from different RTL. The 32-entry count was
taken before the scheduler's first commit, and the 24-entry count at commit
938ea6b, whose own 32-entry count is 68,797. Their small gap is the growth
of the RTL between the two runs, not the effect of the depth. You can count
any commit's RTL with the flow of your checkout by
``python3 scripts/sched_units.py --commit COMMIT --depth 24 32``. After each
change of the scheduler's RTL it gives these counts:

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 12 12

   * - Commit
     - Change
     - Cells at 24
     - Cells at 32
     - Change, 24 to 32
   * - e33f4fb
     - first scheduler RTL
     - 53,151
     - 64,058
     - +10,907
   * - 78c7b28
     - per-kind slot deadlines, owner marking on arrival
     - 61,316
     - not run
     - not run
   * - 938ea6b
     - aged HI requests turn the bus, narrower slot deadlines
     - 58,696
     - 68,797
     - +10,101
   * - c40c069
     - checks start once a reset is seen
     - 58,738
     - not run
     - not run
   * - b4144ee
     - assertions arm after six reset cycles (DR-37)
     - 58,738
     - not run
     - not run
   * - d88b5fb
     - one arming module for every module with checks
     - 58,241
     - not run
     - not run
   * - d2f778e
     - commit check of neighbouring slots (DR-32)
     - 58,421
     - not run
     - not run
   * - 5a83f03
     - guard bank part on shared banks (DR-38)
     - 61,760
     - not run
     - not run
   * - 3eea15f
     - the full shared-bank guard (DR-38)
     - 57,734
     - not run
     - not run
   * - d7f526b
     - port groups of the selection indexed by an integer
     - 57,965
     - 68,367
     - +10,402
   * - a405203
     - aged HI requests first in degraded mode (DR-36)
     - 58,349
     - 69,835
     - +11,486
   * - b713aa3
     - ACT hold on shared banks to the rule (DR-38)
     - 59,493
     - 69,782
     - +10,289
   * - 0bffdaa
     - off-row marks from pairs of entries (DR-43)
     - 59,071
     - not run
     - not run

The counts at 938ea6b, 3eea15f and d7f526b are those that the flow gave at
the time. The RTL of b713aa3 stays 507 cells below the limit, which is less
than the mapping alone has moved single units between runs. At 0bffdaa the
queue has 592 cells more than at b713aa3 and the select and slot stages,
which did not change, 998 fewer, so the margin of 929 cells rests on the
mapping as much as on the RTL.

Flattened, the RTL of commit 033a81e at 24 entries maps to 51,961 cells,
6,004 (10.4%) fewer than with the hierarchy kept. Across the unit
boundaries synthesis can propagate constants and share logic, and the flat
netlist has 1,961 fewer inverters, 1,262 fewer buffers and 77 fewer
flip-flops. Sign-off's ``size`` check counts the netlist of the flow, which
keeps the hierarchy.

Top
---

``dmc_top`` holds the DFI stations, the write data merge with the byte parity
check, the read return FIFO, the DFI handshakes, the configuration registers
with the register port, and the reset tree. Its groups are placed where they
serve:

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Instances
     - Place
     - Contents
   * - ``u_reset``
     - hub, near the reset pin
     - core and ``cfg_clk`` reset synchronisers, tree root, one register for
       each partition and each top group
   * - ``u_ready_gate0`` to ``3``
     - north strip, above each port
     - ready enable register and the gates of the three slave readies
   * - ``u_port_csr0`` to ``3``
     - south edge of each port
     - counter select and clear copies, counter data capture
   * - ``u_sched_csr``
     - south edge of the scheduler
     - one register stage for all scheduler configuration, capture of its
       status
   * - ``u_cfg_front``, ``u_csr_access``, ``u_csr_regs``
     - west end of the south band
     - register port front end (``cfg_clk``), core-side target, registers,
       interrupts, ``ERR_COUNT``
   * - ``u_dfi_ctrl``
     - hub
     - ``dfi_reset_n``, init and update handshakes, ``csr_hold`` and
       ``csr_dram_ready``
   * - ``u_cmd_station``
     - hub
     - command station and ``dfi_rddata_en``
   * - ``u_wr_pair_low``, ``u_wr_pair_high``
     - south band, under the channels between P0/P1 and P2/P3
     - AND-OR merge of a pair of ``wd_`` buses, no registers
   * - ``u_wr_station``
     - hub
     - final merge, byte parity check, write station (clock gated)
   * - ``u_rd_fifo``, ``u_rd_station``
     - hub
     - return FIFO of 32 reads, read station (clock gated), steering,
       ``rd_par`` generation

The reset tree registers, the four ready enable registers and the four
counter select copies are logically identical copies that exist for placement.
Synthesis must keep them apart, or the tree collapses into one register.
``csr_dram_ready`` and ``csr_hold`` come straight from their registers in
``u_dfi_ctrl`` beside the scheduler rather than through ``u_sched_csr``, so
that the frame timing rule holds.

``u_rd_station`` generates the odd parity of each byte from ``dfi_rddata`` and
registers it with the read data, so ``rd_par`` leaves the station register with
no logic after it, like the rest of the ``rd_`` bus. The ports answer only
OKAY or SLVERR, so bit 0 of every ``axiN_bresp`` and ``axiN_rresp`` is driven
0 in the top, and bit 0 of the partitions' ``axi_bresp`` and ``axi_rresp`` is
left unread. A partition drives that bit from a tie cell, which would leave
the top's output with no timing arc through the partition.


Clocks, modes, resets and scan
==============================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Clock
     - Port
     - func
     - shift
     - Drives
   * - ``core_clk``
     - ``core_clk``
     - 1.25 ns
     - 10 ns
     - everything except the register port front end
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10 ns
     - 10 ns
     - the register port front end and ``cfg_irq``

The two clocks are asynchronous. Setup uncertainty is 38 ps and hold
uncertainty 8 ps in both modes. Setup and hold are signed off at SS (0.63 V,
100 C), and hold also at FF. The only paths between the clocks are the register
port crossing, which is a four-phase request and acknowledge with the address
and data held, the interrupt synchroniser and the synchroniser of
``core_rst_n`` on ``cfg_clk``. They are constrained by a maximum
delay of one ``core_clk`` period rather than cut.

Modes
-----

There are two modes, ``func`` and ``shift``. Scan is full scan, with each chain
inside one clock domain, and no lockup latch is needed. ``scan_en`` selects
shift and drives the test enable of all clock gates. ``scan_mode`` is held at 1
for the whole test and makes each reset synchroniser pass its pin straight
through. In ``func`` both are held at 0, and the constraints of ``func`` set
them so.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each is synchronised in its own domain by ``dmc_reset_sync`` (two flops), and
the functional flops use a synchronous active-low reset, because ASAP7 scan
flops have no asynchronous reset.

The core reset tree has four register stages:

1. the synchroniser (two flops),
2. one register at the tree root,
3. one register for each partition and for each group of the top (hub,
   registers), placed near the partition that it drives,
4. inside each partition, one register at its ``rst_n`` pin.

The AXI readies of each port are gated in the top by a register that combines
the synchronised reset with that port's ``rst_n``. The readies close in the
cycle after the synchronised reset falls, before the partition's own register
acts, and open only once the partition has left reset. ``core_rst_n`` is also
synchronised on ``cfg_clk``, and while it is asserted the register port front
end holds back its request into the core and ``cfg_ack``. ``dfi_reset_n`` is
driven from a register of the top's reset, and a core reset resets the DRAM.

The minimum lengths follow from these depths. The core reset needs five
``core_clk`` edges to reach the partitions' logic, and the register port
front end needs two ``cfg_clk`` edges in its synchroniser, one for an
asynchronous edge that just misses a sampling edge and one to act. The
specification's minimum is therefore 32 ``core_clk`` cycles and 4 ``cfg_clk``
cycles for ``core_rst_n``, and 4 ``cfg_clk`` cycles for ``cfg_rst_n``. At the
nominal clocks both bounds of the core reset are 40 ns. What each reset does
alone is described in *Gyrolite-DMC interface*, section Resets.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Level
     - Notes
   * - 0 to 3
     - ``u_port0``
     - four chains a partition, ``scan_in[3:0]`` and ``scan_out[3:0]`` at the
       partition
   * - 4 to 7
     - ``u_port1``
     -
   * - 8 to 11
     - ``u_port2``
     -
   * - 12 to 15
     - ``u_port3``
     -
   * - 16 to 19
     - ``u_sched``
     -
   * - 20 to 23
     - top
     - the top's own flops, three chains on ``core_clk`` and one on
       ``cfg_clk``

The top's 24 ``scan_in`` and ``scan_out`` pins carry all the chains. Chains 0
to 15 pass through ``u_port0`` to ``u_port3`` and 16 to 19 through
``u_sched``, four in each partition, and chains 20 to 23 are the top's own. In
the RTL the partitions tie ``scan_out`` to 0 and leave ``scan_in`` unread, and
the top passes each partition's chains between its pins and the top's
``scan_in`` and ``scan_out``. The stitch gives the chains out in the order in
which it meets the domains, so ``core_clk`` takes chains 20 to 22 and
``cfg_clk`` chain 23. The top's constraints time ``scan_in[23]`` and
``scan_out[23]`` against ``cfg_clk`` and the other scan pins against
``core_clk``. Timed against ``core_clk``, chain 23's input path across the die
to the register port's flops missed by 319 ps in the flow, inside the bound
of one core cycle between the two clocks.

The flow replaces every flop with its scan twin and stitches the chains by
location after global placement (``flow/scripts/scan_stitch.tcl``). Each clock
domain gets chains in proportion to its flops, at least one, which gives four
``core_clk`` chains in each partition and, at the top, three on ``core_clk``
and one on ``cfg_clk``. A domain is cut into stripes across the edge that holds
the scan pins (south for a partition, east for the top), one stripe for each
chain. The top's scan pins have since moved to its south edge: each port
partition's eight below the partition's middle, the scheduler's, the top's own
and scan enable and mode in the middle group beside the DFI pins. The top's
own chains are still striped across its east edge. A chain runs away from that edge through one half of its stripe and
back through the other, so its last flop lies near its scan output. A
synchronizer's first stage is always followed in the chain by its own second
stage, so that the first stage drives nothing but the second. Each chain
leaves through an AND with ``scan_mode`` and a buffer after it, so that
``scan_out`` is 0 in functional mode: a chain may end on a flop without
reset, and in the third build seven scan outputs were unknown after reset.
The flow's port buffering passes these outputs by, so the stitch places the
buffer itself.

``SDFHx1`` drives only QN, so every flop of a chain inverts the shifted value.
A chain of *n* flops inverts the pattern *n* times. The stitch writes each
chain's pins, flop count and inversions, and the partition chains that it
passes, to ``build/flow/LEVEL/reports/asap7/LEVEL/base/scan_chains.rpt``,
which the scan shift simulation reads.


Partition interfaces
====================

Partition outputs are driven by flops and inputs are captured by flops, with
at most buffers between flop and pin, and each hop through the top is one
cycle from flop to flop. The scheduler's request inputs ``pN_req_*`` follow
this rule like every other input, and the top connects each port's ``req_*``
outputs to them as plain wires. The one exception to registered pins is the
port's ``axi_rready`` and ``axi_bready``, which select the next state of the R
and B output registers (a hold mux at their D inputs) and of two valid flops,
because AXI makes the next state of a source depend on ready in the same
cycle. No clock gate enable depends on them.

.. list-table::
   :header-rows: 1
   :widths: 15 12 18 55

   * - Group
     - Direction
     - Signals
     - Function
   * - ``req_``
     - port to scheduler
     - ``req_valid``, ``req_write``, ``req_bank`` (4), ``req_row`` (16),
       ``req_col`` (6), ``req_tag`` (5)
     - one 64-byte block request in one cycle, spending one credit
   * - ``req_credit``
     - scheduler to port
     - ``pN_credit``
     - one-cycle pulse granting one credit
   * - ``req_stop``
     - scheduler to port
     - ``pN_stop``, ``pN_stop_ack``
     - level handshake that stops a dropped port
   * - ``sch_``
     - scheduler to port
     - ``rd_issue``, ``rd_tag``, ``wr_fetch``, ``wr_tag``
     - read issued, write data fetch
   * - ``wd_``
     - port to top
     - ``wd_valid``, ``wd_data`` (256), ``wd_strb`` (32), ``wd_par`` (32)
     - write data, two consecutive beats a block
   * - ``rd_``
     - top to port
     - ``rd_valid``, ``rd_tag``, ``rd_beat``, ``rd_data`` (256),
       ``rd_par`` (32)
     - read data, valid one-hot to the port, the rest broadcast
   * - ``cmd_``
     - scheduler to top
     - ``cmd_valid``, ``cmd_code``, ``cmd_bank``, ``cmd_row``, ``cmd_col``,
       ``cmd_port``, ``cmd_tag``
     - the command for the DFI station, with the port and tag of a read
   * - ``csr_``
     - top to partitions and back
     - configuration, commit, mode, counters
     - static values registered again in the top near each partition

Credits
-------

The scheduler gives each of the four ports its own ``QUEUE_DEPTH`` / 4 = 6
queue entries. A port's credit limit is the smaller of ``CREDIT_MAX`` (8) and
its 6 entries, and it counts the port's queued entries, the credits it holds
and the credits in flight. Counting only the credits held would let HI ports
fill the queue and starve the LO ports. A port that holds its credits while it
is idle keeps only its own entries, so it can never starve another port.

The scheduler grants at most one credit to a port in a cycle, and each port
is granted independently of the others. A queue entry counts as free again two
cycles after its RD16 or WR16 is selected. Write data is fetched from the
port's buffer later by its tag and needs no queue entry. No credit is granted
while a port's stop or its captured acknowledge is high.

HI ports need no reserved entries beyond their own six, and the reserved
entries field of ``PORT_CLASS`` is not used at any queue depth. One pool shared
by all ports, with at most 8 credits a port, would starve a port: three ports
that hold 8 credits each while idle take all 24 entries. The reference model
keeps that pool as a setting, and its test
``test_shared_credit_pool_starves_a_port`` shows the fourth port waiting with
nothing queued.

``pN_credit`` and ``pN_stop`` are driven from one register stage and reach the
port with the same latency. A credit granted before the stop is therefore
counted by the port before it sees the stop, and is dropped with the
acknowledge. On separate paths a credit could arrive after the acknowledge,
and the port would hold a credit that the scheduler has already taken back.

Stop
----

``pN_stop`` is a level. A port that sees it high sends no new request from the
next cycle, stalls AW and AR, and raises ``req_stop_ack`` in the first cycle
after its request register is empty. With the acknowledge it drops all credits
it holds, and the scheduler counts them free once it sees the acknowledge, two
cycles after it rises. A request sent before the acknowledge is queued and
drained, and no request in flight is lost. When ``pN_stop`` falls, the port
lowers ``req_stop_ack`` and the scheduler grants credits afresh once it has seen
the acknowledge low.

Write data fetch
----------------

The write data must be on ``dfi_wrdata`` exactly ``WRLAT`` cycles after the
WR16 on the DFI pins. Let the scheduler's command register hold the WR in cycle
*c*. Then:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - *c*
     - the scheduler's command register holds the WR
   * - *c* + 1
     - the DFI station drives WR16 on the pins
   * - *f* = *c* + ``WRLAT`` - 3
     - the scheduler's fetch register holds ``pN_wr_fetch`` and the tag
   * - *f* + 1
     - the port has captured the fetch, and reads beat 0 from the macros at
       the end of the cycle
   * - *f* + 2
     - the port reads beat 1 at the end of the cycle
   * - *f* + 3
     - the port's ``wd_`` register holds beat 0, and the block is free again
   * - *f* + 4
     - ``wd_`` holds beat 1, and the station drives beat 0 on ``dfi_wrdata``
       (*c* + 1 + ``WRLAT``)
   * - *f* + 5
     - beat 1 on ``dfi_wrdata``

Write data therefore leaves the port three cycles after the fetch (the
package's ``WRITE_FETCH_CYCLES``), and ``WRLAT`` must be at least 3. Fetches are
at least two cycles apart. The top merges the four ``wd_`` buses by valid,
checks the parity of each byte, and drives ``dfi_wrdata_mask`` as the inverse
of the strobes ORed with the failing bytes.

Read return
-----------

The top pushes the port and tag of each read into the return FIFO when the
command is in the scheduler's command register. The FIFO holds 32 reads, so
``RDDATA_EN`` plus the PHY's read latency must stay within 62 cycles at one read
every two cycles. At 62 the FIFO is full in the cycles in which a push meets
the pop of its oldest entry, which is safe, and its assertion allows that
push. On each ``dfi_rddata_valid`` it registers the beat with the parity
generated from ``dfi_rddata`` and steers it to the port at the head of
the FIFO with a one-hot ``rd_valid``. The port writes the beat into its
return buffer at the tag and returns R beats in AR order.


Pipeline
========

The read request path spends all six of its cycles. A request that meets an
idle controller in its port's slot takes these steps:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Cycle
     - Where
     - What
   * - 0
     - ``axiN_`` pins
     - AR handshake
   * - 1
     - port
     - AR register, decode and split, request register
   * - 2
     - top wires, scheduler
     - the request reaches the scheduler and is captured in its input register
   * - 3
     - scheduler
     - same-block match against every entry, bank lookup, eligibility, age and
       rank, and the queue entry written with its eligibility
   * - 4
     - scheduler
     - selection, command register
   * - 5
     - top wires
     - DFI station register
   * - 6
     - DFI pins
     - ACT1 or RD16 driven

The plan wrote the entry in cycle 2, straight from the pins, and kept cycle 6
as margin. Placed, that arrival path ran from ``p0_req_col`` through the
same-block match and the rank logic into the queue's rank registers in 942 ps
from pin to flop, against the 450 ps that the budget left inside the
scheduler. The input register takes the margin cycle. No cycle is left, so a
further register on this path breaks the bound of *Gyrolite-DMC interface*,
section Latency bounds.

The read data path spends five of its seven cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Cycle
     - Where
     - What
   * - 0
     - DFI pins
     - ``dfi_rddata_valid`` and beat 0
   * - 1
     - top
     - parity, station register and steering
   * - 2
     - port
     - ``rd_`` register, buffer write at the end of the cycle
   * - 3
     - port
     - buffer read at the end of the cycle
   * - 4
     - port
     - R register loaded at the end of the cycle
   * - 5
     - ``axiN_`` pins
     - ``rvalid`` with beat 0

The scheduler's selection and its bank state update form a one-cycle loop fed
by every queue entry. It is the critical path of the scheduler. Each entry's
eligibility is registered. In the selection cycle only the issued command's
bank one-hot, the global bus timers and the guard's registered masks correct it,
and the age matrix picks the oldest eligible entry without a priority chain. A
new request's same-block match, bank lookup and eligibility are computed from
the input register in the cycle after it arrives, and are written with its
entry.


Scheduling
==========

The scheduling rules are visible at the pins and are specified in full in
*Gyrolite-DMC interface*, section Scheduling: frame timing, the slot tables and
commit check, arbitration, the guard, refresh, close-on-idle, same-block
ordering, the lost-slot definition and degraded mode. This section records the
reasons behind them.

The reference model found cases that the first form of the rules lost or
deadlocked, and the rules were changed for each. The first guard took every
kind of command as possible for the owner from the next cycle and held a
command whenever a slot ended within its reach on the bus. It did not protect
shared banks. With that form the model lost slots in 8 of 150 seeded
random runs. The guard now compares, for each kind of command, the earliest
cycle at which the owner could issue it before and after the other command,
against a deadline for that kind in the slot. The deadline keeps the owner's
own late commands clear of the next owner's guard, which with tWTR (19 cycles)
longer than a 16-cycle slot would otherwise hold the owner's write in the last
cycles of its own slot.

A shared bank cannot be kept free of other ports for tRC + tRP before every
reserved slot without stopping those ports. The bank part on a shared bank
therefore holds only a command that would push the owner's next command for a
row that it has queued past its deadline. An urgent refresh passes this part
for slots that have not started, or a HI port that always has a request on a
shared bank would postpone its refresh beyond 2 x tREFI. Two HI ports that need
different rows of one shared bank cannot both be served by any rule, so the
lost-slot definition excuses that case. HI ports that need the guarantee are
given private banks.

The guard now needs the rows of each owner's queued requests on each shared
bank, and the deadlines of each slot and the next owner's slot. The reference
model computes the guard in the selection cycle. The RTL computes it in a
look-ahead pipeline three cycles ahead of selection, which is why no command
can be sent in the first four cycles of frame 0, and that form must be run
against the cases that the model found.

The LO direction replaces the first age rule, under which any LO request older
than the age cap won over all others. In the sustained workload, HI reads in
free cycles kept the bus turned to reads and starved the LO write batches (50%
of the cycles carried data), and once aged requests could turn the bus, it
turned at almost every command (73%). Reads of other ports also kept a dropped
port's writes waiting for about 1,300 cycles during a drain. The direction now
changes only with the write batch, for a pressing request or for a request
past the age cap, and HI ports follow it outside their own slots. The model
then gave 82.6% at 24 entries, with the six entries of each port described in
Credits, and gives 80.7% with the age cap for HI requests.

HI requests are aged too, because an owner's slots alone cannot be relied on
to carry its traffic. The guard protects only the owner's next command of each
kind against the slot's deadline for that kind. LO reads can therefore run in
the owner's slot until tRTW before its WR16 deadline, and the slot then carries
a single write. In free cycles LO reads kept the bus turned to reads, and a HI
port's writes, which followed the direction, never issued there. In the
testbench's slots run the owner's six queue entries filled with writes, one
write waited 513 cycles, and the overrun started the change to degraded mode.
A HI request past the age cap now ranks with the aged LO requests outside its
own slots and turns the bus to its direction. With it, no HI request in that
run reaches the overrun limit. The reference model shows the same case, one
write a slot and then the overrun, when the rule is switched off.

Ranking alone does not serve an old request whose next command waits for a
bank timer. Younger row hits of lower rank to the same bank are eligible
earlier, and each of them restarts the tRTP or tWR that the old request's
PREpb waits for, or a PREpb after tRAS closes the row that it opened while its
column waits for tWTR. An aged, pressing or draining request therefore claims
its bank, and requests of lower rank give way to the claim when their command
would harm it. Each entry registers its claim, the bank scan that already
visits one bank a cycle gathers the claims of that bank by the claimant's next
command, and each entry keeps a registered yield flag that enters its
eligibility last. The claim stays out of the loop of the select and the bank
state, at the cost of a hold that can start and end up to 18 cycles late,
which only delays requests. For the same reason the direction in normal mode
counts every claimant that does not give way, whatever its next command,
because an aged request that needs an ACT or a precharge would otherwise set
no direction while a stream of the other direction ran past it. When these
claimants are of both directions, the oldest of those that have waited three
age caps sets the direction, so that aged writes that keep coming cannot hold
an aged read back for ever. The direction is not turned earlier, because single
aged writes among aged reads would then each cost two turnarounds.

Claimants of one bank can need different commands. Requests that keep hitting
the open row pass the age cap themselves, and if a claimant that needs a
precharge gave way to every claim that hits the row, it would wait for as long
as they came. The claims of a bank are therefore ordered by age (HI before LO
in degraded mode), and a claimant gives way only to the claims before it.

Row hits can also keep the precharge of an urgent refresh waiting, because
each RD16 or WR16 restarts tRTP or tWR. An urgent bank therefore takes no ACT,
RD16 or WR16 of a request until its REFpb, except in its owner's reserved slot.

The refresh of a private bank is held through each of its owner's reserved
slots, whether the owner has issued in it or not, and while one starts within
tRFCpb (tRP + tRFCpb for the precharge, 127 cycles at reset), so the precharge
and REFpb always end before the owner's next slot. The hold covers a running
slot that the owner has already served, because the guard otherwise looks
only at the owner's next unserved slot. The commit check requires refresh
windows, a refresh slot followed by K slots free of the owner, so that each
private bank finds a refresh slot outside that hold often enough.

The change to degraded mode must not wait for a request that will never issue.
A dropped port's queued request can be blocked, under the same-block rule, by
an older request of a throttled port. That request issues during the change and
joins the drain, and the drain always completes. A dropped port also holds
credits that it could still spend. The stop handshake makes the port give them
back, and the drain waits for the acknowledge and for all requests sent before
it. A throttle limit of 0 would keep a throttled request that a HI request waits
for from ever issuing in degraded mode, so a port throttled to 0 is dropped.
A port can also become dropped after degraded mode has taken effect, with
requests still queued that a HI request waits for. The change then starts
again, drains them, and degraded mode takes effect again at the next frame
boundary after the drain, so the dropped port issues nothing after that
boundary and the HI request does not wait for ever.


Memories
========

``fakeregfile_64x64`` is a 64-word, 64-bit register file with one read and one
write port on separate clock pins, both on ``core_clk``. It is 8.36 x 28 um,
its signal pins lie on its west edge on M4, and it obstructs M1 to M4 only. Its
Liberty is typical only, so the plan carries a 10% derate, which gives about
240 ps from clock to read data and 55 ps setup. Figures that rest on this model
are estimates.

A read samples its address and ``ren_in`` at the rising edge of ``rclk`` and
holds ``rdata_out`` until the next read. A write takes effect at the rising
edge of ``wclk``. A read of an address written at the same edge returns the old
data, and the design never relies on it. The project's own simulation model of
the macro uses the LEF's pin names, and ``dmc_regfile`` wraps it with both
clocks on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Buffer
     - Macros
     - Contents of a 320-bit entry
   * - write buffer
     - 5
     - 256 data, 32 strobes, 32 parity
   * - read return buffer
     - 5
     - 256 data, 32 parity (the upper 32 bits of the fifth macro unused)

Each buffer holds 64 beats, which are 32 blocks. The read return buffer must
cover one port's reads in flight at its full rate of one block every two
cycles. A read's block is held from its request (cycle 1 of the read path)
through the scheduler, RDDATA_EN (15 cycles), the PHY's latency and the return
path to its R beats, about 30 to 40 cycles, so 15 to 20 blocks. The write
buffer holds blocks from their W beats until the fetch, including a write
batch's wait, for which 32 blocks leave room for four 512-byte bursts.


Floorplan
=========

The die is 476 x 216.27 um, with the origin at its south-west corner, and every
partition is placed R0. The outlines are fixed at the RTL freeze (commit
033a81e) and are derived by ``flow/floorplan.py`` from the routed occupancy
that the fifth build measured on that RTL (run record *Fifth build*,
``runs/2026-12-26-fifth-build.rst``). They no longer follow the synthesis
report, so an RTL change after the freeze cannot move an outline, the top's
placement or its bumps. The specification's limits hold each outline to a
die area goal.

The first plan's outline of 380 x 190 um, with a 70 x 70 um scheduler, did not
hold the scheduler at 24 entries.

Outlines
--------

A partition's outline must hold its routed standard cells and taps, together
with its macros, at the plan's utilisation over its core. The utilisation is
54% for ``dmc_port`` and 58% for ``dmc_sched``. The core is the die less eight
sites (0.432 um) at each side and two rows (0.54 um) at the top and the bottom.
The scheduler is given a square of the core it needs, made wider and lower
where the hub below it would be left with less than 30 um of height. The port
partition's height is the plan's 146 um (145.8 um on the row grid), because its
two columns of five macros set it, and its width holds the core. Widths are
rounded to the nearest micron.

.. list-table:: Outlines from the fifth build's routed occupancy
   :header-rows: 1
   :widths: 13 12 10 12 12 12 12 17

   * - Level
     - Routed cells and taps (um2)
     - Macros (um2)
     - Core needed (um2)
     - Die (um)
     - Die area (um2)
     - Core utilisation
     - Die area goal (um2)
   * - ``dmc_port``
     - 3,629
     - 2,341 (10)
     - 11,055
     - 77 x 145.8
     - 11,227
     - 54.2%
     - 10,780 to 11,810
   * - ``dmc_sched``
     - 7,446
     - 0
     - 12,838
     - 114 x 114.75
     - 13,082
     - 57.9%
     - 12,530 to 13,650

Until the fifth build the outlines were sized from synthesis: the synthesized
cell area grown by 25% of its sequential area for scan and by 16% for the
clock tree, repair and hold buffers. That estimate was low for the port
partition, whose routed cells came to 1.42 times the synthesized ones because
every macro input takes hold buffers at every corner, and high for the
scheduler (1.08 times), whose core had been 128 x 115.83 um and was routed at
51.0% against its 58%. The scheduler's new outline was judged at global
routing before the full build (run record *Sixth build*).

The floorplan check holds each partition to its utilisation within 2.5
points: on a routed database its own occupancy, and before routing the
occupancy that the outline was sized for, since the clock tree, repair and
hold buffers are still to come.

Top placement
-------------

From west to east the top places ``u_port0``, ``u_port1``, the middle column
with the scheduler at the north and the hub below it, ``u_port2`` and
``u_port3``. The margins are 5 um at the west and east edges. The channels are
10 um between the port pairs and 12 um beside the middle column, within the
limit of 12 um. The south band is 38 um and the north strip 6 um, but where the
row of partitions is wider than 2.2 times the die's height, the south band
grows until the die is 2.2:1. A 38 um band would give 476 x 189.8 um (2.51:1),
so the band is 64.53 um.

Partition origins are rounded down to 0.144 um in x, the common pitch of M3 and
M5, so that the pins of all four port copies lie on the top's tracks. In y they
are rounded down to the 0.27 um row grid. The channels therefore come out a
little under their nominal width.

.. list-table:: Top placement
   :header-rows: 1
   :widths: 18 22 20 40

   * - Object
     - x (um)
     - y (um)
     - Notes
   * - die
     - 0 to 476
     - 0 to 216.27
     - 2.20:1
   * - keep-out
     - 0 to 25
     - 0 to 25
     - no cells, no routing on M1 to M7, for the chip's thermal and voltage
       monitor beside the PHY
   * - ``u_port0``
     - 4.896 to 81.896
     - 64.53 to 210.33
     - 77 x 145.8, R0
   * - ``u_port1``
     - 91.872 to 168.872
     - 64.53 to 210.33
     - 77 x 145.8, R0
   * - ``u_sched``
     - 180.864 to 294.864
     - 95.58 to 210.33
     - 114 x 114.75, R0, north of the hub
   * - ``u_port2``
     - 306.864 to 383.864
     - 64.53 to 210.33
     - 77 x 145.8, R0
   * - ``u_port3``
     - 393.84 to 470.84
     - 64.53 to 210.33
     - 77 x 145.8, R0
   * - north strip
     - 0 to 476
     - 210.33 to 216.27
     - the top's AXI port buffers
   * - hub
     - 168.872 to 306.864
     - 64.53 to 95.58
     - final write data merge, parity check, return FIFO, DFI stations
   * - south band
     - 0 to 476
     - 0 to 64.53
     - channel from the ports to the hub, P0/P1 and P2/P3 write data merges
       under the channels between them, configuration block at the west end
       above the keep-out

.. list-table:: Channels
   :header-rows: 1
   :widths: 40 30 30

   * - Between
     - Nominal (um)
     - Placed (um)
   * - ``u_port0`` and ``u_port1``
     - 10
     - 9.976
   * - ``u_port1`` and ``u_sched``
     - 12
     - 11.992
   * - ``u_sched`` and ``u_port2``
     - 12
     - 12
   * - ``u_port2`` and ``u_port3``
     - 10
     - 9.976

The strips west of ``u_port0`` and east of ``u_port3`` are under 6 um wide and
carry no rows. The top's own cells spread over the north strip, the hub and the
south band, where most of the area is needed for the 288-bit buses rather than
for cells. ``scripts/check_floorplan.py`` holds the placed top to these
rectangles, the channels, the keep-out, the pins and R0, and holds each
partition's utilisation to its target within 2.5 points.

Routed utilisation
------------------

The eighth build (run record *Eighth build of every level*,
``runs/2026-12-26-eighth-build.rst``) measured these figures on the final
databases with ``scripts/level_figures.py``. Utilisation counts cells, taps
and macros over the core. The sixth build, the first on the fixed outlines,
gave the same port and 59.0% at the scheduler.

.. list-table:: Routed utilisation
   :header-rows: 1
   :widths: 16 18 14 16 14 22

   * - Level
     - Die (um)
     - Routed cells
     - Utilisation
     - Band
     - SLVT share
   * - ``dmc_port``
     - 77 x 145.8
     - 24,594
     - 54.4%
     - 54 +- 2.5
     - 3.7%
   * - ``dmc_sched``
     - 114 x 114.75
     - 59,441
     - 59.1%
     - 58 +- 2.5
     - 14.1%

The scheduler came out one point over its plan, since the RTL changes after
the freeze (DR-36, DR-38 and DR-43) took it from 57,965 to 59,071 synthesized
cells. The aged run of DR-42 takes it to 59,254 (the flow's synthesis at
0520a97), 746 below sign-off's limit of 60,000.

Changes from the first plan
---------------------------

The scheduler's RTL is about 2.7 times the plan's estimate of 20,000 cells.
At 32 entries its first synthesis needed about 7,250 um2 of cells before scan
and repair, and at 24 entries it needs 7,815 um2 when routed, against the
2,842 um2 that a 70 x 70 um outline holds at 58%. The middle column is
therefore 44 um wider, and the hub keeps about 31 um of height below the
scheduler. Each port partition is 13 um wider for its own utilisation. The
die grows by 96 um, and the top's AXI pins follow the port origins.

.. list-table:: First plan and derived floorplan
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - First plan (um)
     - Derived (um)
   * - die
     - 380 x 190
     - 476 x 216.27
   * - ``u_sched``
     - 70 x 70
     - 114 x 114.75
   * - port partitions
     - 64 x 146
     - 77 x 145.8
   * - hub height
     - 76
     - 31.05
   * - south band
     - 38
     - 64.53
   * - ``u_port2`` and ``u_port3``, west edge
     - x 237 and 311
     - x 306.864 and 393.84

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Group
     - Edge
     - Pins
     - Placement
   * - ``axi0_`` to ``axi3_``
     - north
     - 772 each
     - above each port partition, on M3 and M5
   * - ``dfi_``, ``core_clk``, ``core_rst_n``
     - south
     - 571
     - centred on the hub, on M3 and M5
   * - ``cfg_``
     - west
     - 87
     - above the keep-out, on M4 and M6 (y 41.7 to 47.9 um in the fifth build)
   * - ``scan_``
     - south
     - 50
     - on M3 and M5: each port partition's eight chain pins below its middle,
       the scheduler's and the top's eight and scan enable and mode with the
       clock and reset pins in the middle group

A port's 772 AXI pins take about 32 um on M3 and M5 at every second track,
half the width of the partition below them. Each port partition has its AXI
pins on its north edge and its ``req_``, ``sch_``, ``wd_``, ``rd_`` and ``csr_``
pins on its south edge, about 710 pins, with each bus group centred on the
south edge and ordered the same way on the partition and at the hub. The
scheduler has its about 610 pins on its south edge, facing the hub.

All four port instances are placed R0. A mirrored copy cannot have both its M3
and its M5 pins on the top's tracks, because the track offsets (0.009 um on a
0.036 um pitch, 0.012 um on a 0.048 um pitch) have no common mirror position.
The pin order therefore serves four identical instances at four distances from
the scheduler.

Macros
------

In each port partition the ten macros stand in two columns of five along its
west and east edges, with the write buffer on the west and the read buffer on
the east. The pins face inward, with the east column placed R0 and the west
column MY. The mirror changes only x, and the M4 pins stay on their horizontal
tracks. The AXI logic lies at the north of the partition, between the columns,
and the ``wd_``, ``rd_`` and ``req_`` logic at the south.

The macro's pins are 24 nm squares on its edge, with their centres 0.096 um
apart from 0.108 um above its lower edge. Each macro is placed so that all its
pins lie on M4 tracks (0.048 um pitch from 0.012 um) and an M5 track (0.048 um
pitch from 0.012 um) runs through their centres. The placement script
(``flow/scripts/place_regfiles.tcl``) reads both track grids from the
database and gives these positions:

.. list-table:: Register file positions in ``dmc_port``
   :header-rows: 1
   :widths: 30 20 20 30

   * - Column
     - Orientation
     - x (um)
     - Lower edges, y (um)
   * - west, write buffer
     - MY
     - 0.448
     - 1.056, 29.952, 58.848, 87.744, 116.64
   * - east, read return buffer
     - R0
     - 54.576
     - 1.056, 29.952, 58.848, 87.744, 116.64

The macros of 28 um therefore stand 28.896 um apart, and a column reaches from
y 1.056 to 144.64 within the partition's 145.8 um. The east column also stands
where the M5 strap pair of the core grid lies over the macro rather than 0.2 um
in front of its pins. The script stops if any strap pair stands less than 2 um
in front of a column's pins.

Each placement rule answers a detailed routing failure, described in the
port's route run record (``runs/2026-12-24-dmc_port-route.rst``). With its
pins between the M4 tracks, the router found no path in front of a column.
Where no M5 track crossed a pin, the router reached it by a via beside it and
then took the net for open. The via stacks under a strap pair 0.2 um in front
of the pins took most of the M4 tracks by which the pins leave the macro.

The rows stop 3 um from each column's pin edge and 2 um from the macros' other
edges (the halo). With a 2 um halo at the pin edge, the rows in front of the
write buffer filled with hold cells and the router again found no path there.
The wider strip gives the 290 pins of each macro more free M4 and M5 tracks.

Power grid
----------

The partitions route on M1 to M6 and end their grids on M6 straps, which are
their supply pins. The top routes signals on M1 to M7 and carries the supply on
M8 and M9, with via stacks down to the partitions' M6 pins. The top's supplies
are fed from bumps on M9. Each rail has its own lattice on a 40 um pitch, and
the other rail's bumps sit at the centres of its squares:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - First bump centre (um)
     - Pitch (um)
   * - VDD
     - (20, 20)
     - 40 in x and y
   * - VSS
     - (40, 40)
     - 40 in x and y

The top's M9 straps alternate VSS and VDD, 1.4 um wide with 1.1 um between
them, every 2.5 um: each rail has a strap every 5 um. The first VSS strap is
centred 0.4 um inside the core, and each VDD strap lies 2.5 um east of a VSS
strap, which puts a VDD strap within about 1 um of each port partition's
centre line. A bump pad is 16 um wide and covers two or three straps of its
rail. Sign-off feeds each bump as three points (1 um inside each end of the
pad, and its centre) on every M9 strap of its rail that lies wholly under the
pad. The feed points are generated by ``python3 flow/floorplan.py bumps
dmc_top`` into ``signoff/dmc_top.power.toml``, which the top's sign-off
configuration includes. Only bumps whose pad lies wholly over the core are fed.

Sign-off's analyser draws each partition's current from the points of its M6
straps nearest its centre. On the former 10 um pitch (1.6 um straps) a port
partition's centre lay up to 5 um along its M6 straps from the nearest stack
of its rail, and a VSS bump pad covered one VSS strap; the drop at the port
partitions was 3.09% VDD and 2.80% VSS in the third build's sign-off run.
Regridding that build's top on the 5 um pitch, the project's own solver with
the same current placement (``scripts/ir_partition_feed.py --feed centre``)
gave 2.29% and 1.61%, against 3.10% and 2.88% on the old grid.

The top's M1 and M2 rails rise to each M9 strap of their net through a via
stack three cuts wide, at a cut pitch of 114 nm on every layer. Over each
partition, M8 straps 2.0 um wide, VDD and VSS in turn on a 10.8 um pitch, lie
in the gaps between the partition's M6 strap pairs and join the M9 straps, and
stacks from M9 reach the partition's M6 straps, three cuts across. The
generator's own pitch for the V6 arrays, 66 nm, leaves 34 nm between cuts where
the deck wants 45 nm, and a stack at the M9 strap's full width makes its M7
pad 1.54 um wide, over the deck's 0.64 um.

In each port partition, M5 straps 0.312 um wide on a 1.62 um pitch over each
register file join the macro's eighteen M4 supply bars to the partition's M6
straps (``flow/scripts/pdn_port.tcl``). The pads of the vias onto the 0.096 um
bars are 0.072 um high (``flow/scripts/pdn_via_widths.tcl``): the deck refuses
an M4 pad whose height is an even multiple of 24 nm, and the top, which reads
the register files' empty layouts, saw 1,195 such pads alone in the third
build.

The static IR-drop limit of 3% a rail is shared between the levels, because
their drops add: 2.5% for the top and 0.5% for each partition. A port
partition's ten macros at 1.5 mW each give 15 mW over 9,136 um2, about
1.6 W/mm2 before any logic. Its own grid carries that current a short way down
to the M6 straps, so its drop is small, while the top's M8 and M9 grid carries
the current of the whole die to the bumps.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Signals
     - Supply
   * - port and scheduler partitions
     - M1 to M6
     - M1 rails to M6 straps
   * - top
     - M1 to M7
     - M8 and M9, bumps on M9

The keep-out allows nothing below M8. Only the top's M8 and M9 supply
straps and the bumps cross it.


Clock plan
==========

``core_clk`` enters at the centre of the south edge and runs as a trunk north to
the hub and to each partition's ``core_clk`` pin at its south edge. A BUFx12
stands just outside each partition beside its ``core_clk`` pin, so that the
pin gets the sharp edge that the partition's timing view assumes: reached
over long top wires at up to 115 ps of slew, the partitions' registers were
clocked about 16 ps later than their views said (fourth build).

A partition's port registers and the top's registers must see the same clock
within the skew budget, so each partition's pin is brought to the top's mean
register arrival less the partition's own insertion to its port registers.
The partition's flow measures that insertion on its final database and
extraction, with sign-off's clock arrival measure, when it writes the views,
and writes it beside them, one file a corner (``PORT_CLOCK``). The eighth
build's partitions give these figures, and the ninth build's port gave the
same:

.. list-table:: Insertion from the clock pin to the port registers
   :header-rows: 1

   * - partition
     - port registers
     - mean at SS (ps)
     - range at SS (ps)
     - mean at FF (ps)
   * - ``dmc_port``
     - 1,499
     - 237.1
     - 219.1 to 264.0
     - 144.6
   * - ``dmc_sched``
     - 548
     - 228.1
     - 221.1 to 239.5
     - 136.8

The tree builder cannot take these figures. It balances a macro pin by the
clock tree path of the macro's timing view, which runs from the earliest
register inside to the latest (211 to 299 ps at SS on ``dmc_port``), and in
the eighth build it left the five pins 120.3 ps apart at SS once routed.
The pins are therefore balanced after global routing, at SS on the global
route's parasitics, with every change routed before it is timed, to within
5 ps where the tree allows:

#. A pin later than its target is fed from a net further up its own branch,
   through BUFx12 repeaters at most 60 um apart on a straight line, where
   that brings it nearer. The buffers that then drive nothing are removed.
#. While a pin is still late, the top's register tree is delayed at its root.
#. A pin earlier than its target gets clock buffers in front of the BUFx12
   beside it, one at a time, each of the size that brings it nearest.

The placement estimate is too far off for this step. On the eighth build it
had the pins up to 28 ps early and the top's registers 29 ps late against
the routed extraction, because the long wires to the pins were routed half
as long again as their Steiner trees.

The register files' clock pins hang on the register tree of the port
partition, with no separate macro tree. Each macro has a clock buffer of its
own beside its pins, fed from two buffer levels above the registers' leaf
nearest to it, so the macros are clocked about one buffer earlier than the
registers. Their inputs need 50 ps of hold, which then comes out of the write
paths' setup slack instead of from delay cells in front of the pins. Clocked
with the registers, the macros' inputs met their hold only through delay
cells, which crowded the rows in front of the write buffer's pins.

``cfg_clk`` enters on the west edge and drives a small tree in the configuration
block at the west end of the south band. Its only crossings are the register
port handshake and the reset synchronisers.

Clock gates are ``ICGx2_ASAP7_75t_L`` cells behind ``dmc_clock_gate``. They are
used for wide registers with a common enable, such as the 256-bit data
registers, with ``scan_en`` on their test enable.


Budgets
=======

Each hop between two partitions, or between a partition and a DFI station, is
one cycle from flop to flop. Of the 1,250 ps period, 38 ps go to setup
uncertainty, and 1,212 ps are shared between the two ends and the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Share
     - Output end
     - Top
     - Input end
   * - every hop
     - 200 ps
     - 812 ps
     - 200 ps

A partition keeps 200 ps inside for an output (clock pin to pin) and 200 ps
for an input (pin to flop, setup included). The scheduler's request inputs are
registered at the pin like every other input, so they take the same 200 ps.

The longest hops set the top's share. ``u_port0``'s request leaves the port's
south edge near x 37, runs down into the south band, east to the hub and up
through the hub to the scheduler's south edge at y 73.17, about 220 um in all.
``u_port3`` is at the same distance on the other side, and ``u_port1`` and
``u_port2`` are about 150 um away. The top's 812 ps carry about 250 um of
buffered wire on M4 and M5. ``u_port0``'s write data runs about 200 um to the
station, with the AND-OR merge and the parity check on the way, within the
same 812 ps. The configuration wires, up to about 380 um from the west end of
the south band to ``u_port3``, are registered again near each partition, so
none of them spans the die in one cycle.

The budget set below is written once for each partition, from the worst
instance (``u_port0`` and ``u_port3`` for the port partition), and holds for
all four port instances. Each partition is closed against it alone, and flat
timing with extracted parasitics then checks every instance across both
levels. The partition constraints state exactly this set. A budget counts
from the mean clock arrival at the partition's registers, and the maximum
delays are the period less the inside share.

.. list-table:: Budget set of ``dmc_port`` (ps, func and shift mode)
   :header-rows: 1
   :widths: 26 9 24 11 11 10 9

   * - Pins
     - Direction
     - Far end at the top
     - Max, func
     - Max, shift
     - Min
     - Hold owner
   * - ``axi_*`` but the readies
     - in
     - top pin, no register
     - 700
     - 9,000
     - 40
     - top
   * - ``axi_rready``, ``axi_bready``
     - in
     - top pin, no register
     - 750
     - 9,000
     - 40
     - top
   * - ``axi_*``
     - out
     - top pin, no register
     - 700
     - 9,000
     - 0
     - chip
   * - ``req_*``
     - out
     - ``u_sched``
     - 1,050
     - 9,000
     - -40
     - port
   * - ``req_credit``, ``req_stop``, ``sch_*``
     - in
     - ``u_sched``
     - 1,050
     - 9,000
     - 40
     - scheduler
   * - ``wd_*``, ``csr_cnt_data*``, ``csr_addr_err``
     - out
     - top register
     - 1,050
     - 9,000
     - 0
     - top
   * - ``rd_*``, ``csr_cnt_sel*``, ``csr_cnt_clear``, ``rst_n``
     - in
     - top register
     - 1,050
     - 9,000
     - 40
     - top
   * - ``scan_in*``
     - in
     - top pin, no register
     - 1,050
     - 9,000
     - 40
     - top
   * - ``scan_en``, ``scan_mode``
     - in
     - top pin, held in both modes
     - 1,050
     - 9,000
     - 40
     - none
   * - ``scan_out*``
     - out
     - top pin, no register
     - 1,050
     - 9,000
     - 0
     - chip

.. list-table:: Budget set of ``dmc_sched`` (ps, func and shift mode)
   :header-rows: 1
   :widths: 26 9 24 11 11 10 9

   * - Pins
     - Direction
     - Far end at the top
     - Max, func
     - Max, shift
     - Min
     - Hold owner
   * - ``pN_req_*``, ``pN_stop_ack``
     - in
     - port partition
     - 1,050
     - 9,000
     - 40
     - port
   * - ``pN_credit``, ``pN_stop``, ``pN_rd_*``, ``pN_wr_*``
     - out
     - port partition
     - 1,050
     - 9,000
     - -40
     - scheduler
   * - ``cmd_*``, ``csr_*``
     - out
     - top register
     - 1,050
     - 9,000
     - 0
     - top
   * - ``csr_*``, ``rst_n``
     - in
     - top register
     - 1,050
     - 9,000
     - 40
     - top
   * - ``scan_in*``
     - in
     - top pin, no register
     - 1,050
     - 9,000
     - 40
     - top
   * - ``scan_en``, ``scan_mode``
     - in
     - top pin, held in both modes
     - 1,050
     - 9,000
     - 40
     - none
   * - ``scan_out*``
     - out
     - top pin, no register
     - 1,050
     - 9,000
     - 0
     - chip

The top's share was measured on the fifth build's routed top with sign-off's
extraction, one corner to a session, for every pin of every instance
(``scripts/budget_wires.py``, record ``runs/2026-12-26-budget-wires.txt``). The
worst instance of each group sets the figures below. The delay is the top's
own part of the path: from the top register's clock pin (clock to output
included), the top's input pin or the other partition's output pin, to the
partition pin, or from the partition pin to the next register, pin or
partition.

.. list-table:: The top's share by group, fifth build
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - Group
     - Far end
     - Wire, max (um)
     - Max at SS (ps)
     - Min at FF (ps)
     - Worst instance at SS
   * - port ``req_*`` to ``u_sched``
     - partition
     - 302.7
     - 215.0
     - 23.6
     - ``u_port2``
   * - ``u_sched`` to port ``sch_*``, ``req_credit``, ``req_stop``
     - partition
     - 290.0
     - 185.8
     - 32.7
     - ``u_port0``
   * - port ``wd_*``
     - write data merge, then a register
     - 510.0
     - 996.3
     - 53.0
     - ``u_port2``
   * - port ``rd_*``
     - top register
     - 555.2
     - 405.9
     - 46.6
     - ``u_port0``
   * - port ``axi_*`` inputs
     - top pin
     - 9.8
     - 252.8
     - 10.5
     - ``u_port3``
   * - port ``axi_*`` outputs
     - top pin
     - 8.2
     - 66.6
     - 14.4
     - ``u_port3``
   * - ``u_sched`` ``cmd_*``
     - DFI station register
     - 58.7
     - 443.8
     - 19.4
     - ``u_sched``
   * - ``u_sched`` ``csr_*`` inputs
     - top register
     - 99.5
     - 345.2
     - 46.4
     - ``u_sched``
   * - port and ``u_sched`` ``scan_in*``
     - top pin
     - 122.4
     - 253.7
     - 60.8
     - ``u_sched``

Against the 812 ps that a hop leaves the top, the partition-to-partition hops
took at most 215 ps. The write data path is the tightest: its 996.3 ps against
the 1,012 ps left after the port's 200 ps and the uncertainty, because it
passes the write data merge and the parity check on its way to the station.
At FF the partition pins were clocked 113.6 to 153.2 ps before the mean of the
top's registers, and with the views' own clock paths the partitions'
registers came 11.4 to 54.3 ps after that mean, ``u_port0`` and ``u_port3``
latest.

The 38 ps of uncertainty come out of the inside share in each partition's own
run. The AXI pins of the port partition face the die's north edge, where
625 ps lie beyond the die (the requirements' external budgets). The top's own
part of those paths is its north strip, one port buffer and about 10 um of
wire, given 75 ps with margin. The partition therefore sees 700 ps outside and
keeps 550 ps inside, and 500 ps for the ready pins, whose hold cell at the top
takes 50 ps more. In shift mode each partition keeps 1 ns of
the 10 ns shift clock inside.

Hold is budgeted by who owns it:

- A partition input driven by a register of the top arrives at least 40 ps
  after the partition's mean clock edge at the fast corner, so the minimum
  input delay of 40 ps counts hold inside the partition from there. The top's
  hold repair holds its own side to the partition's timing view.
- Between the two partitions no register of the top stands, so the two budgets
  meet: the sending partition keeps its outputs at least 40 ps after its mean
  edge (minimum output delay of -40 ps), which covers the receiver's minimum
  input delay of 40 ps when both partitions are clocked alike. The top's
  buffers and wire on the way add at least 23.6 ps at FF. The difference
  between the two partitions' clocks is the top's: its hold repair times
  these paths through both views and adds what the skew between them takes.
- An input that comes from a pin of the top through no register of the top
  (``axi_*`` and ``scan_in*``) keeps the budget of 40 ps, and its hold is the
  top's. The top's pins have a minimum input delay of 0 at the top's mean
  edge, and in the fifth build at FF the port partitions' registers were
  clocked up to 54.3 ps after the mean of the top's registers (``u_port0``),
  so the top puts a delay cell on each such input. Owned by the partition
  instead, at -50 ps, the port's hold repair took over 3,000 buffers and left
  its scan inputs 96 ps short (trial in run record *Sixth build*). The delay
  cell costs the top setup time only where the port's own path from the pin
  is long, which is the case for the ready inputs: they fan out to the hold
  muxes of the R and B output stages. In the fifth build the cell on
  ``axi0_rready`` (84 ps at FF) made the path miss by 14.9 ps in flat timing
  at SS, where the port had closed it with 24.3 ps to spare. The readies
  therefore leave the top 125 ps (750 ps outside the partition), and the port
  keeps 500 ps for them.
- Outputs to registers of the top keep a minimum output delay of 0, and the
  top repairs the hold of its registers. Outputs to a pin of the top are the
  chip's to time beyond the die.
- ``scan_en`` and ``scan_mode`` are held constant by case analysis in both
  sign-off modes, so their budgets only guide the flow. The flow times them
  on the core clock with the shift budget of the 10 ns clock: 6 ns after the
  top's 4 ns input delay at the top (an input delay of -4,750 ps), and 1 ns
  inside each partition (an input delay of 250 ps). The path from
  ``scan_mode`` through the chain outputs' AND to ``scan_out`` never switches
  in either sign-off mode, and the flow treats it as a false path.

The top's flow constraints add 40 ps of hold uncertainty at each partition's
clock pin, which sign-off does not. In the fifth build the top's registers
came 28 to 30 ps earlier after routing than the tree's estimate at SS and FF,
while the partitions' clock pins stayed within 8 ps of it (``u_port0`` 7.5 ps
later at FF), so every path from a register of the top into a partition lost
up to 37.5 ps of hold once routed. The inputs from the top's pins lose the
same, because their budgets count from the top's registers. The margin comes
from the tree's estimate of the top's clock wires, and it stays until that
estimate is corrected. The hold repair after global routing uses 10 ps
instead, because the global route's estimate already puts the partitions'
pins 10 to 28 ps later at FF than the tree's estimate, and from that
estimate to the routed extraction a path into a partition lost at most
16.4 ps in the fifth build; with 40 ps there the sixth build's repair put
1,402 delay cells on the ports' inputs. In the eighth build the path from
``axi0_rready`` into ``u_port0`` lost at least 20 ps and missed hold by
8.4 ps at FF once routed. The routed ECO therefore times the partitions'
clock pins with the clock's own hold uncertainty, as sign-off does, and
where a path into a partition has less than 5 ps of hold it moves the
buffers above that partition's clock pin to SLVT, nearest the pin first,
so that the pin's clock comes earlier. A swap that leaves setup into the
partition or hold out of it under 5 ps is undone. Its own pin-fed registers (``dfi_*`` inputs,
the register port and the top's scan chains 20 to 23) get 25 ps more hold in
its flow. In the fifth build the hold repair left ``scan_in[20]`` 24.4 ps of
slack on placement parasitics after the tree, 17.7 ps at global routing and
-4.6 ps on sign-off's extraction, because the routed wires were faster than
the estimate (the net into the first scan flop from 29.2 to 11.0 ps at FF).

The external budgets come from the requirements:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Pins
     - Delay
     - Period
     - Inside the top
   * - ``axiN_`` (north)
     - 625 ps
     - 1.25 ns
     - 587 ps to or from the port partition's AXI registers: 75 ps in the
       north strip and 550 ps inside the partition, less the uncertainty
   * - ``dfi_`` (south)
     - 440 ps
     - 1.25 ns
     - 772 ps between the hub's station registers and the pins, about 50 um
   * - ``cfg_`` (west)
     - 4.5 ns
     - 10 ns
     - 5.46 ns to the front end's registers

In shift mode the top's ports are constrained with 4 ns input and output
delay on the 10 ns shift clock.

Vt mix
------

LVT cells are unrestricted, and SLVT cells are at most 35% of each level's
cells. Flops, clock gates and clock buffers are LVT, and SLVT is spent only on
the logic of the critical paths: the scheduler's selection loop, its request
arrival stage, and the write data merge and parity check. The one exception
is the routed ECO, which moves a clock driver to SLVT where a clock pin's
slew or a port register's clock arrival is over its target, or where a path
into a partition misses hold (section Budgets), since the two
flavours share a footprint and the swap needs no new routing; the floorplan
check counts those clock buffers and allows no flop or clock gate in SLVT.


Verification
============

A Python reference model of the scheduler and the DRAM (``model/``) implements
the rules of *Gyrolite-DMC interface* cycle by cycle. It runs a case file
(``python3 -m model CASE``) and prints the same figures as the testbench, so
that each rule can be tried on the model before the RTL has it. The request
ordering between ports and the scheduler pipeline with its slot tables and
mode change are also model-checked in Murphi, at the smallest size at which
requests collide, and ``make model`` runs those models outside CI. What the
models found changed the scheduling rules, and each counterexample is a case
in ``tests/cases/``.

The top-level testbench is self-checking. It contains a DFI PHY and LPDDR5 model
that checks each DRAM timing rule of the interface specification, four AXI
clients, a register port client and a scoreboard. Each partition is tested
where it stands, by the top's testbench. The testbench prints these figures:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Figure
     - Bound
   * - ``dfi_data_beat_pct``
     - at least 75
   * - ``read_cmd_latency_cycles``
     - at most 6
   * - ``read_data_latency_cycles``
     - at most 7
   * - ``reserved_slots_lost``
     - 0

The testbench's lost-slot judge is a bounded-response check, of the kind
described in *Translating Common Security Assertions Across Processor Designs:
A RISC-V Case Study* (Imtiaz, Reinsalu and Ghasempouri). Every reserved slot in
which the owner has a chance must contain a command of the owner.
