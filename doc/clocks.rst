Clock and reset plan
====================

Eleven clocks run on the global network: ``sys_clk`` and ``eng_clk`` from
the one PLL, the eight tap receive clocks and the management receive
clock. We treat every pair as asynchronous, the two PLL outputs included,
because nextpnr does not time paths between clocks. Every crossing is
synchronized and is listed with its routed bound in ``flow/crossings.txt``.
nextpnr's packer uses 11 of the 56 DCCA global buffers on commit
``e58dad0`` (``make pack-check``), as the place and route of commit
``e515a57`` did (``runs/second_pnr.md``). It places the PLL at the lower
left corner, beside the oscillator pin.

Clocks
------

=============== ================= ======== ========= ==========================================================
Clock           Source            MHz      Period    Loads
=============== ================= ======== ========= ==========================================================
``sys_clk``     PLL CLKOP         125      8.00 ns   time base, port monitor, register protocol, ARP, MDIO,
                                                     management transmit, record FIFO read, LEDs
``eng_clk``     PLL CLKOS         93.75    10.67 ns  descriptor FIFO read, engines, SRAM controllers,
                                                     statistics and export, port counters, event trace,
                                                     register bridge
``rx_clk[k]``   ``tap_rxc[k]``    125      8.00 ns   RGMII capture, MAC, parser, hash, descriptor FIFO write,
                                                     receive counters
``mgmt_rx_clk`` ``mgmt_rxc``      125      8.00 ns   management receive, frame FIFO write
=============== ================= ======== ========= ==========================================================

The LPF gives each of these a FREQUENCY constraint at the value above, and
25 MHz to ``clk_osc``, which feeds only the PLL. The tap and management
receive clocks run free from their PHYs, each within 100 ppm (assumed, see
interface, section Tap ports), and enter on the PCLKT pins given in the
pin and bank plan.

Three more clocks leave the device. ``sram0_clk`` and ``sram1_clk`` are
``eng_clk`` through an ODDRX1F in each SRAM controller, and ``mgmt_txc`` is
``sys_clk`` through an ODDRX1F, so each leaves with the data it clocks.
``mgmt_mdc`` is a register output at ``sys_clk`` / 64 and is no clock
inside the device. The tap ports also send ``rx_clk`` / 16 to the port
monitor as a square wave (``clock_alive``), which ``sys_clk`` samples as
data.

PLL
---

The PLL is one EHXPLLL with its reset, standby and dynamic phase inputs
disabled (``rtl/top/clocks.v``).

================================ =========== ==========================================
Setting                          Value       Result
================================ =========== ==========================================
CLKI_DIV                         1           phase detector at 25 MHz
FEEDBK_PATH, CLKFB_DIV           CLKOP, 5    VCO = 25 x 5 x CLKOP_DIV = 750 MHz
CLKOP_DIV, CLKOP_CPHASE          6, 5        ``sys_clk`` = 750 / 6 = 125 MHz, zero phase
CLKOS_DIV, CLKOS_CPHASE          8, 7        ``eng_clk`` = 750 / 8 = 93.75 MHz, zero phase
CLKOP_FPHASE, CLKOS_FPHASE       0, 0
ICP_CURRENT, LPF_RESISTOR        12, 8       loop filter attributes
================================ =========== ==========================================

With feedback from CLKOP the VCO runs at the input frequency times
CLKFB_DIV times CLKOP_DIV, and 750 MHz lies inside the 400 to 800 MHz VCO
range of the ECP5 PLL (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL
Timing). A CPHASE of DIV - 1 gives zero phase. ``ecppll -i 25 -o 125
--clkout1 93.75`` proposes a 625 MHz VCO, which gives 104.167 MHz on the
second output, so the dividers were set by hand.

The two outputs share the VCO, so their edges coincide every 24 VCO cycles
(32 ns, four ``sys_clk`` and three ``eng_clk`` cycles). The design makes no
use of this and crosses between them as between unrelated clocks.

Resets
------

Every domain has a power-on reset and a domain reset, each made by
``reset_sync``. A reset is asserted asynchronously and released on the
second clean edge of the domain's own clock. The two ``reset_sync`` flops
start set after configuration, so a clock that starts only after
``reset_n`` has risen still gives its domain two reset edges. State that
must outlive a reset of its own domain takes only the power-on reset.

=============== ========================== ========================================== ======================================
Domain          Domain reset sources       Taken only at power-on                     Release
=============== ========================== ========================================== ======================================
``sys_clk``     ``reset_n``, PLL out of    time base and epoch (restarted at          second ``sys_clk`` edge after the last
                lock, COMMAND bit 5        relock), port monitor, configuration,      source ends
                                           PORT_FORCE, kept request number and
                                           response, LATE_REQUESTS, LEDs
``eng_clk``     ``reset_n``, PLL out of    FIFO read pointers and their               second ``eng_clk`` edge after the last
                lock, COMMAND bit 3 after  synchronizers, loss times and drop         source ends
                the announcement           handshakes, receive counter crossings,
                                           flushed counters, SNAP_COUNT, SNAP_TIME
                                           and the ENGINE and PORT_COUNTERS
                                           snapshots
``rx_clk[k]``   ``reset_n``, clock         FIFO write pointer, receive counters,      second ``rx_clk`` edge after the
                stopped, port monitor      loss times, in-band link status,           monitor's request ends
                request after the          ``clock_alive`` divider
                handshake
``mgmt_rx_clk`` ``reset_n``, COMMAND bit 4 frame FIFO write pointer, MGMT_DROPPED     second ``mgmt_rx_clk`` edge after the
                after the handshake                                                   request ends
=============== ========================== ========================================== ======================================

The testbench drives ``sim_reset_sys``, ``sim_reset_eng``,
``sim_reset_mgmt_rx`` and ``sim_reset_rx0`` to ``sim_reset_rx7`` in
``rtt_top`` to reset one domain alone. They enter exactly where the
register commands do, and an ``rx_clk`` reset goes through the port monitor
as a loss of that port. Nothing drives them in the device. No register
command resets an ``rx_clk`` domain alone, and PORT_FORCE holds a port out
as for a loss.

Commanded resets
~~~~~~~~~~~~~~~~

* ``sys_clk``. COMMAND bit 5 waits until the response to its request has
  been sent, then holds the reset for 16 ``sys_clk`` cycles. The command
  register takes only the power-on reset, because the reset it causes
  would otherwise cut it short.
* ``eng_clk``. The command is synchronized in two ``eng_clk`` cycles and
  raises ``eng_reset_request``, which stops the engines from issuing new
  operations. ``eng_reset`` asserts 33 cycles later (a count of 32 and one
  register), which the specification gives the operations in flight to
  drive their writes. The reset is not aligned to the engines' frame. The
  register command drops once ``sys_clk`` has seen the reset, and the
  release follows five ``eng_clk`` edges after the command drops.
* ``rx_clk[k]``. The monitor's request is synchronized in two ``rx_clk``
  cycles and at once blocks new descriptors and counter updates. After 17
  more cycles (a settling count of 16 and one register) the domain raises
  ``quiet`` and asserts its reset, so a descriptor already offered
  finishes its ten words and publishes. An asynchronous reset near an edge
  could otherwise leave a half-updated pointer or counter, which the reset
  does not clear. A stopped clock
  asserts the reset at once, because nothing in the domain can move.
* ``mgmt_rx_clk``. COMMAND bit 4 raises a request, which is synchronized
  in two ``mgmt_rx_clk`` cycles and at once stops commits to the frame
  FIFO, byte writes and MGMT_DROPPED counts. After 17 more cycles the
  domain raises ``quiet`` and asserts its reset, as for a tap port. The
  request is held until the command has ended and ``sys_clk`` has seen
  ``quiet`` for 16 cycles, so the reset lasts about 19 ``mgmt_rx_clk``
  cycles.

We checked these counts in a short iverilog run of ``reset_ctrl``,
``timebase`` and ``quiet_reset`` on commit ``e58dad0``, which is not kept
in the repository. It gave ``eng_reset`` 33 ``eng_clk`` edges after
``eng_reset_request`` and the ``rx_clk`` reset 17 edges after the block.
The management receive reset unit bench
(``tb/unit/resets/tb_mgmt_rx_reset.v``) gives the ``mgmt_rx_clk`` reset 17
edges after the block and a reset of 19 edges.

Effect on the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

What a domain loses itself is given in the specification, section Resets.
The table gives what the other domains see while one domain alone is in
reset.

=============== ==========================================================================================
Reset alone     What the neighbours see
=============== ==========================================================================================
``sys_clk``     The management frame FIFO reports full to ``mgmt_rx_clk``, which drops and counts the
                frames addressed to the device in MGMT_DROPPED. The record FIFO reports no room, so
                ``export_credit`` falls and the engines hold their flows instead of exporting. A
                register bridge request in progress is withdrawn, and its late answer is dropped
                without an acknowledgment. An MDIO frame in progress stops with MDC low. The time
                base, the port monitor and the LEDs keep running, so the ports stay enabled and
                their timestamps stay valid.
``eng_clk``     Every descriptor FIFO reports full to its port, which drops and counts what it offers and
                records the loss time of the FIFO's engine. The drop trace record is not written, because
                the trace ring is in reset too. A ``sys_clk`` trace record waits in the trace's crossing
                and enters the ring after the release. The engines' copy of every port's enable falls and
                is taken again three ``eng_clk`` cycles after the release. At the release every FIFO is
                flushed and its discards are counted as flushed. Register commands and reads of
                ``eng_clk`` registers complete with status 3. ``sramN_ce_n`` stays high and the SRAM
                clocks keep running.
``rx_clk[k]``   The engines see port k disabled three ``eng_clk`` cycles after the monitor drops
                its enable, take the time of the disable as its loss time for both engines and
                flush its FIFOs for as long as it stays out. A link change record is written at
                the disable and at the enable. The other seven ports carry on, and port k's
                counters and loss times reappear unchanged.
``mgmt_rx_clk`` ``sys_clk`` still reads every frame already committed to the frame FIFO, so a
                request received before the reset is executed and answered.
=============== ==========================================================================================

Power-on
--------

The cycle counts below are read from the RTL. Those of steps 2 and 3
agree with the iverilog run named above. The time base restart unit bench
(``tb/unit/resets/tb_time_restart.v``) checks the ``time_valid`` edges of
step 2 and of a relock.

1. While ``reset_n`` is low every domain is in reset. The port monitor
   holds every port disabled with its reset requested.
2. Each power-on reset releases on the second edge of its own clock after
   ``reset_n`` rises. The time base is held two more ``sys_clk`` edges and
   then counts from zero with epoch 0. ``time_valid`` rises 16 counts
   later, 20 ``sys_clk`` edges after ``reset_n``. The first lock is no
   restart and leaves the epoch at 0.
3. ``sys_reset`` and ``eng_reset`` wait for the PLL as well and release on
   the second edge of their clock after lock, and the hold of the ports'
   time copies on the fifth ``sys_clk`` edge.
4. Each engine clears its flow index in 2,304 cycles (24.6 us) and its
   free-slot bitmap in 512, and then serves packets. Its status RAM is
   cleared behind that in 16,384 cycles without a status write.
5. The port monitor judges no clock until two of its 256-cycle windows have
   ended after lock, and gives its first judgement at the end of the next
   window, 512 to 768 ``sys_clk`` cycles (4.1 to 6.1 us) after lock. A
   port whose clock rate and in-band link are good then waits out the
   stable time of ``2^rejoin_shift`` ticks, 2^20 ticks or 8.39 ms at the
   REJOIN reset value.
6. The monitor enables the port towards the engines and drops the port's
   reset request 16 ``sys_clk`` cycles later. The ``rx_clk`` reset releases
   on the second edge after that, and the engines see the enable three
   ``eng_clk`` cycles after the monitor raises it.

Loss of lock
------------

1. ``locked`` falls. ``sys_reset``, ``eng_reset`` and the time base hold
   assert at once, since both PLL clocks may stop. Each port's copy of the
   time base shows not valid at once, so a port drops and counts every
   frame whose SFD comes meanwhile, and its FIFOs report full as for an
   ``eng_clk`` reset. The port monitor freezes its clock judgement and
   takes no port out for its clock, because only ``sys_clk`` is in
   doubt.
2. Lock returns. ``sys_reset`` and ``eng_reset`` release on the second
   edge of their clock. The registered restart rises on the fourth
   ``sys_clk`` edge after lock and clears the time base at once, and the
   hold of the ports' time copies releases on the fifth, so no port takes
   a time of the old epoch after the relock. The count runs from zero
   again on the eighth edge, the epoch moves on at the ninth, and
   ``time_valid`` rises 23 ``sys_clk`` edges after lock.
3. The engines start as after power-on, and every FIFO is flushed and its
   discards counted. Flows in the engines are lost without export.
4. The port monitor takes up its clock judgement two whole windows later.

Port loss and rejoin
--------------------

The monitor (``rtl/top/port_monitor.v``) applies the thresholds of the
specification, section Port flush and rejoin. It counts the edges of each
port's ``clock_alive`` over windows of 256 ``sys_clk`` cycles and marks a
clock stopped after 16 cycles without an edge, where a running clock gives
an edge every 8 cycles. A loss drops the port's enable and raises its reset
request in the same cycle, and the request is forced when the clock has
stopped. The stable time counts only while the port sits in reset. A
commanded port reset rejoins as soon as the command ends, without the
stable time. The rejoin then ends as step 6 of the power-on sequence
does.

Tests
-----

=========================================== =================================================================
Reset                                       Cases and benches
=========================================== =================================================================
``sys_clk`` alone                           ``reset_sys``, ``domain_resets``, ``tb_regbus``
``eng_clk`` alone                           ``reset_eng``, ``domain_resets``, ``fifo_reset_one_side``,
                                            ``reset_eng_write_phase``, ``tb_flow_engine``,
                                            ``tb_stats_export``, ``tb_event_trace``, ``tb_desc_fifo``
``rx_clk[k]`` alone                         ``reset_rx0`` to ``reset_rx7``, ``domain_resets``,
                                            ``fifo_reset_one_side``, ``tb_port_unit``, ``tb_port_monitor``
``mgmt_rx_clk`` alone                       ``reset_mgmt_rx``, ``domain_resets``
loss of lock                                ``time_base_restart``, ``pll_unlock_write_phase``
port loss and rejoin                        ``link_loss_rejoin``, ``counts_across_flush``, ``tb_port_monitor``
                                            ``tb_port_crossing``
=========================================== =================================================================

Each of ``reset_sys``, ``reset_eng``, ``reset_mgmt_rx`` and ``reset_rx0``
to ``reset_rx7`` resets its domain alone in mid-traffic and sends traffic
in the first cycle after the reset ends. On commit ``e58dad0`` we ran
``reset_eng``, ``reset_sys``, ``reset_mgmt_rx``, ``reset_rx0``,
``domain_resets``, ``fifo_reset_one_side``, ``time_base_restart`` and
``link_loss_rejoin`` again with ``make tb-all``, and all passed. The other
cases were last run on commit ``42e6bca``, as the README's results give. A register access from the testbench reaches a domain only
through a management frame, about 600 ns after a ``sys_clk`` or
``mgmt_rx_clk`` reset ends, not in its first cycle. The power-on and
rejoin times above are not measured by any case, because the testbench
shortens the stable time with ``REJOIN_SHIFT``.
