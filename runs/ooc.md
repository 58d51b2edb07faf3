# Out-of-context timing of the units

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8`, its clocks constrained a third above their real frequency: 166 MHz for `rx_clk` and `sys_clk`, 125 MHz for `eng_clk`. Seeds ran side by side. `flow/ooc.sh` and `make ooc` repeat these runs. The tables give the figures of the runs made while the units were written, on the RTL of that day. Later edits of a unit have not all been timed again.

## Results

| Unit | Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `flow_engine` with index, status RAM and SRAM controller | `eng_clk` | 125 | 125.44 | 125.30 | 119.42 | 124.66 |
| `port_unit` with its two FIFOs | `rx_clk` | 166 | 195.1 | 193.5 | 195.7 | 182.7 |
| `port_unit` with its two FIFOs | `eng_clk` | 125 | 164.5 | 168.7 | 166.8 | 180.9 |
| `stats_export` | `eng_clk` | 125 | 150.6 | 154.0 | 161.3 | |
| `stats_export` | `sys_clk` | 166 | 227.0 | 232.6 | 217.2 | |
| `mgmt_tx` | `sys_clk` | 166 | 170.2 | 169.0 | 170.2 | |
| `mgmt_rx` | `rx_clk` | 166 | 177.5 | 170.3 | 158.0 | |
| `mgmt_rx` | `sys_clk` | 166 | 199.5 | 172.3 | 197.8 | |
| `regbus` | `sys_clk` | 166 | 187.0 | 191.5 | 183.0 | 189.1 |
| `regbus_eng` | `eng_clk` | 125 | 258.2 | 268.2 | 297.4 | 286.1 |
| `event_trace` | `eng_clk` | 125 | 139.2 | 142.5 | 136.6 | 145.1 |
| `port_monitor` | `sys_clk` | 166 | 194.97 | | | |
| `port_crossing` | `rx_clk` | 166 | 429.00 | | | |
| `port_counters` | `eng_clk` | 125 | 127.52 | | | |

The engine misses its margin on seeds 3 and 4. Both worst paths are in the flow index: the block RAM output through the three-way row select, and the scan of the lookup candidates. The engine began at 52 to 72 MHz, and the forwarding loop into the compute stage stayed registered and never became the worst path. `mgmt_rx` misses on seed 3 inside the receive MAC, and `mgmt_tx` has 1 to 2% margin, its worst path being the block RAM clock-to-output of 4.1 ns and a route into a register.

The IDDRX1F input cells cannot be packed out of context without a pin, so the port and management receive runs used a fabric stand-in for them, kept in the build folder. The RGMII input capture is therefore timed only in the full design.

## Fixes made on the way

| Unit | Before | Cause | Fix |
|---|---|---|---|
| `port_unit` | 129.6 MHz `rx_clk` | FIFO full flag computed through a subtract and compare into the drop and loss-time logic | full flag and drop decision registered |
| `gray_sync` | 133 MHz `eng_clk` | 32-bit Gray-to-binary conversion in one cycle | conversion split over two stages |
| `stats_export` | failing | 32:1 select after the summary RAMs, a nine-term checksum sum, block RAM outputs into logic | banked select with a register per bank, sum over two cycles, RAM outputs registered |
| `regbus` | failing | request-validity and address decode in one cycle | both registered, configuration reads from a small LUT RAM |
| `flow_engine` | 52 to 72 MHz | index and pipeline logic after block RAM outputs | registers and pipeline stages added in the free cycles of the frame |

## Resources

| Unit | LUTs | FF | EBR | Multipliers |
|---|---|---|---|---|
| `flow_engine`, each | 10,301 | 6,074 | 51 | 0 |
| `port_unit` with two FIFOs | 1,156 and 230 CCU2C | 1,360 | 2 | 0 |
| `stats_export` | 3,533 | 2,371 | 36 | 3 |
| `mgmt_tx` | 1,473 | | 1 | 0 |
| `mgmt_rx` | 850 | | 2 | 0 |
| `regbus` | 1,325 | 1,171 | 2 | 0 |
| `event_trace` | 1,039 | 406 | 16 | 0 |

Each engine is about 10,300 LUTs against the estimate of 6,000. The pipeline (forwarding, classification, write-list assembly, loss-time check, export buffer) takes about 5,040 of them and the index about 2,930.

## Management, statistics and trace units, second pass

The first full place and route showed `sys_clk` paths through the management transmit offsets, and the yosys mapping of every block RAM with `REGMODE=NOREG`, whose clock-to-output is 4.25 ns at speed 8 against 0.70 ns with `OUTREG` (Trellis timing data). We removed subtractors and registered decodes in `mgmt_tx`, `mgmt_rx` and `stats_unit`, then moved every block RAM of these units onto `rtl/common/block_ram.v`, which instantiates DP16KD with the output register. The management cluster is `mgmt_rx`, `regbus` and `mgmt_tx` wired as in `rtt_top`, in a timing-only wrapper kept in the build folder. `mgmt_rx` and the cluster used the HeAP placer and a fabric stand-in for IDDRX1F, because the static placer had not finished on them after 37 minutes. The columns are seeds 1 to 4.

| Unit | Clock, target MHz | Before | After the logic fixes | After the output registers |
|---|---|---|---|---|
| management cluster | `sys_clk`, 166 | 143.1 / 138.8 / 145.3 / 137.5 | 159.7 / 166.4 / 155.3 / 171.7 | 170.6 / 170.1 / 169.5 / 174.7 |
| `mgmt_tx` | `sys_clk`, 166 | 188.2 / 194.7 / 196.9 / 190.4 | 194.3 / 197.0 / 196.9 / 198.6 | 201.8 / 206.3 / 205.7 / 209.6 |
| `mgmt_rx` | `rx_clk`, 166 | 173.4 / 167.4 / 172.4 / 170.3 | 210.9 / 213.9 / 216.5 / 210.7 | 207.3 / 205.7 / 210.6 / 206.2 |
| `mgmt_rx` | `sys_clk`, 166 | 172.7 / 169.5 / 174.0 / 178.9 | 198.6 / 169.5 / 180.6 / 177.4 | 194.6 / 216.5 / 198.7 / 213.0 |
| `regbus` | `sys_clk`, 166 | 187.0 / 191.5 / 183.0 / 189.1 | unchanged | 186.6 / 183.0 / 189.4 / 183.4 |
| `event_trace` | `eng_clk`, 125 | 139.2 / 142.5 / 136.6 / 145.1 | unchanged | 153.4 / 146.5 / 162.5 / 149.8 |
| `stats_export` | `eng_clk`, 125 | 155.0 / 157.5 / 153.1 / 149.9 | 157.9 / 158.4 / 159.4 / 157.0 | 148.2 / 147.0 / 139.0 / 145.7 |
| `stats_export` | `sys_clk`, 166 | 234.9 / 222.3 / 241.4 / 232.8 | 226.8 / 235.0 / 223.4 / 239.2 | 239.1 / 230.7 / 230.9 / 234.7 |

`stats_export` on `eng_clk` lost about 10 MHz with the output registers and still passes. Its worst paths are now routes of about 5 ns into the data inputs of the 32 summary RAMs, which the placer spreads, and no longer a block RAM output. The engines and ports still use inferred block RAMs without the output register.

## Flow engine after the index throughput changes

The flow index was changed so that a new flow costs one frame instead of about 2.5 (see the engine bench's rate check), and the service order gained a wait for heads in flight. Out of context at 125 MHz (`tb/unit/engine/timing.sh`) the engine fell from 119.59 / 115.06 / 109.53 / 115.42 MHz to 104.35 / 98.78 / 105.60 / 111.89 on seeds 1 to 4. Three seeds ended in the new early result of the index bucket check (the block RAM output or `first` into `found`), the fourth in `read_near` into `command_data`. The index then registered its first bucket's way and stash matches a cycle before the decision, the new-flow write data was selected from the packet class alone, the aging scan registered its shift offset a cycle ahead, and the oldest-head select dropped its start term. The engine reached 116.50 / 115.85 / 114.42 / 119.42 MHz, still short of 125. Its worst paths are now the index command priority chain (8.37 to 8.74 ns) and, on seed 2, the head-in-flight age compare in `fifo_select`. Matching straight off the block RAM output gave 93 to 95 MHz, and one more lookup cycle cost `full_engine` two drops per odd port, so both were rejected.

## Flow engine at 125 MHz, with block RAM output registers

We timed the engine out of context again with `tb/unit/engine/timing.sh` (nextpnr-ecp5 0.11.1, HeAP placer, `--threads 1`, up to three seeds side by side) on the RTL of commit `e58dad0` and on each step of this change to it. Seeds 1 to 3 of `e58dad0` gave 116.50, 115.85 and 114.42 MHz again, the figures recorded above, and its seed 4 figure (119.42) is taken from that record. Two paths set the limit:

```
issue_decided -> issue_inserting -> allocator.available -> ... -> index_command_valid -> index_command.LSR   8.58 ns (seed 1), 8.74 ns (seed 3)
select.flight_time -> 36-bit subtract -> 4 LUTs -> select.young                                       8.63 ns (seed 2)
```

The first is the index command choice, an if/else chain over four commands whose fields loaded only for the chosen one, so yosys put the whole chain in front of a synchronous reset of `index_command`. The second is the test for a choice 64 ticks younger than a head in flight, a 36-bit subtraction followed by a zero test of bits 6 to 34, done for both flight limits in the cycle of `done`. Each fix below moved the limit to the next path, and the table gives them in the order found.

| Path | Cause | Fix |
|---|---|---|
| index command | priority chain into the command fields | The four commands' conditions are formed side by side (they exclude one another by their terms). The fields load in every cycle the index is free, because they are read only with `done`. The phase windows are registered, and an undecided insert's slot follows the offer without waiting for the index. |
| head age compare | zero test after the subtraction, both limits at the end | `younger` uses bit 35 of b - a and of b - (a + 64), with a + 64 kept beside each flight time. The limit of the scan before is tested a cycle early and follows the best. `later` also reads only the top bits. |
| flight update | `head_time_q` fanned out to five compares | a second copy of the head time register (`keep`) for the flight compare |
| stash refill choice | eight 13-bit compare pairs and a priority pick in one cycle | compares registered a cycle before the pick, with a simulation assertion that they are current when a delete acts |
| index block RAM | yosys built each way from 1K x 18 tiles with a row multiplexer between the block RAM output (4.1 ns without the register) and `port_q` | each way written as six 4K x 4 pieces and one 512 x 24 piece, one EBR each, with the 2:1 part select after the registers |
| fetch start at the boundary | `packet_enters` from `issue_go` and the export state | `issue_free`, `export_continues` and the internal-work block formed in cycle 8, with a simulation assertion that they equal the cycle 9 terms |
| direct insert | 22-bit key compare inside the index's idle decision | the engine compares the key with the one the index holds as it loads the command (`command_same_key`), and the index checks it in simulation |
| allocator pick | 32-bit all-used test of the candidates into the next state | `all_used` registered with the candidates |

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `e58dad0` | 116.50 | 115.85 | 114.42 | 119.42 |
| index command, age compare, block RAM moves | 123.70 | 119.29 | | |
| and stash compares, index ways in pieces, loss time bus registered | 117.22 | 124.29 | | |
| and flight copy, top-bit `later`, undecided slot | 119.42 | 132.91 | 122.09 | |
| and boundary terms, key compare in the engine | 127.49 | 118.62 | 121.88 | |
| and allocator `all_used`, status bits 17..2 registered | 120.18 | 126.65 | 124.67 | |
| and the held key read from the index (final) | 132.96 | 130.26 | 129.58 | 133.73 |

The final RTL passes 125 MHz on all four seeds, with 0.28 to 0.52 ns of slack. Its worst paths are short ones spread over several units, none longer than 7.72 ns:

```
seed 1  allocator.bitmap DOA (output register) -> 7 LUTs -> allocator.used_count.CE      7.52 ns
seed 2  index.state -> hop LUT RAM -> index.address_a                                    7.68 ns
seed 3  allocator.summary_address -> word_full LUT RAM -> allocator.group_full.CE        7.72 ns
seed 4  message_kind -> trace_data.LSR                                                    7.48 ns
```

The intermediate runs show a spread of 6 to 14 MHz between seeds on one netlist, so a single seed says little about a change.

### Block RAMs

The engine's block RAMs and the descriptor FIFOs now use the output register, except the index ways.

| RAM | Before | After |
|---|---|---|
| slot status, 16K x 18 | inferred, no output register, read in cycle 7 and registered at the boundary | `block_ram`, read in cycle 7 and taken from the output register in cycles 0 and 1 (bits 17..2 registered at the end of cycle 0) |
| free-slot bitmap, 512 x 32 | inferred, no output register, then a fabric register | `block_ram`, same two-cycle latency |
| descriptor FIFO, 500 x 36 | inferred 512 x 36, one EBR, `rd_data` one cycle after `rd_word` | `block_ram` 1K x 36 with two clocks, two EBR, `rd_data` two cycles after `rd_word` |
| flow index ways | inferred, row multiplexer after the block RAM output | inferred pieces, no logic between block RAM and register |

The wrapper builds no 36-bit shape with two clocks, so each FIFO takes two EBR of the 18-bit shape. By count the design goes from 175 to 191 EBR of 208, which no synthesis of the whole design has confirmed yet. The index ways are true dual-port RAMs, which the wrapper does not build. The FIFO presents the head's W6 address while idle and with the pop, so `head_valid` rises in the same cycle as before. The engine takes the two fetch words that now arrive at and after the boundary straight into the issue stage.

### Wide buses

The 304-bit loss time bus is registered in the engine in front of its port select, so a loss time is one cycle older at the compare. The specification's probe rules now give the time a loss takes to reach the compare (at most about 160 ns) against the 512 ns by which the covering acknowledgment follows it, so the cancellation rule holds. The head time bus into `fifo_select` is not registered. A registered copy would show a new head one cycle later, after a pop the next head of FIFO 2 would miss the following scan, and the service order that the reference model predicts would change.

### Resources

| Engine | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| `e58dad0` | 8,633 | 861 | 6,276 | 61 | 51 |
| this change | 8,192 | 912 | 6,714 | 61 | 51 |

The flip-flops grow by the 304-bit loss time register and the copies made for timing.

### Tests of the final RTL

| Check | Result |
|---|---|
| `tb/unit/engine/run.sh` | every check passes, including the rate check (320 operations in 320 frames, mixed) and the order check, and each planted fault is caught |
| `tb_fifo_select` | 20,000 scans with heads in flight against a reference of both flight limits, and fails against a reference without the scan before |
| `tb_desc_fifo` | passes with the two-cycle read, and fails on each of its five planted faults |
| `make tb-all TB_JOBS=2` | 42 of 45 pass, the 3 failures exactly those of `tests/known_failures.txt` with their listed symptoms. `full_engine` drops no descriptor. |
| `make lint`, `make unit`, `make mutants` | pass, 19 unit benches, 3 live planted faults caught |

### Not run

The full design was not placed and routed, so the effect of the registered loss time bus on routing is not measured. Hold is not checked out of context. The descriptor FIFO was not timed alone.

## Flow engine with the head-in-flight limit at 128 ticks

The limit of the wait for heads in flight in `fifo_select.v` went from 64 to 128 ticks (see the full-length runs). We timed the engine with `tb/unit/engine/timing.sh` (nextpnr-ecp5 0.11.1, yosys 0.69) on that RTL, and again on commit `687f716`, whose RTL is that of the final row above.

| Run | LUT4 | CCU2C | TRELLIS_FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| `687f716`, as recorded above | 8,192 | 912 | 6,714 | 132.96 | 130.26 | 129.58 | 133.73 |
| `687f716`, timed again | 8,166 | 904 | 6,674 | 132.29 | 125.20 | 125.05 | 117.73 |
| limit 128 | 8,209 | 912 | 6,672 | 127.57 | 119.43 | 113.39 | 111.57 |
| limit 128 and the SRAM write data in its own block (dropped) | | | | 113.64 | 118.51 | 116.48 | |

The recorded figures of `687f716` did not repeat. The same tools now give it a different netlist and one seed below 125 MHz. With the new limit three seeds miss 125 MHz, each on the same path, which the change does not touch:

```
seed 2  status_ram DOB0 (output register) -> status_view -> class_now -> next_write -> next_data -> command_data   8.37 ns
seed 3  status_ram DOB0 (output register) -> status_view -> class_now -> next_write -> next_data -> command_data   8.82 ns
seed 4  status_ram DOB0 (output register) -> status_view -> class_now -> next_write -> next_data -> command_data   8.96 ns
```

The seen bits leave the status RAM's output register in cycle 0 and choose the SRAM command of cycle 1, and on these seeds the placer put the RAM 20 to 40 rows from that logic (2.4 ns of route). The write data does not depend on the seen bits, so we moved it into a block of its own to cut the path, but seed 2 kept the path through the shared LUTs and seeds 1 and 3 fell to other paths, so that edit was dropped. The engine's timing therefore stays open. Registering the seen bits near the command logic needs the status read a cycle earlier, which was not tried.

## Flow engine of commit f3bf01b

The engine is now split into files at its pipeline stages, reads its descriptor FIFO words at `{slot, word}` without an adder, and keeps a flip-flop copy of each tag rejection mark. `tb/unit/engine/timing.sh` (nextpnr-ecp5 0.11.1, HeAP placer, `--threads 1`, four seeds side by side) ran on the tree of commit `f3bf01b` while four full place-and-route seeds shared the machine.

| Run | LUT4 | CCU2C | TRELLIS_FF | DP16KD | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| `f3bf01b` | 8,749 | 914 | 7,159 | 51 | 131.65 | 132.87 | 131.42 | 126.41 |

All four seeds meet the 125 MHz margin target, seed 4 by 1.1%. The paths of these runs were not read.

## Flow engine with the SACK engine changes

The engine now keeps `sack_hole`, `sack_sent` and a one-bit `dupack` in ACK_X, carries the descriptor's SACK summary from the fetch stage to the compute stage beside the issue and read stages, classifies an old segment with the peer's `sack_hole`, and reports a D-SACK as a kind 2 result in cycle 9 with a type 15 trace record. We ran `tb/unit/engine/timing.sh` (yosys 0.69, nextpnr-ecp5 0.11.1, HeAP placer, `--threads 1`) with seeds 1 and 2 on each step, and seeds 3 and 4 with the same nextpnr command on the step before last and on the final netlist. The first row is the synthesis of `71730e9` (the RTL of `f3bf01b`) run again, whose cell counts equal the record above, and its seed figures are taken from that record.

| Run | LUT4 | CCU2C | TRELLIS_FF | DP16KD | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| `71730e9` | 8,749 | 914 | 7,159 | 51 | 131.65 | 132.87 | 131.42 | 126.41 |
| `e24db31`, the SACK changes | 8,848 | 908 | 7,236 | 51 | 127.99 | 124.83 | | |
| `15ad8fb`, entry index a cycle ahead, trace code copied in cycle 4 | 8,790 | 914 | 7,254 | 51 | 126.92 | 121.67 | 121.08 | 128.32 |
| `49fb377`, trace code compared after the select (final) | 8,771 | 912 | 7,239 | 51 | 129.87 | 130.33 | 125.57 | 129.75 |

On `e24db31` seed 2 missed 125 MHz in the result messages, on the path that was already the worst of seed 4 in release 1.0, now with the D-SACK override on it:

```
phase -> message_index -> message_type mux -> type compare -> trace_data.LSR    8.01 ns
```

The entry index and the send window are now registered a cycle ahead, and a D-SACK overrides only the code bits of the trace detail, because port and slot are already those of entry 0 in cycle 9. Copying the untracked flag and the code with the entries in cycle 4 added 20 flip-flops and gave no gain. Seeds 2 and 3 of `15ad8fb` then ended in the flow index and the allocator (`index.state -> hop -> address_b` 8.22 ns, `allocator.bitmap -> slot_take -> used_count.CE` 8.26 ns), which the change does not touch. Without the copies all four seeds pass, seed 3 by 0.5%. Their worst paths:

```
seed 1  issue.index_fingerprint -> index.command_base         7.70 ns
seed 2  scans.linger_due -> scans.linger_next                  7.67 ns
seed 3  compute.compute_ack -> issue.write_status_final         7.96 ns
seed 4  compute.compute_side -> words.count_next                7.71 ns
```

The final engine grows by 22 LUT4 and shrinks by 2 CCU2C, 18 LUT4 equivalents in all, and gains 80 flip-flops, mostly the 15-bit summary in three stages and the D-SACK message. The summary bits of the fetch words, which synthesis removed in release 1.0 as unused, are kept now. Hold was not checked out of context, and the full design was not placed and routed.

## Release 2.0, the other changes

The figures below come from the runs of each change on its own branch, with `tb/unit/engine/timing.sh` for the engine and `flow/ooc.sh` for the other units (nextpnr 0.11.1, static placer), while the machine was shared. They were not taken again on the merged RTL of `9d5e247`, whose full place and route is in `runs/ninth_pnr.md`.

| Unit, commit | Clock, target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| engine, interleaved export frames and registered allocator bit, `33ac49c` | `eng_clk`, 125 | 125.61 | 121.76 | 130.41 | |
| engine, with the scan's due compares and the index key compare registered, `7ec04ab` | `eng_clk`, 125 | 128.90 | 126.89 | 128.70 | 127.93 |
| engine, with the catch-up visit that reads FIRST, `fd98170` | `eng_clk`, 125 | 120.70 | 124.33 | 125.13 | |
| `stats_export`, D-SACK counters and flags, two capture buffers, `1f91da1` | `eng_clk`, 125 | 134.14 | 151.56 | 142.37 | 143.99 |
| `stats_export`, the same | `sys_clk`, 166 | 229.52 | 233.05 | 235.35 | 235.18 |
| `port_unit` with the SACK summary, `2d65322` | `rx_clk`, 166 | 193.87 | 189.32 | | |

On `33ac49c` seed 2 missed on the aging scan's decision, which `7ec04ab` registers. The catch-up visit of `fd98170` misses 125 MHz on seeds 1 and 2, and its worst paths move into the flow index and the compute stage, which suggests crowding rather than the new compare. We took it into the release because the full device closes with it (`runs/ninth_pnr.md`). `flow/ooc.sh` does not run on `port_unit` alone, because nextpnr packs DELAYG only at a pin, so the port unit was timed with a copy of `rgmii_rx` that uses fabric flip-flops for its input cells, kept outside the repository as for the earlier port figures. Seeds 2 to 4 of `stats_export` ran nextpnr directly on the netlist that `flow/ooc.sh` wrote, since the script runs one seed. Synthesis of `port_unit` gives 1,055 LUT4, 145 CCU2C and 1,202 TRELLIS_FF on `2d65322` against 923, 118 and 1,036 on `71730e9`.

## Flow engine with the untracked pop at a fifth rejection

A TAG rejection that finds all four marks of its FIFO valid now pops the head as untracked. `tb/unit/engine/timing.sh` ran (yosys 0.69, nextpnr-ecp5 0.11.1, HeAP placer, `--threads 1`) on seeds 1 to 3 of this change and of the RTL before it (`975b76f`, whose RTL is that of `9d5e247`), on a shared machine.

| Engine RTL | LUT4 | CCU2C | TRELLIS_FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| before, `975b76f` | 9,192 | 987 | 7,487 | 119.89 | 125.87 | 120.03 |
| with the untracked pop | 9,184 | 985 | 7,489 | 120.88 | 129.45 | 123.56 |

The change adds two flip-flops (the full test and the untracked flag) and no LUT level to the rejection, and the differences between the rows are within the spread of the seeds. The worst paths lie in the flow index's delete decision (seed 1), the compute stage's pending event (seed 2) and the loss-time select (seed 3), none of them through the marks. The engine still misses 125 MHz on two of three seeds, as `fd98170` did (120.70 to 125.13 MHz). The full device was not placed and routed with this change.

## Repaired release 2.0 RTL, commit f18bf64

`make ooc` and `sh tb/unit/engine/timing.sh` ran on a clean clone of `f18bf64`, whose RTL is that of `b0da19d` (yosys 0.69, nextpnr-ecp5 0.11.1, the engine with `--threads 1` and the default HeAP placer), from 17:33 UTC, the two side by side with nothing else running: `make ooc` in 43 s and the engine's four seeds side by side in 2 minutes 48 seconds. Every unit of `flow/ooc.txt` meets its target. The engine, which now holds the untracked pop, the sweep that follows a forced export taken during a sweep and the catch-up at any lag, meets 125 MHz on seed 1 only, as the catch-up visit's engine of release 2.0 did on one seed of three. Its worst paths lie in the flow index's way compare (seeds 1 and 2), the export count (seed 3) and the compute stage's pending arithmetic (seed 4), the paths of release 2.0, not the repaired logic. The full device closes `eng_clk` on the committed seed at 100.53 MHz against 93.75 (`runs/eleventh_pnr.md`).

| Unit | Clock, target MHz | Release 2.0 or earlier | `f18bf64` |
|---|---|---|---|
| engine | `eng_clk`, 125 | 120.70, 124.33, 125.13 on seeds 1 to 3 (`fd98170`) | 129.50, 123.52, 122.96, 122.61 on seeds 1 to 4; 9,211 LUT4, 972 CCU2C, 7,494 TRELLIS_FF, 51 DP16KD |
| `stats_export` | `eng_clk`, 125 / `sys_clk`, 166 | 134.14 to 151.56 / 229.52 to 235.35 (`1f91da1`) | 145.18 / 232.88 |
| `port_counters` | `clk`, 125 | not recorded on release 2.0 | 169.41 |
| `reset_ctrl` | `sys_clk` 166, `eng_clk` 125, `mgmt_rx_clk` 166 | not recorded on release 2.0 | 478.93, 336.93, 357.40 |
| `port_monitor` | `sys_clk`, 166 | not recorded on release 2.0 | 209.16 |
| `port_crossing` | `rx_clk` 166, `eng_clk` 125 | not recorded on release 2.0 | 341.88, 356.76 |
| `regbus` | `clk`, 166 | not recorded on release 2.0 | 191.79 |
| `regbus_eng` | `clk`, 125 | not recorded on release 2.0 | 269.69 |
| `mgmt_tx` | `clk`, 166 | not recorded on release 2.0 | 206.23 |
| `sys_events` | `clk`, 166 | not recorded on release 2.0 | 240.67 |

`make ooc` times each unit alone on one seed; `mgmt_rx` and `port_unit` cannot be timed alone (README, known issues) and the event trace is not in `flow/ooc.txt`, so the repairs in `mgmt_rx.v`, `port_unit.v` and `event_trace.v` are timed only in the full device.

## Trace, release flush and counter read mends, commit e1a1ce4

`make ooc` ran on a clean clone of `e1a1ce4` in 44 s, beside a `make full`, with `event_trace` and `desc_fifo` added to `flow/ooc.txt`. Every unit meets its target. The units that the mends did not touch gave the figures of `f18bf64`. The engine's RTL is that of `b0da19d`, so `tb/unit/engine/timing.sh` was not run again.

| Unit | Clock, target MHz | `f18bf64` or earlier | `e1a1ce4` |
|---|---|---|---|
| `event_trace` | `clk` 125, `sys_clk` 166 | 145.01, 297.97 on the RTL of `45f993a` | 150.69, 290.61 |
| `desc_fifo` | `rd_clk` 125, `wr_clk` 166 | not recorded | 212.45, 238.21 |
| `port_counters` | `clk`, 125 | 169.41 | 184.33 |
| other units of `flow/ooc.txt` | | as in the table above | the same figures |
