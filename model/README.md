# Reference model

The package `rttmodel` predicts what the analyzer reports for a given per-port stimulus. It is written from the specification alone and uses only the Python standard library. We model the design at the level of engine operations: every port turns good TCP frames into descriptors, the descriptors queue in sixteen FIFOs of 50, and each engine serves one operation per frame of ten `eng_clk` cycles, oldest head first. The engine follows the specification's access table, classification, probe and stall rules exactly, and the statistics, record and export frame formats are packed bit for bit.

## Commands

Run from this directory.

| Command | Result |
|---|---|
| `python3 -m rttmodel.gen -d ../tests/cases --expect` | writes the committed cases and their `.expect` files |
| `python3 -m rttmodel.gen full_engine slot_reuse -d ../build/model/cases` | writes the two 16,384-flow cases, which are too large to commit |
| `python3 -m rttmodel.run case.stim -o case.expect` | predicts the results of one stimulus file |
| `python3 -m rttmodel.run case.stim --log operations.txt` | also lists every packet operation with its reads, writes and results, every export frame with the words it reads, and every visit, checkpoint, dropped export and held head |
| `python3 -m rttmodel.run case.stim --descriptors d.txt --results r.txt` | also lists every descriptor a port offers (360 bits, W0 lowest) and every result message |
| `python3 -m pytest -q tests` | unit tests, scenario tests and a check that every committed case is current |

## Writing cases

A case is a function in `rttmodel/gen.py` that takes a `CaseWriter`, places frames with `Connection` objects and returns the end time, and `CASES` maps its name to it. A module named in `CASE_MODULES` (today `rttmodel.cases_release2`) adds cases the same way: it imports what it needs from `rttmodel.gen` and defines a dict `CASES`, and optionally a set `GENERATED_AT_TEST` of cases too large to commit. The generator loads it on first use, and a name that two modules define is an error.

`Connection.send` builds one segment. Three arguments shape its TCP options:

| Argument | Effect |
|---|---|
| `sack=[(left, right), ...]` | a SACK option with these blocks (each edge taken modulo 2^32) after the connection's usual options, preceded by two NOPs |
| `option_bytes=b"..."` | these bytes replace every option, padded with zeros to a multiple of four |
| `data_offset=N` | the header's data offset, whatever the options need; option bytes past `4 N - 20` then lead the payload and count in its length |

Without `data_offset`, options longer than the 40 bytes of a data offset of 15 are cut at 40 bytes, so four SACK blocks after timestamps give an option that runs past the data offset. The sequence number of the next segment advances by the payload given, not by option bytes moved into the payload.

## Stimulus and result files

The stimulus format is the project's, with six additions. A line `param NAME value` sets a simulation parameter of `rtt_top` (`AGING_SHIFT` for `cfg_idle_shift`, `LINGER_SHIFT`, `EXPORT_SHIFT`, `REJOIN_SHIFT`). A `param` line that names a field of the model's `Config` instead, such as `LINK_DETECT_NS`, sets that estimate for the one case, and the testbench passes over it. A line `pll_unlock NS DURATION` takes the PLL out of lock from `NS` until it locks again at `NS + DURATION`, which the model treats as the specification says: engines and `sys_clk` logic in reset, frames dropped while the time is not valid, and the time base restarting from zero at lock with the next epoch. A line `mdio NS read|write PHY REGISTER [DATA]` starts a clause 22 frame through the MDIO register, which only the testbench's PHY model sees, so the model passes over it. A line `register NS read|write ADDRESS [DATA] [status=N]` sends one register command in a request of its own, and the testbench checks that its status is `N` (0 when not given). The model follows a forced export (COMMAND bit 1) and takes snapshots, clears of the trace overflow, MDIO writes and writes that restate a setting in force as having no effect on what it reports, and refuses any other write. A comment `# export lag at most TICKS` bounds how far the testbench's export times may lag the model's, and the model copies it into the `.expect` file. A comment `# inexact counter NAME` or `# inexact record FIELD` marks a result that depends on cycle timing, and the model copies it into the `.expect` file. A comment `# tb align_eng_reset` makes the testbench hold an `eng` reset back until the next SRAM write of either engine, and the model starts the reset at the first write of its own operations at or after the stimulus time. A comment `# tb align_pll_unlock` does the same for a `pll_unlock`, whose lock loss then asserts the `eng_clk` reset within the cycle after the write's address phase. A line `snapshot NS READ_NS` makes the testbench send a snapshot command at `NS` and read every statistic at `READ_NS`. The model writes its statistics at `NS` and every change of them in the 6 us after it, each with its time in ticks and its source (one port's receive counters or one engine's result stream), and writes that window as `# snapshot window FROM TO` in ticks, inside which the design's SNAP_TIME must fall. The compare takes the changes up to SNAP_TIME less the time base offset, and lets a change fall on either side only within a few ticks of it (`SNAPSHOT_LAG` in `tb/compare.py`). The comments `# tb monitor`, `# tb arrive_during_export ENGINE PORT NS` and `# tb export_rate_min RATE` turn on the testbench's engine monitor (descriptor account, engine waits, a FIFO head that must appear during an export, the export record rate), and the model passes over them.

| Line | Meaning |
|---|---|
| `record HEX` | one 64-byte record, in the order the frames leave |
| `exportframe SEQ COUNT` | one export frame |
| `counter NAME PORT VALUE` | receive counters (frames, bad, fcs, runt, oversize, rx_er, nontcp, drop, flushed) and result counters (rtt, retrans, spurious, reorder, stall_end, lost, untracked, new_flow, lost_code0..lost_code7) and the D-SACK counter (dsack), which counts the kind 2 results with the D-SACK marker that spurious leaves out |
| `counter rtt_count all VALUE` | jitter sums, likewise `rtt_sum` and `rtt_squares` |
| `rtt_hist BIN COUNT` | nonzero histogram bins |
| `trace HEX` | trace records in the order the ring takes them |
| `snap counter ...`, `snap rtt_hist ...` | the statistics of the scripted snapshot, in the forms above |
| `snap change TICKS port\|engine N ORDER ITEM` | one change after the snapshot command, numbered in the order of its source, where `ITEM` is `counter NAME PORT AMOUNT`, `rtt_hist BIN AMOUNT` or `rtt VALUE` (one sample in the jitter sums) |
| `snapshot_time EPOCH TICKS` | SNAP_TIME of the scripted snapshot (testbench only) |

Lines starting with `#` carry information only. After a PLL lock loss, `# epoch E origin NS` gives the stimulus time of the lock that started epoch `E`, from which the model counts that epoch's ticks, and the compare measures each epoch's time base offset from it. Records are compared as a set, ignoring the slot and the export time, as the specification says.

## What the model cannot predict exactly

- Which descriptors meet a full FIFO in an overload, and how many a flush discards. The cases that overload an engine mark the affected counters inexact, and the flows they check are built so that their RTT samples do not depend on it. Where the flushed counter is inexact, the compare also leaves out the discard count of port flush trace records.
- The time base offset at PLL lock. A tick is `floor(ns / 8)` from the start of the simulation plus `param TIME_OFFSET`, so first-seen times need the testbench's offset. RTTs and durations are differences and do not depend on it.
- A timestamp is good to one tick, so a sample or duration is good to two. `rtt_sum` and `rtt_squares` are therefore marked inexact whenever there are samples (a compare could check them within two ticks per sample). The cases keep every sample far enough from a histogram bin or summary code boundary, and every stall duration far enough from a multiple of 256 ticks, that two ticks either way change neither, so bins, minimum codes and stall times are exact (a test checks this). Stall time across aging checkpoints is good to one unit per checkpoint.
- The times of trace records written outside the engines (link change, flush, drop, export stall, epoch change, domain reset) and the number of link change and drop records.
- Export times, and the boundaries of export frames after a transmit stall. The testbench's export time must not precede the model's. Flows whose first heads reach one engine on different ports less than 240 ns apart (`order_window_ns`, the crossing spread and the select scan's eight cycles) may take their slots in either order, and the scans export them in slot order, so every record of such a group carries the export time of the group's first.

## Assumptions

- A port starts disabled and is enabled once its clock and link have been good for `2^REJOIN_SHIFT` ticks from time zero. Every case starts its traffic 50 us after time zero with `REJOIN_SHIFT` 12, so the other reading gives the same result.
- An aging visit of a free slot costs no frame. With every slot visited in a frame of its own, idle and linger shifts below about 19 could not keep up, and the cases use 16 and 15.
- An idle visit that finds an open stall or probe queues the checkpoint before the export.
- A packet issues no earlier than two frames after the frame in which its head became visible to the engine, which covers the select and fetch frames of the specification's pipeline. Its writes follow in cycles 6..9 of the second frame after its issue (cycle 0 of the first for a new flow), and an aligned engine reset or PLL lock loss starts at the first such write at or after the stimulus time. The head is still chosen when it issues, from the heads visible two frames earlier, where the engine chooses it in the select frame and keeps it through a busy issue stage.
- A FIFO sits out the choices of the three frames after the issue of its head, which is the specification's rule (out of head select from the head's choice until the frame after its pop) counted from the issue. A head 128 ticks or more younger than a packet issued one to four frames before waits, which counts the heads in flight of this choice and the one before in the same way. A packet rejected at a false fingerprint match is tried again in the next frames, so its FIFO counts from its last try. Its fifth rejection finds the four marks in use and pops it as untracked, with no slot taken.
- Export and visit timing follows the specification's rules for the issue stage: each export frame is an internal operation under the one-in-five rule, work that a visit queues waits two frames, the scans take turns, and the second frame after an export takes no visit. While an export is open its next frame is the only internal work. An export counts against the record FIFO's credit from the second frame after its start.
- The head whose lookup reaches the slot of the open export, through its own entry or a false fingerprint match, is held in the fetch stage and counts as not ready, and no other head issues until it does, in the frame after the export's third. A false match ahead of the exported slot is not tried first: the head is held at once and tried against that entry when it issues.
- A forced export's sweep covers the flows in use when it starts. It lasts 512 bitmap words at seven `eng_clk` cycles each (38.2 us) from the command, and longer while one of its exports has not started. A command taken during a sweep starts one more sweep when it ends, and later commands merge into that one. A flow created during a sweep is left to the next, where the engine exports it too when the scan has not yet passed its slot, so the cases create no flow while a sweep runs unless another sweep follows.
- Every kind 5 option is checked: one of a legal length after the first SACK option is skipped by its length, and one of another length, or past the data offset, ends option parsing. The blocks of a SACK option before it stay in use.
- An operation's D-SACK trace record (type 15) follows the records of its other results, and a stall start record follows them all, as the stall start records of release 1.0 did.
- A power-on reset in the stimulus (`reset por`) is not modelled, and the `.expect` file says so.
- A frame is counted at its end. A port reset that begins while the frame is on the wire loses it uncounted, since the port stops counting before its reset is asserted. A link loss is seen only between frames, so it loses no frame.
- A port reset takes the port out as a loss does and, because its clock and link stayed good, it rejoins as the reset ends. Each step writes a link change record.
- A commanded engine reset stops the engines from issuing 3 `eng_clk` cycles after the command, and is asserted 37 cycles after it and released 4 cycles after the command ends. Until it is asserted the FIFOs take descriptors, and the flush at release discards them. These counts come from the reset controller's 32-cycle announcement and its synchronizers.
- A frame whose SFD came while the time was not valid is dropped when its descriptor would have been offered, and the time of the drop becomes the port's loss time for the frame's engine, because the frame has no valid SFD time. Each port keeps one loss time per engine, a drop sets its own engine's and a flush both.
- A run of drops that begins while the engines are in reset writes no drop record, because the ring is cleared at their release.
- The ring is cleared as a commanded engine reset asserts. A `sys_clk` record (link change, epoch change, domain reset) written while the reset is asserted waits and enters the ring from the second cycle after the release, one a cycle in its order, each with the time of its cycle. A flush written meanwhile is covered by the release's flush record of its port.
- A port lost within `release_enable_ns` (400 ns) after an engine release may be seen disabled before the engines enable it again, and its flush record is then the release's. The model writes the record and notes it among the late flush records, so a case that checks flush records by account and sum accepts it either way.
