==========================
Gyrolite-DMC design review
==========================

The plan was reviewed before any design work, by working concrete cases through
it: area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. The changes
to the scheduling rules and resets that followed were reviewed in the same way
(DR-13 to DR-17). Each finding below has its failing case, its severity, the
fix now in the specification, and the testbench run or flow run that covers
it. A testbench run is named by its plusargs. The table records what covers
each finding, not a result.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A reserved slot was handed over at its first cycle. A HI read accepted
       one to three cycles before its slot, or inside it, found the slot
       already given to LO ports. It waited a frame (about 66 cycles against
       the bound of 6), and the slot was lost.
     - high
     - Arbitration in every cycle. In its slot the owner's eligible command
       always wins, and other ports take a cycle only when the owner has
       nothing eligible.
     - ``+test=latency``, with the AR arrival swept over every cycle of a slot
       and the three cycles before it, under LO traffic
   * - DR-2
     - The guard protected only the next reserved slot, and only from LO
       commands. An LO ACT two slots ahead (tRAS 34 cycles), an LO WR before an
       owner's read, one owner's writes before the next owner's reads, or a
       REFpb pushed an owner's command out of its slot, while a loss judged on
       the real DRAM state still read 0.
     - high
     - A guard on all commands, of any port and of refresh, against all
       reserved slots within the command's effects, kept as registered masks.
       Loss is judged by the timing that the owner's own commands leave.
     - ``+test=slots`` in both modes, with LO, HI and refresh traffic aimed at
       the owners' banks, and the planned Murphi model of the pipeline
   * - DR-3
     - A 64-cycle frame (4-cycle slots) could not absorb write-to-read
       turnarounds of about 26 cycles a pair. With half the blocks written, at
       most about 59% of the cycles carried data in frames with writes.
     - medium
     - ``SLOT_CYCLES`` is 16 at reset (a 256-cycle frame), LO writes are
       drained in batches between watermarks, and the sustained workload's
       read and write mix is stated in the interface specification.
     - ``+test=workload`` (``dfi_data_beat_pct``)
   * - DR-4
     - A HI read of a block waited behind an older LO write to the same block.
       In normal mode that depended on FR-FCFS, which could defer the write for
       a whole row of another port's hits.
     - medium
     - The blocking request issues in the owner's slot as if it were the
       owner's, and an age cap of 64 cycles bounds row-hit priority.
     - ``+test=hazard``, with a HI read behind an LO write to its block while
       another LO port streams row hits
   * - DR-5
     - With a row left open in an idle controller, the first command of a new
       read was a precharge, and its ACT waited tRP (15 cycles), which broke
       the 6-cycle bound.
     - medium
     - Close-on-idle precharge per bank after ``IDLE_CLOSE`` cycles, and an
       uncontended case that the specification defines.
     - ``+test=latency``, after traffic that leaves rows open and an idle time
       past ``IDLE_CLOSE``
   * - DR-6
     - Refresh went only into free slots. A fully reserved table never
       refreshed, a precharge and a REFpb did not fit in one 4-cycle slot, and
       an unguarded REFpb could take a bank that an owner needed for tRFCpb
       (72 to 112 cycles).
     - high
     - Refresh slots in the table, a commit refused (``cfg_err``,
       ``IRQ_STATUS`` bit 1) when too few remain for the refresh interval, and
       REFpb aimed at banks with no pending HI request and under the guard.
     - ``+test=refresh``, with a nearly full table, HI traffic and refused
       commits, and the DRAM model's refresh gap check in all runs
   * - DR-7
     - Degraded mode could hang a HI port. An LO write already answered with B
       stayed queued when its port was dropped, and a HI read of the same block
       then waited for ever. Dropped ports also held shared queue entries, and
       free slots went only to LO ports.
     - high
     - From the start of the change, dropped ports get no credits and their
       queued requests drain. In degraded mode free cycles go to HI ports
       first.
     - ``+test=mode``, with a dropped port's queued write to a block that a HI
       port then reads
   * - DR-8
     - A table rewrite was not covered by the guard. An LO ACT late in a frame
       was checked against the old table and blocked the new owner's first
       slot for tRAS. A table written in several registers could load half
       written.
     - medium
     - A shadow and a commit register. A commit becomes the next table at one
       frame boundary and the active table at the following one, and the guard
       reads the next table across the boundary.
     - ``+test=table``, with a frame boundary between the register writes
   * - DR-9
     - ``cfg_ack`` could rise for a write that ``core_rst_n`` erased, or the
       write could be repeated, depending on phase. The AXI readies stayed high
       on the edge at which the partition logic entered reset, so a transfer
       was dropped.
     - medium
     - The top gates the AXI readies with the synchronised core reset.
       ``core_rst_n`` is synchronised on ``cfg_clk`` and holds back the
       crossing request and ``cfg_ack``. The crossing is a four-phase
       handshake, and the core reset lasts at least 32 ``core_clk`` and
       4 ``cfg_clk`` cycles.
     - ``+test=reset_core``, ``+test=reset_cfg`` and
       ``+test=reset_both +seed=5``, each reset at its minimum length, in
       mid-traffic and in each cycle of a register transfer, with an access in
       the first cycle after it
   * - DR-10
     - The IR-drop split of 2% for the top and 1% for each partition did not
       hold. The port partitions carry about 1.6 W/mm2 in their macros alone
       (2.1 W/mm2 with logic), and alternating bumps gave about 2.2% at the top
       with pad feeds and about 4.5% with one point a bump.
     - high
     - 2.5% for the top and 0.5% for each partition, in the locked limits.
       Each rail has its own 40 um bump lattice, and sign-off feeds each bump
       as points under its pad.
     - ``make signoff``, static IR drop at each level
   * - DR-11
     - The 5-cycle read command path could not be built. A new entry's
       eligibility needs about 250 ps after a flop at the pin, which the 200 ps
       input share does not leave, so the command moved to cycle 6 of 6.
       ``u_port0``'s request path (about 250 um) and the configuration wires
       (about 300 um) are longer than the write data path that the plan named
       as the longest.
     - medium
     - The scheduler's request inputs keep about 450 ps inside and write the
       eligibility with the entry. The budget set is written from the longest
       paths, and ``csr_`` is registered again near each partition.
     - Placed timing of ``dmc_sched`` and of the top (``make dmc_sched-report``
       and ``make dmc_top-report``), ``make signoff``, and ``+test=latency``
   * - DR-12
     - Mirrored ``u_port2`` and ``u_port3`` could not have both their M3 and
       their M5 pins on the top's tracks. The offsets of 0.009 um on a
       0.036 um pitch and 0.012 um on a 0.048 um pitch have no common mirror
       position, which put about 700 pins a copy off track.
     - medium
     - All four copies are placed R0, with each bus group centred on the
       south edge.
     - The floorplan check of the placed top (``make dmc_top-check``: macro
       orientation, pin sides) and the top's routing run
       (``make dmc_top-route``)
   * - DR-13
     - The guard still lost slots. An LO ACT to a bank that the owner needs,
       shortly before the owner's slot, holds the bank for tRAS. An LO write
       issued in the owner's running slot, because the owner's request arrived
       a cycle later, delays the owner's read by the write-to-read turnaround
       beyond the end of the slot.
     - high
     - Banks private to each HI port (``BANK_RESERVED``, ``BANK_OWNER``). No
       other port's command reaches a private bank while a slot of its owner
       runs or starts within tRC + tRP. The guard protects the running slot as
       well as later ones.
     - ``+test=slots``
   * - DR-14
     - Refresh of a bank that a HI port keeps using either starved or cost
       reserved slots. tRP + tRFCpb (127 cycles at reset) covers the owner's
       next slot when the owner has every fourth slot.
     - high
     - The commit check requires refresh windows: N_REF refresh slots for each
       owner with private banks, each followed by
       ceil((tRP + tRFCpb) / ``SLOT_CYCLES``) slots free of the owner. Private
       banks are refreshed only in their owner's windows.
     - ``+test=refresh``, with refused and accepted commits and HI traffic on
       private banks
   * - DR-15
     - The change to degraded mode deadlocked when a dropped port's read waited,
       under the same-block rule, behind an older write of a throttled port,
       which issues nothing during the change.
     - high
     - During the change a throttled request that a draining or HI request
       waits for issues and joins the drain. The ordering rule and the mode
       change are modelled together, in the reference model and in the
       planned Murphi model of the pipeline.
     - ``+test=mode``
   * - DR-16
     - A dropped port could still send requests with the credits it held, so
       the drain could end while requests were still arriving.
     - high
     - A stop and acknowledge for each port. A stopped port spends no credit
       and gives its credits back with the acknowledge, and the drain
       completes only after the acknowledge and after all requests sent
       before it has issued.
     - ``+test=mode``
   * - DR-17
     - A core reset alone lost track of the open DRAM rows and of read data in
       flight. After it the controller could activate an open bank or take
       stale read data as the answer to a new read.
     - medium
     - A core reset asserts ``dfi_reset_n``, and the DRAM is initialised again
       with its contents lost. Read data that arrives with an empty return
       FIFO is discarded and sets ``IRQ_STATUS`` bit 5.
     - ``+test=reset_core`` and ``+test=reset_both +seed=5``
