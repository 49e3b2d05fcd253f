==========================
Gyrolite-DMC design review
==========================

The plan was reviewed before any design work, by working concrete cases through
it: area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. The changes
to the scheduling rules and resets that followed were reviewed in the same way
(DR-13 to DR-17). The cases that the reference model and the Murphi models
found against those rules (DR-18 to DR-27 and DR-30), the changes that
the first synthesis and placement forced (DR-28 and DR-29), and the cases
that the testbench found in the scheduler's RTL (DR-31 and DR-32), and those
that runs from random starts and over many seeds found (DR-33 to DR-38 and
DR-41), those that sign-off's mutant run found (DR-39 in the RTL as Yosys
reads it, DR-40 from a surviving mutant), and those found afterwards in the
changes for DR-36 and DR-38 (DR-42 and DR-43), and the one found in the
interface specification's update bounds (DR-44), and the one that the bench's
sweeps for the DR-42 step found (DR-45), are kept in the same form. An open
finding says so in its fix.
Where a later finding changed an earlier fix, the earlier row states the fix
now in force and names the later row.

The degraded-mode rule of DR-36 and the activate part of DR-38 changed the
architecture, so they were reviewed as the plan was, apart from the work that
made them: the changed text of *Gyrolite-DMC interface* (sections Arbitration
and Guard) was read against the specification, the requirements and the
reference model at commits b713aa3 and 7d198e5, and six cases were worked by
hand and in the model (a HI read behind its own port's writes, aged HI
requests of both directions on several ports, an aged request in another
owner's slot, the return with an aged request outstanding, throttled and
dropped LO ports, and two owners on one row of a shared bank). The review
showed two faults, DR-42 and DR-43 (both fixed since), and five sentences that
can be read two ways; the one on the activate part is now settled in the
section Guard, and the other four stand as weaknesses in the verification
notes. The testbench, RTL simulation and synthesis were not part of it.

Each finding has its failing case, its severity, the fix now in the
specification, and what covers it. A testbench run is named by its plusargs,
and a case of the reference model by its file in ``tests/cases/``, which
``make model-test`` runs. The table records what covers each finding, not a
result.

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
       and the three cycles before it, under LO traffic, judging the slot
       there and the 6-cycle bound on uncontended reads only (DR-27), and
       ``slot_arrival_sweep``
   * - DR-2
     - The guard protected only the next reserved slot, and only from LO
       commands. An LO ACT two slots ahead (tRAS 34 cycles), an LO WR before an
       owner's read, one owner's writes before the next owner's reads, or a
       REFpb pushed an owner's command out of its slot, while a loss judged on
       the real DRAM state still read 0.
     - high
     - A guard on all commands, of any port and of refresh, against all
       reserved slots within the command's effects, kept as registered masks.
       Loss is judged by the timing that the owner's own commands leave. The
       guard's bus part now compares the owner's earliest cycle for each kind
       of command before and after the command against slot deadlines
       (DR-18), and its bank part covers shared banks (DR-19).
     - ``+test=slots`` in both modes, with LO, HI and refresh traffic aimed at
       the owners' banks, the Murphi pipeline model (``make model``),
       ``slot_private_banks`` and ``slot_private_banks_degraded``
   * - DR-3
     - A 64-cycle frame (4-cycle slots) could not absorb write-to-read
       turnarounds of about 26 cycles a pair. With half the blocks written, at
       most about 59% of the cycles carried data in frames with writes.
     - medium
     - ``SLOT_CYCLES`` is 16 at reset (a 256-cycle frame), LO writes are
       drained in batches between watermarks, and the sustained workload's
       read and write mix is stated in the interface specification. The LO
       bus direction keeps the bus turned to the batch (DR-23).
     - ``+test=workload`` (``dfi_data_beat_pct``) and ``workload_sustained``
   * - DR-4
     - A HI read of a block waited behind an older LO write to the same block.
       In normal mode that depended on FR-FCFS, which could defer the write for
       a whole row of another port's hits.
     - medium
     - The blocking request issues in the owner's slot as if it were the
       owner's. Outside the slot it is a pressing LO request, which ranks
       with the aged requests, sets the bus direction (DR-23) and keeps its
       bank (DR-45).
     - ``+test=hazard``, with a HI read behind an LO write to its block while
       another LO port streams row hits, and ``hazard_same_block``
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
       An urgent refresh of a shared bank passes the guard's bank part for
       slots not yet started (DR-21).
     - ``+test=refresh``, with a nearly full table, HI traffic and refused
       commits, the DRAM model's refresh gap check in all runs, and
       ``commit_refused``
   * - DR-7
     - Degraded mode could hang a HI port. An LO write already answered with B
       stayed queued when its port was dropped, and a HI read of the same block
       then waited for ever. Dropped ports also held shared queue entries, and
       free slots went only to LO ports.
     - high
     - From the start of the change, dropped ports get no credits and their
       queued requests drain. In degraded mode free cycles go to HI ports
       first. A port throttled to 0 bursts a frame is dropped (DR-22).
     - ``+test=mode``, with a dropped port's queued write to a block that a HI
       port then reads, and ``mode_drop_throttle``
   * - DR-8
     - A table rewrite was not covered by the guard. An LO ACT late in a frame
       was checked against the old table and blocked the new owner's first
       slot for tRAS. A table written in several registers could load half
       written.
     - medium
     - A shadow and a commit register. A commit becomes the next table at one
       frame boundary and the active table at the following one, and the guard
       reads the next table across the boundary.
     - ``+test=table``, with a frame boundary between the register writes,
       ``table_rewrite`` and ``table_rewrite_guard``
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
     - The scheduler captures its request inputs in a register at the pin and
       writes the entry with its eligibility in the next cycle, so the read
       command takes 6 of its 6 cycles (DR-28). The first fix, 450 ps inside
       the scheduler for the request inputs, failed on the placed scheduler.
       The budget set is written from the longest paths, and ``csr_`` is
       registered again near each partition.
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
       well as later ones, and on shared banks the rows of the owner's queued
       requests (DR-19).
     - ``+test=slots``, ``slot_private_banks``
   * - DR-14
     - Refresh of a bank that a HI port keeps using either starved or cost
       reserved slots. tRP + tRFCpb (127 cycles at reset) covers the owner's
       next slot when the owner has every fourth slot.
     - high
     - The commit check requires refresh windows: N_REF refresh slots for each
       owner with private banks, each followed by
       ceil((tRP + tRFCpb) / ``SLOT_CYCLES``) slots free of the owner. The
       refresh of a private bank is held through every reserved slot of its
       owner, served or not, and while one starts within tRFCpb (tRP +
       tRFCpb for its precharge), so the hold never applies in the refresh
       slot of a window (commit 0f05528).
     - ``+test=refresh``, with refused and accepted commits and HI traffic on
       private banks, and the slot judge's check of private refresh in every
       run (``runs/2026-12-28-bench-issue27.txt``)
   * - DR-15
     - The change to degraded mode deadlocked when a dropped port's read waited,
       under the same-block rule, behind an older write of a throttled port,
       which issues nothing during the change.
     - high
     - During the change a throttled request that a draining or HI request
       waits for issues and joins the drain. The ordering rule and the mode
       change are modelled together, in the reference model and in the
       Murphi model of the pipeline, which finds both deadlocks without the
       rule.
     - ``+test=mode``, ``murphi_owner_behind_throttled``,
       ``murphi_dropped_behind_throttled`` and ``mode_throttled_blocker``
   * - DR-16
     - A dropped port could still send requests with the credits it held, so
       the drain could end while requests were still arriving.
     - high
     - A stop and acknowledge for each port. A stopped port spends no credit
       and gives its credits back with the acknowledge, and the drain
       completes only after the acknowledge and after all requests sent
       before it has issued. The scheduler takes the credits back on the
       acknowledge, never on the stop, and credit and stop travel together
       (DR-25).
     - ``+test=mode``, the Murphi message model (``make model``) and
       ``mode_dropped_credits``
   * - DR-17
     - A core reset alone lost track of the open DRAM rows and of read data in
       flight. After it the controller could activate an open bank or take
       stale read data as the answer to a new read.
     - medium
     - A core reset asserts ``dfi_reset_n``, and the DRAM is initialised again
       with its contents lost. Read data that arrives with an empty return
       FIFO is discarded and sets ``IRQ_STATUS`` bit 5.
     - ``+test=reset_core`` and ``+test=reset_both +seed=5``
   * - DR-18
     - Other ports' commands pushed an owner's WR16 to the last 3 cycles of
       its 16-cycle slot, where the guard of the next owner's slot (tWTR 19
       cycles) held it, and the slot was lost. The guard of DR-2 took every
       kind of command as possible from the next cycle and held a command
       only when a slot ended within its reach. With it the reference model
       lost slots in 8 of 150 seeded random runs.
     - high
     - Each slot has a deadline for each kind of command, set by the other
       owners' later slots. The bus part holds a command that moves the
       owner's earliest cycle for some kind from at or before its deadline to
       after it.
     - ``found_next_owner_deadline``, and ``+test=slots`` with two owners in
       adjacent slots, the first owner's write arriving in its slot among LO
       reads
   * - DR-19
     - An LO RD16 or PREpb on a shared bank inside an owner's slot pushed the
       owner's queued request to the same bank, on another row, past the end
       of the slot. The guard's bank part covered private banks only.
     - high
     - On a shared bank, the bank part holds a command that moves the owner's
       next command for a row that it has queued past that command's
       deadline. An ACT that opens the owner's row is never held.
     - ``found_shared_bank_precharge``, and ``+test=slots`` with LO row hits
       on a shared bank that the owner also needs and the owner's request
       arriving just before its slot
   * - DR-20
     - Two owners in adjacent slots needed different rows of one shared bank.
       No rule can keep the bank for both, and one of the slots was lost.
     - medium
     - The lost-slot rule excuses a request to a shared bank on which another
       HI port has a queued request to a different row. Owners that need the
       guarantee get private banks.
     - ``found_owners_share_a_bank``, and the slot judge of ``+test=slots``
       and ``+test=random +seed=1``, with the excuse
   * - DR-21
     - With HI requests always queued on a shared bank and a nearly full
       table, the bank's refresh never passed the guard, and the gap between
       two REFpb to the bank grew beyond 2 x tREFI.
     - high
     - An urgent refresh passes the bank part for slots that have not
       started, and no ACT reaches the bank from its precharge to its REFpb.
       The lost-slot rule excuses the shared bank from that precharge until
       tRFCpb after the REFpb.
     - ``found_refresh_starved``, and ``+test=refresh`` with HI traffic kept
       on one shared bank and a nearly full table, with the refresh gap check
       and the excuse in the slot judge
   * - DR-22
     - A port throttled with ``THROTTLE`` = 0 held the root blocker of HI
       requests. In degraded mode it never issued, and the HI requests waited
       for ever.
     - high
     - A throttle limit of 0 acts as DROP: the port is stopped at the start
       of the change and its requests drain. The stop follows the dropped
       ports, those throttled to 0 among them, in every mode but normal
       (commit f40d182).
     - ``found_throttle_zero``, and ``+test=mode`` with a port throttled to 0
       and a HI read behind its write, and its steps in which ports throttled
       to 0 drain and stay stopped (``runs/2026-12-28-bench-issue27.txt``)
   * - DR-23
     - The age rule let any LO request older than 64 cycles win. HI reads in
       free cycles starved the LO write batches, and the sustained workload
       reached 50% data beats, then 73% once aged requests turned the bus at
       almost every command. The drain of a dropped port's writes behind read
       streams took about 1,300 cycles.
     - medium
     - An LO bus direction: a write batch starts at the high watermark or
       when an LO write passes the age cap, pressing requests (root blockers
       of HI requests, draining requests) rank with the requests past the
       age cap and set the direction whatever their next command, and HI
       ports follow the direction outside their own slots until their
       requests pass the age cap (DR-31).
     - ``workload_sustained``, ``mode_dropped_credits``, ``+test=workload``,
       and ``+test=mode`` timing the change with a dropped port's writes
       queued behind read streams
   * - DR-24
     - With ``CREDIT_MAX`` counting only the credits a port held, HI ports
       filled the queue and the LO ports starved (66% data beats in the
       sustained workload).
     - medium
     - ``CREDIT_MAX`` counts the credits held, the credits in flight and the
       port's queued entries, and the limit is now 6 entries of the port's
       own (DR-30).
     - ``workload_sustained`` and ``+test=workload``
   * - DR-25
     - With credit and stop on separate paths, a credit granted one cycle
       before the stop reached the port after its stop acknowledge. The port
       held a credit that the scheduler had taken back, and the queue could
       overflow after the return.
     - high
     - ``pN_credit`` and ``pN_stop`` come from one register stage and reach
       the port with the same latency.
     - ``murphi_credit_in_flight_at_stop``, the Murphi message model
       (``make model``), and ``+test=mode`` dropping a port that streams with
       credits in flight and counting its credits and queued entries after
       the return
   * - DR-26
     - The port read a write's B state from its write buffer block after the
       WR fetch had freed the block, while ``bready`` held B back.
     - high
     - The port keeps the B state (ID and response) apart from the write
       buffer.
     - The Murphi message model (``make model``), with no case file, and
       ``+test=random +seed=1`` with ``bready`` held low while a write's block
       is fetched
   * - DR-27
     - With LO traffic present, an LO ACT selected in the owner's slot before
       the owner's read was eligible delayed the owner's ACT by up to tRRD.
       The first command came 7 cycles after AR in the reference model, 8 with
       the input register of DR-28.
     - low
     - None. The 6-cycle bound holds for the uncontended case only
       (Requirements, section 8), and the slot is not lost.
     - ``slot_arrival_sweep``, and ``+test=latency`` asserting the bound on
       uncontended reads only
   * - DR-28
     - The request arrival path of the placed scheduler did not fit in its
       450 ps. From ``p0_req_col`` through the same-block match against every
       entry and the rank logic to the queue's rank registers it took 942 ps
       from pin to flop, 490 ps over. The synthesised netlist without wires
       missed the same paths.
     - high
     - The request inputs are captured in a register at the pin and the
       entry is written in the next cycle, which spends the read command's
       spare cycle (6 of 6). Every scheduler pin now has the ordinary budget.
     - Placed timing of ``dmc_sched`` (``make dmc_sched-report``),
       ``make signoff``, and ``+test=latency`` (``read_cmd_latency_cycles``
       at most 6)
   * - DR-29
     - The first synthesis of ``dmc_sched`` at 32 queue entries gave 60,413
       cells (hierarchy kept) against the plan's 20,000, about 7,250 um2 of
       cells against the 2,842 um2 that its 70 x 70 um outline holds at 58%.
     - high
     - ``QUEUE_DEPTH`` is 24, the accepted depth nearest the estimate, and the
       planned sizes are corrected to what the flow's synthesis measures. The
       scheduler's outline is set from its measured area.
     - The flow's synthesis and placement of ``dmc_sched``
       (``make dmc_sched-place``) and its floorplan check
       (``make dmc_sched-check``)
   * - DR-30
     - At 24 queue entries, one pool shared by all ports with at most 8
       credits a port could be held by three ports. Three idle ports that
       held 8 credits each took all 24 entries, and the fourth port waited
       with nothing queued.
     - high
     - Each port owns ``QUEUE_DEPTH`` / 4 = 6 entries, and its credit limit
       is min(``CREDIT_MAX``, 6) = 6. The reserved entries field of
       ``PORT_CLASS`` is not used.
     - ``credit_idle_ports`` and ``test_shared_credit_pool_starves_a_port``
       (``make model-test``)
   * - DR-31
     - A HI port's writes outside its slots followed the bus direction, so LO
       read streams kept them out of every free cycle. In the owner's slots
       the guard let LO reads run until the owner's WR16 deadline, and each
       slot carried one write. In ``+test=slots`` the owner's six entries
       filled with writes, one write waited 513 cycles, and the overrun
       started the change to degraded mode.
     - high
     - A HI request older than the age cap (64 cycles), outside its own
       slots, ranks with the aged LO requests in normal mode and during the
       change and sets the bus direction, so the bus turns to it. In its own
       slots it keeps the owner's priority.
     - ``+test=slots``, and ``found_hi_write_outside_slots`` with
       ``test_hi_write_starves_without_the_age_cap`` (``make model-test``)
   * - DR-32
     - In ``+test=table`` port 1 lost its slot at cycles 6816 to 6827.
       Port 0's WR16 at 6808 passed the guard, because port 1's RD16 could
       still go at its RD16 deadline, 6827. At 6827 that RD16 would have pushed
       port 0's WR16 past its own deadline, 6832, in the next slot, and it
       was held. The deadline rule (D = min(E, E2 - *g*)) follows only the
       next slot's end, not that slot's own deadlines. Two owners alternating
       12-cycle slots, each with a write and a read, need tWTR + tRTW = 31
       cycles in every 24, so no deadline rule serves such a table, and the
       commit check accepts it.
     - medium
     - Fixed. The commit check refuses a table in which two slots next to
       each other (slot 15 next to slot 0) are reserved for different
       ports while 2 x ``SLOT_CYCLES`` is less than tWTR + tRTW: 16 cycles
       at the reset timing. A deadline rule that follows one more slot was
       built and tried first: it moved the loss to 5844 and added about 4,600
       cells to the slot table pipeline, past the size limit, and is not kept.
     - ``+test=table``: the alternating 12-cycle table is refused (``cfg_err``,
       ``IRQ_STATUS`` bit 1, nothing pending), then a 12-cycle table with a
       free slot between the owners is accepted and judged
   * - DR-33
     - From a random start the reset's own registers can read 1 before the
       first reset arrives. The RTL's assertions, gated by those registers,
       fired at the first clock edge, and the bench's PHY model drew a
       varying number of random values before ``dfi_reset_n`` had its reset
       value, which shifted all later traffic. Every gate-level run failed.
     - medium
     - Each assertion waits for a flag that starts at 0 and rises on the
       first reset. The bench drives the PHY model only once its own reset
       flag is set. The twelve runs then give identical logs from zeros,
       ones and random starts.
     - sign-off ``gatesim`` (three random starts and all ones, on the
       synthesized and final netlists)
   * - DR-34
     - A PHY update request reached the scheduler's selection through three
       registers. An ACT selected in the last cycle before the hold put its
       ACT2 in the first cycle of the 5-cycle window (``+test=random`` with
       seeds 2, 5, 6, 10, 13, 14 and 16). A controller update had the same
       flaw at its due cycle, and a withdrawn request kept the hold two
       cycles past its window.
     - high
     - The hold follows ``dfi_phyupd_req`` from the pin until the
       acknowledge, rises at the due cycle minus 4 for a controller update,
       and ends as soon as a withdrawn request falls. The bench's controller
       window check counts an ACT's second cycle.
     - ``+test=random`` over seeds 1 to 80 (outside CI), ``+test=refresh``
   * - DR-35
     - The testbench's slot judge counted a HI port's requests as queued
       while they waited in the port for a credit, and guessed which port a
       command served where two ports had requests on one block. It reported
       lost slots, dropped-port commands and throttle overruns that the RTL
       did not make (16 of 80 random seeds).
     - medium
     - The interface specification states a port's send order (one request
       a cycle, reads and writes in turn, a request waits in the port for a
       credit). The judge runs that order for every port and counts a
       request as queued only once it has arrived under every order the pins
       allow, and a command that the pins do not attribute is no proof.
     - ``+test=random`` over seeds 1 to 80, and a guard broken on purpose in
       a scratch copy of the RTL (still judged lost in ``+test=workload``,
       ``+test=slots`` and four random seeds)
   * - DR-36
     - In degraded mode and while returning, HI column commands all rank
       alike and do not follow the bus direction, so a HI port's younger
       writes kept its own read from issuing while tWTR restarted after
       each WR16 (``+test=random +seed=49``). The read reached the overrun
       limit at the return to normal, degraded mode started again and the
       dropped port was never resumed.
     - medium
     - Fixed. In degraded mode and while returning, the HI requests older
       than the age cap come first among the HI requests, oldest first, and
       while those whose RD16 or WR16 waits only for the bus timing are all of
       one direction, no column command of the other direction goes to a port
       outside its own slots (*Gyrolite-DMC interface*, section Arbitration).
       The reference model follows the rule (commit e5a80d6). The scheduler
       ranks such a request ahead of the other HI requests, in ten ranks
       instead of nine (commit a405203), and has 58,349 synthesized cells
       with it (the flow's synthesis, 57,965 in the fifth build). A hold on
       same-rank columns for aged HI requests was tried before in a scratch
       copy and lost a slot in another seed, and is not kept. With the fix
       ``+test=random +seed=71`` reports a lost slot that the scheduler does
       not make (DR-41). The fix covers a port's own young writes, not aged
       writes of other HI ports (DR-42, fixed).
     - ``+test=random +seed=49``, the standing run ``random49`` of ``make
       bench`` and sign-off's extra bench of every level, and
       ``degraded_hi_read_behind_writes`` with
       ``test_hi_read_overruns_without_the_age_cap_when_degraded``
       (``make model-test``)
   * - DR-37
     - On the top's routed netlist from random start 3, every run stopped at
       the third clock edge on the port allocator's free check in
       ``u_u_port3``. The port's reset pin register started at 0, which set
       the checks' flag (DR-33), while the five registers between
       ``core_rst_n`` and the allocator still held random values: the real
       reset reaches it only at the sixth edge. The allocator had been reset
       by that first 0, but the write-fetch register beside it, which has no
       reset, freed a block already free.
     - low
     - Every module with checks (seven port files, the scheduler and two
       top files) arms them through ``dmc_checks_arm``, once ``rst_n`` has
       been low for six cycles in a row: more than the five registers of
       the reset path, less than the 32-cycle minimum reset. The layouts of
       this review's sign-off runs were built from the sources before this
       change; synthesis removes the arming registers, but the levels then
       map differently (the port partition to 17,824 cells against 17,711),
       so the change enters the layouts with their next build.
     - sign-off ``gatesim`` on the top's final netlist, random start 3
   * - DR-38
     - In ``+test=table`` with seeds 2, 10 and 20 (of seeds 1 to 40) port 1
       loses a reserved slot in the run's last step: 8-cycle slots, port 1
       the only owner (slots 8, 9, 12 and 13) on shared banks, ports 2 and 3
       streaming in the free slots. Seed 2: port 1's WR16 to bank 13, row
       529, waits out tRTW after an LO RD16 until 11115, the end of its slot
       12 (11108 to 11115), and port 3's precharge of bank 13 for an older
       LO read of another row issues at 11109 and closes row 529. Seeds 10
       and 20 are the same with tWTR after LO writes.
     - medium
     - Fixed in the RTL, open in part. The guard's bank part for shared
       banks (*Gyrolite-DMC interface*, section Guard) holds that precharge,
       and the reference model does (DR-19), but the RTL's bank part covered
       private banks only. The whole rule (precharge, activate, column and
       refresh parts, with per-entry row flags) is on main from commits
       5a83f03 and 3eea15f: rank and eligibility folded into the queue, one
       precharge-timer compare a bank and fewer registers in the slot stage
       keep the scheduler at 57,734 synthesized cells, under the limit of
       60,000 (a first build of the rule had 61,760). With it, at commit
       d7f526b, the twelve runs pass, ``+test=table`` passes seeds 1 to 40,
       ``+test=slots`` seeds 1 to 30 and ``+test=random`` seeds 1 to 80 but
       49 (DR-36). ``+test=random +seed=79`` had failed with the rule on the
       bench's slot judge, which kept its first guess of whose read an RD16
       of a block that two ports read served; the judge settles it from the
       R pins since commit 8d6b753. Still open: for a request to another
       row than the bank's last, the activate part holds the ACT for every
       owner with a request on the bank, where the specification never
       holds an ACT that opens the row its owner needs. The Yosys reading
       of the rule's first version gave every command to port 0 (DR-39).
       The activate part now follows the rule (commit b713aa3): an ACT is held
       only for an owner with a request off the entry's own row. The wider
       hold was not kept because it can cost a slot. In
       ``found_act_opens_owners_row`` two owners read one row of a closed
       shared bank in adjacent slots, and an ACT held for the second owner
       keeps the first owner's ACT, its only chance, out of its slot. The
       scheduler then has 59,493 synthesized cells (the flow's synthesis, the
       same in two runs; the queue grew by 198 cells, the select and slot
       stages, not changed, by 946). Still wider than the rule: a request that
       another port sends to the bank counts as off the row in the cycle it
       arrives, and no part of the shared-bank guard checks that the owner
       could have met its deadline without the command. A port whose request
       to another row had issued also stayed counted, which cost a slot
       (DR-43, fixed). At commit b713aa3 the twelve runs,
       ``+test=table`` seeds 1 to 40 and ``+test=slots`` seeds 1 to 30 pass,
       and ``+test=random`` seeds 1 to 80 but 71 (DR-41), so none of these
       lost a slot there. At commit 3dbbeab, with the judge corrected, every
       one of these runs and seeds passes.
     - ``+test=table`` seeds 1 to 40 and ``+test=slots`` seeds 1 to 30
       (``make bench-sweep``), and ``found_act_opens_owners_row`` with
       ``test_counterexample_fixed`` (``make model-test``)
   * - DR-39
     - With the rule of DR-38, every bench run failed on the scheduler as
       Yosys reads it (sign-off ``mutants``, with no mutant on): the first
       read data came back for blocks that no RD16 had read. Beside the RTL
       in one bench, the Yosys copy gave ``cmd_port`` 0 where the RTL gave 2
       or 3, from the first read on. The select stage indexed its port
       groups with ``PORT_W'(i / SCHED_PORT_ENTRIES)`` in a procedural loop;
       Yosys evaluated the division at the cast's two bits, so every
       winner went to port 0. Verilator, and so the bench on the RTL,
       passed.
     - high
     - The select stage indexes the groups with the integer quotient
       (commit d7f526b). Beside the RTL, the Yosys copy then matched every
       output in every cycle of ``workload``, ``random +seed=1``, ``table``,
       ``slots`` and ``hazard``.
     - sign-off ``mutants`` (its run with no mutant on) and ``gatesim``
   * - DR-40
     - Sign-off's mutant run on the scheduler left mutant sched 11 alive. It
       lets a close-on-idle precharge of a bank private to an owner pass the
       owner's guard also when another port's request opened the row or used
       it last. The specification counted every close-on-idle precharge of a
       private bank as the owner's command, so it allowed what the mutant
       does, while the scheduler and the reference model hold such a
       precharge near the owner's slots.
     - low
     - The specification states the scheduler's rule (*Gyrolite-DMC
       interface*, sections Guard and Close on idle, commit 0c013ee). Such a
       precharge is held like that port's PREpb: not in a cycle *t* with
       *S* - (tRC + tRP) <= *t* <= *E* of a slot [S, E] of the owner, until
       the guard has seen the owner's RD16 or WR16 in that slot. The
       reference model now also ends the hold only at that column command.
       The last step of ``+test=latency`` checks the hold at its first and
       last cycles, inside it, with a RD16 or only an ACT of the owner in the
       slot, and on every bank (commits c9c459a and 95d6eee). It passes on the
       scheduler, and sign-off's mutant run at 95d6eee catches sched 11 with
       it. The step on bank 1 alone failed on a scratch copy with the rule
       removed in every bank, but not on sign-off's mutant, which removes it
       in one bank.
     - ``idle_close_private_banks`` with
       ``test_idle_close_of_a_foreign_row_waits_for_the_owner`` and
       ``test_idle_close_of_a_foreign_row_as_the_owners`` (``make
       model-test``), and ``+test=latency``
   * - DR-41
     - With the fix of DR-36, ``+test=random +seed=71`` reports port 0's slot
       at cycles 10612 to 10627 lost: "WR16 bank 0 row 512 for write of port
       0 (accepted 10547) could issue in cycle 10615". The first block of that
       write (column 46) waits behind port 0's read of the same block,
       accepted on AR at 10589 before the write's B at 10608, so their order
       is free. The read reached the scheduler first: its RD16 at 10639
       returns the data from before the write, and the write's WR16 follows
       at 10676. The read had no chance in the slot, because port 0's own
       WR16 of the write's second block at 10611 leaves it tWTR until 10630.
       The slot judge's ``blocks()`` puts the read ahead of the write from the
       pins, but ``root_blocker()`` takes a blocker only when its order
       estimate, made from the AR and AW cycles, is not later than that of the
       request it blocks, so it gave the write as its own root.
     - low
     - Fixed in the testbench (commit b667aa8). ``root_blocker()`` follows
       ``blocks()`` from request to request until no request on the block
       holds the last one back, and compares the order estimates only
       between requests that ``blocks()`` leaves unordered. With it, on the
       scheduler of commit a405203 and at commit 3dbbeab, the thirteen
       standing runs, ``+test=random`` seeds 1 to 80, ``+test=table`` seeds 1
       to 40 and ``+test=slots`` seeds 1 to 30 pass.
     - ``+test=random +seed=71`` in ``make bench-sweep``
   * - DR-42
     - In degraded mode with three HI ports (``degraded_aged_writes_of_other_ports``:
       P0 and P3 stream writes, P1 reads and writes, port 2 dropped), P1's
       aged read stays column-ready and passes the guard, but the writes of
       P0 and P3 reach the age cap 2 to 13 cycles apart. In each such cycle
       the aged HI requests are of both directions, so neither direction is
       held, the read still waits for tWTR and the write issues and starts
       tWTR again. P1's reads written from 1787 on have not issued at 4000
       (at least 2,213 cycles), the return at 2600 is cancelled by the
       overrun, and the dropped port is never resumed. The model of main
       before DR-36 fails the same case.
     - medium
     - Fixed (release 1.2). While the aged HI requests whose RD16 or WR16
       waits only for the bus timing are of both directions, the direction of
       the last aged HI column command keeps the bus until 8 such commands in
       a row have had it, and then the other direction is taken; the other
       direction's columns are held for every port outside its own slots
       (*Gyrolite-DMC interface*, section Arbitration). The scheduler counts
       the run with a direction bit and a 4-bit count in the queue, fed from
       the command register, so the count is not in the loop of the select
       and the bank state (commits f5d2f85 and 0520a97). The branch's reading
       found that the RTL applies the direction one cycle after the cycle
       that the rule named, as its rule of DR-36 already did. The
       specification now names the cycle that the RTL uses, for both rules,
       and says why the bounds hold (an aged HI request sees at most 9 aged
       HI columns of the other direction), and the reference model follows
       that cycle (d995dff). Judged one cycle late, the rule of DR-36 alone no
       longer starves the first case in the model, so
       ``degraded_aged_writes_dense`` (P0 writing every 16 cycles, P1 every
       20, P3 every 10) shows the starvation under it, and both cases pass
       with the count. The scheduler has 59,254 synthesized cells with the
       rule (the flow's synthesis at 0520a97).
       The count still runs only in degraded mode and while returning. In
       normal mode, where aged and pressing requests of both directions
       share one rank (DR-45), the direction is that of the HI and pressing
       claims while they are of one direction (commit 32694cf). A count in
       normal mode too cost the sustained workload 8 points of DFI data
       beats (76.0% against 84.4%, ``+test=workload``) and was not kept.
     - ``degraded_aged_writes_of_other_ports`` and
       ``degraded_aged_writes_dense`` with
       ``test_aged_hi_read_behind_aged_writes_of_other_ports`` and
       ``test_aged_hi_read_starves_under_the_rule_of_dr36_alone`` (``make
       model-test``), and the DR-42 step of ``+test=mode`` (three HI ports
       in degraded mode, port 2 dropped), which checks the aged read's wait
       against ``OVERRUN_LIMIT``, the return and the dropped port's first
       RD16 after it, and fails on release 1.1's RTL (a read of port 1
       waits 1,222 cycles); the two steps after it check the run of 8 in
       each direction from a reset, in degraded mode and while returning
   * - DR-43
     - ``found_act_after_owners_other_row``: P1's read of row 7 of shared
       bank 2 issues at 228, before P0's slot (256 to 271), and both owners
       then need only row 5 of the closed bank. The queue's mark of the ports
       off an entry's row was recounted against the bank's open row on each
       command to the bank, so P1 stayed marked off the row of P0's read
       while it had any request on the bank off that row. P0's ACT of row 5
       was held in every cycle of its slot for P1's precharge deadline,
       although it opens the only row that P1 needs, and the slot was lost.
     - medium
     - Fixed in the RTL (commit 0bffdaa). The queue keeps a bit for each pair
       of entries of two ports on one shared bank and different rows. It is
       written when the later of the two is written and cleared when either
       issues, and a port is off an entry's row while one of its entries has
       the pair's bit set. The scheduler has 59,071 synthesized cells (the
       flow's synthesis; the queue grew by 592 cells, the select and slot
       stages, not changed, moved by -634 and -364). At that commit the
       twelve runs and ``+test=random +seed=49`` pass, and of ``+test=random``
       seeds 1 to 80, ``+test=table`` seeds 1 to 40 and ``+test=slots`` seeds
       1 to 30 all but random seed 71 (DR-41) pass with no slot lost. The
       case itself has not been run on the RTL, because the testbench takes
       no case files.
     - ``found_act_after_owners_other_row`` with ``test_counterexample_fixed``
       (``make model-test``), which fails with the wider activate hold, and
       the ``+test=latency`` step in which port 1 reads a shared bank before
       port 0's slots after port 0's own reads of another row have left the
       queue (a pair bit set for an empty entry holds the ACT)
   * - DR-44
     - A PHY update request that is high in cycle *A* - 2 and low in cycle
       *A* - 1, where *A* is the cycle in which ``dfi_phyupd_ack`` would rise,
       is still acknowledged: the acknowledge is high in cycle *A* alone,
       after the request has fallen. ``dfi_phyupd_ack`` is registered from
       the request as registered at the pins, so it answers the request of
       two cycles before (``dmc_top_dfi_ctrl.sv``). The testbench's DFI model
       fails an acknowledge that rises without a request, and no run makes a
       PHY withdraw its request in that cycle. Found in the interface
       specification's update bounds, by reading the RTL.
     - low
     - Fixed (release 1.2). Under the handshake of *Gyrolite-DMC interface*,
       section Updates, the acknowledge rises while the PHY holds its request
       and falls after the request has fallen, so it never answers a request
       that is already low. The top's DFI control now raises
       ``dfi_phyupd_ack`` in cycle *A* only while ``dfi_phyupd_req`` is also
       high at the pins in cycle *A* - 1, as the update hold already takes it
       from the pin. The update's state still steps through the acknowledge,
       so the hold and a controller update that falls due keep the timing of
       release 1.1, and the window is that of a request withdrawn before its
       acknowledge, to cycle *A* + 2 (commit 209bc7f). A first form
       that held the state in that cycle raised a due controller update's
       request before its commands had drained, which the bench's probe
       (``+test=random +seed=1 +phy_ctrl_gap=12``) showed as an ACT during
       the update (89c2d60, replaced). The pin now also reaches the
       acknowledge register, within the DFI input budget of 440 ps.
     - The end of ``+test=random``: five PHY requests, held and withdrawn in
       *A* - 1 on an idle controller and with data in flight, and withdrawn
       with a controller update due in *A* - 1. The DFI model fails an
       acknowledge out of cycle *A*, any acknowledge of a withdrawn request
       and any command in the window. It fails on release 1.1's RTL
       (``dfi_phyupd_ack rose in cycle 17744 for the request ... withdrawn
       in cycle 17743 (A - 1)``)
   * - DR-45
     - An aged HI request whose next command is a precharge can wait for ever
       in degraded mode behind another HI port's row hits to the open row of
       its bank, when they come closer together than tWR: the precharge is
       never allowed in time, and no rule holds the other port's commands.
       The rule of DR-42 covers only columns that wait for the bus timing.
       Seen in the bench's tuning sweeps of the DR-42 step: port 1's reads of
       bank 11 wait while port 3 writes row 1 of bank 11 every 22 cycles,
       port 1 overruns and the return to normal mode is cancelled. The RTL of
       release 1.1 and that of the ECO behave the same. Release 1.3's claims
       left a case: a claimant whose next command is a precharge gave way to
       every claim whose next command was a column command on the bank. Row
       hits that keep coming pass the age cap and become such claims, so an
       aged read of another row waited 3,216 cycles behind three LO ports'
       row hits in normal mode, and 2,442 cycles in degraded mode with every
       port HI.
     - medium
     - Fixed (release 1.4; commits a8267d9, 32694cf, 933a797 and 8d515c3). An
       aged, pressing or draining request claims its bank, in every mode,
       and requests of lower rank whose command would restart the bank timer
       that it waits for, or close the row that it opened, are held back,
       never the slot owner's own commands in its reserved slot (*Gyrolite-DMC
       interface*, section Arbitration). Because the claims are registered
       and gathered by the bank scan, a hold can come up to 18 cycles late.
       The claims of a bank are taken in order of age, HI before LO in
       degraded mode, and a claimant gives way only to a claim before it, so
       the first claim never waits for another. The owner's own precharge can
       still close a claimant's row, which the claimant then opens again. The
       same claim serves an LO request, and a HI request without reserved
       slots, behind another port's row hits in normal mode and a draining
       request during the change.
     - The ``latency`` step with aged reads behind row hits (an LO read, then
       a HI read of a port without reserved slots) and the ``mode`` step with
       a drain behind row hits, which fail on release 1.2's RTL, and the
       ``hazard`` steps in which aged and pressing requests turn the bus,
       with the slot judge in every run (``runs/2026-12-28-bench-issue27.txt``).
       A ``mode`` step builds the first case: port 3 writes row 1 of
       bank 11 every 22 cycles in degraded mode while HI port 1 reads row 2.
       On release 1.2's RTL port 1's reads get no RD16 in 562 cycles and the
       return is cancelled, and on release 1.3's RTL they wait at most 119
       cycles and the return completes
       (``runs/2026-12-29-bench-dr45.txt``). The ``latency`` and ``mode``
       steps with aged reads among aged row hits build the second case: on
       release 1.3's RTL the read waits 3,216 cycles and, in degraded mode,
       up to 2,737, and on release 1.4's RTL 138 and at most 143 cycles
       (``runs/2026-12-29-bench-issue37.txt``). These are standing runs of
       sign-off's ``bench``. No step builds a tWTR above tRAS.
