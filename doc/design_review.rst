Design review
=============

The architecture was reviewed twice against the requirements alone. The
first review gave R1..R13 and the second S1..S5, each with a failing case
worked through with numbers. The Murphi models of the engine pipeline and
the register protocol then gave M1..M11, each the counterexample of a rule
that the plan had left open, and M12 follows from the register protocol
fix. The model of a restarted device and collector gave M13..M15. Timing
closure of the whole design and the full-length runs gave C1..C10, which
change the architecture's counter crossing, block RAM use and SRAM bus
timing. Every fix is in the specification.

A test named ``tb_reg_*`` is a section of the register unit testbench
(``tb/unit/regbus/tb_regbus.v``, run by ``tb/unit/regbus/run.sh``), any
other ``tb_*`` a case of the top-level testbench, ``model_*`` a Murphi
model run by ``make model``, ``run_full_pnr`` the full place and route
of a release (``runs/*_pnr.md``), ``run_routability`` the router heat maps
of ``runs/routability.md``, ``run_engine_ooc`` the engine's out-of-context
timing of ``runs/ooc.md`` and ``run_long_*`` a full-length run of ``make
tb-long``. The
planted faults named in a row are those of ``tb/faults.tsv``, each applied
to a copy of one RTL file in ``build/faults`` by ``make tb-faults`` (or
``sh tb/run_fault.sh NAME``). No row is marked as passing until its check
has run.

The top-level cases drop the ``tb_`` prefix in ``tests/cases``, and four
have other names there: ``tb_one_sided_reset`` is ``fifo_reset_one_side``,
``tb_engine_reset_write`` is ``reset_eng_write_phase``,
``tb_timebase_restart`` is ``time_base_restart``, ``tb_flush_counts`` is
``counts_across_flush`` and ``tb_port_offset`` is ``port_offset_drift``.
Every top-level case has run. A case that fails its compare with the
reference model is listed with its reason in ``tests/known_failures.txt``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 12 6

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A direct-mapped slot table tracks only 16,384 (1 - 1/e) = 10,357 of
       16,384 flows per engine, so 37% are untracked at capacity and 4.8%
       at a tenth of it.
     - high
     - Flow index of 4,608 buckets x 4 ways per engine with two candidate
       buckets, breadth-first search two moves deep, 8-entry stash and a
       free-slot bitmap.
     - ``tb_full_engine``, ``tb_relocation_full``
     - tb passes
   * - R2
     - A covering acknowledgment with a zero window needs 6 reads and 4
       writes, and a request-response packet that ends one probe and starts
       the next also needs 10 accesses.
     - high
     - Read set by packet class, one extra group per data packet, stall
       start in its own word, creation starts no probe, named drops with
       counters and the incomplete flag. Every case is tabulated at 8 or
       fewer.
     - ``tb_ping_pong``, ``tb_zero_window_cover``, ``model_engine``
     - model run, tb passes
   * - R3
     - Descriptor fields need 316 to 333 bits against 8 x 36 = 288, leaving
       no room for a SACK block.
     - high
     - Ten 36-bit words with exactly 64 bits reserved, 50 descriptors per
       FIFO.
     - ``tb_dropped_retransmission`` (overload at this depth)
     - tb passes
   * - R4
     - A per-flow summary of 36 or more bits for 32,768 flows needs 64 to
       128 EBR, past the 40 planned.
     - high
     - Summary cut to an RTT minimum float and sample count in 18 bits (32
       EBR). Event counts live in the slot.
     - ``run_full_pnr``, ``tb_ping_pong``
     - pnr run on three seeds (175 EBR), tb passes
   * - R5
     - A flow picked up mid-stream, or a reused slot, reads its second
       endpoint's words from random or stale SRAM, so about half such flows
       count every segment as a retransmission.
     - high
     - Per-slot seen and count-initialized bits. An unseen endpoint writes
       its words without reading them.
     - ``tb_mid_stream``, ``tb_slot_reuse``
     - tb passes
   * - R6
     - Resetting one side of an asynchronous FIFO alone replays up to a
       whole FIFO of old descriptors or re-sends exported records.
     - high
     - Pointers take only the power-on reset. A flush or reader reset loads
       the read pointer from the synchronized write pointer and counts the
       discards.
     - ``tb_one_sided_reset``
     - tb passes
   * - R7
     - A retransmission whose descriptor is dropped lets the covering
       acknowledgment end the probe, so a sample is taken from a
       retransmission.
     - high
     - Each port's latest loss time of each engine crosses to the engines.
       A probe is cancelled when either of its ports has a loss of its
       engine later than its start.
     - ``tb_dropped_retransmission``
     - tb passes
   * - R8
     - An engine reset between a write's address and data phases stores an
       undriven bus into a live slot.
     - high
     - Reset announced and taken at a frame boundary, SRAM output
       registers and forwarded clock not reset, CE# high during and two
       cycles after.
     - ``tb_engine_reset_write``, ``tb_pll_unlock_write_phase``
     - tb: pll_unlock_write_phase passes, with the reset asserted in the
       cycle after a write's address phase and no undriven write seen.
       reset_eng_write_phase passes, with the write times that the
       specification's select and fetch frames give, and
       pll_unlock_write_phase compares its drop and flushed counters
       exactly.
   * - R9
     - A ``sys_clk`` reset restarted the time base and turned outstanding
       probes into RTTs of about 310 s. A stall longer than 549.8 s wraps
       the 36-bit time.
     - high
     - Time base reset only at power-on and PLL lock, 2-bit epoch in every
       timestamp, cross-epoch samples and stalls discarded and counted,
       checkpoints within 2^34 ticks.
     - ``tb_timebase_restart``
     - tb passes
   * - R10
     - A 64-bit sum of squares wraps in 0.72 s at 655,360 samples of 50 ms
       per second, and count, sum and sum of squares read one after another
       differ by one sample on about one poll in five.
     - high
     - 96-bit sum of squares with RTT clamped at 2^30 ticks. One snapshot
       command captures all statistics at one point.
     - ``tb_snapshot_under_traffic``
     - tb passes. The snapshot latches 172 ticks into the model's quiet
       window of 750 ticks, and every statistic read 80 us later, after
       three more bursts, equals the model's state at the command. The
       case fails on two planted faults, RTT_SUM read live and receive
       counters copied every cycle (``make tb-faults``).
   * - R11
     - Drop and bad-frame counts that ride the next descriptor vanish at a
       flush and wait forever on a quiet port.
     - high
     - Cumulative per-port counters crossing continuously in Gray code.
     - ``tb_flush_counts``
     - tb passes
   * - R12
     - Gray bus routes of 0.5 ns to one port and 7.9 ns to another both pass
       a per-route check yet put the two ports 16.4 ns apart.
     - medium
     - Time base registered beside each port group, spread of the routed
       delays checked within 1.5 ns.
     - ``run_full_pnr``, ``tb_port_offset``
     - tb passes (spread 7.99 ns), route spread 1.11 ns on the second full run
   * - R13
     - The plan quoted 2.5 M records per second. A 22-record frame is 1,482
       bytes on the wire, so 1 Gb/s carries 1.86 M.
     - low
     - Figure corrected.
     - ``run_long_export`` (``make tb-long``, 8,192 flows per engine and a
       forced export)
     - run. 16,384 records in 745 frames, all equal to the model's, at
       1.8483 M/s against 1.8556 M/s on the wire, with both engines
       exporting 0.924 M/s each, so the management port sets the rate
       (``runs/long_runs.md``).
   * - S1
     - A data segment waits behind 10 descriptors in port 0's FIFO while its
       acknowledgment reaches an empty FIFO on port 1. Round-robin serves
       the acknowledgment first, so it ends no probe, and the data then
       starts a probe that the next acknowledgment ends late.
     - high
     - The engine serves the FIFO whose head has the oldest timestamp.
     - ``tb_ack_before_data``
     - tb passes
   * - S2
     - An asynchronous reset of a receive domain while its clock runs can
       land in the setup window of the published write pointer or a
       cumulative counter, which the reset does not clear, and leave a
       multi-bit Gray step that the reader takes as up to 64 new
       descriptors.
     - high
     - With the clock running the request is first synchronized into the
       domain, which stops commits and counter updates and acknowledges,
       and the reset asserts after that. Only with the clock stopped is it
       asserted directly.
     - ``tb_reset_during_commit``
     - unit run (tb_port_unit)
   * - S3
     - An index entry holds only a fingerprint and a slot, so with two
       independent key hashes its other bucket needs the key from SRAM, two
       reads per move, which no frame allows.
     - high
     - The other bucket is ``(Hf(fp) - b) mod 4608`` with ``Hf`` odd, so it
       follows from the entry alone and never equals ``b``.
     - ``tb_relocation_full``, ``model_engine``
     - model run, tb passes
   * - S4
     - With strict alternation, a bulk transfer whose receiver sends only
       pure ACKs gets one sample, because the receiver's reservation is never used
       and the sender may not start another probe.
     - medium
     - A reservation is released when its owner sends a pure ACK or data
       with no new data.
     - ``tb_upload_reservation``
     - tb passes
   * - S5
     - Two acknowledgments from one sender arrive reordered (5,000 then
       4,000). A blind write leaves 4,000 in the word, so the peer's later
       resend of bytes below 5,000 counts as a retransmission instead of
       spurious, and the duplicate count restarts.
     - medium
     - The operation reads the sender's own acknowledgment word and keeps
       the later value, within the 8 accesses of every class.
     - ``tb_reordered_ack``, ``model_engine``
     - model run, tb passes
   * - M1
     - Without forwarding from the operation two ahead, a packet issued two
       frames behind a write to its slot is classified from a stale flow
       state (7 steps).
     - high
     - Index, status, bitmap and SRAM words forwarded from n-1 and n-2.
     - ``model_engine`` (``engine-no-far``), ``tb_forward_n2_recreate``
     - model run, tb passes
   * - M2
     - Without forwarding from the operation ahead, two flows get one slot
       (5 steps).
     - high
     - As M1, per index place and per bitmap bit.
     - ``model_engine`` (``engine-no-near``), ``tb_back_to_back_create``
     - model run, tb passes. The case fails with the SRAM word and status
       forwarding from the operation one frame ahead removed
       (``no_near_forwarding`` of ``make tb-faults``): the eight backlog
       flows, whose packets issue back to back, are never exported, while
       the sixteen new flows still match. The engine updates its index and
       bitmap at issue, so it has no forwarding of places or bits to
       remove, and the case cannot show two flows in one slot.
   * - M3
     - When the older of the two operations ahead wins the forwarding, two
       flows get one slot (12 steps).
     - high
     - Newest wins for each SRAM word, status word, index place and bitmap
       bit.
     - ``model_engine`` (``engine-oldest-wins``), ``tb_export_recreate``
     - model run, tb passes
   * - M4
     - With the class and read set fixed at issue from the planned status of
       the operation ahead, a packet misses the end of a probe (9 steps).
     - high
     - Class and read set chosen at the start of the read frame from the
       status left by the compute of n-1.
     - ``model_engine`` (``engine-read-set-at-issue``),
       ``tb_probe_end_next_frame``
     - model run, tb passes
   * - M5
     - When other operations may issue between the frames of an export, the
       record carries a stale count (11 steps).
     - high
     - Release 1.0 kept export frames consecutive. Release 2.0 lets packets
       of other slots issue between them, holds a packet of the exported
       slot until frame 3 has issued, and has each export frame compare its
       slot with the two operations ahead at its own issue (E1 below).
     - ``model_engine`` (``engine-export-let-through``, 8 steps, and
       ``engine-export-compare-once``, 12 steps),
       ``tb_export_waiting_packet``, ``tb_export_interleaved_arrival``
     - model run, tb passes. The testbench fails
       ``tb_export_waiting_packet`` unless the late segment reaches its FIFO
       head while the export runs (``tb arrive_during_export``), and it
       fails with a scan that falls due 256 ticks early (``early_scan``).
   * - M6
     - With two flows of one fingerprint, a lookup that uses tag rejection
       marks naming an index place while an index write refills the place
       classifies a packet from a stale flow state (13 steps). Marks that
       every delete clears let a run of exports send a head back to an
       entry that has already rejected it (14 steps).
     - high
     - Marks hold the rejected slot, four per FIFO, and every lookup uses
       them. A pop clears its FIFO's marks, a delete the marks that hold
       its slot, an insert none.
     - ``model_engine`` (``engine-late-mark-clear``,
       ``engine-clear-all-marks``), ``tb_same_fp_retry``,
       ``tb_same_fp_export``
     - model run, tb passes. The engine unit bench's forced export shows
       the second finding: with marks that every delete clears a rejected
       head is retried 22 times and waits 1,608 cycles, with the slot clear
       once and 138 cycles. No top-level case shows it, because exports
       paced by export credit leave frames in which the head is looked up
       again before the next delete. ``same_fp_export`` adds the export
       step of the model's trace: F1's segment from B meets F0's slot about
       2 us before F0's idle export (the model counts one retry), and F1's
       segment from A reaches its FIFO head during the export (asserted).
       In the model, and by the matching records in the engine too, B's
       segment is retried and creates F1 before the export, where the trace
       retries it after, so the case does not reproduce the trace's order.
       Marks kept when the head pops fail ``same_fp_retry``
       (``marks_kept_on_pop``). Marks kept across an index delete fail
       neither case (``marks_kept_on_delete``): the engine allocates next
       fit, so a freed slot is not taken again before the allocator wraps,
       and no short case reaches it. A fifth rejection pops the head as an
       untracked flow, which the engine unit bench shows with six keys of
       one hash (``+fifth``). No model reaches it.
   * - M7
     - Flow F0 is created from A. A packet of F1, with the same
       fingerprint, from B is tried at F0's slot, and F0's next packet from
       A, issued behind it, takes its planned status, sees B as seen and
       reads an ACK_B that was never written (7 steps).
     - high
     - A mismatched operation writes nothing and nothing of it is
       forwarded. Class chosen as in M4.
     - ``model_engine`` (``engine-fingerprint``), ``tb_same_fp_status_leak``
     - model run, tb passes
   * - M8
     - A device that executes any number other than the kept one executes
       a late copy of request 0 that arrives after request 1 (7 steps).
     - high
     - A request with a write executes only with the kept number + 1.
       Other numbers are ignored and counted.
     - ``model_regproto`` (``regproto-any-other``), ``tb_reg_late_copy``
     - model run, unit run
   * - M9
     - With numbers modulo 4 and four requests, a late copy aliases a new
       number and executes again (13 steps). Moduli 2, 3 and 4 fail.
     - high
     - 32-bit numbers, never reused while an older copy can be in the
       network.
     - ``model_regproto`` (``regproto-short-sequence``, sweep),
       ``tb_reg_wrap``
     - model run, unit run
   * - M10
     - A device that ignores a repeat of the kept number leaves the
       collector retransmitting forever after a lost response (liveness,
       15 steps).
     - high
     - The kept response is sent again without execution.
     - ``model_regproto`` (``regproto-no-replay``), ``tb_reg_lost_response``
     - model run, unit run
   * - M11
     - A device reset that clears the kept number lets a copy of the last
       request execute again (8 steps), the reset COMMAND write included.
     - high
     - Kept number, flag and response take only the power-on reset.
     - ``model_regproto`` (``regproto-device-reset``),
       ``tb_reg_sys_reset_copy``
     - model run, unit run
   * - M12
     - Under M8, a collector that restarts does not know the kept number,
       and every request with a write that it sends is ignored.
     - medium
     - Read-only requests execute whatever their number and change nothing
       kept. KEPT_SEQUENCE and STATUS bit 5 give the kept number, and no
       read has a side effect (TIME by request, trace taken by COMMAND).
     - ``model_regproto``, ``tb_reg_read_only``
     - model run, unit run
   * - M13
     - With nothing kept after a power-on, a copy of a request that executed
       before the power-on executes again (``regproto-start-empty``, 8
       steps).
     - high
     - The first frame after power-on loads a start number from the time
       base. A write request with the start number is answered with type
       0x82 and not executed.
     - ``model_regproto``, ``tb_reg_start_number``
     - model run, unit run
   * - M14
     - A collector that does not compare the echoed commands accepts the
       response of another request that took its number
       (``regproto-no-echo-check``, 11 steps).
     - high
     - The collector checks the echoed commands and moves a request whose
       number was taken to the next number.
     - ``model_regproto``
     - model run
   * - M15
     - A collector that sends a request of unknown outcome again after the
       device restarted makes it execute twice (``regproto-unknown-resent``,
       12 steps).
     - high
     - After an unanswered request the collector reads the kept number
       again and gives the request up when the device has restarted.
     - ``model_regproto``
     - model run
   * - C1
     - The netlist of ``acdb171`` does not route. router2's heat maps put
       the overuse in one engine's flow index and in the 2,304-bit port
       counter bus with its synchronizer and snapshot copies, about 7,500
       cells over the whole die.
     - high
     - Each counter crosses as an 8-bit Gray count (at most 98 steps between
       two visits), each port picks one counter per visit, and the totals
       and snapshot are kept in block RAM. Every route between a port and
       ``port_counters`` runs register to register.
     - ``run_routability``, ``run_full_pnr``, ``tb_port_counters``
     - routed on every seed since ``163c42a``; ``make full`` passes on
       ``9bd1a03``, seeds 3 and 4 closing
   * - C2
     - An 8-bit count is exact only while ``eng_clk`` runs. A counter that
       steps more than 255 times while the PLL is out of lock comes out
       short by a multiple of 256 (171 us of minimum-size frames).
     - low
     - None. The specification states it. A 16-bit count would cover about
       44 ms for about 2,900 more flip-flops.
     - none
     - open
   * - C3
     - The engines and descriptor FIFOs read their block RAMs without the
       output register, 4.25 ns from clock to data against 0.70 ns.
     - high
     - Index, status, bitmap and FIFO block RAMs read through output
       registers, rescheduled within the frame.
     - ``tb_full_engine``, ``min_frames_line_rate``, ``run_engine_ooc``
     - tb passes, out of context 129.58 to 133.73 MHz at 125
   * - C4
     - The flow reported no hold result, and a hold failure would have been
       taken for a nextpnr failure.
     - medium
     - ``flow/report.py`` counts nextpnr's hold violations and fails on an
       incomplete report, ``flow/pnr.sh`` records hold beside frequency,
       and ``make full`` closes a seed only on both.
     - ``make flow-test`` (a routed hold probe that must fail)
     - passes, and fails on the violating logs
   * - C5
     - Address, control and write data left on the edge that launched the
       forwarded SRAM clock, so hold at the SRAM was about -0.4 ns, and a
       read followed by a write overlapped on the bus.
     - high
     - SRAM clock forwarded inverted with an output delay so its edge comes
       about 1 ns before ``eng_clk``'s, ``sramN_oe_n`` driven from an I/O
       register with an output delay, read data through an input delay.
     - ``make io-timing``, ``tb_sram_ctrl``, every top-level case
     - every margin positive on the I/O probe, worst 0.38 ns, with a 25 ps
       delay step assumed
   * - C6
     - The receive clock reaches its IDDRX1F cells through a DCC and the
       primary network, so the sampling point can leave RGMII-ID's window.
     - high
     - A DELAYG on every RXD and RX_CTL input of the nine receive ports.
     - ``make io-timing``
     - 0.48 ns setup and hold on all nine ports; nextpnr gives no delay for
       the DCC and primary network, so the clock insertion is partly
       assumed
   * - C7
     - The management transmit and MDIO timing had no budget.
     - medium
     - Budgets in the interface document, assumed figures marked.
     - ``make io-timing``
     - transmit skew margin 0.17 ns, MDIO 16 ns or more
   * - C8
     - At 7.44 Mpps into one engine, the engine issues a packet in only 72
       to 75% of its frames with a head waiting, so its ports drop
       descriptors. The select held every head 64 ticks younger than a head
       in flight, and the heads behind served ones are 84 ticks younger.
     - high
     - A head waits only when it is 128 or more ticks younger than a head
       in flight (84 + 64 for a segment and its acknowledgment).
     - ``run_long_line_rate``, ``run_long_overload``, ``tb_fifo_select``
     - run. No descriptor dropped at line rate, 7.57 M pops per second,
       and both runs pass their comparison on the release RTL
       (``runs/long_runs.md``)
   * - C9
     - One loss time per port lets drops into one engine's FIFO cancel the
       probes of the other engine's flows on that port.
     - medium
     - Each port keeps a loss time per engine, with its own handshake. A
       drop sets its own engine's, a port disable both, and an engine's
       probes compare only its own.
     - ``tb_loss_other_engine``, ``run_long_overload``, unit runs
       (tb_port_unit, tb_port_crossing)
     - tb and unit runs pass, and the case fails on the RTL with one loss
       time per port; ``run_long_overload`` passes its compare
   * - C10
     - While exports are pending at full load, an export's three frames go
       back to back and packets get 8 frames of 13, 5.77 M per second.
     - medium
     - Release 2.0 interleaves the export frames with packets (E1 below).
     - ``min_frames_line_rate``, ``run_long_sweep_load``
     - see E1

The models were run with ``make -C formal`` and ``make -C formal
mutants``. With distinct fingerprints the engine model reaches 4,410,385
states, with one shared fingerprint 6,688,785, and the register protocol
model 2,152,565 with a device power-on and a collector restart, all
without error. Each planted fault fails in the number of steps given in
its row, and the sequence sweep with restarts turned off fails for moduli 2
and 3 and passes for 4 to 6. The models' sizes and what they leave out are in the
run record of the Murphi models. ``tb/unit/regbus/run.sh`` passes, and each
of its seventeen bad runs fails as it must.

Release 2.0
-----------

The plan's sections on the SACK field upgrade and on the export cadence
under load were reviewed against the requirements, the plan and the
release 1.0 specification, with the same rules as before, and gave U1..U5.
E1 is the export cadence change itself, which answers C10, and F1..F12 are
the faults that release 1.0 left open. The Murphi models were extended
before the engine RTL changed, and their decisions are in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 12 6

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - With exports pending at full load, packets get 8 frames of 13 (5.77 M
       per second), and an idle sweep that finds thousands of flows due at
       once outlasts the 400 descriptors of an engine (about 240 us).
     - high
     - Each export frame is an internal frame under the one-in-five rule,
       so packets of other slots issue between them and keep 7.50 M
       frames per second. No other internal work issues while an export is
       open.
     - ``model_engine``, engine unit bench (``+cadence``),
       ``tb_export_interleaved_arrival``, ``run_long_sweep_load``
     - run. On ``9d5e247`` engine 0 pops 7.440 M per second over 4,096
       exports under load with no descriptor dropped, and every record
       equals the model's. On ``1cdb5f1`` an empty frame behind every
       export left 7.139 M, since fixed (``runs/long_runs.md``)
   * - U1
     - Under load a head whose lookup gives the exported slot waits for the
       export. If it counts as ready, no internal frame is given, the export
       never ends and the engine's descriptors fill in about 54 us.
     - high
     - A held packet is not ready, so the export's remaining frames issue
       at once. A false fingerprint match on the exported slot is held the
       same way.
     - ``model_engine`` (``engine-held-ready``, 11 steps), engine unit bench
       (three planted cadence faults), ``tb_export_interleaved_arrival``
     - model run, 3 of 3 bench faults caught, tb passes
   * - U2
     - ``ecpmulti`` rewrites the boot address of every bitstream and writes
       no jump to a golden image, so the golden region never equals release
       1.0 and a failed upgrade has nothing to fall back to.
     - high
     - The flash image is assembled by placing bytes: the upgrade, the
       release 1.0 bitstream unchanged at 0x800000 and the dual-boot jump.
       ``make golden`` rebuilds release 1.0 from its commit and compares its
       SHA-256.
     - ``flow/tests/test_flash_image.py``, ``make golden``
     - check fails on a changed byte in every region; ``make golden``
       matches the recorded SHA-256 (two runs). The jump command bytes of the
       ECP5 sysCONFIG usage guide were not available, so no image for a board
       is built, and the fallback cannot run here (``doc/flash.rst``)
   * - U3
     - A spurious retransmission counted as spurious at the tap and then
       D-SACKed would count twice, and a fast retransmit later D-SACKed
       would land in two exclusive outcomes.
     - medium
     - A D-SACK is its own event: a kind 2 result with a marker, its own
       per-port counter, trace type 15 and a record flag. It leaves pend and
       CNT alone.
     - ``tb_dsack_spurious`` and its variant without SACK, ``model_sack``
       (``sack-dsack-sets-pend``, 3 steps), the engine SACK unit bench (``tb/unit/engine/tb_engine_sack.v``)
     - model run, tb and unit bench pass
   * - U4
     - A receiver that sends only pure ACKs never writes SEQ_B, and a D-SACK
       on a pure ACK writes only ACK_B, which no export frame read, with no
       status bit to spare.
     - medium
     - dupacks shrinks to one bit, so ACK_X holds sack_hole, sack_sent and
       dupack. Export frame 3 reads ACK_A and ACK_B. The D-SACK flags sit
       beside the RTT summary (4 EBR).
     - ``tb_sack_pure_ack_flags`` and its variant, the engine SACK unit bench (``tb/unit/engine/tb_engine_sack.v``), synthesis
     - tb passes, 197 DP16KD of 208
   * - U5
     - A named drop code 8 would land on another port's LOST register, and
       port 7's on RTT_BINS bin 0.
     - low
     - No drop code is added. The D-SACK counters take the free addresses
       0x01F8..0x01FF above the bins.
     - ``tb_sack_register_map`` (every LOST address, bins 0 and 116,
       0x01F5..0x01FF, snapshot and live)
     - tb passes
   * - F1
     - A catch-up visit exports a flow created after its slot fell due, one
       period early (``marks_during_export``).
     - medium
     - A visit reads FIRST in its spare read cycle 0 and leaves alone a
       flow whose first packet came between the slot's due time and the
       visit. The decision moves to cycle 7.
     - ``tb_marks_during_export``, engine unit bench (``+catchup``)
     - tb passes (it failed with 73 mismatches on release 1.0); the bench's
       catch-up visit leaves its flow alone, and fails on a planted fault
   * - F2
     - The allocator's bitmap read feeds a 32-to-1 select straight into the
       used count's enable, the worst ``eng_clk`` path on seeds 3 and 4.
     - medium
     - The selected bit is registered. A lookup made before frame 3's
       delete is repeated, so the count a cycle later decides nothing.
     - engine unit bench (``+full``, 1,694 full-count tests, none beside a
       release), ``run_full_pnr``
     - bench passes; on ``9d5e247`` no seed's worst ``eng_clk`` path starts
       at the bitmap, and seeds 1 and 3 close (``runs/ninth_pnr.md``)
   * - F3
     - 64 block RAMs of the netlist read an address that the other port
       writes on the same edge, whose data the device does not define.
     - medium
     - Every block RAM user declares when it acts on the read data. A used
       collision stops the simulation and an unused one reads a scrambled
       word. The management transmitter's stamp settle count is kept over a
       reset, and the allocator grants no bitmap peek in the cycle of a take.
     - every top-level case and unit bench, ``tb/unit/block_ram/run.sh``
       (planted collision)
     - no used collision in any case; the planted collision stops the run
       (``runs/netlist.md``)
   * - F4
     - ``snapshot_under_traffic`` snapshots a quiet window, so a port that
       captures its counts in every cycle passes it.
     - medium
     - The case snapshots dense traffic on all eight ports and compares with
       the model at the latch's tick, with a stated window for each source.
     - ``tb_snapshot_under_traffic``, planted faults
       ``snapshot_capture_every_cycle`` and ``snapshot_live_sum``
     - tb passes; both planted faults caught on ``9d5e247``
   * - F5
     - The model kept a FIFO out of head select for one frame after its pop,
       where the specification and the engine keep it out until the frame
       after the pop.
     - low
     - The model follows the specification.
     - ``tb_one_port_consecutive_frames``, model tests
     - tb passes; the case fails against the old model's expectation
   * - F6
     - A loss reported while ``eng_clk`` is in reset is acknowledged and not
       applied.
     - low
     - None needed. The specification shows that no probe can span such a
       loss, because the reset forgets every flow.
     - reasoning in the specification (*Probes*)
     - no case, none can be written
   * - F7
     - The 4 M SYN per second stimulus once left engine 1 waiting 8.0 us
       with a SYN ready.
     - medium
     - Run again on the release 2.0 RTL.
     - ``run_long_export`` (first stimulus)
     - run on ``9d5e247``: no wait over 768 ns and no SYN dropped. Its run on
       ``1cdb5f1`` stopped on the allocator's peek collision, since fixed.
       The compare fails on the model's forced export, which is listed
   * - F8
     - The I/O budget check ran on the I/O probe, not on the routed design.
     - low
     - ``flow/pnr.sh`` writes the SDF, and ``make io-timing`` and ``make
       full`` check the committed seed. The probe is the check's own test.
     - ``make io-timing``, ``make flow-test``
     - every margin positive on the routed seed 3 of ``9d5e247``, worst
       0.17 ns; the probe passes and fails on slowed TXD clock routes
       (``runs/io_timing.md``)
   * - F9
     - Four planted faults were not caught by their cases.
     - medium
     - The snapshot case snapshots traffic. A kept mark needs the model to
       retry a rejected head when the engine does, and the missing near
       forwarding and back-to-back export frames change no result of their
       short cases, so those stay listed with their reasons. New rows plant
       the release 2.0 rules.
     - ``make tb-faults``
     - 16 of 20 caught on ``9d5e247``, the 4 missed listed in
       ``tb/faults_missed.txt``
   * - F10
     - ``long_overload`` ignored ``LONG_AGING``.
     - low
     - The generator applies it as for ``long_line_rate``.
     - ``run_long_overload``
     - both long runs pass at idle shift 22 on ``9d5e247``
   * - F11
     - COMMAND bit 4 asserted the ``mgmt_rx_clk`` reset at once from a
       ``sys_clk`` register. The reset clears the MAC's frame end, the held
       byte and the write address, which drive the commit into the frame
       FIFO's committed count, base, frame start and MGMT_DROPPED. These
       take only the power-on reset, so a reset near an edge could
       half-update them.
     - medium
     - A domain reset whose clock runs is announced before it asserts. The
       command is a request to ``quiet_reset``, whose block stops commits,
       byte writes and drop counts at once, and the reset follows 17
       ``mgmt_rx_clk`` edges later.
     - management receive reset unit bench
       (``tb/unit/resets/tb_mgmt_rx_reset.v``, run by
       ``tb/unit/resets/run.sh``)
     - bench passes: 160 commands against frames ending from 7 edges
       before to 16 after the block, every reset after 17 blocked edges and
       a full period after the last commit, write or count, 85 good frames
       ending while blocked with nothing changed. Its 4 bad runs and 2
       planted faults fail. On ``9d5e247`` it fails: 160 of 160 resets had
       no block and 11 came within a period of a commit or drop count
       (``runs/reset_benches.md``)
   * - F12
     - The time base restart was a decode of ``lock_held``, ``lock_last``
       and ``lock_seen`` taken straight to the time base's asynchronous set.
       Two of them rise on one edge at the first lock, so route skew could
       pulse the decode and start the time base in epoch 1.
     - medium
     - An asynchronous set or reset comes from one register, or its OR
       with a reset synchronizer, never from a decode. The restart is
       registered in ``reset_ctrl``, which delays ``time_valid`` after a
       relock by two edges (clock and reset plan, *Loss of lock*). The hold
       of the ports' time copies is a register too and releases after the
       restart, so no port takes a time of the old epoch after a relock.
     - time base restart unit bench (``tb/unit/resets/tb_time_restart.v``,
       each lock register 0.3 ns late in turn), restart netlist check
       (``tb/unit/resets/restart_netlist.py``), both run by
       ``tb/unit/resets/run.sh``
     - bench and check pass, and the bench's 4 bad runs, the planted decode
       and the planted gated set fail. On ``9d5e247`` both fail: the set is
       a four-leaf decode with two lock registers, and ``lock_last`` 0.3 ns
       late restarts the time base at the first lock. On ``3365019`` a port
       copy took an old-epoch time for up to 3 cycles after a relock, and
       the bench fails on it (``runs/reset_benches.md``)

The models were run with ``make -C formal all``, ``make -C formal -j3
mutants`` and ``make -C formal sweep`` on ``3556abf``, with the two long
mutants cut to three packets in ``ab6d846``. The engine model with
interleaved export frames reaches 6,024,491 states, 7,297,385 with one
shared fingerprint, the SACK model 774,600 and the register protocol model
2,152,565, all without error, and each of the 21 planted faults fails.
