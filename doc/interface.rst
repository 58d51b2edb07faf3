Interface
=========

This document gives what a verifier sees at the pins and registers of
``rtt_top``. Formats that travel through the ports (descriptor, slot,
record, export frame, register protocol, trace record) and the register
map are defined once in the specification, and are referred to here by
their section names.

Pins
----

Every pin is LVCMOS25 (all banks at 2.5 V). The ball, bank and direction
of every port, and the reasons for them, are given in the pin and bank
plan, section Pin list. ``constraints/rtt_top.lpf`` sets them and
``flow/pins.py`` generates it from the Trellis database. ``clk_osc``
(25 MHz) feeds only the PLL.

================ ================================================================
Pin              Behaviour
================ ================================================================
``reset_n``      Asynchronous, active low, the board's power-on reset. Every domain
                 is reset while it is low and released on its own clock after it
                 rises.
``led[0]``       PLL locked
``led[1]``       at least one tap port enabled
``led[2]``       management link up at 1000 Mb/s (in-band status of the
                 management PHY)
``led[3]``       trace overflow flag
================ ================================================================

Clocks
------

================ ============ ===================================================
Clock            Frequency    Source
================ ============ ===================================================
``sys_clk``      125 MHz      PLL CLKOP, 25 MHz x 30 = 750 MHz VCO, divided by 6
``eng_clk``      93.75 MHz    PLL CLKOS, same VCO, divided by 8
``rx_clk[k]``    125 MHz      ``tap_rxc[k]``, free running from the tap PHY
``mgmt_rx_clk``  125 MHz      ``mgmt_rxc``
================ ============ ===================================================

Each SRAM clock is ``eng_clk`` forwarded inverted by an ODDRX1F and then
delayed by 43 steps of the output delay cell, so it reaches its SRAM about
1 ns before the next rising edge of ``eng_clk``. ``mgmt_txc`` is ``sys_clk``
forwarded in phase by an ODDRX1F. The receive clocks reach their capture
cells through a DCC and the primary clock network. Every pair of clocks is
treated as asynchronous.

Tap ports
---------

A tap port only receives. Its PHY runs RGMII with internal delay on RXC
(RGMII-ID, a board strap), so the data at the pins is centred on both RXC
edges. The port is visible in its counters (specification, section
Per-port counters), in the records and statistics of the flows it carries,
and in the trace. A frame produces at most one descriptor. A port is taken
out and brought back as in the specification, section Port flush and
rejoin, and its in-band status and clock are watched from ``sys_clk``.

Every data and RX_CTL input passes an input delay cell in its SCLK_CENTERED
setting before its IDDRX1F. The delay makes up for the longer path of RXC
through the PCLK input, a DCC and the primary network, so each sample is
taken near the middle of the data eye. The pin timing and its margins are
in the section Timing budgets.

SRAM ports
----------

Each engine drives one 512K x 36 pipelined NoBL synchronous SRAM. The word
address is ``{slot[13:0], word[4:0]}``. Every cycle is a new load
(``sramN_adv`` held low), ``sramN_cen_n`` is held low while the engine runs,
``sramN_bw_n`` is all low on a write (whole 36-bit words only) and
``sramN_oe_n`` is high exactly while the FPGA drives ``sramN_dq``. A read
or write is one cycle with ``sramN_ce_n`` low and ``sramN_we_n`` giving the
direction, and an idle cycle has ``sramN_ce_n`` high. Write data is driven on ``sramN_dq`` in
the second cycle after its address, as the NoBL protocol requires, and
``sramN_dq`` is released in every other cycle, so reads and writes follow
each other in any order without idle cycles. The engine sees read data
five ``eng_clk`` cycles after it issues the read.

During an ``eng_clk`` reset and for two cycles after it, ``sramN_ce_n`` is
high, so no write can take an undriven data phase. The forwarded clock runs
through resets. Words 20..31 of every slot are never accessed. The SRAM
contents at power-up are not used, because a slot's words are written
before they are read, as the seen and count bits record.

Address, control, write data and ``sramN_oe_n`` leave I/O registers on the
rising edge of ``eng_clk``, and the drive enables of ``sramN_dq`` leave the
tristate registers of the same cells. Because the SRAM clock arrives about
1 ns before the next rising edge, every output changes about 4.5 ns after
an SRAM edge and 6 ns before the next. A write drives the bus from about
4 ns after the SRAM edge before the one that takes its data to about 4 ns
after that edge. ``sramN_oe_n`` follows the drive with about 1.3 ns of
output delay, so after the last write the SRAM turns its output on only
once the FPGA has released the bus. Read data pass about 0.4 ns of input
delay and are taken by the input registers at the first rising edge after
the SRAM edge that ends them. The budget is in the section Timing budgets.

Management port
---------------

The management PHY runs RGMII-ID on both directions. ``mgmt_txc`` is
``sys_clk`` forwarded by an ODDRX1F and the data leave from ODDRX1F cells
with the same clock, edge aligned within the routed skew (the PHY adds the
clock delay). The port sends and receives these frames:

* ARP replies for the device IPv4 address, to requests for it.
* Register responses (specification, section Register protocol).
* Export frames (specification, section Export frame).

Frames never interleave. A pending ARP reply goes first, then a pending
register response, then an export frame. The transmitter leaves at least
the 12-byte interframe gap (16 bytes between frames sent back to back) and
sends the 7-byte preamble and SFD before each frame.

``mgmt_mdc`` runs at ``sys_clk`` / 64 (1.95 MHz) only while a clause 22
frame started through the MDIO register is in progress, and is low
otherwise. ``mgmt_mdio`` is driven on the falling edge of MDC, released for
the turnaround and the data of a read, and sampled on the rising edge.

Timing budgets
--------------

Each external interface is budgeted at its pins below. A figure is marked
as assumed (with its source), as Trellis (the speed 8 timing data of
Project Trellis, named by cell and path), as routed or as RTL. Routed
figures come from the committed seed of the full place and route:
``flow/pnr.sh`` writes nextpnr's SDF beside the routed design, and
``flow/io_timing.py`` recomputes every margin from the two and fails on a
negative one. ``make io-timing`` runs it on the committed seed, and ``make
full`` runs it after packing. The release 1.0 figures come from the routed
design of ``f3bf01b`` seed 4, whose SDF was written by loading that routed
design into nextpnr again without placing or routing
(``runs/io_timing.md``), and they equal those of the I/O probe.

``flow/io_probe.sh`` places and routes only the pin cells of ``rtt_top``
with the same modules and constraints in about a minute. It is the check's
own test in ``make flow-test``, which expects every margin positive on the
probe and a failure when the clock routes into the management TXD
registers are made 1 ns slower. The same check fails on the I/O of commit
``e58dad0`` (missing input delays, address and write data hold of -0.56 ns
at each SRAM, bus overlap) and on every other SRAM scheme compared below.

nextpnr models the DCC and the primary clock network with no delay, and the
paths between a pin and its I/O logic cell with none either. The routed
figures therefore cover the fabric routes and the 0.25 ns from each clock
pin to its DCC, and the clock insertion of the receive ports is taken from
the data sheet's figures for the input structure we use. The margins hold
for the assumed figures, and a part or board with other figures must be
budgeted again with the check.

Tap RGMII receive (each of the eight ports):

================================================== ============ ==============================================
Item                                               Value        Source
================================================== ============ ==============================================
RXC period                                         8 ns         125 MHz, +-100 ppm (assumed)
data and RX_CTL valid before each RXC edge, pins   1.0 ns min   assumed, RGMII Version 2.0, timing
                                                                specifics, TsetupR with internal delay
data and RX_CTL valid after each RXC edge, pins    1.0 ns min   assumed, same table, TholdR (a typical
                                                                gigabit PHY data sheet gives 1.2 ns)
input delay setting                                39 steps     SCLK_CENTERED, read from the routed design
setup needed at the pins, centred DDR X1 input     0.52 ns      assumed, ECP5 and ECP5-5G Family Data Sheet,
                                                                external switching characteristics, DDR X1
                                                                input centred, clock on a PCLK pin
hold needed at the pins, same                      0.52 ns      assumed, same table
RXC pin to DCC                                     0.25 ns      routed
DCC and primary network                            0 ns         routed, not modelled by nextpnr
pad to input, LVCMOS25                             0.83-0.88 ns Trellis, PIO LVCMOS25, PAD to PADDI
IDDRX1F setup, hold                                0.31, 0.20   Trellis, IOLOGIC IDDRX1F, DI to CLK
setup margin                                       0.48 ns      1.0 less 0.52
hold margin                                        0.48 ns      1.0 less 0.52
================================================== ============ ==============================================

The routed clock path is the same on all eight ports, so its spread is 0.00
ns, and we allow 0.5 ns (assumed) for the primary network that nextpnr does
not model. The input delay adds about 1 ns (39 steps of about 25 ps,
assumed) to every port alike. The pin-to-timestamp spread is then 8 ns of
quantization, 1.5 ns of time-base route spread, 0.5 ns of clock insertion
spread and 1 ns of PHY delay spread (assumed), 11 ns against the 16 ns
allowed.

Management RGMII receive (``mgmt_rxc`` on PCLKT1_0):

================================================== ============ ==============================================
Item                                               Value        Source
================================================== ============ ==============================================
data and RX_CTL valid before and after RXC, pins   1.0 ns min   assumed, as for the tap ports
input delay setting                                39 steps     SCLK_CENTERED, read from the routed design
setup and hold needed at the pins                  0.52 ns each assumed, as for the tap ports
RXC pin to DCC                                     0.25 ns      routed
setup margin, hold margin                          0.48 ns each
================================================== ============ ==============================================

Management RGMII transmit. The PHY adds the TXC delay (RGMII-ID), so TXC,
TXD and TX_CTL leave edge aligned from ODDRX1F cells on ``sys_clk``:

================================================== ============ ==============================================
Item                                               Value        Source
================================================== ============ ==============================================
ODDRX1F clock to output                            0.74 ns      Trellis, IOLOGIC ODDRX1F, CLK to IOLDO
pad output, LVCMOS25                               1.74-1.77 ns Trellis, PIO LVCMOS25, PADDO to PAD
clock arrival difference between the six cells     0 ns         routed
primary network skew between I/O cells             0.2 ns       assumed, not modelled by nextpnr
TXD and TX_CTL to TXC skew at the pins             0.03 ns      from the two Trellis ranges
board trace mismatch                               0.1 ns       assumed
skew allowed at the transmitter                    +-0.5 ns     assumed, RGMII Version 2.0, timing
                                                                specifics, TskewT
skew margin                                        0.17 ns      0.5 less 0.03, 0.2 and 0.1
TXC high and low time                              4.0 ns       RTL, ``sys_clk`` halves
TXC duty cycle allowed                             45 to 55 %   assumed, RGMII Version 2.0, Duty_G
duty margin                                        0.2 ns       0.4 ns allowed less 0.2 ns half-period
                                                                error (assumed)
================================================== ============ ==============================================

MDIO. MDC is a fabric register output, high and low for 32 ``sys_clk``
cycles each. MDIO is driven one cycle after MDC falls and read through two
flops, whose first samples it 62 cycles after MDC rises:

================================================== ============ ==============================================
Item                                               Value        Source
================================================== ============ ==============================================
MDC period, high time, low time                    512, 256,    RTL
                                                   256 ns
MDC minimum period, high and low time              400, 160,    assumed, IEEE 802.3, clause 22, MDC
                                                   160 ns
MDC and MDIO routes from their flops to the pads   0.98-1.41 ns routed
pad output, LVCMOS25                               1.74-1.77 ns Trellis, PIO LVCMOS25, PADDO to PAD
MDIO setup and hold needed at the PHY              10 ns each   assumed, IEEE 802.3, clause 22, MDIO timing
MDIO setup margin at the PHY                       237.5 ns     248 less 0.46 of route difference and 10
MDIO hold margin at the PHY                        253.5 ns     264 less 0.46 and 10
PHY MDIO output after MDC rises                    0 to 300 ns  assumed, IEEE 802.3, clause 22, MDIO timing
read sample after MDC rises at the flop            496 ns       RTL
MDC to the PHY and MDIO back, with 0.5 ns flights  5.6 ns max   routed, Trellis and assumed flights
read setup margin                                  190.4 ns     496 less 300 and 5.6
read hold margin                                   16 ns        the next change comes after the next rise
margins on the MDC limits                          112, 96,     512, 256, 256 less the minimums
                                                   96 ns
================================================== ============ ==============================================

SRAM 0. Address, control, write data and OE# leave I/O registers (OREG)
on the rising edge of ``eng_clk``, and the drive enables of DQ leave the
tristate registers (TSREG) of the same cells. Read data pass an input delay
into input registers (IREG). The forwarded clock leaves an ODDRX1F on the
falling edge. Times are from the rising edge of ``eng_clk`` at the I/O
cells.

================================================== ============ ==============================================
Item                                               Value        Source
================================================== ============ ==============================================
``eng_clk`` period                                 10.667 ns    93.75 MHz
OREG clock to output                               1.02 ns      Trellis, IOLOGIC OREG, CLK to IOLDO
ODDRX1F clock to output                            0.74 ns      Trellis, IOLOGIC ODDRX1F, CLK to IOLDO
TSREG clock to output                              0.76 ns      Trellis, IOLOGIC TSREG, CLK to IOLTO
pad output, LVCMOS25                               1.74-1.77 ns Trellis, PIO LVCMOS25, PADDO to PAD
pad enable, LVCMOS25                               1.75-1.94 ns Trellis, PIO LVCMOS25, PADDT to PAD
pad to input, LVCMOS25                             0.83-0.88 ns Trellis, PIO LVCMOS25, PAD to PADDI
IREG setup, hold                                   0.32, 0.26   Trellis, IOLOGIC IREG, DI to CLK
delay cell step                                    25 ps        assumed, not in the Trellis data and not
                                                                modelled by nextpnr
SRAM clock output delay                            43 steps     RTL, read from the routed design (1.08 ns)
OE# output delay                                   52 steps     RTL, read from the routed design (1.30 ns)
DQ input delay                                     16 steps     RTL, read from the routed design (0.40 ns)
clock arrival difference between the I/O cells     0 ns         routed
primary network skew between I/O cells             0.2 ns       assumed, not modelled by nextpnr
half-period error of ``eng_clk`` at the I/O cells  0.2 ns       assumed
board flight, each way                             0.3-0.5 ns   assumed, short routes on the top edge
SRAM clock to output, output hold                  3.2, 1.0 ns  assumed, 512K x 36 pipelined NoBL SRAM of
                                                                the 200 MHz class, switching
                                                                characteristics
SRAM setup, hold (address, control, data)          1.4, 0.4 ns  assumed, same part
SRAM clock to low Z, clock to high Z               1.0 min,     assumed, same part
                                                   3.2 max ns
OE# to data valid, OE# to low Z, OE# to high Z     3.2 max,     assumed, same part
                                                   0 min,
                                                   3.2 max ns
SRAM clock edge at the SRAM                        9.13-9.77 ns derived, 0.9 to 1.5 ns before the next
                                                                rising edge
address and control setup, hold margins            4.10, 3.50   routed check
write data setup margin                            4.10 ns      routed check
write data hold margin, next write                 3.50 ns      routed check
write data hold margin at the release              3.26 ns      routed check, the FPGA drives until then
read data setup, hold margins                      6.22, 0.38   routed check
read then write, SRAM off before the FPGA drives   0.46 ns      routed check, SRAM clock to high Z
read then write, OE# high after the read is taken  5.42 ns      routed check
write then read, release before the SRAM drives    0.95 ns      routed check, OE# low to low Z
write then read, read data setup after OE# low     0.59 ns      routed check
================================================== ============ ==============================================

SRAM 1 has the same cells and assumed figures, and its pins sit in banks
1 and 2. The check gives the same margins as for SRAM 0.

Both turns of the bus are judged. When a read is followed by a write, the
SRAM turns its output off at most 3.2 ns after the edge that ends the read,
and the FPGA starts to drive at least 3.85 ns after that edge. When a write
is followed by a read, the SRAM's clock alone would let it drive 1.0 ns
after the edge that takes the write data, while the FPGA drives until 3.85
to 4.89 ns after that edge. OE# goes low at least 1.15 ns after the latest
release, and the read data then still reach the FPGA 0.59 ns before the
setup of the capture edge. OE# counts only because its register takes the
inverse of the DQ drive enable at the same edges. The check verifies this
in the routed netlist, and the unit testbench of ``sram_ctrl`` asserts it
every cycle.

The three delays are not characterized for the part. If every delay cell
is off its assumed step by the same factor, every margin stays positive for
steps from 19 to 33 ps (``--delay-step``). The read data hold and the read
to write turn trade against each other through the SRAM clock delay, and
the input delay was added to balance them (0.18 and 0.26 ns without it).

We compared these schemes on the I/O probe (seed 1, worst of the two SRAMs,
failing items only):

=============================================== ==========================================================
Scheme                                          Check
=============================================== ==========================================================
clock in phase, OREG outputs, IREG capture      address and write data hold -0.56, hold at the release
(commit ``e58dad0``)                            -0.80, read then write -3.60
as above, 40 steps of output delay on address,  hold at the release -0.80, read then write -3.60
control and write data (option a)
clock in phase, outputs from ODDRX1F changing   hold at the release -0.80, read then write -3.60
half a period from each SRAM edge
clock inverted, OREG outputs, falling-edge      write then read -5.16, read data taken half a cycle
IREG capture, OE# low (option b)                earlier, which changes the engine's read latency
clock inverted, OE# following the drive,        read data hold -1.09
rising-edge capture
clock inverted and delayed 51 steps, OE#        none, worst margin 0.18 (read data hold)
following the drive, no input delay
clock inverted and delayed 43 steps, OE#        none, worst margin 0.38 (read data hold), the
following the drive, 16 steps of input delay    scheme in use (option c)
=============================================== ==========================================================

Without OE#, a drive enable from one register drives DQ for a whole period,
while the SRAM leaves only 10.67 - 3.2 + 1.0 = 8.5 ns between turning off
one read and turning on the next, so one of the two turns overlaps whatever
the clock phase. nextpnr 0.11.1 packs a delay cell behind an ODDRX1F or an
output register and gives it no delay in timing, which the check adds. It
rejects a delay cell on the drive enable of a pin, so an output delay moves
the data but not the drive. A drive enable on the
falling edge cannot share an I/O cell with data registers on the rising
edge, because the output registers of a cell share one clock polarity.
nextpnr 0.11.1 packed such a pair without an error and put both on the
rising edge. A second clock from the PLL with a phase offset would replace
the clock delay cell with an exact phase, at the cost of a twelfth global
clock, and was not tried.

Registers
---------

Registers are reached only through the register protocol. Their addresses,
widths, reset values and side effects are those of the register map in the
specification. Commands of one request execute in order, each complete
before the next starts, so a read after a write in the same request sees
the write. A register in the ``eng_clk`` domain is reached through a
request and acknowledge bridge, and a command that finds that domain in
reset completes at once with status 3.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can reach one address or
resource in the same cycle or overlap in time, and the case or bench that
exercises it. Cases are top-level testbench cases in ``tests/cases``,
``tb_*`` names are unit testbenches and ``model_*`` names are the Murphi
models. "None" means that no bench aims at the meeting.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Requests
     - Outcome
     - Exercised by
   * - Both directions of one flow
     - The symmetric hash sends both to one engine. The engine issues them
       oldest head timestamp first, and the lower port first on equal
       timestamps. A head 128 ticks or more later than a head in flight
       waits, so an acknowledgment cannot overtake the data it covers.
     - ``ack_before_data``, ``ping_pong``, ``reordered_ack``
   * - Two operations on one slot in flight
     - They execute in issue order. The younger takes the writes and status
       of the operations issued one and two frames before it through
       forwarding, newest first, so the result equals sequential execution.
     - ``forward_n2_recreate``, ``back_to_back_create``,
       ``probe_end_next_frame``, ``model_engine``
   * - A tag mismatch and the packets behind it
     - The head stays in its FIFO and is looked up again when the FIFO next
       wins the service order, without the rejected candidate. A mismatch
       that finds four candidates of the head marked already pops the head
       as an untracked flow. The mismatched operation writes nothing and
       nothing of it is forwarded. Packets of one flow keep their order.
     - ``same_fp_retry``, ``same_fp_status_leak``, ``tb_flow_engine``
   * - Index insertion against a lookup
     - A lookup made after an insertion or deletion sees it, either in the
       index or through forwarding at issue. A search holds later lookups
       until its moves are written. A lookup between two moves finds at
       worst a duplicate entry, which names the same slot.
     - ``relocation_full``, ``tb_flow_index``
   * - Two insertions
     - One at a time, in issue order. The second sees the first, so two
       flows never get one slot or one index place.
     - ``back_to_back_create``, ``export_recreate``
   * - A packet and an aging visit or checkpoint on one slot
     - Both are operations and run in frame order with forwarding between
       them. A checkpoint re-evaluates the status at issue, so a stall
       closed or a probe ended in between is left alone. A visit that finds
       the flow active clears the flag and exports nothing.
     - ``long_stall``, ``tb_flow_engine``
   * - A packet and an export on one slot
     - Operations issued before the export's first frame are older and
       their writes are in the record. Packets of other slots may issue
       between the export's frames, and a packet whose lookup gives the
       exported slot, its own flow's or a false match, is held until the
       third frame has issued. A packet of the flow issued after it finds
       the entry deleted and starts a new flow, which may take the freed
       slot.
       An export whose entry is gone or whose flow became active after its
       visit is dropped at issue and the flow stays.
     - ``export_waiting_packet``, ``export_recreate``, ``export_pending``,
       ``export_interleaved_arrival``
   * - Export summary read against RTT results
     - The summary is read after every result of the operations issued
       before the export, and before any result of a new flow that reuses
       the slot.
     - ``tb_stats_unit``
   * - Both engines start an export in the same cycle
     - The record builder takes engine 0's record first. Credit covers both.
     - ``tb_stats_export``
   * - An export start against the release of a frame's records
     - The engine samples credit at its frame boundaries, and a release
       of records in ``sys_clk`` reaches the credit a few cycles later
       through the read pointer's synchronizer. Which boundary sees the
       release decides whether an export waits, so the number of
       export-stall records can differ by one for every backlog whose
       first wait falls within about a microsecond of a release. The
       reference model then gives the count as a range.
     - ``export_stall``, ``long_line_rate``
   * - Results of both engines in one cycle
     - Each enters its engine's queue. The queues are served alternately.
       A full queue loses the result and counts it in RESULT_LOST.
     - None
   * - Snapshot command against counter and histogram updates
     - The snapshot describes one point of the result stream. Every result
       before it is included and none after. Results arriving during the
       copy wait in the queues. The receive, flushed and engine counters
       are latched in the cycle the copy starts.
     - ``tb_stats_unit``, ``tb_port_counters``. ``register_commands``
       takes a snapshot but compares no register value.
   * - Two snapshot commands
     - A command during a copy is taken after the copy ends. Commands in
       one request are taken in order.
     - None
   * - Two forced export commands
     - A command during a forced sweep is kept, and one more sweep starts
       when the running sweep ends, so every flow in use when the command
       was taken is exported. Further commands during the sweep merge into
       the kept one. Each command returns status 0.
     - ``tb_flow_engine`` (``+resweep``)
   * - Register write against a counter update
     - Counters are read-only and not writable. A configuration write takes
       effect at the point the specification names (next visit, next frame
       sent). A write to COMMAND and an event in the same cycle are both
       taken.
     - None
   * - Register write or read against an ``eng_clk`` reset
     - A read of an ``eng_clk`` register, or a COMMAND write with bit 0, 1,
       2 or 6, that finds the domain in reset, or sees it assert while the
       bridge waits, completes with status 3 and has no effect. The bits
       of the same write that act in ``sys_clk`` (3, 4 and 5) still act,
       but bit 3 starts no second reset while the domain is in reset. A
       command that reached the engines before the reset is undone by it.
       Configuration and PORT_FORCE are ``sys_clk`` registers and take a
       write during the reset. A write with bit 3 completes once
       ``sys_clk`` sees the reset, or after 1,023 cycles, and a later
       command of the same request may find the domain in reset (status 3)
       or released. A port counter read cut off by the reset leaves no
       answer behind, so the next read gets its own.
     - ``tb_regbus``, ``tb_port_counters``, ``tb_counter_bridge``,
       ``register_eng_reset``
   * - MDIO and other commands in one request
     - Commands execute in order. An MDIO write completes at once with
       status 0 and starts a frame of 64 MDC bits (4,096 ``sys_clk``
       cycles, 32.8 us), which runs on while the later commands execute.
       A read of MDIO while the frame runs returns bit 31 set. During a
       read frame bits 15:0 hold the data of the last completed read until the
       frame ends. A second MDIO write during the frame has no effect and
       returns command status 4. A ``sys_clk`` reset stops a frame
       in progress with MDC low.
     - ``tb_regbus`` (busy read after a write, ``tb_reg_mdio_busy``,
       ``tb_reg_mdio_held``), ``mdio_access`` (frames 50 us apart)
   * - Reads of multi-word values
     - Snapshot registers do not change between snapshots, so their words
       can be read in any order. TIME_LO and TIME_HI give the time at which
       the request started, so both words of one request agree.
     - ``register_commands`` reads TIME_LO only.
   * - Trace command against a record being stored
     - The command takes the oldest record and the new one is appended. On
       an empty ring TRACE_HI and TRACE_LO become zero and the new record
       stays.
     - ``tb_event_trace``, ``tb_regbus`` (``tb_reg_trace_store``)
   * - Two trace writers in one cycle
     - Both enter their own queues. The ring takes engine 0's record, then
       engine 1's, then the ``eng_clk`` events, then the ``sys_clk``
       events, one per cycle. Each record keeps its own time, so the ring
       order can differ from time order by up to the queue wait.
     - ``tb_event_trace``
   * - ``sys_clk`` trace record against an ``eng_clk`` reset
     - The record waits in the crossing and is taken from the second cycle
       after the release, with the time at which it is taken. The crossing
       holds four records. A record that finds it full is lost, the loss is
       counted after the release, and its marker is stored ahead of the
       records that waited.
     - ``link_change_meets_eng_reset``, ``tb_event_trace``
   * - Descriptor write and read of one FIFO
     - A descriptor is read only after its write pointer is published. A
       flush discards exactly the descriptors published before the write
       pointer value it loads, and counts them.
     - ``tb_desc_fifo``
   * - Port flush against a descriptor in flight
     - A head that the engine has chosen is not flushed. The flush waits
       until the head is popped, and its operation completes and counts as
       usual, or until it is rejected by a tag mismatch, and is then
       flushed. Descriptors published before the flush are discarded and
       counted as flushed. A descriptor that the port is still writing may
       be published after the flush has loaded its pointer. Because the
       engines repeat the flush for as long as the port is disabled, it is
       discarded and counted as flushed too. The port's reset request
       blocks new descriptors within two ``rx_clk`` cycles, so at most one
       descriptor follows the disable. At the rejoin the engines' side is
       enabled 16 ``sys_clk`` cycles before the port's reset ends, so no
       new descriptor meets a flush.
     - ``tb_desc_fifo``, ``link_loss_rejoin``, ``fifo_reset_one_side``.
       ``counts_across_flush`` and ``dropped_retransmission`` compare their
       drop and flushed counters inexactly.
   * - Descriptor write against an ``eng_clk`` reset
     - While the reader is in reset the FIFO reports full, so the port
       drops and counts the descriptor and sets its loss time for that
       FIFO's engine. At the release the FIFO is flushed and its discards
       are counted as flushed. A release that finds the flush begun at the
       reset's assertion still running starts its own flush when that one
       ends. A descriptor that is published after the release's flush has
       loaded its pointer is served.
     - ``fifo_reset_one_side``, ``reset_eng``, ``tb_desc_fifo``
   * - Loss time update against a probe end
     - The probe end uses the engine's own loss times present at its input
       in cycle 9 of its read frame (ack port) and cycle 0 of its write
       frame (data port). A later update cancels later probes only.
     - ``dropped_retransmission`` (probe cancel compared inexactly)
   * - Drop into one engine's FIFO against a probe of the other engine
     - A drop sets the loss time of its port for its own engine only, so
       the other engine's probes on that port end with their samples. A
       port disable sets the loss times of both engines.
     - ``loss_other_engine``, ``tb_port_unit``, ``tb_port_crossing``
   * - Register request, ARP reply and export frame
     - Frames never interleave. A pending ARP reply goes first, then a
       register response, then an export frame. A response waits for the
       frame on the wire and then goes ahead of the next export frame. A
       request behind an ARP request is read once the reply has been sent,
       so export frames can go between the reply and the response.
     - ``tb_mgmt_tx``
   * - Copies of a register request with a write
     - A copy with the kept number gets the kept response, sent to the
       sender of that copy, and no command executes. After a power-on the
       kept number is the start number, and a write request with it is
       answered with type 0x82 without executing. A copy with any number
       other than the kept one and its successor is ignored and counted in
       LATE_REQUESTS. A request with only reads executes each time it
       arrives.
     - ``tb_regbus``, ``model_regproto``
   * - Reset of one domain against traffic
     - As the specification's reset table and the clock and reset plan,
       section Effect on the neighbours, give. No port accepts a transfer
       while the logic behind it is in reset, and the refused items are
       counted.
     - ``reset_sys``, ``reset_eng``, ``reset_mgmt_rx``, ``reset_rx0`` to
       ``reset_rx7``, ``domain_resets``
