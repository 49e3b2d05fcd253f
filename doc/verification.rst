============
Verification
============

Models
======

The scheduling rules of *Gyrolite-DMC interface*, section Scheduling, were
written against a Python reference model and two Murphi models before the
scheduler's RTL. The reference model runs traffic cycle by cycle and is tested
in CI. The Murphi models check the message protocol between a port and the
scheduler, and the scheduler pipeline, exhaustively at a small size. They run
outside CI.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Model
     - Where
     - Command
   * - Reference model
     - ``model/`` (Python 3.11, standard library only)
     - ``python3 -m model CASE`` for one case, ``make model-test`` for its
       tests
   * - Message model
     - ``model/murphi/messages.m``
     - ``make model`` (with the pipeline model)
   * - Pipeline model
     - ``model/murphi/pipeline.m``
     - ``make model``

``make model`` needs the Debian package ``rumur``. It generates each verifier
into ``build/model/``, compiles it with ``-O2 -mcx16`` and runs it on two
threads. The target fails unless both verifiers end with ``No error found``.

Reference model
---------------

The reference model works at the scheduler's selection cycle. A command
selected in cycle *t* is on the DFI pins in cycle *t* + 2, and the slot counter
runs two cycles ahead of the pins, so every figure reads the same at the pins.
It contains the request queue with its six entries and credit limit for each
port (one pool shared by all ports is kept as a setting), the slot
table with its shadow, pending, next and active copies and the commit check,
the slot guard with its slot deadlines and its bank part on private and
shared banks, arbitration (owner first, FR-FCFS for LO ports with write
batches and the bus direction, and the age cap for HI requests outside their
own slots, which a case can switch off as ``hi_age_cap``), same-block ordering
with root blockers, per-bank refresh with refresh windows for private banks,
close-on-idle, the DRAM timing of TIMING0 to TIMING3, the overrun monitor and
the change to degraded mode with stop, stop acknowledge, drop, throttle and the
return.

The input is a case file in ``tests/cases/`` (JSON). It gives the
configuration registers, the requests (port, write, bank, row, column and the
cycle from which the port may send it), seeded random traffic or 512-byte
burst streams, and software events (commits, ``CTRL[0]``, ``CTRL[1]``,
``THROTTLE`` writes). The model reports the cycle of every command, the lost
slots, the latencies and the data-beat share, and runs its own checker on the
result.

The checker is written apart from the scheduler. It replays the command trace
against every DRAM timing rule and the refresh gap, checks same-block order and
the data each read returns, checks that dropped ports are silent and throttled
ports within their limit in degraded mode, and judges every reserved slot by
the lost-slot definition, in each owner's own view. The tests show that the
checker fails on a trace with a tRCD violation, on reordered same-block
requests, and on the slots that are lost when the guard is switched off.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Test
     - What it shows
   * - Owner read swept over its slot
     - A HI read accepted 3 cycles before its slot or in any cycle of it has its
       first command in that slot, with LO traffic present, with a credit loop
       of 2 cycles and of 5 as in the scheduler (DR-1).
   * - Private banks under aimed traffic
     - No slot lost in normal and in degraded mode with LO, HI and refresh
       traffic on the owners' private banks, and no REFpb of a private bank
       reaches into its owner's slot (DR-2).
   * - Commits
     - Refused commits (too few refresh slots, an owner without refresh
       windows, ``SLOT_CYCLES`` below 8, a LO owner) change nothing. An
       accepted table is next at one boundary and active at the following one,
       and a later commit replaces a pending one (DR-6, DR-8).
   * - Guard reads the next table
     - An LO ACT late in a frame to a bank private to the next table's owner is
       held. With a guard that reads only the active table the slot is lost
       (DR-8).
   * - Mode change
     - Drop and throttle together, the throttled blocker that joins the drain
       (a deadlock without that rule), a dropped port holding credits, an
       overrun that starts the change, and free cycles to HI ports first in
       degraded mode (DR-7).
   * - Port dropped in degraded mode
     - A ``THROTTLE`` write of 0 drops a port with three writes queued, and a
       HI port reads their blocks. In degraded mode the controller goes back
       to the change, the writes drain, degraded mode returns at the next
       frame boundary, the reads wait at most 25 cycles and the return
       completes. Dropped while returning, the return follows the second
       change. Without the second change the reads wait for ever and every
       return is cancelled by their overrun.
   * - Urgent refresh
     - A port streams row hits to bank 13, in normal mode with LO ports and in
       degraded mode with HI ports. The refresh precharge goes tRTP after the
       bank becomes urgent and the REFpb tRP later. Without the hold on the
       bank's ACT, RD16 and WR16 the REFpb waits until the stream ends, past
       2 x tREFI.
   * - Same-block order
     - A HI read behind an older LO write while another LO port streams row
       hits. The write issues within 64 cycles of the read's arrival (DR-4).
   * - Aged HI write
     - Port 0's writes arrive outside its slots while two LO ports stream
       reads. The oldest write goes out in a free cycle within the age cap and
       tRTW, and none waits half the overrun limit. With the age cap for HI
       requests switched off, each of port 0's slots carries one write and the
       overrun starts the change (DR-31).
   * - Claim order
     - Three ports keep aged row hits on bank 9 while port 0 reads another row
       of it, all LO in normal mode and all HI in degraded mode. The read waits
       120 cycles. When a claimant's precharge gives way to every column claim,
       it waits 3036 cycles, until the bank's urgent refresh (DR-45).
   * - Aged LO reads among aged LO writes
     - One port reads single blocks while three ports write single blocks,
       all LO and past the age cap. The oldest claim that has waited three
       age caps (192 cycles) sets the bus direction, so no read waits more
       than 297 cycles, and with longer streams of 512-byte bursts the first
       read goes at cycle 94. Holding no direction, the writes keep the bus
       and one read issues in 12,000 cycles.
   * - Aged HI read in degraded mode
     - A HI read waits behind its own port's stream of younger writes in
       degraded mode. It goes once it is older than the age cap and tWTR after
       the last write has passed, and the return to normal mode completes. With
       the age cap for HI requests switched off, each WR16 starts tWTR again,
       the read overruns and the change to degraded mode starts again after the
       return (DR-36).
   * - Close on idle
     - Of two banks private to port 0, the one whose row another port opened
       is not precharged on idle within tRC + tRP of port 0's slot or in it, and
       the one whose row port 0 opened is. With every such precharge taken as
       the owner's, the first is precharged before the slot (DR-40).
   * - Queue entries and credits
     - No port has more than 6 entries queued. Three ports that hold their
       credits while idle leave a streaming port its entries, and with one
       shared pool of at most 8 credits a port the fourth port starves
       (DR-30).
   * - Sustained workload
     - The workload of *Gyrolite-DMC interface*, section Sustained workload,
       keeps data beats on 84.1% of the cycles from 1000 to 7960 (DR-3).
   * - Counterexamples
     - Each case that broke an earlier form of the rules passes, and fails
       again when its rule is switched off. The three cases of an aged or
       draining request behind another port's row hits fail with the claims
       and the urgent refresh hold switched off together, because the urgent
       refresh alone ends the row hits after about tREFI, inside the
       checker's wait of 16 frames.

``make model-test`` runs 58 tests in about 50 seconds at 69d62cc, and all 58
pass. There is no listed miss. For the DR-42 case a second test shows the
starvation under the rule of DR-36 alone on a denser case. The ``hazard`` run
of the bench has a step for aged LO reads among aged LO writes (see
`Testbench runs`_).

Message model
-------------

The message model has two ports and one 64-byte block. Each port has one
write buffer block, two read return tags, one credit and a budget of two AXI
transfers (four write values in all). The scheduler queue has two entries. A
port sends a request only with a credit, and B follows once the request is in
the queue (the early B). The scheduler issues any request that no older
request to the block holds back. The WR fetches its data from the port's
buffer, and the DRAM takes commands in order. Read data returns through the
top's return FIFO, and R leaves the port in AR order. Port 1 can be stopped
and released at any time. Credits and stop travel to the port in one ordered
stream, and the scheduler takes the port's credits back only when it sees the
stop acknowledge.

The model checks that every read returns the last write queued before it, and
that a read issued after B of a write sees that write or a later one. It also
checks the credit count on both sides, that a request is never sent after the
stop acknowledge, and that no message arrives that its receiver does not
expect: a fetch of an empty buffer, read data for a tag not issued, a credit
beyond the limit. The liveness property is that every transfer completes.

It explores 2,667,840 states in 52 to 59 seconds on two threads. It leaves out
timing (every latency is an arbitrary delay, except that a WR's data reaches
the DRAM before a later RD reads it), the slot table, the modes other than the
stop of one port, more than one block or one write block a port, bursts of
more than one block, parity errors and resets.

Pipeline model
--------------

The pipeline model runs the scheduler cycle by cycle. Port H is HI and owns
one slot of a frame of two slots of two cycles. Port T is throttled and port D
dropped in degraded mode. H sends reads, T writes, and D reads and writes, at
most one request a cycle. The queue has three entries, one of them reserved for
H. There is one bank with two rows, which gives two blocks. The timing is
tRCD 2, tRAS 3, tRP 2 and tWTR 3 cycles, with the second cycle of an ACT
blocking the bus. The model has the active, next and pending tables with a
commit of either table at any time, the guard (bus and bank parts, with the
next table read past the boundary), root blockers treated as the owner's in
its slot, and the change to degraded mode with drop, a throttle limit of one
burst a frame, the throttled blocker that joins the drain, drain precharges
and the return.

It asserts same-block order, that a dropped port issues nothing and a
throttled port keeps its limit in degraded mode, and that no reserved slot is
lost by the definition of *Gyrolite-DMC interface*, in H's view. The liveness
properties are that the mode change completes and that the queue drains.

It explores 2,048,522 states in 51 to 53 seconds on two threads. The first
version, with data versions, a table without a reserved slot, reads and writes
from every port, tRTW and tWR, and all environment choices in the one cycle
rule, passed 10 million states after 29 minutes without finishing and was cut
down to the present size. The model leaves out refresh and refresh slots,
private banks and their windows, a second owner (so the guard deadlines between
owners), tRTW, tWR, tRTP, tRRD, tFAW and tCCD, write batching and the age cap,
close-on-idle, the credit and stop handshake (D stops sending in the cycle
after the change starts), the overrun monitor, changes of ``SLOT_CYCLES``, a
commit that replaces a pending one, and the guard's look-ahead pipeline. The
reference model covers these with seeded random traffic.

Counterexamples
---------------

Each counterexample is a case in ``tests/cases/``, and each case is run by a
test.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Failing case
     - Rule that fixes it (review row)
     - Case
   * - A HI read behind a throttled write during the change loses its slot,
       and a dropped write behind a throttled write stops the change for ever
       (pipeline model)
     - a throttled root blocker of a draining or HI request issues and joins
       the drain (DR-15)
     - ``murphi_owner_behind_throttled``, ``murphi_dropped_behind_throttled``
   * - A credit granted just before stop reaches the port after the stop
       acknowledge, so the port holds a credit the scheduler no longer counts
       (message model, credit and stop on separate paths)
     - credit and stop reach the port in one ordered stream (DR-25)
     - ``murphi_credit_in_flight_at_stop``
   * - Credits taken back at stop rather than at the acknowledge leave the
       port holding credits (message model)
     - credits are reclaimed only on the stop acknowledge (DR-16)
     - ``mode_dropped_credits``
   * - An LO command on a shared bank pushes an owner's queued request out of
       its slot (reference model)
     - the guard's bank part covers the rows that an owner's queued requests
       need (DR-19)
     - ``found_shared_bank_precharge``
   * - Other ports push an owner's write to the end of its slot, where the next
       owner's guard holds it (reference model)
     - slot deadlines for each kind of command (DR-18)
     - ``found_next_owner_deadline``
   * - Two owners need different rows of one shared bank
     - the lost-slot rule excuses a contested shared bank (DR-20)
     - ``found_owners_share_a_bank``
   * - A throttle limit of zero holds the root blocker of HI requests for ever
     - a limit of zero acts as a drop (DR-22)
     - ``found_throttle_zero``
   * - Refresh of a shared bank starves under HI traffic and a nearly full
       table
     - urgent refresh passes the bank part for slots not yet started
       (DR-21)
     - ``found_refresh_starved``
   * - Three idle ports hold 8 credits each, all 24 entries of a shared pool,
       and the fourth port waits with nothing queued (reference model)
     - each port owns 6 queue entries (DR-30)
     - ``credit_idle_ports``
   * - LO reads keep a HI port's writes out of free cycles, its slots carry
       one write each, and a write waits 513 cycles (testbench, slots run)
     - a HI request past the age cap outside its own slots ranks with the
       aged LO requests and sets the bus direction (DR-31)
     - ``found_hi_write_outside_slots``
   * - A HI read behind its own port's younger writes waits in degraded mode
       while each WR16 starts tWTR again, overruns at the return, and degraded
       mode starts again (testbench, ``+test=random +seed=49``)
     - in degraded mode and while returning an aged HI request comes first and
       sets the bus direction (DR-36)
     - ``degraded_hi_read_behind_writes``
   * - Two owners read one row of a closed shared bank in adjacent slots. An
       ACT held for every owner with a request on the bank keeps the first
       owner's ACT out of its slot (reference model, with the scheduler's
       earlier activate rule)
     - an ACT that opens the row an owner needs is never held for it (DR-38)
     - ``found_act_opens_owners_row``
   * - An owner's request to another row of a shared bank has issued, and
       both owners then need one row of the closed bank. An owner still
       counted as off that row holds the first owner's ACT through its slot
       (reference model, with the wider activate hold, which the scheduler's
       earlier marks gave in this case)
     - an owner counts as off the row only while a request of it to another
       row is queued (DR-43)
     - ``found_act_after_owners_other_row``
   * - Three HI ports in degraded mode. Aged writes of two of them reach the
       age cap closer together than tWTR, so an aged read of the third waits
       for ever and the return is cancelled (reference model)
     - one direction keeps the bus for at most 8 aged HI column commands in a
       row (DR-42)
     - ``degraded_aged_writes_of_other_ports``; judged one cycle late, as the
       RTL does, the rule of DR-36 alone no longer starves this case, and
       ``degraded_aged_writes_dense`` shows it
   * - A port streams row hits to a bank whose refresh is urgent, and each
       RD16 restarts tRTP before the refresh precharge (reference model)
     - from the cycle after a bank becomes urgent until its REFpb, no ACT,
       RD16 or WR16 goes to it except the slot owner's in its slot
     - ``found_urgent_refresh_behind_row_hits``,
       ``found_degraded_urgent_refresh_behind_row_hits``
   * - An aged read of another row gives way with its precharge to every
       younger aged row hit on its bank (reference model)
     - a claimant gives way only to older claims, and in degraded order to HI
       claims before LO claims (DR-45)
     - ``found_aged_read_behind_aged_row_hits``,
       ``found_degraded_aged_read_behind_aged_row_hits``
   * - A port dropped in degraded mode keeps the root blockers of HI reads
       queued, and their overrun cancels every return (reference model)
     - a port dropped in degraded mode or while returning with requests
       queued sends the controller back to the change
     - ``found_dropped_root_in_degraded_mode``,
       ``dropped_root_while_returning``
   * - Aged LO reads wait while aged LO writes keep coming, because neither
       direction is held between them (reference model)
     - the oldest claim that has waited three age caps sets the direction
       when the strong claims do not
     - ``found_aged_lo_read_among_aged_lo_writes``,
       ``aged_both_directions``

Known limits of the figures
---------------------------

The model's queue has 24 entries, six for each port, as the scheduler has, and
it counts the queue write 3 cycles after AR (``QUEUE_WRITE_CYCLES`` in
``model/report.py``), as the scheduler with its input register does. The
model's credit loop is 2 cycles, while the RTL's is 5.

The data-beat share depends on the read and write mix and on the table. The
workload of the interface specification reaches 84.1% in the model, and 80.8%
with the age cap for HI requests switched off. With the age cap, port 0's
reads that wait past it also take free cycles (port 0 issues 774 RD16 in the
window instead of 454). Its reads, all in one bank group, follow each other at
tCCD_L. When the oldest aged claim sets the direction instead of the oldest
late one, the bus turns 66 times in the window instead of 43 and the share
falls to 80.4%. With the same streams but HI ports that also write, or with
reserved slots that alternate with free slots while LO ports write, the bus
turns round at every slot, and the model at 32 entries with one shared pool
gave 30% to 56%. That sweep has not been run again at 24 entries. The 75%
target is a figure of the stated workload only.

With LO traffic present, a HI read can have its first command on the pins
later than the 6 cycles of the uncontended case. In the model's sweep at 24
entries, a read accepted just before its slot waits for an LO command in the
last free cycle (7 cycles). With the age cap for HI requests switched off, a
read behind the owner's own earlier read to another row of the same bank also
waits tRTP for its precharge (8 and 11 cycles). The slot is not lost, and the
6-cycle bound is a bound of the uncontended case only.

Testbench runs
==============

The top-level testbench (``tb/``) runs in Verilator. ``make bench`` runs its
thirteen standing runs one after another and prints the verdict and figures of
each. Sign-off accepts at most twelve runs for a bench, so ``design.json`` and
``designs/*.json`` list the first twelve. The thirteenth, ``random49``
(``+test=random +seed=49``, the case of DR-36), enters sign-off's coverage and
mutant checks as the ``[[extra_bench]]`` of each level's configuration, and
sign-off's bench and gate-level checks do not run it.

The last step of ``mode`` covers DR-42. It resets both domains and then runs
three HI ports in degraded mode: ports 0 and 3 stream writes to one bank
group, port 1 reads and writes, and port 2 is LO and dropped. The banks and
stream timing were chosen on the RTL, so the step starts from a reset in the
same ``cfg_clk`` phase as a run's first reset, and it comes after the other
steps so that their traffic is unchanged. It fails when ``STATUS`` shows a HI
port over ``OVERRUN_LIMIT``, when the return to normal mode does not complete
within 800 cycles, when a read of port 1 waits ``OVERRUN_LIMIT`` cycles, when
the dropped port reads before the return, and when a waiting aged read sees
more than 9 aged HI writes.

Two more steps of ``mode`` follow it and check the count of aged HI column
commands from a reset, first in degraded mode and then while returning. Each
resets both domains and makes every port HI. Three aged HI writes are served
in normal mode first, which must not count. In degraded mode, reads of ports
0 and 1 and writes of ports 2 and 3, six blocks each to open rows, wait behind
a PHY update held for 120 cycles, so that after the window every one is aged
and waits only for the bus. The RD16 and WR16 on the pins must then run as
reads first, then exactly 8 of each direction in turn while both remain (R8
W8 R4 W4). The second step writes ``CTRL[1]`` before the window ends, so that
its columns fall while returning, and it follows a reset that leaves a count
behind. A step whose preconditions fail (a request not aged, a row closed, a
return that does not cover the columns) fails with a ``bench timing`` line.
These steps catch the seven hand mutants of the DR-42 rule that the DR-42
step left: a reset value of the direction or of the count changed or lost,
a turn that restarts the count at 0 or sets the opposite direction, a count
of other ranks' commands or of aged commands in normal mode, and a rule that
stops while returning.

Seven steps check the rules that release 1.2 broke in the scheduler and the
top, and two more the rules of section Arbitration that release 1.3 broke.
Each starts from a reset of both domains in the phase of a run's first
reset, so that its timing does not depend on the steps before it, and each
comes after the existing steps of its run. The slot judge adds one check to
every run.

.. list-table:: Steps for the rules that releases 1.2 and 1.3 broke
   :header-rows: 1
   :widths: 26 74

   * - Run, step
     - What the step checks
   * - ``mode``, port throttled to 0 drains
     - Port 3 is throttled with a limit of 0 and queues two writes and the
       reads of the same blocks while port 1 keeps two 512-byte reads of
       banks 12 to 15 outstanding. After ``CTRL[0]`` every WR16 and RD16 of
       port 3 must be on the pins before degraded mode takes effect, a HI
       read of the written block must be answered within 512 cycles, and
       port 3 must accept no AR or AW until the return (section Degraded
       mode).
   * - ``mode``, ports throttled to 0 stopped
     - Port 1 is dropped and port 3 throttled to 0, and both offer reads and
       writes without pause. ``CTRL[0]`` is written at six offsets across the
       frame, with 16-cycle and then 8-cycle slots. Neither port may accept
       AR or AW from the degraded boundary to the return, and all 12 changes
       must complete (section Ready and stall behaviour).
   * - ``mode``, drain behind row hits
     - Port 1 reads row 1 of bank 12 without end, and dropped port 3 reads
       row 2 of that bank just before ``CTRL[0]``. Port 3's read must drain,
       and degraded mode must take effect by the first boundary after
       2 tRTP + 2 tRP + tRCD + 66 cycles from the acknowledge, plus tRP +
       tRFCpb when the bank is refreshed between (section Degraded mode).
   * - ``mode``, HI reads behind another HI port's row hits
     - In degraded mode, with ports 1 and 3 HI and no reserved slots, port 3
       writes row 1 of bank 11 one block every 22 cycles (closer together
       than tWR), and port 1 reads row 2 of that bank, twice. Each RD16 must
       be on the pins within tWR + tRP + tRCD + 25 cycles of the read being
       surely past the age cap (67 cycles after it is queued), plus tRP +
       tRFCpb when the bank is refreshed between. No HI port may show in ``STATUS[7:4]``, and the return to
       normal mode must complete within 800 cycles of ``CTRL[1]`` while
       port 3 still writes (section Arbitration). With
       ``+hi_row_hits_alone`` the run is this step alone.
   * - ``latency``, aged reads behind row hits
     - An LO read, then a HI read of a port without reserved slots, and then
       an LO read of port 0 from its fourth queue entry, of row 2 behind
       port 1's endless reads of row 1 of the same bank. The
       RD16 must be on the pins within tRTP + tRP + tRCD + 9 cycles of the
       read being surely past the age cap, 67 cycles after it is queued,
       plus tRP + tRFCpb when the bank is refreshed between (section
       Arbitration).
   * - ``latency``, longest read latency
     - ``RDDATA_EN`` 15 and a PHY read latency of 47 (62 in all) while four
       ports read back to back. At least 30 reads must be in flight at once,
       and every read must return correct data with the return FIFO's
       assertion quiet (section Read data).
   * - ``hazard``, aged HI requests turn the bus
     - Port 0 (HI, no reserved slots) reads bank 1 every 200 cycles while
       ports 1 and 2 stream single-block LO writes that keep another row of
       bank 1 open, then writes while they stream reads. From two cycles
       after a request is surely aged to its column command, no LO column
       command of the other direction may be on the pins while no older LO
       request of that direction is queued, since an aged HI request sets
       the direction over aged LO requests (section Arbitration).
   * - ``hazard``, pressing requests turn the bus
     - Port 0 reads a block right after port 1's write of it while port 3
       streams LO reads, and then writes a block that port 3 reads while
       ports 1 and 2 stream LO writes. From two cycles after the HI request
       is queued to the pressing LO request's column command, no LO column
       command of the other direction may be on the pins (section
       Arbitration).
   * - ``latency`` and ``mode``, aged reads among aged row hits
     - Ports 1, 2 and 3 read row 1 of bank 9 in 512-byte bursts, columns 0 to
       56 in turn, each with three bursts waiting on AR, so that their row
       hits pass the age cap and claim the bank too. Port 0 then reads row 2
       of the bank, once in ``latency`` with every port LO, and three times in
       ``mode`` with every port HI without reserved slots in degraded mode.
       The RD16 must be on the pins within tRTP + tRP + tRCD + 9 cycles of
       the later of two cycles: 83 cycles after the read's queue write (the
       age cap and the 18 cycles in which its claim is gathered), and the
       last RD16 of a row hit that may be older than it, which is at most the
       eighteenth RD16 of the bank after the queue write (the queue entries
       of ports 1 to 3). A refresh of the bank between adds tRP + tRFCpb +
       tRCD + tRTP + 1. The step prints the wait from AR to R as ``FIGURE
       aged_row_miss_wait_cycles`` (section Arbitration).
   * - ``hazard``, aged LO reads among aged LO writes
     - Port 3 reads one beat at a time from bank 0, row after row through its
       64 columns, with three reads waiting on AR, and ports 0, 1 and 2 write
       one beat at a time to banks 1, 2 and 3 in the same way, with three
       writes waiting on AW, for 4000 cycles. A read's RD16 must be on the
       pins within *W* cycles of its queue write: 195 cycles until it can
       set the direction (three age caps, judged two cycles late), the other
       23 queue entries at tCCD_L, a row change of each writer bank (tWR +
       tRP + tRCD + tCCD_L + 1) and of bank 0 (tRTP + tRP + tRCD + 1), tWTR
       twice, tRTW and 8 cycles, 571 with the reset timing. No gap
       between two R answers of port 3 may exceed *W* + 27 cycles (the data
       path), and no read may wait more than 3 *W* + 46 cycles from AR to R,
       since at most 15 reads of the port are ahead of it and 6 are queued at
       a time. Each REFpb of banks 0 to 3 between adds tWR + tRP + tRFCpb +
       tRCD + 1, three times for the wait from AR to R. The step prints the
       longest wait and gap as ``FIGURE aged_read_wait_cycles`` and ``FIGURE
       aged_read_gap_cycles`` (section Arbitration).
   * - ``hazard``, a lone late LO write in each queue entry
     - After the mirror of the step above (see *Tests for the survivors*),
       from its drained queue and with tCCD_L set to 8, three ports read
       banks 0 to 3 past the age cap, three reads waiting on AR, while the
       fourth writes one block to bank 4 with 0 to 5 of its own reads queued
       ahead of it. A port's requests take its lowest free entries, so each
       port in turn puts the write into each of its six entries, 24 writes in
       all, and no other write is queued. Once the write has waited 192
       cycles it is the oldest request of 192 cycles or more, so its WR16
       must be on the pins within tCCD_L + tRTW + 8 cycles of the later of
       that point (judged two cycles late) and the last RD16 of a read that
       may be older than it, plus tRP + tRFCpb + tRCD + 1 for each REFpb of
       bank 4 between. Each write must wait past the point where it could
       be late, with a younger read past the age cap still queued at its
       WR16, and the reads ahead of it must still be queued when it arrives,
       or the run fails as a bench timing fault (section Arbitration).
   * - Every run, slot judge
     - A REFpb of a bank private to port O, or the precharge that refresh
       issued before it, must not fall in a slot reserved for O (section
       Refresh). A precharge counts as refresh's when the REFpb follows
       within tRP + 4 cycles and it came sooner than ``IDLE_CLOSE`` after
       the bank's last ACT, RD16 or WR16. The check waits 400 cycles after a
       write of ``BANK_OWNER`` or ``BANK_RESERVED``.

       A queued request's row miss on the bank can also explain such a
       precharge, and the pins do not tell the two apart. A precharge is
       therefore not judged when some port has a request to the bank for
       another row than the open one, accepted at AXI, not yet given its
       column and possibly queued by then, and that port may precharge the
       bank in that cycle. O always may. Another port may once O's slot is
       served and no further slot of O starts within tRC + tRP (section Bank
       part), and a dropped port never may in degraded mode. The judge
       counts these precharges and prints the count at the end of every run
       (``precharges before them not judged``), so you can see how many the
       check left out. The REFpb itself is always judged.

Both DR-42's step and DR-44's were run once on release 1.1's RTL: a scratch
tree with the bench of 8d91ae5 and ``rtl/`` of 6a75c79, ``make bench-build``
and ``make bench`` there. Ten of the 13 runs passed, and ``mode``, ``random``
and ``random49`` failed, as they must (runs/2026-12-27-bench-dr42-dr44.txt):

.. code-block:: text

   mode    ERROR [49693] a HI read of port 1 (accepted 47933) waited 1222 cycles, OVERRUN_LIMIT 512
   random  ERROR [17744] dfi_phyupd_ack rose in cycle 17744 for the request from 17737 withdrawn in cycle 17743 (A - 1)

The steps below check rules of the scheduler that release 1.3 broke. Each
starts from a reset of both domains and comes after the existing steps of
its run.

.. list-table:: Steps for the rules that release 1.3 broke
   :header-rows: 1
   :widths: 26 74

   * - Run, step
     - What the step checks
   * - ``refresh``, urgent refresh behind row hits
     - Port 1 reads one row of bank 13 in 512-byte bursts, with two bursts
       waiting on AR, so a RD16 goes to the bank every tCCD_L, first as a
       LO port and then as a HI port without reserved slots. The bank
       becomes urgent at tick 22 (cycle *U*). Its refresh precharge must be
       on the pins by *U* + 4 + tRTP + 8, its REFpb within tRP + 4 of the
       precharge, and the gap between two REFpb to the bank must stay below
       2 x tREFI (section Refresh). A REFpb before *U* fails as a
       ``bench timing`` line, because the row hits did not hold the refresh.
   * - ``mode``, HI reads behind a port dropped in degraded mode
     - Port 0 is HI and port 1 is throttled to one burst a frame. In
       degraded mode port 1 writes one beat to each of four blocks in row 20
       of banks 5, 6, 9 and 13. Once all four have B, ``THROTTLE`` 0 drops
       port 1 and port 0 reads the four blocks. Each read must be answered
       within 256 cycles of the later of its AR and the ``THROTTLE`` write's
       ``cfg_ack``, plus tRP + tRFCpb when its bank is refreshed between.
       Port 1 must issue no command from the boundary at which degraded mode
       takes effect with port 1 dropped until the return, and ``CTRL[1]``
       must bring ``STATUS`` back to normal mode within 800 cycles (section
       Degraded mode). That boundary is the one at which ``STATUS`` shows
       degraded mode again when the ``THROTTLE`` write starts a new change,
       and otherwise the first boundary after the write.

``make bench-runs-check``, which ``make ci`` runs, fails when the design files
or the configurations list other runs than ``mk/bench.mk``.

``make bench-sweep`` runs ``+test=random`` with seeds 1 to 80, ``+test=table``
with seeds 1 to 40 and ``+test=slots`` with seeds 1 to 30, three runs at a
time, outside CI. Each run writes ``build/tb/sweep/TEST_SEED.log``, and
``build/tb/sweep/summary.txt`` gives the commit, the verdict of every seed,
the failing seeds and the totals. The target fails when a seed fails, runs
past 600 seconds or leaves no verdict.

.. list-table:: Standing runs and sweeps
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - RTL and bench
     - Standing runs
     - ``random`` 1 to 80
     - ``table`` 1 to 40
     - ``slots`` 1 to 30
   * - RTL of 033a81e, bench of b667aa8
     - 12 of 13, ``random49`` fails (DR-36)
     - 79, seed 49 fails
     - 40
     - 30
   * - RTL of a405203, bench of d2822f8
     - 13 of 13
     - 79, seed 71 fails (DR-41)
     - 40
     - 30
   * - RTL of a405203, bench of b667aa8
     - 13 of 13
     - 80
     - 40
     - 30
   * - commit 3dbbeab
     - 13 of 13
     - 80
     - 40
     - 30
   * - commit 95d6eee
     - 13 of 13
     - 80
     - 40
     - 30
   * - commit 13004f4, the sixth build
     - 13 of 13
     - 80
     - 40
     - 30
   * - commit f554e6d, the steps for the survivors at 13004f4
     - 13 of 13
     - 80
     - 40
     - 30
   * - commit d4e64eb, the long read bursts of ``hazard``
     - 13 of 13
     - 80
     - 40
     - 30
   * - commit 8d91ae5, eco12's RTL at e1b8fd7, the window to *A* + 2
     - 13 of 13
     - 80
     - 40
     - 30
   * - commit 8ac4f0f, the steps of ``mode`` for the runs of aged HI columns
     - 13 of 13
     - not run
     - not run
     - not run
   * - commit c4c0307, the steps for the survivors at 32694cf
     - 13 of 13
     - not run
     - not run
     - not run
   * - commit 2148dcd, the step for the top's survivor at 32694cf
     - 13 of 13
     - not run
     - not run
     - not run

Commit a405203 holds the fix of DR-36, commit b667aa8 the slot judge's
correction of DR-41, and commit 3dbbeab both, the activate part of DR-38
(b713aa3), the first close-on-idle step of DR-40 on bank 1 and the judge's
figures from the interface specification. Commit 95d6eee takes the step
over every bank. Commit 13004f4 adds the fix of DR-43 (0bffdaa), and the
sixth build is made from it. At 95d6eee the thirteen runs take 12.2 s
together, ``latency`` 2.8 s and ``random49`` 0.6 s of them. Commit f554e6d
adds the steps for the survivors at 13004f4 in the table *Tests for the
survivors* below,
which lengthen ``mode`` from 18 to 58 us of simulated time and ``latency``
from 89 to 92 us. There ``make bench`` took 17.4 s for the thirteen runs,
``mode`` 1.9 s and ``latency`` 3.0 s of them, on a shared machine with a load
average of about 8. Sign-off's bench check of ``dmc_sched`` took 17.1 s for
its twelve runs at 101a941, which has the same bench, against 14.4 s at
13004f4 under a similar load.

Commit d4e64eb adds the step for top 106 to ``hazard`` (see *Tests for the
survivors* below), which lengthens ``hazard`` from 29 to 38 us of simulated
time. There ``make bench`` took 15.4 s for the thirteen runs, ``hazard`` 1.2 s
of them, and sign-off's bench check of ``dmc_top`` gave 16.6 s of simulation
for its twelve runs (``rtl_simulation_s`` in the run of `Coverage and
mutants`_ at d4e64eb), against sign-off's limit of 40 s.

At commit 8d91ae5 ``make bench`` took 14.4 s for the thirteen runs, 13.6 s
for sign-off's twelve. Commit 8ac4f0f lengthens ``mode`` from 49,518 to
52,817 cycles, and ``make bench`` took 15.1 s, 14.1 s for the twelve. The
sweeps were not run at 8ac4f0f because it changes ``mode`` only.

Commit c4c0307 adds the steps for the survivors at 32694cf (see *Tests for
the survivors at 32694cf* below). They lengthen ``latency`` from 77,531 to
82,499 cycles and ``slots`` from 28,509 to 40,399 cycles. ``make bench`` took
22.1 s for the thirteen runs, ``latency`` 5.3 s and ``slots`` 2.2 s of them,
on a machine shared with flow runs (load average about 14). The sweeps were
not run at c4c0307.

Commit 2148dcd adds the step for the top's survivor at 32694cf, which
lengthens ``latency`` from 82,499 to 83,107 cycles. ``make bench`` took 26.5 s
for the thirteen runs, ``latency`` 5.3 s of them, with a load average of
about 11. The sweeps were not run at 2148dcd because it changes ``latency``
only.

Commit 39bc20d adds the lone late writes to the mirror phase of ``hazard``
(see sched 19 in *Tests for the survivors* below), which lengthens
``hazard`` from 44,597 to 51,384 cycles. Run alternately with the bench of
4717ed9 at a load average of about 15, it adds 1.3 to 1.5 s to ``hazard``,
and the twelve runs took 31.7 and 39.3 s against 32.8 and 38.3 s. Every
other figure is unchanged. The sweeps were not run at 39bc20d because it
changes ``hazard`` only.

On the RTL of release 1.3 (ad14d4a) ``make bench-sweep`` passed 143 of 150
runs. The 7 misses (``+test=slots`` seeds 2, 3, 8, 24, 25 and 30,
``+test=random`` seed 77) were the slot judge's private refresh check,
which took another port's row-miss precharge in the owner's served slot for
refresh's; a probe of the scheduler's select stage showed four of them to
be such precharges. Commit 2caef0c leaves such a precharge unjudged and
counts it, and the sweep then passed 150 of 150 with 9 precharges not judged
(``runs/2026-12-29-bench-sweep.txt``).

Interface bounds
================

*Gyrolite-DMC interface* gives the update handshakes, the register transfer
latency, the close-on-idle precharge and the cycle in which ``STATUS`` shows a
mode change as cycles read from the RTL. The bench checks some of them, most
only as a looser bound, and the table says which.

.. list-table:: Interface bounds against the bench's checks
   :header-rows: 1
   :widths: 24 38 38

   * - Figure (section)
     - Checked by the bench
     - Not checked
   * - ``dfi_ctrlupd_req`` rises in the latest of *D* + 1, *R* + 3 and *W* + 4
       (Updates)
     - The DFI model (``tb/dram_model.svh``) fails a rise in any other cycle,
       with *R* and *W* taken at its own pins (a stray read beat does not set
       *R*). It also fails a rise while read enables, read beats or write
       beats are still due, before DRAM ready, with ``CTRLUPD`` 0, before the
       first due cycle, or more than 200 cycles after its due cycle, and any
       command from the due cycle to the rise. Each run's summary line counts
       the updates whose cycle was checked and those skipped. ``random``
       checks two updates with ``CTRLUPD`` 700 in every seed.
     - The cycle of an update with ``dfi_phyupd_req`` or ``dfi_phyupd_ack``
       high in any cycle from *D* - 8 to the rise, because the four cases
       in which the updates meet give no single cycle for the request. Only
       ``random``'s last PHY request, withdrawn in *A* - 1 with *D* = *A* - 1,
       checks one such cycle. The first update within ``CTRLUPD``
       + 300 cycles of a ``CTRLUPD`` write is checked neither for its due
       cycle nor for the request cycle.
   * - ``dfi_ctrlupd_req`` low from the second cycle after the acknowledge
       rises, window to 5 cycles after it falls (Updates)
     - A fall before the acknowledge fails, and so does a request still high
       8 cycles after the acknowledge rose. No command may be sent from the
       due cycle to 5 cycles after the acknowledge falls.
     - The second cycle, against the model's 8.
   * - ``dfi_phyupd_ack`` rises in the latest of *P* + 7, *R* + 3 and *W* + 4,
       and the cases in which updates meet (Updates)
     - The model fails an acknowledge that rises with data due or without a
       request, that does not come within 3000 cycles, that falls while the
       request is high, or that is still high 8 cycles after the request fell,
       and any command from *P* + 5 to 3 cycles after the acknowledge falls.
       ``random`` runs four PHY updates and ``reset_core`` one cut by a reset.
     - *P* + 7, *P* + 2, the eighth cycle after the other handshake, and the 3
       and 4 cycles after the data.
   * - Window of a withdrawn PHY request, to 3 cycles after it falls, which
       is *A* + 2 for a request withdrawn in *A* - 1 (Updates)
     - ``random`` withdraws one request about 3 cycles after it rose, while read
       data is due, and fails unless it ends without an acknowledge. At its
       end it holds two requests to *A*, which must be acknowledged in *A*,
       and withdraws three in *A* - 1: on an idle controller, with a read and a
       write in flight, and with a controller update due in *A* - 1. The DFI
       model predicts *A* from *P* and the data in flight, fails an
       acknowledge of a withdrawn request, and fails any command from *P* + 5
       to the end of the window. The controller update must raise its
       request in the latest of *D* + 1 and the eighth cycle after the request
       fell. ``+phy_ctrl_gap=G`` moves *D* to *P* + *G* for probing, including
       the cases in which a PHY request meets a controller update's hold or
       rises during its handshake.
     - The cycle in which commands resume, which is checked only for port 0's
       read in the requests withdrawn in *A* - 1 without a controller update,
       to within 8 cycles after the window.
   * - Register transfer latency by class (Register port protocol)
     - ``tb/cfg_master.svh`` fails a transfer without ``cfg_ack`` within 400
       ``cfg_clk`` cycles and checks the four-phase protocol.
     - Every figure of the table.
   * - ``STATUS[1:0]`` shows a new mode from the last cycle of the old frame
       (Degraded mode)
     - ``mode`` and the other runs that change mode take the boundary before
       the ``cfg_ack`` of the read that first shows the mode as the boundary
       at which it took effect, and the slot judge checks the dropped and
       throttled ports from there. The figure is relied on there, not
       measured.
     - The cycle itself.
   * - Close-on-idle precharge at the first cycle at least ``IDLE_CLOSE`` and
       *r* cycles (4 to 19) after the bank's last column command (Close on
       idle)
     - ``latency`` fails a close-on-idle PREpb earlier than ``IDLE_CLOSE``
       after the bank's last command (``IDLE_CLOSE`` 24, and in every
       close-on-idle sample), a bank still open ``IDLE_CLOSE`` + 30 cycles
       after the traffic drained, and a PREpb of port 0's own row later than
       30 cycles after its due cycle.
     - The exact cycle, and *r*: no run sets ``IDLE_CLOSE`` below 19. The
       reference model precharges as soon as ``IDLE_CLOSE`` has passed and has
       no rescan.

``make bench-latency``, ``make bench-random`` and ``make bench-mode`` at commit
f29e279 pass. In ``latency`` the four close-on-idle samples that no hold
delays (samples 0, 5, 8 and 9, with ``IDLE_CLOSE`` from 153 to 223) put the
PREpb exactly ``IDLE_CLOSE`` cycles after the bank's last RD16.
The register transfer latency is measured by no run; the PHY acknowledge is checked by ``random`` (table above).

The DFI model logs *D*, *R*, *W* and the cycle of every controller request
that it checks. In ``make bench`` at commit 720cd1d the four checked updates
of ``random`` and ``random49`` take each of the three terms once or more, and
each request rises in its cycle:

.. list-table:: Controller update requests in ``make bench`` at 720cd1d
   :header-rows: 1
   :widths: 16 14 14 14 22 20

   * - Run
     - *D*
     - *R*
     - *W*
     - ``dfi_ctrlupd_req`` rise
     - Latest term
   * - ``random``
     - 2168
     - 2184
     - 2134
     - 2187
     - *R* + 3
   * - ``random``
     - 2868
     - 2819
     - 2876
     - 2880
     - *W* + 4
   * - ``random49``
     - 2168
     - 2142
     - 2164
     - 2169
     - *D* + 1
   * - ``random49``
     - 2868
     - 2883
     - 2849
     - 2886
     - *R* + 3

The first update of each run (rising in cycle 1473 and 1481) follows the
``CTRLUPD`` write too closely and is counted as skipped. No update of a
standing run meets a PHY update, so the skip for that case has not been
exercised.


Coverage and mutants
====================

Sign-off's coverage and mutant checks run once every bench run passes, which
holds since the commit check of DR-32. The figures below for ``dmc_top`` and
``dmc_sched`` are from ``signoff run --only lock,design,bench,coverage,mutants``
(``make check-function-LEVEL THREADS=4``) at commit 101a941, which has the RTL
of 13004f4 and the steps for its survivors, with the thirteen runs (sign-off's
twelve and the extra bench of ``random49``). The figures for ``dmc_port`` are
those of 95d6eee, and the port was not run again. At a release only the
twelve count, and they alone give the same figures except for the top's
control mutants, where they catch 18 of 20 (90%) and ``random49`` catches one
more.

.. list-table:: Coverage and mutants in sign-off at 101a941 (``dmc_port`` at 95d6eee)
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - Level
     - Lines
     - Branches
     - Mutants caught (bar 85%)
     - Control mutants (bar 70%)
   * - ``dmc_top``
     - 99.90% (2,011 of 2,013)
     - 99.65% (847 of 850)
     - 100% (30 of 30)
     - 95% (19 of 20)
   * - ``dmc_port``
     - 99.51% (410 of 412)
     - 99.51% (204 of 205)
     - 100% (30 of 30)
     - 100% (20 of 20)
   * - ``dmc_sched``
     - 100% (1,142 of 1,142)
     - 99.76% (423 of 424)
     - 96.7% (29 of 30)
     - 100% (20 of 20)

Sign-off's mutant check of ``dmc_top`` alone (``signoff run
signoff/dmc_top.toml -j 2 --only mutants``) at commit 720cd1d, which adds the
controller request check of `Interface bounds`_, catches 30 of 30 mutants
(100%, one more proved equivalent) and 20 of 20 control mutants (100%). The
twelve runs alone catch 30 of 30 and 19 of 20 (95%), because top 106 (bit 3
of a read burst's remaining count in ``dmc_port_read_queue.sv``) is caught by
``random49`` only. Coverage was not run again at 720cd1d. The release run of
the top at 1e23497 counts the twelve runs alone and has top 106 as its one
survivor among the control mutants, 19 of 20.

Top 106 got a step in ``hazard`` at d4e64eb (see *Tests for the survivors*
below). Sign-off's function run of the top at d4e64eb (``signoff run
signoff/dmc_top.toml -j 3 --only lock,design,bench,coverage,mutants``) gives
these figures, and sign-off notes that the twelve runs alone reach the same
mutant figures, which bind at a release. The release run of release 1.1
(``signoff run signoff/dmc_top.toml --release`` at baeb054, on the tenth
build's databases, ``runs/2026-12-27-release-1.1.txt``) catches 30 of 30
mutants and 20 of 20 control mutants by the twelve runs alone.
The release runs of release 1.2 (``signoff run --release`` at a77d81c, on
the eleventh build's databases, ``runs/2026-12-27-release-1.2.txt``), with
the ECO's RTL and the bench's steps for DR-42 and DR-44, give 100% at the
port partition, 96.7% at the scheduler (survivor 29, as before) and
100% at the top, with control mutants at 100% at every level.

.. list-table:: Function checks of ``dmc_top`` in sign-off at d4e64eb
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Bench
     - 12 of 12 runs pass, 16.6 s of simulation in all
   * - Lines
     - 99.90% (2,011 of 2,013)
   * - Branches
     - 99.65% (847 of 850)
   * - Mutants caught (bar 85%)
     - 100% (30 of 30, one more proved equivalent)
   * - Control mutants caught (bar 70%)
     - 100% (20 of 20), top 106 in ``hazard``

The uncovered points are those listed below. The port and the scheduler were
not run again at d4e64eb.

At 95d6eee the top caught 28 of 30 mutants and 19 of 20 control mutants, with
2,012 of 2,014 lines and 845 of 848 branches, and the scheduler caught 27 of
30 and 20 of 20, with 1,143 of 1,143 lines and 421 of 422 branches. At 13004f4,
before the steps below, the top caught 28 of 30 and 19 of 20, and the
scheduler 28 of 30 and 20 of 20.

The bar is 90% for lines and for branches at every level, and every
exclusion in the sign-off configurations matches something. The uncovered
points are ``dmc_port_counters.sv`` lines 139 and 140 and
``dmc_top_csr_regs.sv`` line 264: counter saturation after 65,535 address
errors, reachable, but the test would need about 65,000 cycles of back-to-back
errors and is not written. In the scheduler the owner's arm of the RD16 bus
hold at ``dmc_sched_queue.sv`` line 313 (line 316 at 95d6eee) is not reached,
with or without the steps for the DR-38 survivors.

The figures before 95d6eee came from the bench of commit cddf899 on the RTL
of the third build, where the top caught 30 of 30 mutants and 19 of 20
control mutants, and from the scheduler with the DR-38 guard and the steps in
the table *Tests for the survivors of the DR-38 guard* below, which caught 28
of 30. The RTL of DR-36 and of DR-38's activate part moved the draws, and the
fix of DR-43 moved them again. The survivors at 13004f4 and their tests are
listed below.

With the bench before commit cddf899 the scheduler caught 19 of 30 mutants
(63.3%), the port 26 of 30 and the top 29 of 30. Each survivor got a test
written from *Gyrolite-DMC interface*: among others, error reads after
all-zero parity, every bad AxSIZE, AxBURST and address parity on every port,
the port counters against the client's own counts, 12-cycle tables with other
port numbers in free slots, LO probes in degraded mode, a throttled port's read
in the last cycle of a frame, aged LO writes behind an LO read stream, owners'
reads of open rows while LO ports write, close-on-idle never before
IDLE_CLOSE, and the first refresh round after a slow PHY initialisation.

The shared-bank guard of DR-38 left six survivors on ``dmc_sched``, 24 of 30
caught (80%). Four of them got a test written from *Gyrolite-DMC interface*,
and sched 11 got one once the specification stated the hold that it removes
(DR-40). Sign-off's list already has twelve runs, the most that it accepts,
so each test is a last step of an existing run.

.. list-table:: Tests for the survivors of the DR-38 guard
   :header-rows: 1
   :widths: 10 16 74

   * - Mutant
     - Run, step
     - What the step checks
   * - sched 1
     - ``slots``, phase 6
     - Port 3 owns slot 8 and reads another row of shared bank 5, which ports
       1 and 2 keep open with a stream of writes, with tWR 29. The guard's bank
       part must hold the LO WR16 that would push port 3's PREpb past the
       slot, so the read's first command is on the pins by the end of the
       slot. The mutant lets one more WR16 go when the distance to the slot's
       end is one less than tWR.
   * - sched 4
     - ``hazard``, last step
     - Port 2 parks five writes and a read on port 0's private bank while
       port 0's slots run, and port 0 then reads the same block. Reads of one
       block do not wait for each other, so port 2's read is not port 0's and
       stays held. Both return paths are empty, so R follows the RD16 order,
       and port 0's data must come first. The mutant takes port 2's read as
       the owner's for one cycle and issues it first.
   * - sched 9
     - ``refresh``, last step
     - LO row hits keep banks 3 and 6 open for 3 x tREFI, with a command to
       each well within ``IDLE_CLOSE``, so only a refresh's own precharge can
       close them. Each bank is due every tREFI and urgent half a tREFI later,
       so each must get at least two REFpb. The mutant never lets refresh
       precharge bank 3.
   * - sched 23
     - ``latency``, last step
     - With 8-cycle slots, tRC 63, tRP 63 and tRFCpb 64, LO reads of banks
       private to port 0, which owns no slot, must meet the uncontended
       6-cycle bound, because no slot of port 0 is guarded. The mutant sees a
       slot of port 0 a frame ahead, inside the bank part's window of tRC +
       tRP, and delays the reads to up to 12 cycles.
   * - sched 11
     - ``latency``, last step
     - Port 0 owns slot 0 alone and banks 0 to 3. Port 2 reads bank 1, and
       ``IDLE_CLOSE`` puts the close-on-idle precharge due before the hold
       of *Gyrolite-DMC interface*, section Guard, at its first cycle
       (tRC + tRP before the slot), inside it, at the slot's last cycle and
       after it. In two more samples port 0 has a RD16 in the slot, after
       which the precharge may go 3 cycles later, or only an ACT, which does
       not end the hold, and in two port 0 opens the row itself, so that the
       precharge is its own and must come within 30 cycles of its due cycle.
       Then each of the 16 banks in turn is port 0's only private bank, with
       the precharge due inside the hold, because the mutant sits in one
       bank's copy of the rule. The step fails on a PREpb in the hold, before
       ``IDLE_CLOSE`` or never, and takes a sample again when refresh closes
       the bank. The scheduler issues a held precharge one or two cycles
       after the hold. The mutant lets it go at its due cycle.

Sign-off's mutant run at 13004f4, the sixth build's commit, left two
survivors on ``dmc_sched`` (sched 18 and sched 29, 28 of 30 caught) and three
on ``dmc_top`` (top 14 and top 30, 28 of 30 caught, and top 104 among the
control mutants, 19 of 20). Sched 0 and sched 21 of the run at 95d6eee are not
in this draw. Sched 0 sat in the recount of the ports on and off the bank's
row, which the fix of DR-43 (0bffdaa) removed, and the numbers 0 and 21 now
belong to other mutants, both caught. The recount of the ports queued on the
bank, where sched 21 sat (``dmc_sched_queue.sv`` line 967), is unchanged but
not drawn, and it has no test of its own.

Top 104 got its check at 720cd1d, once section Updates gave the request
cycle. Sign-off's mutant run at 720cd1d catches it in ``random`` (seed 1).
In the eighth build's sign-off runs at 9168b21 the mutant runs caught 30 of
30 at ``dmc_port`` and ``dmc_top`` and 29 of 30 at ``dmc_sched`` (sched 29
survives, below), and 20 of 20 control mutants at every level.

Three of the new survivors got a test written from *Gyrolite-DMC interface*.
Each step was run on a scratch copy of the RTL outside the repository with
the mutant written in by hand, top 14 in bank 2 and top 30 at byte 12, where
sign-off's mutated netlist places them. Each step failed on its mutant and
passed on the RTL, and sign-off's mutant run at 101a941 catches all three,
sched 18 in ``latency``, top 14 in ``mode`` and top 30 in ``errors``.

The step before the last one of ``mode`` was first written for top 14, from
a reading of the mutant as an opener left invalid after an ACT. In it ports
2 and 3 are throttled with tRCD 63 and read four banks each, ``CTRL[0]`` is
written once half of the ACTs are on the pins, and every row that an ACT
alone opened must be precharged before degraded mode, in each bank once. It
passes on the RTL and on the true mutant, and sign-off's run at c07fb5e,
which had it as the last step, caught sched 18 and top 30 but not top 14.
The step stays in as a test of the rows that an ACT alone opened.

Top 106 survived the twelve runs of the release run at 1e23497, and its
step was written from *Gyrolite-DMC interface*, section Supported transfers.
The step failed on the mutant in two runs of ``hazard``: on a scratch copy of
the RTL outside the repository with the mutant written in by hand in
``u_port3`` alone, and in sign-off's mutant run at d4e64eb, whose run of top
106 (``mutants/runs/106.log``) is quoted in the table. It passes on the RTL.

.. list-table:: Tests for the survivors
   :header-rows: 1
   :widths: 10 16 74

   * - Mutant
     - Run, step
     - What the step checks
   * - sched 18
     - ``latency``, LO reads of a shared bank before port 0's slots
     - Port 0 owns slots 0 to 5 and reads three blocks of shared bank 8,
       which pass through its first three queue entries and leave. In three
       samples port 1 then reads bank 12 and another row of closed bank 8,
       16 cycles before port 0's first slot. Port 0 has nothing queued, and
       section Guard, Bank part, says "On a shared bank, the bank part
       protects the rows that O's queued requests need on that bank", so no
       row of bank 8 is protected. The ACT of bank 8 must be on the pins
       within the 6-cycle bound plus tRRD of its AR. The mutant sets the
       off-row mark of port 0's third entry and port 1's second entry
       although port 0's entry is empty, and holds the ACT to the last cycle
       of slot 5, 105 cycles later.
   * - sched 19
     - ``hazard``, aged LO writes among aged LO reads, then a lone late
       write in each queue entry
     - The mirror of the step for aged LO reads among aged LO writes, run
       after it from a reset of both domains for 3000 cycles. Port 3 writes
       one beat at a time to bank 0, row after row through its 64 columns,
       with three writes waiting on AW, and ports 0, 1 and 2 read banks 1, 2
       and 3 in the same way, with three reads waiting on AR. The bound *W*
       takes the same terms with the directions swapped (tRTP for the reader
       banks, tWR for bank 0, tRTW twice and tWTR once), 520 cycles with the
       reset timing. Each WR16 of port 3 must be on the pins within *W* of
       its queue write and within 3 *W* + 19 cycles of its AW, and no gap
       between two WR16 of port 3 may exceed *W*, with the same refresh
       allowances. A write counts as answered at its WR16, since its B goes
       before the data leaves for the DRAM. On the RTL the longest wait from
       queue write to WR16 is 268 cycles and the longest gap 257. The mutant
       sets ``read_before`` to 1 (``dmc_sched_queue.sv`` line 755, in the
       logic of ``oldest_write``), so a late write never turns the bus while
       reads wait, and it fails ``hazard`` with "LO port 3: write of bank 0
       row 1 col 0 queued by 41228, WR16 in 42027, 799 cycles, bound 520"
       and 26 bound violations in all, a wait of 890 cycles and a gap of 879.
       It was run on a scratch copy of the RTL outside the repository with
       the mutant written in by hand. That copy sets ``read_before`` for
       every entry, while sign-off's mutant fixes a single term of the
       unrolled OR. In the chain of entry 12 (port 2's first entry) the OR
       after the term of entry 19 is stuck at 1. Port 3's writes never sit in entry
       12, so the mirror alone misses it, and sign-off's check at 35c5e15
       and at 4717ed9 lists survivor 19.

       The mirror phase therefore goes on with a lone late write in each of
       the 24 queue entries (see the row of that step in the table of
       steps). On the RTL every WR16 is on the pins at most 12 cycles after
       the bus may turn, 16 cycles inside its bound. With sign-off's mutant
       written by hand into a scratch copy of the RTL, ``hazard`` fails with
       "LO port 2: lone write of bank 4 with 0 reads of its port ahead,
       queued by 48122, no WR16 by 48793" and its WR16 comes 701 cycles
       after the turn. The same stuck term in any other entry fails the
       sample of that entry, one run for each of the 24 entries. Sign-off's
       mutant check of ``dmc_sched`` at 39bc20d catches mutant 19 in
       ``hazard``, with 29 of 30 caught (96.7%), and the check of
       ``dmc_top`` at 39bc20d catches 30 of 30.
   * - top 10
     - ``slots``, phase 7, LO ACT before port 1's slot with tRRD 40
     - Port 1 owns slot 0 and port 0 slot 8, and tRRD is 40. Port 2's read
       of closed bank 8 arrives 12 to 24 cycles before port 1's slot, and
       port 1's read of its closed private bank 4 arrives 6 cycles before
       it. The next slot of another owner is eight slots after port 1's, so
       section Slot deadlines makes port 1's ACT deadline the end of its own
       slot, and the guard must hold the LO ACT, which would push port 1's
       ACT past it. The mutant holds bit 3 of port 1's offset to the next
       owner's slot (``s1_later_ahead_q`` in ``dmc_sched_slot.sv``) at 0,
       which puts that slot at port 1's own, so the ACT deadline falls 40
       cycles early and the LO ACT passes. It was written by hand into a
       scratch copy of the RTL outside the repository. Sign-off's mutant
       check of ``dmc_top`` in the CI run of 35c5e15 caught every mutant
       (100%) with the step. On the hand-made copy all four samples fail,
       the first with "port 1's read of private bank 4 row 1100, accepted in
       cycle 37440 before its slot at 37444-37459, had its first command in
       cycle 37468 after port 2's ACT in cycle 37428", and the slot judge
       counts 4 lost slots. On the RTL port 1's ACT comes 2 cycles into each
       slot, and the run passes.
   * - top 14
     - ``mode``, last step
     - Port 2 is throttled, port 0 owns slots 0 to 3, and each bank in turn
       is port 0's only private bank. Port 2 reads the bank in the free
       slots before a frame boundary, and ``CTRL[0]`` is written so that the
       change starts less than tRC + tRP before the boundary. The guard then
       holds the drain precharge of port 2's row until port 0's slot 3 ends,
       so the row is still open at the boundary. Section Degraded mode says
       that the drain is complete when "no row of a dropped or throttled
       port is open" and that "Degraded mode takes effect at the first frame
       boundary after that", so degraded mode must wait for the next
       boundary, which the judge checks. Each bank is taken with its RD16
       an even and an odd number of cycles before the boundary, and a
       sample that refresh spoils is taken again. The mutant inverts bank
       2's opener valid bit in every cycle but those of a column command or
       precharge to the bank, so the drain sees the open row only in every
       other cycle. With the odd distance degraded mode takes effect at the
       boundary with the row of bank 2 open for port 2.
   * - top 30
     - ``errors``, write data parity errors
     - The last beat of each port's write fails in bytes 0 and 1 and in one
       more byte. Section Errors says "Each such byte, whatever its strobe,
       adds one to ``ERR_COUNT[15:0]``", so the beat adds three. The mutant
       drops bit 1 of the running count at byte 12 of the write station's
       sum, which the earlier beats, with one or two failed bytes or all 32,
       never had set. It counts each such beat two short, and
       ``ERR_COUNT`` reads 0x0314_0014 where 0x0314_001C is due.
   * - top 104
     - ``random``, controller updates under traffic, and every run
     - The DFI model fails a ``dfi_ctrlupd_req`` that does not rise exactly
       in the latest of *D* + 1, *R* + 3 and *W* + 4, which section Updates
       gives. The mutant removes the term that raises the request
       from the hold state in ``dmc_top_dfi_ctrl.sv``, so the request rises
       only from the next state, one cycle late. In sign-off's mutant run it fails
       ``random`` with "dfi_ctrlupd_req first high in cycle 2190, expected
       2189 as the latest of D + 1, R + 3 and W + 4 (D 2168, R 2186, W
       2078)", and again for the update due in cycle 2868.
   * - top 106
     - ``hazard``, long read bursts split into the blocks they touch
     - Section Supported transfers says "A burst is split into the 64-byte
       blocks it touches", so a read burst takes exactly one RD16 a block.
       Each port reads six bursts of 9 to 64 blocks (``ARLEN`` 16 to 126,
       starting on beat 0 or 1, the longest a whole 4 KB row), first one at
       a time and then queued behind each other. A burst that meets an idle
       split sends its first block straight from the decoder, and the others
       are split from the burst store. The step counts the RD16 commands on
       the DFI pins against the blocks of the six bursts, and the judge fails
       a RD16 of a block that no request reads. The mutant clears bit 3 of
       the remaining block count in ``u_port3``, so a burst of 9 or more
       blocks from the store, or of 10 or more from the decoder, goes on
       past its last block. Sign-off's run of the mutant fails ``hazard``
       with "RD16 bank 14 row 2161 col 10 with no request for the block" in
       cycle 26434, the block after port 3's burst of 10 blocks from beat 1.
       Apart from the random traffic of ``random``, the twelve runs read at
       most 9 blocks in one burst, and with seed 1 that traffic did not
       reach the mutant.

Sign-off's mutant check of ``dmc_sched`` at the RTL of 32694cf (issue 27)
left three survivors beside sched 29: sched 0, sched 1 and sched 20 of that
draw, which are not the mutants of those numbers in earlier draws. Each got a
step written from *Gyrolite-DMC interface*, and none was judged equivalent.
The steps were run on a scratch copy of the RTL in the build folder with the
three mutants written in by hand, where sign-off's survivor list places them,
each switched on by a plusarg of its own. Each step's run failed with its
mutant and passed with the mutants off, and the same runs passed on the tree
at c4c0307. Sign-off's mutant check of ``dmc_sched`` alone on c4c0307
(``signoff run signoff/dmc_sched.toml -j 2 --only mutants``, 580 s) catches
sched 0 and sched 20 in ``latency`` and sched 1 in ``slots``, 29 of 30
mutants (96.7%, sched 29 survives as before) and 20 of 20 control mutants,
by the twelve runs alone. Its run of sched 0 fails the same step on bank 14
in cycle 76027, and its runs of sched 1 and sched 20 fail with the lines
quoted in the table.

Sign-off's mutant check of ``dmc_top`` at the RTL of 32694cf (``signoff run
signoff/dmc_top.toml -j 2 --only mutants``) left one survivor, top 0, in the
scheduler's queue. Its step was tested in the same way, with the mutant
written into the scratch copy by hand. The ``latency`` run failed with the
mutant and passed with it off, and it passed on the tree at 2148dcd.
Sign-off's mutant check of the top has not been run on 2148dcd, so top 0 is
caught by the hand-written mutant only.

.. list-table:: Tests for the survivors at 32694cf
   :header-rows: 1
   :widths: 10 16 74

   * - Mutant
     - Run, step
     - What the step checks
   * - sched 0
     - ``latency``, LO reads of shared banks in port 0's served slot
     - Port 0 owns slot 0 alone, and its RD16 to an open row of private bank
       1 at the start of the slot serves it. Section Guard says "A slot in
       which O has already issued a command is served and no longer
       guarded", so port 2's reads of closed shared banks 8 to 15, one a
       frame with the AR one cycle later each time, must meet the 6-cycle
       bound with their ACT in every later cycle of the slot. A sample counts
       when port 0's RD16 is on the pins before port 2's AR and no refresh,
       precharge or update touches it. On the RTL 14 of 16 samples count and
       the worst is 6 cycles. The mutant sets ``served_target`` to 0 in the
       ACT deadline of ``dmc_sched_slot.sv`` line 449, so the bus part still
       holds other ports' ACTs in the last cycles of a served slot. It fails
       ``latency`` with "LO read of bank 15 accepted in cycle 75723: ACT in
       cycle 75731, port 0's slot 75716-75731 served by its RD16 in cycle
       75717", and again with 7 cycles on bank 8.
   * - sched 1
     - ``slots``, phase 6, late reads of port 3
     - Port 3 owns slot 8 and reads another row of shared bank 5, which
       ports 1 and 2 keep open with a WR16 every 4 cycles, with tWR 29. In
       the first part of phase 6 its read arrives 120 cycles ahead, and the
       writes stop 64 cycles before the slot ends, so the guard's tWR compare
       never decides. In the added part the read arrives 34 to 49
       cycles before the slot ends. Section Guard, Bank part, holds a
       command that would push O's next command for the row past its
       deadline, so port 3's PREpb must be on the pins by the slot's last
       cycle. A sample counts when no WR16 on the pins before the request
       can reach the guard (AR + 6) has already pushed it past, and all 16
       count on the RTL. The mutant inverts bit 0 of port 3's precharge
       deadline in the tWR compare of ``dmc_sched_guard.sv`` line 89 (the
       logic of ``shared_wr_hold``). It holds a WR16 at distance 29 from
       the deadline and lets one go at 28, in cycle 28599 against the RTL's
       last WR16 in cycle 28595, so the PREpb could come only in cycle
       28628, one past the slot. Port 3's read then waits for its next slot,
       and 12 of the samples fail (the run stops at 12 errors), the first
       with "port 3's read of shared bank 5 row 1020, accepted in cycle 28578
       before its slot at 28612-28627, had its first command in cycle
       28869". The lost-slot judge does not count these slots, because on a
       shared bank it takes the real bank timers as O's view.
   * - sched 20
     - ``latency``, LO reads of a shared bank before port 0's slots behind
       four reads of other banks
     - The step of sched 18 again, with three reads of bank 12 and one of
       bank 13 sent just before port 1's read of bank 8, so that this read
       is written into port 1's fifth queue entry (entry 10) and its ACT
       follows the other two by tRRD each. Port 0 has nothing queued, so it
       must be on the pins within the 6-cycle bound plus two tRRD. On the
       RTL it comes in exactly that cycle. The mutant inverts the off-row
       pair bit between entries 4 and 10 where entry 10 reads it
       (``dmc_sched_queue.sv`` line 844), so entry 10 sees a request of
       port 0 off its row. A request is judged in its arrival cycle without
       that bit, so the mutant shows only in a request that waits a cycle,
       which the two ACTs ahead ensure. A first version with four reads of
       bank 12 ahead had the ACT at AR + 6 with the mutant too. The mutant
       holds the ACT through port 0's
       slots 0 to 5 and fails ``latency`` in all three samples, the first
       with "LO read of shared bank 8 accepted in cycle 54320 behind reads
       of banks 12 and 13: ACT in cycle 54435, port 0's slot from 54340,
       port 0 has nothing queued".
   * - top 0
     - ``latency``, aged reads behind row hits, port 0's fourth queue entry
     - Port 1 reads row 1 of bank 12 without end, and port 0 (LO) sends
       three reads of row 1 and then one of row 2 of that bank, so that this
       read is written into port 0's fourth queue entry (entry 3). Section
       Arbitration ranks it ahead of the row hits once it is past the age
       cap, so its RD16 must meet the step's bound of tRTP + tRP + tRCD +
       9 cycles after it is surely aged. On the RTL it is queued by cycle
       79468 and its RD16 is in 79576, 4 cycles inside the bound. The
       mutant inverts ``blocked`` in the claim of ``rank_request`` for entry
       3 only (``dmc_sched_queue.sv`` line 330 at 32694cf, in the logic of
       ``held_result``), so the aged read never claims its bank, and port
       1's RD16s keep restarting tRTP ahead of its PREpb. It fails
       ``latency`` with "LO port 0 behind three of its reads: read of bank
       12 row 2 behind row hits to row 1, queued by 79980, RD16 not issued
       by 80259, bound 80092". A first version sent the three reads to
       closed banks 13 to 15, whose RD16s paused port 1's stream for long
       enough that the PREpb went before the read was aged, with the mutant
       too. The step now fails as bench timing when a read's RD16 comes
       before it is aged.

This survivor was judged not killable, because the specification allows
what it does. Top 104 was judged so too until the interface specification
gave the cycle of ``dfi_ctrlupd_req``, and it is now caught (see the table
above):

.. list-table:: Surviving mutants judged not killable
   :header-rows: 1
   :widths: 12 88

   * - Mutant
     - What it changes, and why no test can catch it
   * - sched 29
     - It starts the bank rescan at bank 2 instead of bank 0 after a core
       reset, which puts its phase two cycles further on (sched 28 in earlier
       draws). Apart from the rescan, the scheduler's counters that run from
       the end of reset are the queue's time stamps, which are only compared
       with each other, and the banks' idle counts, which the command that
       opens a bank restarts. Frames, refresh ticks and updates count from
       DRAM ready, and before DRAM ready no request leaves the queue, so the
       rescan's summaries are the same in both. The mutant therefore
       behaves at the pins as the RTL does with a PHY that raises
       ``dfi_init_complete`` two cycles later and every input two cycles
       later. Section Initialisation leaves that time to the PHY: "The PHY
       runs the DRAM's reset and initialisation sequence and raises
       ``dfi_init_complete`` when it is done." Where the rescan's phase
       shows, the specification gives a range and not a cycle, for example
       in section Close on idle, where the rescan's delay *r* after the
       bank's last column command is "4 to 19 by the phase of the visits".
       The reasoning for sched 28 holds. It is an argument from the RTL and the specification and
       has not been checked by a run.

Open weaknesses
===============

The review of the DR-36 and DR-38 changes left four sentences of
*Gyrolite-DMC interface*, section Arbitration, that can be read two ways, and
no test decides them:

- "While they are of both directions, neither direction is held." The rule
  of DR-42 replaced this sentence, and the direction is now given in that
  case too, so it no longer reads two ways.
- In degraded mode the text does not say whether a pressing request's
  direction or the aged HI requests' direction wins. The model lets the aged
  HI direction win.
- "The aged HI requests whose RD16 or WR16 is held back only by the bus
  timing ... set the direction." The model counts requests that could issue
  now and leaves out those held by the guard or by tRCD, while the RTL takes
  every aged candidate with an open row hit.
- An LO root blocker that an owner inherits in its slot is exempt from the
  direction hold in the model; the text does not say so.

The same review read, in the RTL only, that the direction hold also ranks an
owner's own columns in its slot and, in degraded mode, holds LO columns for
young HI columns; neither the text nor the model does. Under random-address
overload in the model the return from degraded mode failed on 31 of 120 cases
with the DR-36 rule against 20 before it, while on 150 stream cases it failed
on 4 against 35.

An owner's own precharge for a younger request can close the row that its older
queued request needs, and no rule bounds how often. A read whose ACT leaves
less than tRCD (15 cycles) of the owner's slot reaches its RD16 only in a later
slot, and there the precharge for the owner's next read, to another row of the
same bank, can come first. In free cycles the same happens between two queued
requests of one HI port, each of which precharges the other's row, while the
bus direction holds the older request's column command. The age cap for HI
requests breaks the cycle in practice, because once the older request is aged
the direction turns to it and its column command goes out before the younger
request's precharge. It is not a bound:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Without the HI age cap
     - With it
   * - ``slot_arrival_sweep``, longest wait of a swept read from queue write
       to RD16
     - 389 cycles, and a read of port 1 overruns
     - 85 cycles
   * - ``slot_arrival_sweep`` with a 5-cycle credit loop
     - a swept read with no command in its slot
     - passes
   * - ``+test=slots``, longest wait of a HI request
     - 513 cycles, overrun
     - 424 cycles (overrun limit 512)

The lost-slot judge does not count a slot in which the owner's own precharge
issues, so it does not report this. A rule that keeps a HI request's precharge
back while an older request of its port hits the open row was tried in the
scheduler and lost slots elsewhere, and it is not in the rules.

LO requests can precharge each other's rows in the same way, and the age cap
does not bound that either. In ``commit_refused`` an LO write waits 1,989
cycles (1,039 with the age cap for HI requests switched off), while other
ports open and close the rows of its bank. No requirement bounds the latency
of LO requests, and the case passes its checks.

The table run lost a reserved slot of port 1 at cycles 6816 to 6827, with
owners alternating 12-cycle slots. Port 0's WR16 at cycle 6808 passed the
guard, because port 1's RD16 could still issue at its RD16 deadline, 6827. At
6827 that RD16 would have pushed port 0's WR16 in the next slot past its own
deadline, 6832, and the guard held it. No deadline rule can serve such a
table: two owners that alternate 12-cycle slots, each with a write and a read,
need tWTR + tRTW = 31 cycles of turnaround in every 24. A rule that follows
one more slot was tried; it moved the loss and added about 4,600 cells. The
commit check now refuses a table with slots of different owners next to each
other when 2 x ``SLOT_CYCLES`` is less than tWTR + tRTW (*Gyrolite-DMC
interface*, section Commit check). The table run checks that this table is
refused and goes on with a 12-cycle table whose owners are parted by a free
slot (DR-32).

Over seeds 2 to 40 the table run lost a slot of port 1 on seeds 2, 10 and 20,
in its last step: 8-cycle slots with port 1 the only owner, on shared banks,
and ports 2 and 3 streaming in the free slots. Port 1's column command waits
out a turnaround after LO commands to the last cycle of its slot, and an LO
precharge of the same shared bank, for an older request to another row,
closed its row first. The guard's bank part for shared banks holds such a
precharge; the reference model had it, the RTL did not (DR-38). With the
shared-bank guard on main, at commit d7f526b, ``+test=table`` passes seeds 1 to
40, ``+test=slots`` seeds 1 to 30 and ``+test=random`` seeds 1 to 80 but 49
(DR-36). The bench's twelve runs use seed 1.

Random starts and seeds
-----------------------

Sign-off's gate-level check runs every bench run from three random starts
and from all ones, which also fills the bench's own variables. The twelve runs
give identical logs from zeros, ones and random starts, because the bench's
PHY model answers only once the first core reset has reached the DFI pins
and the RTL's assertions wait for a reset to be seen (DR-33). On the top's
routed netlist, random start 3 stopped every run at the third clock edge: a
random 0 in a port's reset pin register armed its checks five edges before
the real reset arrived, and a register without reset beside the allocator
then tripped its free check (DR-37). The checks now arm after six low cycles
of the reset; sign-off's gate-level check of the top then passes every run
but ``table`` from every start.

Outside the twelve runs, ``+test=random`` was run with seeds 1 to 80 at
commit 2cc5c81. Seventy-nine pass. Seed 49 fails: a HI read waits behind its
own port's writes in degraded mode until it overruns at the return to normal
mode, and degraded mode then starts again with no return asked for, so the
dropped port still holds 3 reads and 4 writes at the end of the run (DR-36).
Before the fixes of DR-34 and DR-35, 16 of the 80 seeds failed. At commit
b713aa3, with the fixes of DR-36 and DR-38, the twelve runs pass,
``+test=random`` passes seeds 1 to 80 but 71, where the slot judge reports a
slot lost that the scheduler does not lose (DR-41), ``+test=table`` passes
seeds 1 to 40 and ``+test=slots`` seeds 1 to 30. With the judge's root blocker
corrected every seed passes (see `Testbench runs`_).

In seed 71 port 0's write of a block, accepted on AW at 10547, waits behind
port 0's read of the same block, accepted on AR at 10589 before the write's B
at 10608, so their order is free. The read reached the scheduler at 10599 in
every send order, before the write could (10603 at the earliest), and its RD16
had to wait out tWTR after port 0's WR16 at 10611, so port 0 had no command for
its slot at 10612 to 10627. The judge's ``blocks()`` put the read first, but
its ``root_blocker()`` took a blocker only when the blocker's order estimate,
made from the AR and AW cycles, was not later than that of the request it
blocked, and so gave the write as its own root. It now follows ``blocks()``
from request to request until no request on the block holds the last one
back, and the estimate only decides between blockers that ``blocks()`` leaves
unordered.

The slot judge models each port's send order (DR-35). It takes two figures
from *Gyrolite-DMC interface*, which were first read from traces of the RTL.
A credit lets its port's next request have its first command on the pins 8
cycles after the port's column command (section Scheduling,
``CREDIT_RETURN``). A block of the read return buffer is free again at the
latest in the cycle of its last R transfer, and a read that waited for it can
have its first command on the pins 5 cycles later (section Ready and stall
behaviour, ``RETURN_SPACE``). The judge counts a burst's space as free 5
cycles after its last R transfer, where it had taken 12 from the traces. A
port that frees the space sooner, while R stalls, sends before the judge
expects it, and the judge then gives up that port's send order until the
port is empty. Over the runs of commit 3dbbeab in `Testbench runs`_ it gave
up an order 22 times because the buffer seemed full, against 26 times with
12 cycles (the same runs with the RTL of a405203 and the bench of b667aa8).
For a write block the judge assumes a first command 5 cycles after the W beat
that completes the block at the earliest, and the block queued 4 cycles after
``bvalid`` at the latest. Section Scheduling gives 7 and 3 cycles, so these
bounds of the judge are looser than the design's and keep more send orders
open.

Where the pins cannot tell the judge which of several orders happened, it
keeps all of them, up to 256, and restarts from every state the counts allow
when none fits. Over the thirteen runs and the 150 seeds at 3dbbeab that
restart happened 72 times in 47 runs, 4 times on port 0 (in ``reset_core``
and ``reset_both``), 42 times on port 1 and 13 times on each of ports 2 and 3,
and every run passes. Over the twelve runs and the 80 random seeds at
8d6b753 it had happened 63 times (83 times before reads of one block by
several ports were settled as below). The judge was checked against a
scheduler whose guard was broken on purpose in a scratch copy: ``workload``,
``slots`` and random seeds 2 to 5 then report lost slots.

The order of two reads of one block is free, so where several ports read a
block the DFI pins do not show whose read a RD16 served. The judge gives the
RD16 to one of them and settles it when a port's R pins first show the block.
That data left the DFI pins before the beat, so it came from a RD16 of the
block whose data did, issued at least 6 cycles after the read's AR transfer.
When only one such RD16 is not yet settled for another read, the judge moves
it to that port with its queue credit and puts the read it had given it to
back in the queue. Until then the ports of the block's reads stay in doubt,
and a row left open at the degraded boundary is judged once its last RD16 is
settled. At 044da17 the judge kept its first choice, and ``+test=random
+seed=79`` failed. It gave the RD16 at cycle 9370 of a block that ports 1 and
3 both read to port 1, although port 3's R pins returned the block at 9394.
It then gave the block's next RD16, at 10547, to port 3, and reported bank 14
open for throttled port 3 when degraded mode took effect at 10564. The row's
last column command was that of port 1, which keeps its traffic in degraded
mode, and port 1's R pins returned the block at 10571. Over the twelve runs,
``+test=random`` seeds 1 to 80, ``+test=table`` seeds 1 to 40 and
``+test=slots`` seeds 1 to 30, 144 RD16 moved to another port in this way,
and 42 reads in 7 runs stayed in doubt, 26 of them in ``hazard``. Those runs
used the scheduler of the branch ``dr38-shared-bank-guard`` (commit 044da17).
With the RTL of main and this judge, at commit 8d6b753, the twelve runs pass,
``+test=random`` passes seeds 1 to 80 but 49 (DR-36), ``+test=table`` passes
seeds 1 to 40 but 2, 10 and 20 (DR-38) and ``+test=slots`` passes seeds 1 to
30, as with the judge before.

.. list-table:: Judge against a scheduler broken on purpose in a scratch copy
   :header-rows: 1
   :widths: 34 33 33

   * - Fault in the copy
     - Failing runs, judge at 044da17
     - Failing runs, judge at 8d6b753
   * - Guard's bank part on private banks removed
     - lost slots in ``slots``, slots seeds 1 to 30 and random seed 72, and
       the false report of seed 79
     - lost slots in the same runs
   * - Guard's bank part on shared banks removed
     - lost slots in table seeds 2, 10 and 20
     - the same
   * - Drain does not wait for the rows of dropped and throttled ports
     - rows left open in random seeds 12, 13, 18, 65 and 75, and the false
       report of seed 79
     - rows left open in random seeds 11, 12, 13, 18, 65 and 75

Both judges ran the same 162 runs on each copy, and random seed 49 also
fails on the last two copies (DR-36). In seed 11 of the last copy a row of
dropped port 2 is open at the boundary, and the old judge had given the
row's last RD16 to port 1. With the judge of commit 95d6eee, a copy of that
commit's RTL with the bank part on private banks removed (``hold_bank`` tied
to 0 in ``dmc_sched_guard.sv``) again reports lost slots in slots seeds 1 to
30 and random seed 72, and ``workload`` passes on it. The other two faults
have not been run with this judge.

Netlist simulation
------------------

Sign-off's activity run for power simulates the top's routed netlist beside
the partitions' RTL in Verilator. There the read parity failed on every beat,
while the read data were right: the top's XNOR gates that form the parity are
fed only by the ``dfi_rddata`` pins, which the bench wrote only through a
virtual interface, and that build evaluated those gates once at start-up and
never again. The bench now drives ``dfi_rddata`` from an ``always`` block at
the same falling edge. Every other pin is still written through its virtual
interface; no netlist logic hangs only on such pins today, but a later netlist
could meet the same fault.
