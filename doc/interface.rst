Interface
=========

This document gives what a verifier sees at the pins and registers of
``rtt_top``. Formats that travel through the ports (descriptor, slot,
record, export frame, register protocol, trace record) and the register
map are defined once in the specification, and are referred to here by
their section names.

Pins
----

Every pin is LVCMOS25 (all banks at 2.5 V). The ball of every pin is set in
``constraints/rtt_top.lpf``, which ``flow/pins.py`` generates from the
Trellis database, and the tables below are read from it. Directions are
seen from the FPGA.

Tap ports (inputs, RGMII receive). Port k's data is ``tap_rxd[4k+3:4k]``.
RX_CTL sits on the complementary pin of the RXC clock pair.

==== ==== ============ ============ =========================
Tap  Bank RXC          RX_CTL       RXD[3:0], bit 0 first
==== ==== ============ ============ =========================
0    7    P6 PCLKT7_0  P7           L7 L6 K5 L4
1    7    N6 PCLKT7_1  N7           N3 N4 K6 K7
2    6    R7 PCLKT6_0  T7           U6 U7 T4 U5
3    6    P5 PCLKT6_1  P4           R6 T6 R4 T5
4    2    P27 PCLKT2_0 P26          L26 L27 K28 L29
5    2    N27 PCLKT2_1 N26          N30 N29 K27 K26
6    3    R26 PCLKT3_0 T26          U27 U26 T29 U28
7    3    P28 PCLKT3_1 P29          R27 T27 R29 T28
==== ==== ============ ============ =========================

Oscillator, reset, LEDs, management port and SRAMs:

=============== ===== ======= ===============================================================================================================================================
Port            Dir   Bank    Balls, bit 0 first
=============== ===== ======= ===============================================================================================================================================
clk_osc         in    6       AD1
reset_n         in    4       AM28
led[3:0]        out   4       AM29 AL28 AK28 AK32
mgmt_rxc        in    1       A18
mgmt_rxctl      in    1       C18
mgmt_rxd[3:0]   in    1       E17 F17 D18 F18
mgmt_txc        out   0       C17
mgmt_txctl      out   0       D17
mgmt_txd[3:0]   out   0       A17 B17 B16 A16
mgmt_mdc        out   0       D16
mgmt_mdio       inout 0       C16
sram0_clk       out   0       B3
sram0_cen_n     out   0       B4
sram0_ce_n      out   0       A2
sram0_we_n      out   0       A3
sram0_adv       out   0       A4
sram0_oe_n      out   0       A5
sram0_dq[35:0]  inout 0       D7 C7 B7 A7 F8 E8 D8 C8 B8 A8 F9 D9 C9 A9 F10 E10 D10 C10 B10 A10 F11 E11 D11 C11 B11 A11 F13 D13 C13 A13 F14 E14 D14 C14 B14 A14
sram0_bw_n[3:0] out   0       F15 D15 C15 A15
sram0_a[18:0]   out   0,7     F16 E16 C5 D5 C4 C3 D4 E4 F4 F5 B1 C2 D3 D2 F3 E3 C1 D1 F2
sram1_clk       out   1       B29
sram1_cen_n     out   1       B30
sram1_ce_n      out   1       A30
sram1_we_n      out   1       A31
sram1_adv       out   1       A28
sram1_oe_n      out   1       A29
sram1_dq[35:0]  inout 1       C26 D26 A26 B26 E25 F25 C25 D25 A25 B25 D24 F24 A24 C24 E23 F23 C23 D23 A23 B23 E22 F22 C22 D22 A22 B22 D20 F20 A20 C20 E19 F19 C19 D19 A19 B19
sram1_bw_n[3:0] out   2       C28 D28 C29 C30
sram1_a[18:0]   out   2       D29 E29 F29 F28 B32 C31 D30 D31 F30 E30 C32 D32 F31 E32 F32 H32 H31 H30 J30
=============== ===== ======= ===============================================================================================================================================

SRAM 0's address bits 1:0 are in bank 0 and bits 18:2 in bank 7. SRAM 1's
address and byte writes are in bank 2. ``clk_osc`` (25 MHz) enters on
LLC_GPLL0T_IN and feeds only the PLL, and ``mgmt_rxc`` enters on PCLKT1_0.

================ ================================================================
Pin              Behaviour
================ ================================================================
``reset_n``      Asynchronous, active low, the board's power-on reset. Every domain
                 is reset while it is low and released on its own clock after it
                 rises.
``led[0]``       PLL locked
``led[1]``       every tap port enabled
``led[2]``       export frame sent, stretched to 2^24 ``sys_clk`` cycles (134 ms)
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

The SRAM clocks are ``eng_clk`` through ODDRX1F cells and ``mgmt_txc`` is
``sys_clk`` through an ODDRX1F. Every pair of clocks is treated as
asynchronous.

Tap ports
---------

A tap port only receives. Its PHY runs RGMII with internal delay on RXC
(RGMII-ID, a board strap), so the data at the pins is centred on both RXC
edges. The port is visible in its counters (specification, section
Per-port counters), in the records and statistics of the flows it carries,
and in the trace. A frame produces at most one descriptor. A port is taken
out and brought back as in the specification, section Port flush and
rejoin, and its in-band status and clock are watched from ``sys_clk``.

Timing at the pins:

============================================ =========== ==============================
Item                                         Value       Note
============================================ =========== ==============================
RXC period                                   8 ns        125 MHz, offset +-100 ppm
                                                         (assumed)
data setup to RXC at the pins (RGMII-ID)     1.2 ns min  PHY figure for ID mode
                                                         (assumed)
data hold after RXC at the pins              1.2 ns min  PHY figure for ID mode
                                                         (assumed)
RXC insertion to the IDDR, less data delay   report      routed figure
============================================ =========== ==============================

The capture margin on each edge is the PHY's window less the difference
between the RXC path to the IDDRX1F cells and the data path, both read from
the routed design.

SRAM ports
----------

Each engine drives one 512K x 36 pipelined NoBL synchronous SRAM. The word
address is ``{slot[13:0], word[4:0]}``. Every cycle is a new load
(``sramN_adv`` held low), ``sramN_cen_n`` is held low while the engine runs,
``sramN_bw_n`` is all low on a write (whole 36-bit words only) and
``sramN_oe_n`` is held low except during reset. A read or write is one
cycle with ``sramN_ce_n`` low and ``sramN_we_n`` giving the direction, and an
idle cycle has ``sramN_ce_n`` high. Write data is driven on ``sramN_dq`` in
the second cycle after its address, as the NoBL protocol requires, and
``sramN_dq`` is released in every other cycle, so reads and writes follow
each other in any order without idle cycles. The engine sees read data
five ``eng_clk`` cycles after it issues the read.

During an ``eng_clk`` reset and for two cycles after it, ``sramN_ce_n`` is
high, so no write can take an undriven data phase. The forwarded clock runs
through resets. Words 20..31 of every slot are never accessed. The SRAM
contents at power-up are not used, because a slot's words are written
before they are read, as the seen and count bits record.

Timing (``eng_clk`` period 10.67 ns):

======================================== ============ ===============================================
Item                                     Value        Note
======================================== ============ ===============================================
SRAM clock to output                     3.2 ns       assumed, pipelined NoBL part of 200 MHz class
SRAM setup, hold                         1.4, 0.4 ns  assumed, address, control and write data
board flight, each way                   0.5 ns       assumed, short top-edge routes
clock to address skew at the pins        report       all leave from I/O registers and ODDRX1F
read data capture                        report       input register, third edge after launch
======================================== ============ ===============================================

Address, control and write data leave from I/O registers clocked with the
same ``eng_clk`` edge as the forwarded clock, so their setup and hold at
the SRAM are the clock period less the routed skew between them and the
ODDRX1F output. Read data is launched by the forwarded clock and captured
by an input register, so its margin is the period budget less the forwarded
clock delay, the SRAM clock to output, two flights and the input setup.
The release timing check records both margins from the routed design.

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
register response, then an export frame. The transmitter keeps the 12-byte
interframe gap and sends the 7-byte preamble and SFD before each frame.

``mgmt_mdc`` runs at ``sys_clk`` / 64 (1.95 MHz) only while a clause 22
frame started through the MDIO register is in progress, and is low
otherwise. ``mgmt_mdio`` is driven on the falling edge of MDC, released for
the turnaround and the data of a read, and sampled on the rising edge.

Registers
---------

Registers are reached only through the register protocol. Their addresses,
widths, reset values and side effects are those of the register map in the
specification. Commands of one request execute in order, each complete
before the next starts, so a read after a write in the same request sees
the write. A register in the ``eng_clk`` domain is reached through a
request and acknowledge bridge, and a command that finds that domain in
reset completes at once with status 3.

Where requests meet
-------------------

The table gives the outcome wherever two requests can reach one address or
resource in the same cycle or overlap in time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two operations on one slot
     - They execute in issue order, which is the service order (oldest head
       timestamp, then lower port). The younger reads the older's writes and
       status through forwarding, so the result equals sequential execution.
   * - A tag mismatch and the packets behind it
     - The head stays in its FIFO and is looked up again when the FIFO next
       wins the service order, without the rejected candidate. Packets of
       one flow keep their order.
   * - Index insertion against a lookup
     - A lookup made after an insertion or deletion sees it, either in the
       index or through forwarding at issue. A search holds later
       lookups until its moves are written. A lookup between two moves finds
       at worst a duplicate entry, which names the same slot.
   * - Two insertions
     - One at a time, in issue order. The second sees the first.
   * - Export against a packet operation on the same slot
     - Operations issued before the export's first frame are older and
       their writes are in the record. The export's frames are consecutive,
       and a packet of the flow issued after them finds the entry deleted
       and starts a new flow, which may take the freed slot. An export whose
       entry is gone or whose flow became active after its visit is dropped
       at issue and the flow stays.
   * - Aging visit or checkpoint against a packet operation
     - Ordinary operations in frame order. A checkpoint re-evaluates the
       status at issue, so a stall closed or a probe ended in between is
       left alone.
   * - Export summary read against RTT results
     - The summary is read after every result of the operations issued
       before the export, and before any result of a new flow that reuses
       the slot.
   * - Both engines start an export in the same cycle
     - The record builder takes engine 0's record first. Credit covers both.
   * - Results of both engines in one cycle
     - Each enters its engine's queue. The queues are served alternately.
       A full queue loses the result and counts it in RESULT_LOST.
   * - Snapshot command against counter and histogram updates
     - The snapshot describes one point of the result stream. Every result
       before it is included and none after. Results arriving during the
       copy wait in the queues. The crossing counters are latched in the
       cycle the copy starts.
   * - Two snapshot commands
     - A command during a copy is taken after the copy ends. Commands in
       one request are taken in order.
   * - Register write against a counter update
     - Counters are read-only and not writable. A configuration write takes
       effect at the point the specification names (next visit, next frame
       sent). A write to COMMAND and an event in the same cycle are both
       taken.
   * - Reads of multi-word values
     - Snapshot registers do not change between snapshots, so their words
       can be read in any order. TIME_LO and TIME_HI give the time at which
       the request started, so both words of one request agree.
   * - Trace command against a record being stored
     - The command takes the oldest record and the new one is appended. On
       an empty ring TRACE_HI and TRACE_LO become zero and the new record
       stays.
   * - Two trace writers in one cycle
     - Both enter their own queues. The ring takes engine 0's record, then
       engine 1's, then the ``eng_clk`` events, then the ``sys_clk``
       events, one per cycle. Each record
       keeps its own time, so the ring order can differ from time order by
       up to the queue wait.
   * - Descriptor write and read of one FIFO
     - A descriptor is read only after its write pointer is published. A
       flush discards exactly the descriptors published before the write
       pointer value it loads, and counts them.
   * - Port flush against a descriptor write
     - While a port is disabled its FIFOs report full, so the port drops
       and counts every descriptor. Descriptors published before the
       disable are flushed and counted.
   * - Loss time update against a probe end
     - The probe end uses the loss time present at its operation's cycle
       2. A later update cancels later probes only.
   * - Register request against an export frame
     - Frames never interleave. The response waits for the frame on the
       wire and then goes ahead of the next export frame.
   * - Copies of a register request with a write
     - A copy with the kept number gets the kept response, sent to the
       sender of that copy, and no command executes. A copy with any number
       other than the kept one and its successor is ignored and counted in
       LATE_REQUESTS. A request with only reads executes each time it
       arrives.
   * - Reset of one domain against traffic
     - As the specification's reset table gives. No port accepts a transfer
       while the logic behind it is in reset, and the refused items are
       counted.
