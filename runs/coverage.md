# Line coverage of the RTL

We ran `make tb-coverage` on commit `e58dad0` with Verilator 5.046 (`--coverage-line`) over the 45 top-level cases of that commit, one case at a time (`TB_JOBS=1`) because of the machine's job limit, which took 42 minutes. The known failures `min_frames_line_rate`, `export_stall` and `reset_eng_write_phase` failed as listed in `tests/known_failures.txt` and the other 42 passed. Their lines count like the others. `tb/coverage.py --missed` lists the lines not reached of every file below 90%.

The whole RTL reaches 95.2% (4,356 of 4,577 lines). Three units stay below 90%. We then added the case `register_eng_reset`, a register read and a snapshot command while the `eng_clk` domain is in reset, both refused with status 3. It passes on the RTL in 7 s, and its coverage data was merged with that of the 45 cases, so the 45 were not run again.

| Unit | Lines | 45 cases | With `register_eng_reset` |
|---|---|---|---|
| `stats_export` | 10 | 7 (70.0%) | 7 (70.0%) |
| `slot_alloc` | 177 | 146 (82.5%) | 146 (82.5%) |
| `register_file` | 214 | 187 (87.4%) | 191 (89.3%) |
| all of `rtl/` | 4,577 | 4,356 (95.2%) | 4,360 (95.3%) |

## stats_export

| Lines | Code | Reason |
|---|---|---|
| 66, 67 | read address bit 9 set | `rtt_top` ties bit 9 of the statistics read address to 0 |
| 75 | words 0x108 to 0x1FF | `regbus_eng` sends only words 0x000 to 0x107 |

No stimulus can reach these lines. They are dead decode in the top-level context, and the unit would reach 100% without them.

## slot_alloc

| Lines | Code | Reason |
|---|---|---|
| 220 to 222, 235, 236, 249, 250, 256 to 282 | search past the word of the next-fit start, by group and then from slot 0 | slots are taken in order, so the start word always has a free slot after the last one taken until the pointer wraps past slot 16,383 with slots ahead still in use, which no case does |
| 182, 350 to 352 | a free pending in IDLE or during a search | no case frees a slot in the few cycles between a take and the next offer |
| 345, 346 | `default` of the state machine | state codes 22 to 31 are never assigned |

A case for the wrap needs more than 16,384 flow creations on one engine with exports in between. `full_engine` alone takes minutes, so this is no cheap item and we did not write it.

## register_file

| Lines | Code | Reason |
|---|---|---|
| 423 to 426 | a bridge access that finds `eng_clk` in reset | reached by `register_eng_reset` |
| 434 to 438 | an `eng_clk` reset that starts while a bridge access waits for its acknowledgment | the window is a few cycles long, and a case would need its request time fitted to the reset from an RTL run |
| 331 to 337, 454 | COMMAND bit 5, sys reset | never written, see below |
| 376, 452 | COMMAND bit 4, mgmt_rx reset | never written |
| 457, 458, 467 to 471 | COMMAND bit 3, eng reset, and its wait | never written |
| 442 | no answer from the `eng_clk` side | `regbus_eng` reports no answer only when a unit misses its timeout, which none does |
| 315 | `default` of the configuration write | every address that the decode admits has its own branch |

The testbench resets single domains through its `sim_reset_*` hooks, and the reference model refuses COMMAND bits 3 to 5, so no case can state the outcome of a reset command. A case for them needs the model to follow these commands first. With cases for the reset commands and for the bridge window, every missed line but 315 and 442 would be reached (212 of 214).

## Run on commit c8518c3

We ran `make tb-coverage TB_JOBS=3` again on commit `c8518c3`, over its 49 cases with `register_eng_reset` among them. The whole RTL reaches 95.2% (4,516 of 4,745 lines), and the same three units stay below 90%, for the reasons above. The line numbers have moved with the changes since `e58dad0`, and `tb/coverage.py --missed` lists them.

| Unit | Lines reached | New lines not reached |
|---|---|---|
| `stats_export` | 7 of 10 (70.0%) | none |
| `slot_alloc` | 145 of 178 (81.5%) | none, the bitmap now reads through the block RAM wrapper, and the same search states stay unreached |
| `register_file` | 200 of 225 (88.9%) | the status of an MDIO write while a frame runs (two lines), which `tb_reg_mdio_busy` reaches in the unit bench but no top-level case |

## What was not run

On `e58dad0` the new case's data was merged with that of the 45 cases and not run with them. The run on `c8518c3` took every case in one run.

## Run on commit f3bf01b

`make tb-coverage TB_JOBS=4` ran on the tree of commit `f3bf01b` over its 53 cases, `marks_during_export` among them, which fails as listed in `tests/known_failures.txt` and counts like the others. The whole RTL reaches 95.3% (4,606 of 4,835 lines). Since the engine was split into files at its pipeline stages, one more file stays below 90%, `engine_results.v`, whose lines were part of `flow_engine.v` before. `stats_export` (70.0%), `slot_alloc` (81.5%) and `register_file` (88.9%, 200 of 225) stay below 90% for the reasons above.

| File | Lines | Reached |
|---|---|---|
| `engine_results.v` | 113 | 91 (80.5%) |
| `slot_alloc.v` | 178 | 145 (81.5%) |
| `register_file.v` | 225 | 200 (88.9%) |
| `stats_export.v` | 10 | 7 (70.0%) |
| all of `rtl/` | 4,835 | 4,606 (95.3%) |

### engine_results

| Lines | Code | Reason |
|---|---|---|
| 101 to 105, 230, 231 | the untracked outcome and its trace record | a packet is untracked only when its insert finds both buckets and the stash full or no slot free; no case fills a bucket pair and the stash with chosen keys or opens 16,385 flows on one engine |
| 133 to 139 | a checkpoint that finds its probe older than 2^34 ticks or of another epoch | no case keeps a probe open that long or changes the epoch with a probe open at a checkpoint |
| 153 to 155 | a stall end in another epoch than its start | no case changes the epoch during a zero-window stall |
| 168 to 172 | an event dropped because the endpoint's event is still pending | no case gives one endpoint a second retransmission, spurious or reorder event before its first is reported |

Each is a case that was not written, not dead logic. Whether the engine unit bench reaches them was not measured.

## Run on commit 1cdb5f1, release 2.0

`make tb-coverage TB_JOBS=2` ran on the tree of commit `1cdb5f1` with `TB_COVERAGE_CASES` set to all 69 cases. These are the 53 of `TB_CASES` and the 16 release 2.0 cases of `tests/cases` that `TB_CASES` does not list (`export_interleaved_arrival`, `one_port_consecutive_frames`, and `dsack_spurious` and the six `sack_*` cases, each with its `_nosack` form). The run took 31 minutes on the shared machine. 67 cases pass. `marks_during_export` fails as listed in `tests/known_failures.txt`, and `export_interleaved_arrival`, which is not listed, fails with two mismatches, also on the RTL without coverage. The lines of both count like the others.

The whole RTL reaches 95.5% (4,888 of 5,117 lines). The same four files stay below 90%, and every line that they miss is one of the kinds listed above. Every line of the D-SACK result and its trace record in `engine_results.v` is reached.

| File | Lines | Reached | On `f3bf01b` |
|---|---|---|---|
| `engine_results.v` | 127 | 105 (82.7%) | 91 of 113 (80.5%) |
| `slot_alloc.v` | 181 | 148 (81.8%) | 145 of 178 (81.5%) |
| `register_file.v` | 225 | 200 (88.9%) | 200 of 225 (88.9%) |
| `stats_export.v` | 10 | 7 (70.0%) | 7 of 10 (70.0%) |
| all of `rtl/` | 5,117 | 4,888 (95.5%) | 4,606 of 4,835 (95.3%) |

The line numbers of this commit, each with the reason given above:

| File | Lines | Code |
|---|---|---|
| `engine_results.v` | 105 to 109, 250, 251 | the untracked outcome and its trace record |
| `engine_results.v` | 137 to 143 | a checkpoint that finds its probe too old or of another epoch |
| `engine_results.v` | 157 to 159 | a stall end in another epoch than its start |
| `engine_results.v` | 172 to 176 | an event dropped because the endpoint's event is still pending |
| `slot_alloc.v` | 229 to 231, 245, 246, 260, 261, 267 to 295 | search past the word of the next-fit start |
| `slot_alloc.v` | 189, 369, 370 | a free pending in IDLE or during a search |
| `slot_alloc.v` | 356, 357 | `default` of the state machine |
| `register_file.v` | 349 to 355, 394, 473, 475, 478, 479, 488 to 492 | COMMAND bits 3 to 5 and the wait of the eng reset |
| `register_file.v` | 455 to 459 | an `eng_clk` reset while a bridge access waits for its acknowledgment |
| `register_file.v` | 434, 435 | an MDIO write while a frame runs, reached by `tb_reg_mdio_busy` only |
| `register_file.v` | 463 | no answer from the `eng_clk` side |
| `register_file.v` | 333 | `default` of the configuration write |
| `stats_export.v` | 69, 70, 78 | read address bit 9 and words 0x108 to 0x1FF |

At that commit `make tb-all` ran only the 53 cases of `TB_CASES`. All 69 are listed there since.

## Run on commit 9d5e247, the release 2.0 RTL

`make tb-coverage TB_JOBS=4` ran on the tree of commit `9d5e247`, whose `TB_CASES` now lists all 69 cases, in 18 minutes 47 seconds while four place-and-route seeds shared the machine. All 69 pass without coverage too (`make tb-all` on the same commit). The whole RTL reaches 95.5% (4,913 of 5,143 lines). The same four files stay below 90% with the same figures as on `1cdb5f1` (`engine_results.v` 82.7%, `slot_alloc.v` 81.8%, `register_file.v` 88.9%, `stats_export.v` 70.0%), and the lines that they miss are of the kinds in the table above.

## Run on commit 796247b, the repaired release 2.0 RTL

`taskset -c 0-5 make tb-coverage TB_JOBS=4 TB_BUILD=build/cov` ran on the tree of commit `796247b` over the 78 cases of `TB_CASES`, the 69 of release 2.0 and the nine added with the repairs. It ran from 15:46:15 to 15:55:42 UTC (9 minutes 27 seconds) while four place-and-route runs and two other test runs shared the machine, and `taskset` kept it to six cores. 72 cases pass. The six that fail are exactly those of `tests/known_failures.txt`, each on the order of its trace records, and their lines count like the others:

| Case | Mismatch |
|---|---|
| `reset_eng`, `domain_resets`, `fifo_reset_one_side`, `reset_eng_write_phase`, `register_eng_reset` | one trace record, the `eng_clk` domain reset record (type 14, domain 1) where the model expects a port flush record (type 3) |
| `pll_unlock_write_phase` | 10 trace records of ports and `sys_clk` against 9, and a port 5 flush record of epoch 0 with no descriptor where the model expects one of epoch 1 with one descriptor |

The whole RTL reaches 96.0% (5,019 of 5,227 lines), against the 90% that the requirements set. Three files stay below 90%, and `register_file.v` now passes it.

| File | `9d5e247`, 69 cases | `796247b`, 78 cases |
|---|---|---|
| `engine_results.v` | 105 of 127 (82.7%) | 112 of 127 (88.2%) |
| `slot_alloc.v` | 148 of 181 (81.8%) | 148 of 181 (81.8%) |
| `register_file.v` | 200 of 225 (88.9%) | 214 of 225 (95.1%) |
| `stats_export.v` | 7 of 10 (70.0%) | 7 of 10 (70.0%) |
| all of `rtl/` | 4,913 of 5,143 (95.5%) | 5,019 of 5,227 (96.0%) |

The seven lines of the untracked outcome in `engine_results.v` are reached now, all of them by `same_fp_marks_full` (without its data the file gives 105 of 127). In `register_file.v` the COMMAND resets of `sys_clk` and `eng_clk` and the wait of the `eng_clk` reset are reached through `sys_reset_command_response` and `register_commands` (without those two the file gives 190 of 225). The lines still missed, with the reasons of the tables above:

| File | Lines | Code |
|---|---|---|
| `engine_results.v` | 138 to 144 | a checkpoint that finds its probe too old or of another epoch |
| `engine_results.v` | 158 to 160 | a stall end in another epoch than its start |
| `engine_results.v` | 173 to 177 | an event dropped because the endpoint's event is still pending |
| `slot_alloc.v` | 231 to 233, 247, 248, 262, 263, 269 to 297 | search past the word of the next-fit start |
| `slot_alloc.v` | 191, 371, 372 | a free pending in IDLE or during a search |
| `slot_alloc.v` | 358, 359 | `default` of the state machine |
| `stats_export.v` | 69, 70, 78 | read address bit 9 and words 0x108 to 0x1FF |
| `register_file.v` | 394 | the countdown of the announced `mgmt_rx_clk` reset of COMMAND bit 4, which no case writes |
| `register_file.v` | 455 to 459 | an `eng_clk` reset while a bridge access waits for its acknowledgment |
| `register_file.v` | 434, 435 | an MDIO write while a frame runs, reached by `tb_reg_mdio_busy` only |
| `register_file.v` | 463, 333 | no answer from the `eng_clk` side, `default` of the configuration write |

Line 394 belongs to a repair of this RTL, the announced management receive reset, which no top-level case commands, so the coverage does not show that repair working.

### Cause of the pll_unlock_write_phase failure

`tests/known_failures.txt` listed this case as not yet traced. Its trace records were decoded from the coverage run (type in bits 63:60, epoch in 59:58, time in 57:22, port in 21:19, discarded descriptors in 5:0):

| Design, in order | Model, in order |
|---|---|
| flush, ports 0 to 3, epoch 0, time 19,167 to 19,171, none discarded | flush, ports 0 to 7, epoch 1, port 5 with one descriptor |
| flush, ports 4 to 6, epoch 0, time 0, none discarded | |
| flush, port 5, epoch 0, time 1, one descriptor | |
| flush, port 7, epoch 1, time 2 | |
| epoch change to 1, epoch 1, time 5 | epoch change to 1, epoch 1 |

The PLL drops lock at 150.3 us for 3 us, so tick 19,167 (153.3 us) is the relock on the time base that kept counting through the outage. Three things differ:

- The `eng_clk` domain leaves reset two `eng_clk` edges after the lock returns, and its flushes write their records then. The time base restarts later: `lock_held` is released two `sys_clk` edges after the lock, `time_restart` is registered from `lock_last` and `lock_before` two edges after that, and the time base's own `reset_sync` then holds the count at zero for three cycles. The first four records therefore enter the trace before the restart and carry epoch 0 and the time of the relock.
- The time base gives its restarted counts 0 and 1 with the old epoch and moves the epoch on at count 2, because `epoch` increments on the edge after `running` rises and `time_now` registers both. An Icarus run of `timebase.v` alone with one restart pulse, not kept, printed epoch 0 with count 0 for three cycles, epoch 0 with count 1, then epoch 1 with count 2. The ports never use these values (`time_valid` is low for 16 cycles), but the trace stamps records with them, so four flush records carry a time that lies at the start of the old epoch.
- Port 5's first record (nothing discarded) has entered the trace when a later flush discards one descriptor, so the design writes a second record as the specification's *Port flush and rejoin* asks. The model still holds port 5's record at that flush and adds the descriptor to it.

The specification says only that both the `eng_clk` release and the time base restart happen at lock, so it does not decide between the two orders. Either the model writes the flush records at the `eng_clk` release with the epoch the time base then has, or the RTL releases `eng_clk` after the restart. The old epoch on the restarted counts 0 and 1 is a property of `timebase.v` that this case is the first to show. Neither was changed for this run, and the case stayed listed. On `e18a857` the model places the records of an engine release as the design writes them, and the case passes (`pll_unlock_write_phase` then checks its flush records by account and sum).

## Repaired release 2.0 RTL, commit 9902dd2

`make tb-coverage TB_JOBS=4 TB_BUILD=build/cov` ran on a clean clone of `9902dd2`, whose RTL is that of `b0da19d` (the section above with the hold of the ports' time copies registered and the model placing the records of an engine release as the design writes them), in 8 minutes 38 seconds beside a `make full` and the netlist run. All 78 cases pass, with `tests/known_failures.txt` empty.

| Figure | `9d5e247` | `796247b` | `9902dd2` |
|---|---|---|---|
| cases | 69, all pass | 78, 72 pass, 6 listed failures | 78, all pass |
| lines reached | 4,913 of 5,143 (95.5%) | 5,019 of 5,227 (96.0%) | 5,023 of 5,231 (96.0%) |
| files below 90% | 4 | 3 | 3: `engine_results.v` 88.2%, `slot_alloc.v` 81.8%, `stats_export.v` 70.0% |

## Trace, release flush and counter read mends, commit e1a1ce4

`make tb-coverage TB_JOBS=5` ran on a clean clone of `e1a1ce4` in 6 minutes 16 seconds, beside a `make full` and the netlist run, after `make tb-all` had passed all 79 cases there in 4 minutes 23 seconds. All 79 cases pass, with `tests/known_failures.txt` empty. `desc_fifo.v` stays at 100%, but line coverage does not show whether `release_due` was ever set by a case; `tb_desc_fifo` checks it.

| Figure | `9902dd2` | `e1a1ce4` |
|---|---|---|
| cases | 78, all pass | 79, all pass |
| lines reached | 5,023 of 5,231 (96.0%) | 5,039 of 5,246 (96.1%) |
| files below 90% | 3: `engine_results.v` 88.2%, `slot_alloc.v` 81.8%, `stats_export.v` 70.0% | the same 3, the same figures |
| `event_trace.v`, `trace_crossing.v`, `port_counters.v` | not recorded | 98.8%, 95.0%, 97.8% |
