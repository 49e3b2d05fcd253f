=========================
Gyrolite-DMC interface
=========================

Gyrolite-DMC connects four AXI4 clients to one LPDDR5-6400 x32 interface (two
x16 channels in lockstep, BL16) through a DFI 5.0 PHY. The clients sit on the
north edge, the PHY on the south edge and the register port on the west edge. A
time-division slot table gives high-criticality (HI) ports reserved command
slots, and low-criticality (LO) ports share the remaining cycles. An overrun
monitor can switch the controller to a degraded mode in which LO ports are
throttled or dropped.

This document describes everything you see at the ports and registers of
``dmc_top``. It is written so that you can build a testbench, a DFI PHY model
and an LPDDR5 model from it. Cycle numbers are ``core_clk`` cycles at the top's
pins unless a section says otherwise.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - AXI ports, DFI, scheduler, ports, registers
   * - ``cfg_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - register port front end and ``cfg_irq``

The two clocks are asynchronous to each other. ``core_clk`` is the LPDDR5-6400
CK rate, and the DFI runs 1:1 with it. Both clocks must run while either reset
is asserted. ``cfg_clk`` can stop while no reset is asserted and no register
transfer is in flight.

The design has two modes. In functional mode you hold ``scan_en`` and
``scan_mode`` at 0. In scan shift mode ``scan_mode`` is held at 1 for the whole
test and ``scan_en`` selects shift. ``scan_en`` also enables all clock gates,
and ``scan_mode`` makes each reset synchroniser pass its reset pin straight
through. Resets are then controlled from the pins during test.


Top-level ports
===============

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, south edge
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin, south edge
   * - ``cfg_clk``
     - in
     - 1
     - Register port clock, west edge
   * - ``cfg_rst_n``
     - in
     - 1
     - Register port reset, active low, asynchronous at the pin, west edge
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock gate test enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - Scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     - Scan chain inputs, south edge, each port partition's chains below it
   * - ``scan_out``
     - out
     - 24
     - Scan chain outputs, south edge, each port partition's chains below it

The 24 scan chains are assigned as follows. Each chain stays inside one clock
domain.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chains
     - Contents
   * - 0 to 3
     - ``u_port0``
   * - 4 to 7
     - ``u_port1``
   * - 8 to 11
     - ``u_port2``
   * - 12 to 15
     - ``u_port3``
   * - 16 to 19
     - ``u_sched``
   * - 20 to 23
     - the top's own flops (``core_clk`` and ``cfg_clk`` chains kept apart)

``scan_out`` is held at 0 while ``scan_mode`` is 0, so it is known from reset
on in functional mode. In scan mode it carries the last flop of each chain.

AXI4 client ports
-----------------

There are four identical client ports with the prefixes ``axi0_`` to
``axi3_`` on the north edge. The table uses ``axiN_``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``axiN_awvalid``
     - in
     - 1
     - Write address valid
   * - ``axiN_awready``
     - out
     - 1
     - Write address ready
   * - ``axiN_awid``
     - in
     - 8
     - Write ID, returned on ``bid``
   * - ``axiN_awaddr``
     - in
     - 40
     - Byte address, bits [4:0] ignored
   * - ``axiN_awlen``
     - in
     - 8
     - Beats minus one (0 to 255)
   * - ``axiN_awsize``
     - in
     - 3
     - Must be 5 (32 bytes a beat)
   * - ``axiN_awburst``
     - in
     - 2
     - Must be INCR (1)
   * - ``axiN_awpar``
     - in
     - 5
     - Odd parity, bit i over ``awaddr[8i+7:8i]``
   * - ``axiN_wvalid``
     - in
     - 1
     - Write data valid
   * - ``axiN_wready``
     - out
     - 1
     - Write data ready
   * - ``axiN_wdata``
     - in
     - 256
     - Write data
   * - ``axiN_wstrb``
     - in
     - 32
     - Byte strobes, 1 writes the byte
   * - ``axiN_wlast``
     - in
     - 1
     - Last beat of the burst
   * - ``axiN_wpar``
     - in
     - 32
     - Odd parity, bit i over ``wdata[8i+7:8i]``
   * - ``axiN_bvalid``
     - out
     - 1
     - Write response valid
   * - ``axiN_bready``
     - in
     - 1
     - Write response ready
   * - ``axiN_bid``
     - out
     - 8
     - Write response ID
   * - ``axiN_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``axiN_arvalid``
     - in
     - 1
     - Read address valid
   * - ``axiN_arready``
     - out
     - 1
     - Read address ready
   * - ``axiN_arid``
     - in
     - 8
     - Read ID, returned on ``rid``
   * - ``axiN_araddr``
     - in
     - 40
     - Byte address, bits [4:0] ignored
   * - ``axiN_arlen``
     - in
     - 8
     - Beats minus one (0 to 255)
   * - ``axiN_arsize``
     - in
     - 3
     - Must be 5
   * - ``axiN_arburst``
     - in
     - 2
     - Must be INCR (1)
   * - ``axiN_arpar``
     - in
     - 5
     - Odd parity, bit i over ``araddr[8i+7:8i]``
   * - ``axiN_rvalid``
     - out
     - 1
     - Read data valid
   * - ``axiN_rready``
     - in
     - 1
     - Read data ready
   * - ``axiN_rid``
     - out
     - 8
     - Read ID
   * - ``axiN_rdata``
     - out
     - 256
     - Read data
   * - ``axiN_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``axiN_rlast``
     - out
     - 1
     - Last beat of the burst
   * - ``axiN_rpar``
     - out
     - 32
     - Odd parity, bit i over ``rdata[8i+7:8i]``

DFI
---

The DFI ports are on the south edge and run 1:1 with ``core_clk``. The outputs
are driven from flops of the top's DFI station and the inputs are captured by
one.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``dfi_cs``
     - out
     - 1
     - A command is on ``dfi_address`` in this cycle
   * - ``dfi_address``
     - out
     - 14
     - Command code in [13:11], payload in [10:0]
   * - ``dfi_wrdata``
     - out
     - 256
     - Write data, one beat a cycle
   * - ``dfi_wrdata_mask``
     - out
     - 32
     - Byte mask, 1 leaves the byte unwritten
   * - ``dfi_wrdata_en``
     - out
     - 1
     - Write data beat in this cycle
   * - ``dfi_rddata``
     - in
     - 256
     - Read data, one beat a cycle
   * - ``dfi_rddata_valid``
     - in
     - 1
     - Read data beat in this cycle
   * - ``dfi_rddata_en``
     - out
     - 1
     - Read data expected by the DRAM timing
   * - ``dfi_reset_n``
     - out
     - 1
     - DRAM reset, active low
   * - ``dfi_init_start``
     - out
     - 1
     - Start of PHY and DRAM initialisation
   * - ``dfi_init_complete``
     - in
     - 1
     - Initialisation complete
   * - ``dfi_ctrlupd_req``
     - out
     - 1
     - Controller-initiated update request
   * - ``dfi_ctrlupd_ack``
     - in
     - 1
     - Controller-initiated update acknowledge
   * - ``dfi_phyupd_req``
     - in
     - 1
     - PHY-initiated update request
   * - ``dfi_phyupd_ack``
     - out
     - 1
     - PHY-initiated update acknowledge

Register port
-------------

The register port is on the west edge, above the corner keep-out, and runs on
``cfg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_req``
     - in
     - 1
     - Transfer request, held until ``cfg_ack``
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - Byte address of a 32-bit register
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - Transfer complete
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high
   * - ``cfg_err``
     - out
     - 1
     - Error response, valid while ``cfg_ack`` is high
   * - ``cfg_irq``
     - out
     - 1
     - Interrupt, level, synchronous to ``cfg_clk``


AXI behaviour
=============

Supported transfers
-------------------

Each client port is an AXI4 slave with 256-bit data. It executes INCR bursts of
full-width beats (``AxSIZE`` = 5) with ``AxLEN`` from 0 to 255. A burst must
not cross a 4 KB boundary, as AXI requires. The port does not check this rule,
and the block address of a burst that breaks it simply goes on incrementing.
Address bits [4:0] are ignored, and a beat always covers a whole 32-byte word.
Bits [39:32] must be zero.

A byte address maps to the DRAM as follows. A 64-byte block is two beats and is
the unit of each DRAM burst (RD16 or WR16).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Address bits
     - Field
     - Notes
   * - [4:0]
     - byte in beat
     - ignored
   * - [5]
     - beat
     - beat 0 is sent and returned first
   * - [11:6]
     - column (block)
     - 64 blocks a 4 KB row
   * - [15:12]
     - bank
     - bank group is bank[3:2]
   * - [31:16]
     - row
     -
   * - [39:32]
     - must be zero
     -

A burst is split into the 64-byte blocks it touches. When a burst starts on
beat 1 of a block or ends on beat 0, the block is still read or written whole.
The unused beat of a write is sent with every byte masked, and the unused beat
of a read is discarded.

The port accepts a W beat from the cycle after the AW transfer of its burst,
and ``wready`` stays low for W beats that you send before then.
The port takes the length of a write burst from ``AWLEN`` and does not check
``wlast``.

Errors
------

A request is not executed and is answered with SLVERR when any of these holds:

- its address parity is wrong (``AxPAR`` against ``AxADDR``),
- ``AxSIZE`` is not 5,
- ``AxBURST`` is not INCR,
- ``AxADDR[39:32]`` is not zero.

For such a write, the port accepts the ``AWLEN`` + 1 W beats, drops them, and
sends B with SLVERR in its turn. For such a read, the port returns ``ARLEN`` + 1
beats of zero data with correct parity (``rpar`` all ones), SLVERR on each
beat and ``rlast`` on the last. Each such request adds one to the port's address
error counter and to ``ERR_COUNT[31:16]``, and sets ``IRQ_STATUS`` bit 3, by
the eighth cycle after its response starts on B or R.

Write data parity is not checked at the port. It travels with the data to the
DFI station, which checks each byte as it goes out. The unused beat of a
partial block is not checked for parity. A byte with a parity error
is masked on ``dfi_wrdata_mask``, and the DRAM keeps its old contents. Each such
byte, whatever its strobe, adds one to ``ERR_COUNT[15:0]`` and sets
``IRQ_STATUS`` bit 2, three cycles after the beat is on the DFI pins. The write
still answers OKAY, because B is sent before the data leaves for the DRAM.

Read data parity (``rpar``) is generated by the top from ``dfi_rddata``. The
PHY's read data is not checked.

Ordering and responses
----------------------

A port answers in request order for the whole port, whatever the IDs:

- R beats come in the order of the AR transfers,
- B responses come in the order of the AW transfers.

B is sent once every 64-byte block of the write has been sent to the
scheduler's queue. From then on the write is ordered before any request that
reaches the scheduler later, from any port, so a read of the same address that
you issue after receiving B returns the written data.

There is no ordering between the read and write channels of one port, or
between ports, except through responses. If you need a read to see a write,
issue the read after the write's B. If you need a write to follow a read, issue
it after the read's last R beat. The order of overlapping requests that you
issue without waiting is free, and the scheduler executes them in one of the
orders described in `Requests that meet`_.

A request accepted on AR or AW is never lost in functional operation. It is
lost, without a response, only when the core domain is reset (see `Resets`_).

Ready and stall behaviour
-------------------------

``awready``, ``arready`` and ``wready`` are low while the core domain is in
reset. ``awready`` and ``arready`` are also low while the port is stopped. A
dropped port (degraded action DROP, or THROTTLE with a limit of 0) is stopped
from the start of the change to degraded mode until normal mode returns (see
`Degraded mode`_). W beats of an AW transfer that was accepted before the stop
are still accepted while fewer than 16 complete blocks wait in the port. The
port still returns R and B for all requests that it has accepted. Requests that
the port accepted but has not yet sent to the scheduler wait in the port until
normal mode returns.

A port holds up to 16 read bursts whose last beat has not yet left the read
return buffer, and 8 write bursts whose B response has not yet entered the B
output stage. With R stalled, up to three more beats wait between the buffer
and the pins, and with B stalled, two more responses, so a port can hold up to
19 read bursts of one beat and 10 write bursts. ``arready`` and ``awready``
fall when these could overflow. ``wready`` falls while the write buffer (32
blocks) has no free block, or while 16 complete blocks wait in the port to be
sent to the scheduler. A write's block is freed once its data
has been fetched for the DRAM, whether or not its B has been accepted, because
the port keeps the B response apart from the data. A read burst also needs
room in the read return buffer (32 blocks, used in AR order) before its
requests go to the scheduler.

Each block of a read holds one block of the read return buffer from the cycle
in which the port sends its request to the scheduler until the block's last
beat leaves the buffer for the R output register. If that beat leaves in cycle
*i*, it can be valid on R from cycle *i* + 2, and the block is free again from
cycle *i* + 2. A block is therefore free again at the latest in the cycle in
which its last beat is transferred on R, and earlier while R is stalled. A read
request that waits for room can be sent in the first cycle in which a block is
free, and its first command can then be on the DFI pins 5 cycles later, as for
a request whose AR transfer was in the cycle before it was sent (see
`Scheduling`_).


DFI behaviour
=============

Commands
--------

A command is on the DFI in each cycle in which ``dfi_cs`` is 1. The command
code is ``dfi_address[13:11]`` and the payload is ``dfi_address[10:0]``. An
activate takes two consecutive cycles (ACT1 then ACT2), and no other command is
sent in the ACT2 cycle. The bus carries at most one command a cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 12 40 33

   * - Command
     - Code
     - Payload [10:0]
     - Meaning
   * - ACT1
     - 1
     - {bank[3:0], row[15:9]}
     - activate, first cycle
   * - ACT2
     - 2
     - {row[8:0], 2'b00}
     - activate, second cycle (always the cycle after ACT1)
   * - RD16
     - 3
     - {bank[3:0], col[5:0], 1'b0}
     - read one 64-byte block
   * - WR16
     - 4
     - {bank[3:0], col[5:0], 1'b0}
     - write one 64-byte block
   * - PREpb
     - 5
     - {bank[3:0], 7'b0}
     - precharge one bank
   * - PREab
     - 6
     - 11'b0
     - precharge all banks
   * - REFpb
     - 7
     - {bank[3:0], 7'b0}
     - refresh one bank

Code 0 is never sent with ``dfi_cs`` high, and ``dfi_address`` is 0 in each
cycle without a command. For a DRAM timing rule, the cycle of an activate is
its ACT1 cycle. Column commands (RD16 and WR16) are at least two cycles apart
whatever tCCD_S and tCCD_L say, because each block takes two data beats.

Write data
----------

``WRLAT`` is ``DFI_TIMING[5:0]`` (9 at reset, 3 at least). When WR16 is on the
DFI in cycle *c*, beat 0 of the block is on ``dfi_wrdata`` in cycle
*c* + ``WRLAT`` and beat 1 in the next cycle. ``dfi_wrdata_en`` is high in
exactly these two cycles. ``dfi_wrdata_mask`` is the inverse of the AXI strobes,
ORed with the byte parity errors found at the station.

Read data
---------

``RDDATA_EN`` is ``DFI_TIMING[13:8]`` (15 at reset, and 0 acts as 1). When RD16
is on the DFI in cycle *c*, ``dfi_rddata_en`` is high in cycles *c* +
``RDDATA_EN`` and *c* + ``RDDATA_EN`` + 1. The return FIFO holds 32 reads in
flight, so ``RDDATA_EN`` plus the PHY's read latency (from ``dfi_rddata_en`` to
``dfi_rddata_valid``) must not exceed 62 cycles. The PHY returns the two beats
of the block with ``dfi_rddata_valid``, beat 0 first, with any latency, and
returns blocks in the order of their RD16 commands. The top accepts a beat in
any cycle. A beat that arrives when no read is outstanding is discarded and
sets ``IRQ_STATUS`` bit 5 within six cycles of the beat.

DRAM timing rules
-----------------

The controller keeps the rules below for all pairs of commands on the DFI
pins. A DFI and LPDDR5 model should check each of them, with the values read
from the registers. Each rule is a minimum number of cycles from the first
command to the second. The reset values are those of LPDDR5-6400 at 1.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 12 30 38 10 10

   * - Rule
     - From
     - To
     - Field
     - Reset
   * - tRCD
     - ACT to bank b
     - RD16 or WR16 to bank b
     - TIMING0[5:0]
     - 15
   * - tRP
     - PREpb to bank b, or PREab
     - ACT or REFpb to bank b
     - TIMING0[13:8]
     - 15
   * - tRAS
     - ACT to bank b
     - PREpb to bank b, or PREab
     - TIMING0[21:16]
     - 34
   * - tRC
     - ACT to bank b
     - ACT to bank b
     - TIMING0[29:24]
     - 48
   * - tWR
     - WR16 to bank b
     - PREpb to bank b, or PREab
     - TIMING1[5:0]
     - 28
   * - tRTP
     - RD16 to bank b
     - PREpb to bank b, or PREab
     - TIMING1[13:8]
     - 6
   * - tRRD
     - ACT to any bank
     - ACT to another bank
     - TIMING1[21:16]
     - 4
   * - tFAW
     - ACT
     - the fourth ACT after it, so that at most four ACTs fall in any tFAW
       window
     - TIMING1[29:24]
     - 16
   * - tCCD_S
     - RD16 or WR16
     - the same command to another bank group
     - TIMING2[5:0]
     - 2
   * - tCCD_L
     - RD16 or WR16
     - the same command to the same bank group
     - TIMING2[13:8]
     - 4
   * - tWTR
     - WR16 to any bank
     - RD16 to any bank
     - TIMING2[21:16]
     - 19
   * - tRTW
     - RD16 to any bank
     - WR16 to any bank
     - TIMING2[29:24]
     - 12
   * - tRFCpb
     - REFpb to bank b
     - any command to bank b
     - TIMING3[7:0]
     - 112

The model should also check these state rules:

- ACT goes only to a bank that is precharged and not refreshing.
- RD16 and WR16 go only to a bank with an open row.
- REFpb goes only to a precharged bank.
- ACT2 follows ACT1 in the next cycle and carries the rest of the same row.
- No command is sent before the first cycle of frame 0 (see `Frame timing at
  the DFI pins`_), nor while an update is in progress.

Each bank must get one REFpb at least every 2 x tREFI cycles, where tREFI is
``TIMING3[23:8]`` (3120 at reset). The model checks the gap between consecutive
REFpb to each bank, and from the first cycle in which ``dfi_init_complete`` is
high to the first REFpb of each bank. The controller aims at one REFpb a bank
every tREFI cycles.

The model should hold the DRAM contents a block at a time and check read data
end to end. A read returns, for each byte, the value of the last write ordered
before it whose mask bit for that byte was 0.

Initialisation
--------------

``dfi_reset_n`` is low while the core domain is in reset. When the core leaves
reset, the top raises ``dfi_reset_n`` and ``dfi_init_start`` in the same cycle
and holds ``dfi_init_start`` high until it sees ``dfi_init_complete`` high. The
PHY runs the DRAM's reset and initialisation sequence and raises
``dfi_init_complete`` when it is done. It must hold ``dfi_init_complete`` low
until then.

Let *i* be the first cycle in which ``dfi_init_start`` and
``dfi_init_complete`` are both high at the pins. ``dfi_init_start`` falls in
cycle *i* + 1, and ``STATUS[2]`` (DRAM ready) is set from then on. The
controller sends no command before cycle *i* + 5, which is the first cycle of
frame 0. AXI requests can be accepted before this and wait in the queues.

Updates
-------

A controller-initiated update is due every ``CTRLUPD`` cycles after DRAM ready
(0 turns it off), at pin cycles *T0* + k x ``CTRLUPD`` for k = 1, 2 and so on. A
PHY-initiated update starts when the PHY raises ``dfi_phyupd_req``. For either,
the controller stops issuing new commands and waits until all reads issued
have returned their data and all writes have sent their data. It then raises
``dfi_ctrlupd_req`` or ``dfi_phyupd_ack``. When both are due, the PHY update is
served first and the controller update after it. Neither starts before DRAM
ready. A PHY update requested earlier is served before the first command.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Update
     - Handshake
   * - controller
     - The top raises ``dfi_ctrlupd_req`` and holds it until the PHY raises
       ``dfi_ctrlupd_ack``. The request is low from the second cycle after the
       first cycle with the acknowledge high, and the PHY lowers the
       acknowledge when the update is done. Commands resume after the
       acknowledge falls.
   * - PHY
     - The PHY raises ``dfi_phyupd_req`` and holds it. The top raises
       ``dfi_phyupd_ack`` once the controller is idle. The acknowledge is low
       from the second cycle after the first cycle with the request low again.
       Commands resume after the acknowledge falls.

The request or acknowledge rises in a cycle set by the update's start and by
the data still in flight. Let *D* be the due cycle of a controller update, *P*
the first cycle with ``dfi_phyupd_req`` high, *R* the last cycle with
``dfi_rddata_valid`` high for a read issued before the window, and *W* the last
cycle with ``dfi_wrdata_en`` high. Then:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - First cycle high
   * - ``dfi_ctrlupd_req``
     - the latest of *D* + 1, *R* + 3 and *W* + 4
   * - ``dfi_phyupd_ack``
     - the latest of *P* + 7, *R* + 3 and *W* + 4

The PHY's read latency is its own, so these cycles have no fixed bound. The last
column command before the window is on the pins in cycle *D* - 2 or *P* + 3 at
the latest. With ``RDDATA_EN`` plus the read latency at most 62 cycles (see
`Read data`_), a controller update therefore raises its request by *D* + 64
after reads and by *D* + 3 + ``WRLAT`` after writes, and a PHY update its
acknowledge by *P* + 69 and *P* + 8 + ``WRLAT``. With ``WRLAT`` at its largest,
63, the bounds are *D* + 66 and *P* + 71.

Four cases differ from the table:

- A PHY request with *P* from *D* - 5 on, and at least two cycles before
  ``dfi_ctrlupd_req`` would rise, meets the controller update's hold already
  up. It is served first, and ``dfi_phyupd_ack`` rises in the latest of *P* +
  2 and the cycle in which ``dfi_ctrlupd_req`` would have risen.
- A PHY request that rises during a controller handshake, or in its window
  after ``dfi_ctrlupd_ack`` fell, is acknowledged in the latest of *P* + 7,
  *R* + 3, *W* + 4 and the eighth cycle after the first cycle with
  ``dfi_ctrlupd_ack`` low again, and no command is sent in between.
- A controller update that falls due during an acknowledged PHY update, or in
  the first cycle after its window, raises its request from the eighth cycle
  after the first cycle with ``dfi_phyupd_req`` low again, and no command is
  sent in between.
- If ``dfi_phyupd_req`` falls before the controller has become idle, the hold
  simply ends. A controller update due before such a request fell, or at
  most six cycles after it, raises its request in the latest of
  min(*P* + 7, *D* + 1), *R* + 3 and *W* + 4.

The acknowledge answers only a request that is still high: under
the handshake above it rises while the PHY holds the request and falls after
the request falls, so it never rises on a low request. The top therefore raises
``dfi_phyupd_ack`` in cycle *A* only when ``dfi_phyupd_req`` is high at the pins
in cycle *A* - 1 as well as in the cycles before. A request that is high in
cycle *A* - 2 and low in cycle *A* - 1, where *A* is the cycle in which the
acknowledge would rise, is withdrawn before its acknowledge: the acknowledge stays low, and the window
is that of a request withdrawn before its acknowledge, to cycle *A* + 2. A
controller update that falls due follows the PHY update as for an
acknowledged request, from the eighth cycle after the first cycle with
``dfi_phyupd_req`` low again. No new DFI command is sent during an update
window, which at the pins is:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Update
     - First cycle
     - Last cycle
   * - controller
     - the due cycle *T0* + k x ``CTRLUPD``
     - 5 cycles after the first cycle with ``dfi_ctrlupd_ack`` low again
   * - PHY
     - 5 cycles after the first cycle with ``dfi_phyupd_req`` high
     - 3 cycles after the first cycle with ``dfi_phyupd_ack`` low again
   * - PHY, request withdrawn before its acknowledge
     - 5 cycles after the first cycle with ``dfi_phyupd_req`` high
     - 3 cycles after the first cycle with ``dfi_phyupd_req`` low again

Commands selected before the hold rose still reach the pins before the window
starts, an activate with its ACT2 cycle. A reserved slot with any cycle in
an update window is excused from the lost-slot count (see `Lost slots`_). A
controller update that falls due during a PHY update follows it at once, and
the two windows join.

The due cycles always count from *T0*. When you write a new ``CTRLUPD``, the
controller finds the phase of the new interval over the whole time since DRAM
ready, which takes 65 cycles, and then goes on with the due cycles *T0* + k x
``CTRLUPD`` of the new value. A due cycle that falls within 70 cycles after
the rise of ``cfg_ack`` of that write can be missed. An update that is already
due when the value changes is still served, unless the new value is 0.


Registers
=========

The registers are 32 bits wide, at the byte addresses below. Bits that the
table does not name read as 0 and ignore writes. A read of an address that is
not in the map returns 0 with ``cfg_err`` high, and a write to one is ignored
with ``cfg_err`` high. An address whose bits [1:0] are not zero is not in the
map. ``cfg_err`` is also high for a refused ``COMMIT`` and for a transfer cut by
a core reset.

Register port protocol
----------------------

A transfer is a request and acknowledge on ``cfg_clk``:

1. You raise ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, and
   hold all four until ``cfg_ack`` is high.
2. ``cfg_ack`` is high for exactly one cycle. ``cfg_rdata`` and ``cfg_err``
   are valid in that cycle.
3. In the cycle after ``cfg_ack`` you lower ``cfg_req``, or keep it high with
   the next transfer's address and data to start that transfer at once.

The front end does not sample ``cfg_req`` in the cycle in which ``cfg_ack`` is
high, and samples it again in the next cycle, so a request left high there
starts a new transfer. ``cfg_rdata`` and ``cfg_err`` hold their values until
the next acknowledge, and a write returns ``cfg_rdata`` = 0.

Every transfer crosses into the core domain with a four-phase handshake and
back. Count the ``cfg_clk`` edge that first samples ``cfg_req`` high, with the
front end idle, as edge 0. The front end raises its request into the core at
edge 1. The core side answers a fixed number of ``core_clk`` edges after the
first ``core_clk`` edge that samples that request high (edge 0 of the core
count), and ``cfg_ack`` rises at the second ``cfg_clk`` edge after the first
``cfg_clk`` edge that samples the core's answer. At the nominal clocks this
gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Transfer
     - Core answer at core edge
     - ``cfg_ack`` rises at ``cfg_clk`` edge
   * - Read or write of any other address, mapped or not
     - 3
     - 4
   * - Read of a port counter (0x100 to 0x17C)
     - 10
     - 5
   * - Write of ``COMMIT``
     - 27 + max(K, N_REF) while both are at most 16, and less for a commit
       refused because N_REF is over 16, with K and N_REF of the checked
       shadow (see `Commit check`_). 35 with the reset timing and
       ``SLOT_CYCLES`` = 16.
     - 8 with the reset timing, 7 to 9 in general

A counter read waits for the port partition's counter data, and a ``COMMIT``
write waits for the commit check, which counts K and N_REF one step a cycle and
then walks the 16 slots. Writes of the counters and reads of ``COMMIT`` take the
first row. Either synchroniser can take one more edge of its clock when its
input changes close to that edge, so a transfer can end one ``cfg_clk`` edge
later than the table gives. Back-to-back transfers take the same time, because
the core's answer has fallen before the front end raises the next request. A
write has taken effect in the core domain when ``cfg_ack`` rises. A read returns
the value that the register held in one ``core_clk`` cycle between the rise of
``cfg_req`` and the rise of ``cfg_ack``, and that cycle is at least one
``cfg_clk`` cycle before the rise of ``cfg_ack``. For the registers below 0x100
it is the cycle before the core's answer (core edge 3), the read's sample
cycle.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x444D4301
     - identification
   * - 0x004
     - CTRL
     - WO
     - 0
     - requests, bits act once when written as 1
   * - 0x008
     - STATUS
     - RO
     - 0
     - mode, DRAM ready, commit pending, overrun
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - interrupt events
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - interrupt enables
   * - 0x014
     - ERR_COUNT
     - RO
     - 0
     - error counts
   * - 0x020
     - TIMING0
     - RW
     - 0x30220F0F
     - tRCD, tRP, tRAS, tRC
   * - 0x024
     - TIMING1
     - RW
     - 0x1004061C
     - tWR, tRTP, tRRD, tFAW
   * - 0x028
     - TIMING2
     - RW
     - 0x0C130402
     - tCCD_S, tCCD_L, tWTR, tRTW
   * - 0x02C
     - TIMING3
     - RW
     - 0x000C3070
     - tRFCpb, tREFI
   * - 0x030
     - DFI_TIMING
     - RW
     - 0x00000F09
     - WRLAT, RDDATA_EN
   * - 0x034
     - IDLE_CLOSE
     - RW
     - 0x00000040
     - close-on-idle time
   * - 0x038
     - CTRLUPD
     - RW
     - 0
     - controller update interval
   * - 0x040
     - SLOT_TABLE_LO
     - RW
     - 0
     - slots 0 to 7 (shadow)
   * - 0x044
     - SLOT_TABLE_HI
     - RW
     - 0
     - slots 8 to 15 (shadow)
   * - 0x048
     - SLOT_CYCLES
     - RW
     - 0x00000010
     - slot length (shadow)
   * - 0x04C
     - COMMIT
     - WO
     - 0
     - commits the shadow table
   * - 0x050
     - PORT_CLASS
     - RW
     - 0
     - class, degraded action, reserved entries
   * - 0x054
     - THROTTLE
     - RW
     - 0
     - bursts a frame when throttled
   * - 0x058
     - OVERRUN_LIMIT
     - RW
     - 0x00000200
     - overrun limit
   * - 0x05C
     - BANK_OWNER
     - RW
     - 0
     - owner port of each bank
   * - 0x060
     - BANK_RESERVED
     - RW
     - 0
     - private banks
   * - 0x064
     - WRITE_BATCH
     - RW
     - 0x0000040C
     - write batch watermarks
   * - 0x100 to 0x17C
     - counters
     - RO
     - 0
     - eight counters a port

Reads of a write-only register return 0, and writes to a read-only register
(the counters included) are ignored, both with ``cfg_err`` low.

Register fields
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 18 8 46

   * - Register
     - Bits
     - Field
     - Reset
     - Description
   * - ID
     - [31:0]
     - id
     - 0x444D4301
     - constant
   * - CTRL
     - [0]
     - degraded_req
     - 0
     - start the change to degraded mode
   * - CTRL
     - [1]
     - normal_req
     - 0
     - return to normal mode
   * - CTRL
     - [2]
     - clear_counters
     - 0
     - clear ``ERR_COUNT`` and all port counters
   * - STATUS
     - [1:0]
     - mode
     - 0
     - 0 normal, 1 changing, 2 degraded, 3 returning
   * - STATUS
     - [2]
     - dram_ready
     - 0
     - initialisation complete, commands may be sent
   * - STATUS
     - [3]
     - commit_pending
     - 0
     - a ``COMMIT`` write waits for the scheduler's answer
   * - STATUS
     - [7:4]
     - overrun
     - 0
     - bit p is set while a queued request of HI port p is over
       ``OVERRUN_LIMIT``, and the bits of LO ports read 0
   * - IRQ_STATUS
     - [0]
     - overrun
     - 0
     - an overrun started the change from normal mode. An overrun in
       degraded mode, or one that cancels a return, sets no bit.
   * - IRQ_STATUS
     - [1]
     - commit_refused
     - 0
     - a commit failed its check
   * - IRQ_STATUS
     - [2]
     - wdata_parity
     - 0
     - a write data byte had a parity error
   * - IRQ_STATUS
     - [3]
     - addr_error
     - 0
     - a port answered a request with SLVERR
   * - IRQ_STATUS
     - [4]
     - mode_done
     - 0
     - a mode change completed (degraded or normal mode took effect)
   * - IRQ_STATUS
     - [5]
     - unexpected_rddata
     - 0
     - read data arrived with no read outstanding
   * - IRQ_STATUS
     - [6]
     - commit_done
     - 0
     - a commit was accepted
   * - IRQ_ENABLE
     - [6:0]
     - enable
     - 0
     - one enable for each ``IRQ_STATUS`` bit
   * - ERR_COUNT
     - [15:0]
     - wdata_parity_bytes
     - 0
     - bytes with a write data parity error, saturating
   * - ERR_COUNT
     - [31:16]
     - addr_errors
     - 0
     - requests answered with SLVERR, all ports, saturating
   * - TIMING0
     - [5:0]
     - tRCD
     - 15
     -
   * - TIMING0
     - [13:8]
     - tRP
     - 15
     -
   * - TIMING0
     - [21:16]
     - tRAS
     - 34
     -
   * - TIMING0
     - [29:24]
     - tRC
     - 48
     -
   * - TIMING1
     - [5:0]
     - tWR
     - 28
     -
   * - TIMING1
     - [13:8]
     - tRTP
     - 6
     -
   * - TIMING1
     - [21:16]
     - tRRD
     - 4
     -
   * - TIMING1
     - [29:24]
     - tFAW
     - 16
     -
   * - TIMING2
     - [5:0]
     - tCCD_S
     - 2
     -
   * - TIMING2
     - [13:8]
     - tCCD_L
     - 4
     -
   * - TIMING2
     - [21:16]
     - tWTR
     - 19
     -
   * - TIMING2
     - [29:24]
     - tRTW
     - 12
     -
   * - TIMING3
     - [7:0]
     - tRFCpb
     - 112
     -
   * - TIMING3
     - [23:8]
     - tREFI
     - 3120
     -
   * - DFI_TIMING
     - [5:0]
     - WRLAT
     - 9
     - write command to first write beat, at least 3
   * - DFI_TIMING
     - [13:8]
     - RDDATA_EN
     - 15
     - read command to ``dfi_rddata_en``
   * - IDLE_CLOSE
     - [7:0]
     - idle_close
     - 64
     - cycles without a command before an idle open bank is precharged
   * - CTRLUPD
     - [15:0]
     - interval
     - 0
     - cycles between controller updates, 0 for none
   * - SLOT_TABLE_LO
     - [4s+3:4s]
     - slot s
     - 0
     - slot s (0 to 7): [1:0] port, [3:2] kind
   * - SLOT_TABLE_HI
     - [4s+3:4s]
     - slot 8+s
     - 0
     - slot 8+s (0 to 7): [1:0] port, [3:2] kind
   * - SLOT_CYCLES
     - [7:0]
     - slot_cycles
     - 16
     - cycles a slot, 8 to 255
   * - COMMIT
     - [31:0]
     - commit
     - 0
     - any write commits the shadow table
   * - PORT_CLASS
     - [8p]
     - hi
     - 0
     - port p is HI
   * - PORT_CLASS
     - [8p+2:8p+1]
     - action
     - 0
     - degraded action of port p: 0 keep, 1 throttle, 2 drop, and 3 acts
       as keep. A HI port keeps going whatever its action.
   * - PORT_CLASS
     - [8p+7:8p+4]
     - reserved_entries
     - 0
     - not used by the hardware at any queue depth, and reads back what was
       written. Every port has entries of its own (see `Scheduling`_), so a
       HI port is guaranteed them by the partitioning.
   * - THROTTLE
     - [8p+7:8p]
     - limit
     - 0
     - bursts a frame for port p when throttled, and 0 makes a throttled
       port act as a dropped one
   * - OVERRUN_LIMIT
     - [15:0]
     - limit
     - 512
     - age in cycles at which a HI request is overrun, and 0 turns the
       overrun monitor off
   * - BANK_OWNER
     - [2b+1:2b]
     - owner
     - 0
     - owner port of bank b
   * - BANK_RESERVED
     - [b]
     - reserved
     - 0
     - bank b is private to its owner
   * - WRITE_BATCH
     - [5:0]
     - high
     - 12
     - queued LO writes that start a write batch
   * - WRITE_BATCH
     - [13:8]
     - low
     - 4
     - queued LO writes at which a write batch ends

The slot kinds are 0 free, 1 reserved (for the slot's port) and 2 refresh, and
kind 3 acts as free. The port field is read only for a reserved slot.

Port counters
-------------

Counter k of port p is at 0x100 + 0x20 x p + 4 x k. The counters are 32 bits,
starts at 0 after reset and wraps, except the worst read latency, which holds
its maximum. ``CTRL[2]`` clears them all. A counter counts its AXI transfer
within eight cycles. The read latency includes any time that ``rready`` was
low.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - k
     - Counter
     - Counts
   * - 0
     - read bursts
     - AR transfers, errors included
   * - 1
     - write bursts
     - AW transfers, errors included
   * - 2
     - read latency sum
     - for each read burst, the cycles from its AR transfer to the R transfer
       of its first beat
   * - 3
     - reads measured
     - read bursts added to the latency sum, errors included
   * - 4
     - worst read latency
     - largest single value added to the sum
   * - 5
     - address errors
     - requests of this port answered with SLVERR
   * - 6, 7
     - none
     - read as 0

Interrupts
----------

An event sets its ``IRQ_STATUS`` bit. Writing 1 to a bit clears it, and an
event in the same cycle as the clear leaves the bit set. ``cfg_irq`` is the OR
of the bits that are set and enabled in ``IRQ_ENABLE``, synchronised to
``cfg_clk``. It follows a change by up to three ``cfg_clk`` cycles.

Configuration rules
-------------------

The timing registers, ``DFI_TIMING``, ``PORT_CLASS``, ``BANK_OWNER`` and
``BANK_RESERVED`` are used as written. You should write them while no traffic
is running, before the commit that relies on them. ``SLOT_TABLE_LO``,
``SLOT_TABLE_HI`` and ``SLOT_CYCLES`` are a shadow that the scheduler reads
only when you write ``COMMIT``.

The timing registers must keep the relations of LPDDR5. tRAS must be at least
tRCD, tRC at least tRAS + tRP, tFAW at least 4 x tRRD, and tCCD_L at least
tCCD_S. The controller does not check them, and with tRAS below tRCD, for
example, it opens and closes a row for ever.

tWTR counts from the WR16 command, and the write's data is on the DFI
``WRLAT`` and ``WRLAT`` + 1 cycles after it. The controller does not compare
the two. You must keep tWTR at least ``WRLAT`` + 2 while reads can follow
writes to the same block, because otherwise a RD16 can reach the DRAM before
the data of the WR16 ordered before it, and the data it returns is not
defined.

tWTR and tRTW must each be less than tRAS, as they are at LPDDR5-6400 (19, 12
and 34 cycles).

The banks that a HI port with reserved slots uses should be private to it
(``BANK_RESERVED`` set, ``BANK_OWNER`` naming the port). A HI port can also use
shared banks. The guard then protects only the rows that its queued requests
need, and when two HI ports need different rows of one shared bank, neither of
them is owed the bank (see `Lost slots`_), so such requests can wait beyond
their slot.


Scheduling
==========

The scheduler picks one command a cycle from its queue, from refresh and from
close-on-idle precharge. A request sent by a port is captured in a register at
the scheduler's input, written into the queue with its eligibility in the next
cycle, and can be selected from the cycle after the write. A command selected
in cycle *t* is on the DFI pins in cycle *t* + 2, and the scheduler's slot
counter runs two cycles ahead of the pins. The rules below therefore read the
same at the pins. For a request accepted on AR or AW in cycle *a*, the queue
write is in cycle *a* + 3 and its first command can be on the pins in cycle
*a* + 6.

A write block can also go only once its data is in the write buffer. When the W
beat that completes the block is on the pins in cycle *w*, its queue write is in
cycle *w* + 4 at the earliest and its first command can be on the pins in cycle
*w* + 7, one cycle later than on the read path. When ``bvalid`` rises in cycle
*b*, the queue write of every block of the write is in cycle *b* or earlier,
so each of them counts as queued from pin cycle *b* + 3 at the latest.

The queue has ``QUEUE_DEPTH`` entries, 24 as built, and any depth from 24 to
40 is accepted. Each of the four ports owns ``QUEUE_DEPTH`` / 4 of the entries,
rounded down (6 at 24), and a port has at most the smaller of ``CREDIT_MAX``
(8) and its entries in the scheduler. The count includes its queued requests,
the credits it holds and the credits on their way to it. A port sends a
request only with a credit. A port that holds credits while it is idle
therefore never keeps another port from its entries.

A RD16 or WR16 frees the queue entry of its request, and the entry goes back to
its port as a credit. For a column command on the DFI pins in cycle *c*, the
credit reaches the port in cycle *c* + 1 and the port can send a request with it
in cycle *c* + 3. That request's first command can be on the DFI pins in cycle
*c* + 8 at the earliest, as for a request whose AR or AW transfer was in cycle
*c* + 2.

A port sends at most one request a cycle. When it has both a read block and a
write block ready to go, it sends them in turn, a read after a write and a
write after a read, so neither channel holds the other back. A request that
finds all of its port's entries in use waits in the port, and a read can
therefore wait for a credit behind the port's own writes, or a write behind
its reads.

Frame timing at the DFI pins
----------------------------

A frame is 16 slots of ``SLOT_CYCLES`` cycles each (16 at reset, which makes a
frame of 256 cycles). Slot timing is defined at the DFI pins. With *i* as
defined in `Initialisation`_, slot 0 of frame 0 covers cycles *T0* to
*T0* + ``SLOT_CYCLES`` - 1, where *T0* = *i* + 5. Slots and frames then follow
back to back. Each frame uses the ``SLOT_CYCLES`` of the table that is active in
it. A command on the DFI pins in cycle *t* belongs to the slot that covers *t*.
After a core reset the same rule applies to the new initialisation.

The guard needs three cycles after DRAM ready before it can pass a command, so
the first command can be on the pins in cycle *T0* + 4.

Before the first commit the active table is the reset table, with every slot
free and ``SLOT_CYCLES`` = 16.

Slot table and commit
---------------------

The scheduler keeps up to three tables: the active table, the next table and a
pending table. The shadow registers are none of these.

1. You write ``SLOT_TABLE_LO``, ``SLOT_TABLE_HI`` and ``SLOT_CYCLES``.
2. You write any value to ``COMMIT``. The scheduler checks the shadow against
   the timing registers, ``PORT_CLASS``, ``BANK_OWNER`` and ``BANK_RESERVED``
   in force (see `Commit check`_), within 44 cycles. The ``COMMIT`` write is
   acknowledged only after the answer, and one commit is checked at a time.
3. If the check fails, the commit is refused. ``IRQ_STATUS`` bit 1 is set, the
   ``COMMIT`` write answers with ``cfg_err`` high, and nothing else changes.
4. If it passes, the commit is accepted. ``IRQ_STATUS`` bit 6 is set and the
   table becomes the pending table.
5. At the first frame boundary after the acceptance the pending table becomes
   the next table, and at the boundary after that it becomes the active table.

The scheduler moves its tables a few cycles ahead of the boundary at the pins,
because its guard looks ahead, so an acceptance in the last eight cycles before
a boundary may count only for the following boundary. The acceptance lies
between the rise of ``cfg_req`` and the rise of ``cfg_ack`` of the ``COMMIT``
write. If you need to know the exact frame in which a table becomes active,
write ``COMMIT`` so that no frame boundary falls between the rise of
``cfg_req`` and eight ``core_clk`` cycles after the rise of ``cfg_ack``. A
commit accepted before DRAM ready becomes the next table at the start of
frame 1 and the active table at the start of frame 2.

A commit while one is pending (accepted, not yet next) replaces the pending
one. A refused commit leaves the pending table as it was. Writes to the shadow
after a commit have no effect until the next commit.

Commit check
------------

A commit is refused if any of these holds:

- ``SLOT_CYCLES`` is less than 8,
- tRP + tRFCpb is not less than 16 x ``SLOT_CYCLES`` (one frame),
- a reserved slot names a port that is not HI in ``PORT_CLASS``,
- the table has fewer than N_REF refresh slots,
- a port O that owns a reserved slot and a private bank has fewer than N_REF
  refresh windows,
- two slots next to each other (counted cyclically, so slot 15 is next to slot
  0) are reserved for different ports, and 2 x ``SLOT_CYCLES`` is less than
  tWTR + tRTW.

N_REF is ceil(16 x 16 x ``SLOT_CYCLES`` / tREFI), the number of refresh slots a
frame needs when each refresh slot refreshes one bank. A refresh window of O is
a refresh slot r such that none of the K slots after r (counted cyclically over
the 16 slots) is reserved for O, where K = ceil((tRP + tRFCpb) /
``SLOT_CYCLES``). The window is long enough to precharge and refresh one of O's
private banks without touching O's next slot.

The last rule keeps the guard's promise to both owners (design review finding
DR-32): each of two owners of neighbouring slots may have a write and a read
due in its slot, and serving both takes a write-to-read and a read-to-write
turnaround, tWTR + tRTW cycles, within their two slots. With the reset timing
(tWTR 19, tRTW 12) neighbouring slots of different owners need ``SLOT_CYCLES``
of at least 16.

With the reset timing and ``SLOT_CYCLES`` = 16, N_REF is 2 and K is 8. A port
that owns every fourth slot therefore fails the check, and a port with private
banks can own at most six slots of a frame.

Arbitration
-----------

In each cycle the scheduler takes the first candidate, in the order below,
that is eligible by DRAM timing and passes the guard. The order depends on the
kind of slot that the command will occupy at the pins and on the mode.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Candidates, first to last
   * - slot reserved for O
     - O's commands (row hits first, then oldest), then the order of a free
       cycle
   * - refresh slot
     - refresh commands (the precharge before a REFpb, then the REFpb), then
       the order of a free cycle
   * - free cycle, normal mode and during the change
     - urgent refresh, LO ports by FR-FCFS together with the HI requests
       older than the age cap, other HI requests (row hits first, then
       oldest), drain precharges (during the change), refresh of banks with
       nothing queued, close-on-idle precharges
   * - free cycle, degraded mode and while returning
     - urgent refresh, HI requests older than the age cap (oldest first),
       other HI requests (row hits first, then oldest), LO ports by FR-FCFS,
       refresh, close-on-idle precharges

FR-FCFS serves the LO ports as a class and keeps the data bus in one direction
for as long as it can, because each turnaround costs tRTW or tWTR. LO writes
are drained in batches. The scheduler counts the queued LO writes, and a write
leaves the count between the selection of its WR16 and the cycle in which the
WR16 is on the pins. A write batch starts when the count reaches
``WRITE_BATCH`` high, or when an LO write is older than 64 cycles (the age cap,
a fixed value), and it ends when the count falls to ``WRITE_BATCH`` low. Age
counts from the queue write.

The age cap also applies to a HI request outside its own reserved slots. In
normal mode and during the change, a HI request older than 64 cycles is taken
with the LO requests older than the age cap and sets the bus direction as
described below, so the bus turns to it. In its own slots the request keeps
the owner's priority.

In the rules below a request is ready when the same-block rule does not block
it and its port's mode lets it issue. A ready LO request is pressing when a HI
request waits for it under the same-block rule, or when it drains during the
change to degraded mode. A request is aged when it is ready and older than the
age cap, a HI request only in a cycle outside its port's reserved slots. The
requests that set the bus direction depend on the mode:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mode
     - Requests that set the direction
   * - normal mode and during the change
     - aged requests, HI and LO, and pressing requests, whatever their next
       command, except those that give way to another claim on their bank
       (see below)
   * - degraded mode and while returning
     - aged HI requests whose RD16 or WR16 is held back only by the bus
       timing (tCCD_S, tCCD_L, tWTR and tRTW)

While the requests that set the direction are all of one direction, that is
the direction. While they are of both directions, the mode decides:

- In normal mode and during the change, the direction is that of the strong
  ones among them (HI requests, pressing requests, and during the change the
  requests of dropped ports and those that joined the drain) while those are
  all of one direction. Otherwise the direction is that of the oldest of them
  that has waited three times the age cap (192 cycles) since its queue write,
  and while none has, no direction is held and the order below decides. An
  aged request therefore waits at most 192 cycles, then for the strong
  requests and the older requests of 192 cycles or more of the other
  direction, and then for one turnaround.
- In degraded mode and while returning, the direction of the last RD16 or
  WR16 selected for an aged HI request keeps the bus until 8 such commands in
  a row have had it, and then the other direction takes it. The scheduler
  counts these commands only in degraded mode and while returning, and keeps
  the count when the mode changes. After reset the last direction is taken as
  reads and the count is zero. A command in the other direction starts the
  count again at one, and the count stops at 8. Without the count a HI read
  waits while aged writes of other HI ports reach the age cap closer together
  than tWTR (design review finding DR-42).

In normal mode and during the change, aged and pressing requests are taken
first, oldest first whatever their next command. The LO requests of the write
batch's direction (writes in a batch, reads between batches) follow, then the
other LO requests, and the other HI requests come last. Within each of these
three, column commands come before ACT and PRE, and older requests before
younger ones. Without requests that set the direction, the direction is that
of the write batch: writes in a batch, or reads when no LO write whose WR16 is
held back only by the bus timing is ready, and reads between batches, or
writes when no LO read whose RD16 is held back only by the bus timing is
ready. While an aged or pressing request of the direction is ready, or an LO
request of the direction whose RD16 or WR16 is held back only by the bus
timing, no column command of the other direction is selected for an LO port,
nor for a HI port outside its own reserved slots. ACT and PRE of either
direction are still allowed.

In degraded mode and while returning, the HI ports come first in free cycles,
and among them the aged HI requests come first, oldest first, whatever their
next command. No column command of the other direction is selected for a port
outside its own reserved slots, HI or LO, whether aged or not. Without aged HI
requests that set the direction, the HI ports do not follow the bus direction.
Without this rule a HI read behind its own port's younger writes waits while
each WR16 starts tWTR again (DR-36).

An aged or pressing request, draining requests included, keeps its bank. It
claims the bank, whatever its next command, and the requests that rank below
it are held back from the bank when their command would harm it:

- a RD16 or WR16 to the open row, while the claimant needs another row, because
  it would restart the tRTP or tWR that the claimant's PREpb waits for,
- a PREpb, while the claimant's next command is a RD16 or WR16 to the open row,
  because it would close the row that the claimant needs.

The claims on a bank are taken in order of age, except that in degraded mode
and while returning the HI claims come before the LO ones. A claimant gives
way only to a claim before it in this order: with its PREpb to one whose next
command is a column command to the open row, and with its column command to one
that needs another row. In degraded mode and while returning, a HI request
gives way only to claims of HI requests. The first claim on a bank therefore
never waits for another, and an aged request waits only for the claims before
it. An ACT is never held back by a claim. The hold never applies to the slot
owner's own commands in its reserved slot, nor to a request that acts as the
owner's there (see `Same-block ordering`_).

The scheduler gathers the claims of a bank as it visits the banks, one a cycle,
from claims registered in the cycle before. A hold therefore starts up to 18
cycles after a request claims its bank or its next command changes, and can
last up to 18 cycles after the claim ends. A request that arrives while a
claim is queued on its bank is held until the scheduler's next visit of that
bank. A claimant that opens its row is claimed again within those 18 cycles,
well inside tRAS, before another request could close the row. The slot owner's
own PREpb can still close it before the claimant's column command, and the
claimant then opens the row again.

The scheduler judges the requests that set the direction one cycle before it
applies the direction, both while they are all of one direction and while they
are of both, and so it judges the LO requests whose RD16 or WR16 is held back
only by the bus timing, which the write batch's direction and the direction
hold count. The columns selected in cycle *t* follow the direction that these
requests and the count gave in cycle *t* - 1, and that count covers the RD16
and WR16 selected up to cycle *t* - 2. In normal mode and during the change,
the direction of the oldest of them that have waited 192 cycles is judged one
cycle earlier still, in cycle *t* - 2. The bounds still hold for these reasons:

- The hold applies only to ports outside their own reserved slots, so the
  late cycle cannot cost an owner its slot.
- The command selected in cycle *t* - 1 is missing from the count in cycle
  *t*. Column commands are at least two cycles apart, so if it is a column,
  no column can be selected in cycle *t* anyway, and the count is complete in
  every cycle in which a column can be selected.
- In the first cycle after the requests that set the direction change, or
  the first two for the direction of the oldest of them, a column of the old
  direction can still be selected. A change of direction therefore lets at
  most one more column of the old direction onto the bus,
  and a run that the count ends still ends after at most 8 counted commands
  and that one. In degraded mode, an aged HI request that waits only for the
  bus timing thus sees at most 9 RD16 or WR16 of the other direction,
  selected for aged HI requests, before its own direction takes the bus.

Guard
-----

The guard keeps other commands from costing an owner its reserved slot. It
applies to the commands of ports other than O and to refreshes and
precharges that are not O's, against each reserved slot [S, E] of each owner O
that is running at the command's selection cycle *t* or starts after it. A slot
in which O has already issued a command is served and no longer guarded. The
guard sees O's command three cycles after its selection.

Slot deadlines
~~~~~~~~~~~~~~

O cannot use its slot up to E for every kind of command, because a late
command of O would itself be held back by the guard of the next owner's slot.
Each slot therefore has a deadline D for each kind of command. D is the
smaller of E and E2 - *g* over every reserved slot [S2, E2] of another owner
that starts after E, with *g* as below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Kind
     - *g*
   * - ACT
     - the larger of tRRD and 2
   * - RD16
     - the larger of tRTW and tCCD_L
   * - WR16
     - the larger of tWTR and tCCD_L
   * - PREpb, REFpb
     - 1

With the reset timing and two owners in adjacent 16-cycle slots, the first
owner's WR16 has its deadline 3 cycles before the end of its slot. The guard
has a bus part and a bank part, and both judge the owner's chances against
these deadlines, except on private banks.

Bus part
~~~~~~~~

The bus part looks at each kind of command that O could issue next: ACT,
RD16 and WR16 to each of the four bank groups, and PREpb or REFpb. For each
kind let *before* be the earliest cycle after *t* in which the bus timing
allows it, as the commands issued so far leave it (tRRD, tFAW, tCCD_S, tCCD_L,
tWTR, tRTW, one command a cycle and the ACT2 cycle), and let *after* be the
same cycle with the command at *t* added. The command at *t* is held back when,
for a guarded slot of O and some kind, *before* is at or before that kind's
deadline and *after* is later than it. A command that delays only kinds that O
could not issue by their deadline anyway passes.

Bank part
~~~~~~~~~

On a bank private to O, the bank part holds back any command by anyone but O
while a slot of O is running and not yet served, or starts within a window W
after *t*:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - W
   * - ACT, RD16, WR16, PREpb
     - tRC + tRP
   * - REFpb
     - tRFCpb
   * - the precharge that refresh issues before a REFpb
     - tRP + tRFCpb

The refresh of a bank private to O is also held in every cycle of a running
reserved slot of O, whether O has issued in it or not.

On a shared bank, the bank part protects the rows that O's queued requests
need on that bank. For each such row it takes O's next command for the row
(ACT, PREpb, RD16 or WR16) and the earliest cycle in which the bank's own
timing allows it (tRCD, tRP, tRAS, tRC, tWR, tRTP and tRFCpb). Let *before* be
that cycle without the command at *t*, and *after* the same with it. The
command at *t* can change the kind of O's next command, for example by
closing the bank, and each cycle is compared with the deadline of its own
kind. The command at *t* is held back when *before* is at or before its
deadline and *after* is later than its deadline. Two commands are never held
back by this part:

- an ACT that opens the row that O needs, when O's queued requests need no
  other row of the bank (each row is judged on its own, so an ACT that opens
  one of two rows that O needs is judged for the other),
- an urgent refresh (see `Refresh`_), for slots that have not started yet.

The guard reads the active table for slots before the coming frame boundary
and the next table for slots after it. For distances beyond the boundary it
uses the smaller ``SLOT_CYCLES`` of the two tables, and a slot is never judged
later than it is. Its look-ahead of at most tRP + tRFCpb is shorter than a
frame, which the commit check ensures.

A request that one of O's requests waits for under the same-block rule, and
that is not blocked itself, is treated as O's while a slot of O runs (see
`Same-block ordering`_). It takes O's priority, the guard does not hold it back
for O's slots, and its command counts as O's. Outside O's slots it keeps its
own port's priority.

A close-on-idle precharge of a bank private to O counts as O's command when the
bank's last ACT, RD16 or WR16 was for a request of O's own port. When another
port's request opened the row or used it last, the precharge is held back like
that port's PREpb. It is then not selected in a cycle *t* with *S* - (tRC + tRP)
<= *t* <= *E* for a reserved slot [S, E] of O, until the guard has seen a RD16 or
WR16 of O in that slot. An ACT of O or a close-on-idle precharge that counts as
O's does not end the hold. A root blocker's commands count here as those of its
own port. On a shared bank a close-on-idle precharge belongs to nobody and
passes the guard for all owners.

Refresh
-------

Refresh runs on ticks every floor(tREFI / 16) cycles. Tick m is in pin cycle
*T0* - 4 + m x floor(tREFI / 16), and a due bank's REFpb can be on the pins
from four cycles after its tick. Bank b becomes due at tick b + 1 and again
every 16 ticks. Each bank is then due about once every tREFI cycles and the due
points are spread over the interval. A due bank is refreshed when it has no
pending HI request. A refresh has started once its precharge, or the REFpb of
a bank that was already closed, has been selected, and a HI request queued
after that does not stop it. The precharge that starts a refresh, or the REFpb
of a closed bank, can still be selected in the cycle of a HI request's queue
write and in the cycle after it. A due bank becomes urgent 8 ticks (about half
of tREFI) after it became due, and is then refreshed whatever is pending, so
the gap between two REFpb to one bank stays below 2 x tREFI. The scheduler
offers one refresh command a cycle: the REFpb or precharge of a bank whose
refresh has started, else the lowest-numbered due bank that is ready and
allowed, urgent banks first.

A bank with an open row is precharged by the refresh logic first. That bank
then takes no ACT until its REFpb has issued, except an ACT that is the owner's
command in the owner's own reserved slot while the refresh is not urgent. Such
an ACT ends the refresh, which then starts over later. Once the refresh is
urgent, no ACT goes to the bank between its precharge and its REFpb.

From the cycle after a bank becomes urgent until its REFpb, no ACT, RD16 or
WR16 of a request goes to the bank, in any mode, except the slot owner's own
commands in its reserved slot. Row hits would otherwise restart tRTP or tWR
for as long as they come, and the refresh precharge would never be allowed. A
request's PREpb can still close the bank. The refresh precharge therefore
goes once tRAS, tRTP and tWR allow it after the bank becomes urgent, and the
REFpb tRP later, unless the guard holds them for an owner's slot.

Refresh of a bank private to O, urgent or not, goes in refresh slots and free
cycles outside O's reserved slots, and only when no slot of O starts within
tRFCpb for the REFpb, or tRP + tRFCpb for its precharge (see `Bank part`_).
The hold never applies in the refresh slot of one of O's refresh windows,
which the commit check counts (see `Commit check`_). Refresh of a shared bank
goes in refresh slots and in free cycles, under the guard. An urgent refresh of
a shared bank passes the bank part for slots that have not started yet, so a HI
port that keeps requests queued on a shared bank cannot postpone its refresh
beyond the limit.

Close on idle
-------------

A bank with an open row and no queued request to it is precharged after
``IDLE_CLOSE`` cycles without a command to it. An idle controller therefore has
all banks closed, and the first command for a new request is an ACT, or a
RD16 or WR16 on an open row, never a precharge.

Let *c* be the cycle in which the bank's last command, the RD16 or WR16 of its
last queued request, is on the DFI pins. The scheduler finds that a bank has no
queued request by visiting one bank a cycle, and it learns this *r* cycles
after *c*, where *r* is 4 to 19 by the phase of the visits. When no other
command is due, the guard does not hold the precharge and no update window
covers it, the precharge is on the pins in the first cycle that is at least
``IDLE_CLOSE`` cycles and *r* cycles after *c* and that tRAS, tRTP and tWR
allow. With ``IDLE_CLOSE`` of 19 or more that is exactly *c* + ``IDLE_CLOSE``
unless the DRAM timing is later. With a smaller value the precharge can come up
to 19 cycles after *c*.

Under traffic the precharge has no fixed bound. It comes last in every order
of `Arbitration`_, so any other eligible command goes first, and the
lowest-numbered bank goes first when several are due. On a bank private to O
the guard can also hold it from tRC + tRP before a slot of O until the slot
ends or O's RD16 or WR16 in it (see `Guard`_).

Same-block ordering
-------------------

No request passes an older request, of any port, to the same 64-byte block when
either of them is a write. The scheduler checks this when a request arrives,
against all entries in its queue. Requests that arrive in the same cycle are
ordered by port number, port 0 oldest. A request that has an older, not yet
issued request to its block with either of them a write is not eligible for any
command, ACT and PRE included. When a request arrives blocked, every older
queued request to its block is marked as waited on by the new request's port.
A marked request that is not blocked itself is a root blocker, and it is
treated as that port's while a slot of that port runs. With reads queued ahead
of a write this can mark more than one request. Each of them is a real blocker
or a read of the same block. Requests to different blocks, and reads of the
same block, are reordered freely.

Lost slots
----------

A reserved slot [S, E] of O is lost when no command of O is on the pins in it
and, in some cycle *t* of the slot, O has a request in the queue whose next
command could be on the pins at *t* in O's view. O's commands include those of
its root blockers and the close-on-idle precharges that count as O's (see
`Guard`_). A
request counts as in the queue from the cycle after its queue write until its
column command has issued. A request accepted at AXI in cycle *a* counts from
pin cycle *a* + 6 at the earliest, and later when it waits in the port for a
credit (see `Scheduling`_). O's view is:

- for a private bank of O, the bank state and timers that O's own commands and
  the refresh of that bank leave,
- for a shared bank, the real bank state and timers, because the guard
  protects a shared bank only for the rows of O's queued requests,
- for bus timing (tRRD, tFAW, tCCD_S, tCCD_L, tWTR, tRTW, the ACT2 cycle), O's
  commands only,
- a request blocked by the same-block rule is judged by its root blocker's next
  command,
- a command that would break the guard of another owner's slot, judged on O's
  commands only, is not a chance,
- in degraded mode, a request whose root blocker belongs to a throttled port
  that has used up its frame's limit is not a chance.

A request of O is also not a chance while any of these holds:

- its bank is private to another port,
- its bank is shared, and another HI port has a queued request to a different
  row of that bank, because no rule can keep the bank for both owners,
- its bank is shared and is being refreshed, from the precharge that precedes
  a REFpb to the bank (the last precharge of the bank, with no command to it in
  between) until tRFCpb after that REFpb.

A slot is not lost for want of a command in cycles *T0* to *T0* + 3, in which
no command can be sent. A slot that overlaps an update window is excused (see
`Updates`_). No reserved slot may be lost, in either mode.

Degraded mode
-------------

The change to degraded mode starts when the age of a HI port's queued request
reaches ``OVERRUN_LIMIT`` + 1 cycles, counted from its queue write
(``IRQ_STATUS`` bit 0 is set), or when you write 1 to ``CTRL[0]``. Lowering
``OVERRUN_LIMIT`` below the age of a request already queued does not flag that
request, in ``STATUS[7:4]`` or otherwise. ``STATUS[1:0]`` reads 1 (changing)
from the start of the change.

A port whose action is THROTTLE with a ``THROTTLE`` limit of 0 is treated as
a dropped port in every respect below. Otherwise a root blocker of a HI request
on such a port would never issue in degraded mode, and the HI request would
wait for ever. Outside normal mode the dropped ports follow ``THROTTLE`` as
written: a write that sets a throttled port's limit to 0 stops the port, and
one that raises it from 0 releases the stop, and the port is throttled from
then on. When a port becomes dropped in degraded mode or while returning and
still has requests queued, the change starts again (``STATUS[1:0]`` reads 1).
Its queued requests drain as below, and degraded mode takes effect again at the
first frame boundary after the drain. A return that you requested while
returning is kept, and starts when degraded mode is in effect again. Otherwise
a HI request behind one of those requests under the same-block rule would wait
for ever, and its overrun would cancel every return.

During the change:

- ports whose action is DROP are stopped. They accept no new AW or AR, send no
  new request to the scheduler and get no credits. Their queued requests drain
  as pressing requests (see `Arbitration`_), whatever the write batch.
- ports whose action is THROTTLE issue nothing new, except a root blocker of a
  draining request or of a HI request. Such a request issues and joins the
  drain.
- ports whose action is KEEP go on as before.
- rows whose last ACT or column command was for a dropped or throttled port are
  precharged once no draining request needs them.

The drain is complete when all dropped ports have acknowledged their stop, no
request of a dropped port or that joined the drain is queued, and no row of a
dropped or throttled port is open. Degraded mode takes effect at the first frame
boundary after that. With nothing to drain, degraded mode takes effect at the
first frame boundary after the change starts, or at the next one when the
first comes less than eight cycles after the start. ``STATUS[1:0]`` reads 2
and ``IRQ_STATUS`` bit 4 is set.
The scheduler changes its mode at its own frame boundary, two cycles ahead of
the pins, and the top registers it once more. ``STATUS[1:0]`` therefore holds
the new mode from the last cycle of the old frame at the pins, one cycle before
the boundary, and a read whose sample cycle (see `Register port protocol`_)
is that cycle or later returns it. Such a read has its ``cfg_ack`` after
the boundary. The same holds for the return to normal mode.

In degraded mode:

- dropped ports issue no command, and their AW and AR channels stall,
- each throttled port issues at most ``THROTTLE`` column commands (RD16 or
  WR16) a frame, counted from the frame boundary in selection cycles, and its
  ACT and PRE are eligible only while it has some of that limit left. A
  column command counts against the limit from the second cycle after its
  selection, so an ACT or PRE of the port can still be selected in the cycle
  after the column that uses the limit up. The limit also holds while
  returning.
- free cycles go to HI ports first (see `Arbitration`_).

Writing 1 to ``CTRL[1]`` in degraded mode starts the return. ``STATUS[1:0]``
reads 3 (returning). At the next frame boundary the controller is in normal
mode, ``IRQ_STATUS`` bit 4 is set, the stop of dropped ports falls, and their
AW and AR readies rise by the twelfth cycle after that boundary.
The dropped ports get credits again once they have lowered their stop
acknowledge.

Mode requests that meet a change are resolved as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - ``CTRL[0]`` or an overrun during the change or in degraded mode
     - No further effect
   * - ``CTRL[1]`` during the change
     - Remembered. The return starts once degraded mode has taken effect.
   * - ``CTRL[0]`` or an overrun while returning
     - Cancels the return. The controller stays in degraded mode. A HI
       request over ``OVERRUN_LIMIT`` cancels the return even if it passed
       the limit before the return started, so a ``CTRL[1]`` written while
       one is queued has no lasting effect.
   * - ``CTRL[1]`` in normal mode or while returning
     - No effect
   * - ``CTRL[0]`` and ``CTRL[1]`` in one write
     - In normal mode the degraded request alone acts. In any other mode the
       normal request alone acts.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Same block, two ports, either a write
     - Executed in the order of arrival at the scheduler, port 0 first for
       requests that arrive in the same cycle. At AXI the order is free unless
       one request was issued after the other's response (B or last R beat).
   * - Same block, two reads
     - Order free. Both return the same data.
   * - Same block, AR and AW of one port
     - Order free unless one was issued after the other's response. A read
       issued after B sees the write. A write issued after the last R beat
       does not change the data of that read.
   * - Same block, two writes of one port
     - Executed in AW order.
   * - Read and write blocks of one port ready for one credit
     - Sent in turn. The block of the other kind than the port's last request
       goes first.
   * - Two ports in one cycle
     - Arbitration decides, as in `Arbitration`_.
   * - Owner's request behind another port's request on one block
     - The blocking request issues in the owner's slot as if it were the
       owner's. The slot is not lost.
   * - Commit against traffic
     - The running frame is never changed. The table changes at frame
       boundaries only, and the guard reads the next table across them, so
       no reserved slot is lost across a change.
   * - Commit while one is being checked
     - Cannot happen at the pins, because the ``COMMIT`` write is acknowledged
       only after the answer.
   * - Commit while an accepted one is pending (not yet next)
     - The new commit is checked. If it is accepted it replaces the pending
       table. If it is refused the pending table stays.
   * - Shadow written after a commit
     - No effect until the next commit.
   * - Refresh against an owner's slot
     - A private bank's refresh is held through its owner's reserved slots
       and while one of them starts within tRFCpb (tRP + tRFCpb for its
       precharge), urgent or not. A shared bank's refresh passes the guard,
       except an urgent refresh, which passes the bank part for slots not yet
       started. The owner's requests to
       that bank are then excused until tRFCpb after the REFpb.
   * - Mode requests and overruns during a change
     - As in the table of `Degraded mode`_.
   * - Commit during a mode change
     - Independent. The table and the mode each change only at frame
       boundaries, by their own rules.
   * - Stop against a request in flight
     - A request that a port sends before its stop acknowledge is queued and
       drains. Credits come back only with the acknowledge.
   * - Stop against a credit in flight
     - A credit granted before the stop reaches the port before the stop, so
       the port counts it and gives it back with the acknowledge.
   * - Two owners in adjacent slots
     - The first owner's commands pass the guard of the second owner's slot
       like any other port's. The slot deadlines of the first owner's slot
       leave room for that guard, and a command that it holds back is not a
       chance of the first owner, so neither slot is lost by it.
   * - Two owners on different rows of one shared bank
     - The bank is kept for neither owner. Each owner's request to the bank is
       excused while the other's is queued, and the requests issue in the
       order that arbitration gives them.
   * - Dropped port's read waits behind a throttled port's older write
     - The throttled write issues during the change and joins the drain.
   * - HI request behind the write of a port throttled to 0 bursts a frame
     - The throttled port acts as a dropped one, so its write drains during
       the change.
   * - Interrupt event and its clear in one cycle
     - The bit stays set.
   * - Counter clear against counted events
     - An event in the cycle before the clear reaches the port is lost. Every
       later event is counted.
   * - Core reset during a register transfer
     - The transfer completes after the core leaves reset with ``cfg_ack``,
       ``cfg_err`` = 1 and ``cfg_rdata`` = 0. A write cut this way may or may
       not have taken effect, and the core reset clears it anyway.
   * - Register transfer started during a core reset
     - Held until the core leaves reset, then executed normally. A transfer
       whose ``cfg_req`` rises within four ``cfg_clk`` cycles after
       ``core_rst_n`` falls is either cut or held, and which one is free.
   * - Register port reset during a transfer
     - No ``cfg_ack`` is given for it, and a write in progress may or may not
       take effect. The core side finishes the access without an acknowledge,
       and the front end starts no new transfer until the core side's
       acknowledge is low, so a new transfer never receives the old response.
   * - Core reset during an AXI transfer
     - Requests accepted before the reset are lost without a response.
       The readies are low during the reset.
   * - Core reset during initialisation or an update
     - ``dfi_reset_n`` falls, the handshake is abandoned (requests and
       acknowledges of the top go low), and initialisation starts again after
       the reset.
   * - PHY update request before DRAM ready
     - Held until DRAM ready, then served before the first command.
   * - Controller and PHY update due together
     - Served one after the other, the PHY update first.


Resets
======

Both resets are active low and asynchronous at the pins. Each is synchronised
in its own domain, and both clocks must run during reset.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and 4 ``cfg_clk`` cycles (40 ns at nominal
       clocks)
     - the core domain: the scheduler, the ports, the DFI state, the
       configuration registers, the DRAM (through ``dfi_reset_n``)
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the register port front end and ``cfg_irq``

Inside the core domain the reset passes five register stages (two in the
synchroniser, the tree root, the register beside each partition and the
partition's pin register) and clears the logic at the sixth ``core_clk`` edge.
The functional flops have synchronous resets, and the core domain alone would
need about seven cycles. The longer requirement comes from the register port
front end, which must see the core reset through its own two-flop synchroniser
on ``cfg_clk`` to end a transfer that the reset cuts. An asynchronous edge can
miss one sampling edge and the synchroniser takes two more, so the reset must
last four ``cfg_clk`` cycles. At the nominal clocks 32 ``core_clk`` cycles and
four ``cfg_clk`` cycles are both 40 ns. ``cfg_rst_n`` needs the same four
``cfg_clk`` cycles for its own synchroniser.

Core reset alone
----------------

The core reset reaches the logic through the synchroniser and the reset tree,
so its effects at the pins follow the pin by a few cycles. Counting the first
``core_clk`` edge that samples ``core_rst_n`` low as edge 1:

- ``awready``, ``wready`` and ``arready`` of all ports are low from edge 3 on,
  before the logic of any partition is reset at edge 6,
- ``bvalid``, ``rvalid``, ``dfi_cs``, ``dfi_wrdata_en``, ``dfi_rddata_en``,
  ``dfi_init_start``, ``dfi_ctrlupd_req`` and ``dfi_phyupd_ack`` are low and
  ``dfi_reset_n`` is low from edge 6 on,
- the register port front end holds back its request into the core and
  ``cfg_ack`` once it has synchronised the reset, within four ``cfg_clk``
  cycles.

The outputs that are low from edge 6 on can already fall between edge 1 and
edge 6, so a command, an ACT2 or a data burst to the DRAM, which is being
reset, can be cut short. A B or R transfer can still complete before edge 6.
The readies rise only after every partition has left reset, so a transfer on
AW, W or AR is never accepted while the logic behind it is in reset.

After the reset all registers have their reset values, the DRAM contents are
lost, and the initialisation of `Initialisation`_ runs again. When
``core_rst_n`` rises, ``dfi_reset_n`` and ``dfi_init_start`` rise together five
``core_clk`` cycles after the pin. Requests accepted before the reset get no
response, and so do transfers on AW, W and AR at edges 1 and 2, while the
readies are still high. A read data beat that the PHY returns after
the reset, with no read outstanding, is discarded and sets ``IRQ_STATUS`` bit 5.

In the first cycle in which a ready is high after the reset, a transfer is
accepted normally. It is executed once DRAM ready is set.

Register port reset alone
-------------------------

``cfg_rst_n`` resets only the register port front end and the ``cfg_irq``
synchroniser. The core domain, its registers and the traffic are not affected.
Counting the first ``cfg_clk`` edge that samples ``cfg_rst_n`` low as edge 1,
``cfg_ack`` and ``cfg_irq`` are low from edge 3 on for as long as the reset
lasts, so a sample taken at edge 4 or later sees them low. A transfer cut by it
loses its response, and a write that had already crossed into the core takes
effect. After the reset the front end waits until the core side's acknowledge
is low before it starts a transfer, so a ``cfg_req`` raised in the first cycle
after the reset is served, perhaps a few cycles later than usual.

Both resets together
--------------------

Both domains start from their reset state. The order in which the two pins rise
is free. A register transfer started after ``cfg_rst_n`` rises but while the
core is still in reset waits until the core leaves reset and then runs
normally.


Latency bounds
==============

Both bounds hold in the uncontended case: the port and the scheduler queue are
otherwise idle, the request's bank is closed or open on the request's row, no
refresh is due, no update is in progress, and the cycles in question are in the
port's own
reserved slot (HI port) or are free cycles (LO port). For a HI port, the slot
must cover the cycle in which the command reaches the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 40 10 10

   * - Bound
     - Measured
     - Bound
     - Design
   * - Read request to first DFI command
     - from the AR transfer at the pins (cycle 0) to the cycle in which the
       request's ACT1 or RD16 is on the DFI pins
     - 6
     - 6
   * - DFI read data to AXI R valid
     - from the cycle in which beat 0 is on the pins with
       ``dfi_rddata_valid`` (cycle 0) to the cycle in which its beat is on
       ``rdata`` with ``rvalid``, given ``rready`` high and an empty return path
     - 7
     - 5

The read command takes all 6 of its cycles, with no margin. The scheduler
captures its request inputs in a register at its pins and writes the queue
entry in the next cycle (*Gyrolite-DMC specification*, section Pipeline).

The 6-cycle bound holds for the uncontended case only. With LO traffic
present, an LO command selected in the cycle before the owner's request is
eligible, or an LO ACT selected in the owner's slot before it (tRRD), delays
the owner's first command. The owner's own earlier read to another row of the
same bank also holds its precharge for tRTP. The reference model, which counts
the queue write 3 cycles after AR, shows 7 cycles from AR to the first command
in its sweep with LO traffic, and showed 8 and 11 cycles behind the owner's own
read before HI requests were aged. The slot is not lost by them.

The testbench prints the worst value of each over its uncontended reads as
``FIGURE read_cmd_latency_cycles`` and ``FIGURE read_data_latency_cycles``.
In runs with LO traffic it judges the reserved slots instead of the bound.


Sustained workload
==================

The sustained workload must keep data beats on at least 3 of every 4 cycles.
It runs with one HI port in its reserved slots and three LO ports streaming, so
that the same run also judges the reserved slots.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Register
     - Value
     - Meaning
   * - ``PORT_CLASS``
     - 0x00000081
     - port 0 HI, ports 1 to 3 LO (the reserved entries field, 8, has no
       effect)
   * - ``BANK_OWNER``
     - 0
     - all banks owned by port 0 (only banks 0 to 3 are private)
   * - ``BANK_RESERVED``
     - 0x000F
     - banks 0 to 3 (bank group 0) private to port 0
   * - ``SLOT_TABLE_LO``
     - 0x80084444
     - slots 0 to 3 reserved for port 0, slots 4 and 7 refresh
   * - ``SLOT_TABLE_HI``
     - 0
     - slots 8 to 15 free
   * - ``SLOT_CYCLES``
     - 16
     - 256-cycle frame

The other registers keep their reset values, including ``WRITE_BATCH`` (12 and
4).
The commit passes its check: N_REF and K are 2 and 8, and both refresh slots
are followed by eight slots free of port 0.

Each port p streams 512-byte bursts (``AxLEN`` = 15, aligned to 512 bytes)
through its own bank group. Burst n of port p has bank 4p + (n / 8) mod 4,
row 1024 x p + n / 32 and column 8 x (n mod 8), so a 4 KB row holds eight
bursts, and the port moves to the next bank of its group after each row and to
the next row after the four banks. Port 0 only reads. Ports 1 to 3 write every
sixteenth burst (n mod 16 = 15) and read the others, so the write goes to a row
that the port has just read. ``rready`` and ``bready`` are always high, and AR,
AW and W are always offered.

The figure is measured over a window of at least tREFI cycles that starts once
all ports have data flowing, as

   ``dfi_data_beat_pct`` = 100 x (cycles with ``dfi_wrdata_en`` high + cycles
   with ``dfi_rddata_en`` high) / cycles in the window.

tRTW and tWTR keep the two counts apart, and no cycle is counted twice.

Reads of different ports alternate bank groups, so back-to-back RD16 commands
meet tCCD_S (2 cycles) rather than tCCD_L, and the data bus can be full. Port 0
alone reads one block every 4 cycles in its slots, and the LO ports fill the
cycles between. The expected figure follows from the overheads for every 128
blocks that the LO ports move, which include one write burst of eight blocks:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Overhead for 128 LO blocks (256 beat cycles)
     - Cycles
   * - Read-to-write turnaround (tRTW + WRLAT - RDDATA_EN - 2)
     - 4
   * - Write-to-read turnaround (tWTR + RDDATA_EN - WRLAT - 2)
     - 23
   * - Eight writes in one bank group at tCCD_L instead of tCCD_S
     - 16
   * - A write burst split by port 0's slots (the guard holds LO writes from 3
       cycles before port 0's slots to their end, about 0.4 of the bursts,
       27 cycles each)
     - 10
   * - Activates (two rows, the ACT2 cycle delays one RD16 each)
     - 2
   * - Refresh (16 REFpb in 3120 cycles, one reopening activate each)
     - 2
   * - Total
     - 57

The expected figure is 256 / (256 + 57), about 82%. A write burst from a
single port waits in the queue until the LO writes queued reach the high
watermark or its oldest write reaches the age cap, and its 6 queue entries
stay full meanwhile. One port alone cannot reach the high watermark of 12 with
its 6 entries, so a lone write burst starts its batch by the age cap. The
other two LO ports keep the bus busy during that wait. The reference model
gives 80.7% over cycles 1000 to 7960. It is below the estimate because port 0's
reads that pass the age cap also take free cycles, and its reads, all in bank
group 0, follow each other at tCCD_L.
