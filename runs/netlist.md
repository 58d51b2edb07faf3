# Smoke test on the synthesized netlist

`make tb-netlist` runs the smoke case on yosys's mapped netlist of the RTL. `tb/netlist/synth.sh` synthesizes the RTL with the `synth_ecp5` line of `flow/synth.tcl` and sets the case's four test parameters on `rtt_top`. `tb/netlist/run.sh` writes the JSON as Verilog, builds it in Verilator with the top-level testbench of `tb/top` and compares the result with the case's expectation, as `tb/run_case.sh` does for the RTL.

The test parameters are needed because the register file holds the aging shifts at 22 or more. A closed flow then lingers at least 2^22 ticks (33.5 ms) before it is exported, and the smoke case ends at 1.4 ms. The parameters replace the register values by constants, so the netlist run checks the aging and rejoin logic only in that form.

## Cell models

Counts are those of the test netlist of commit `687f716`.

| Cell | Count | Model |
|---|---|---|
| LUT4 | 35,172 | `common_sim.vh` installed by yosys |
| CCU2C | 4,748 | `ccu2c_sim.vh` installed by yosys |
| TRELLIS_FF | 35,612 | `common_sim.vh` |
| TRELLIS_DPR16X4 | 266 | `common_sim.vh` |
| DP16KD | 193 | `tb/unit/block_ram/dp16kd.v` |
| MULT18X18D | 3 | `tb/netlist/mult18x18d.v` |
| TRELLIS_IO | 73 | `BB` of `tb/top/sim_primitives.v` |
| DELAYG | 121 | `tb/top/sim_primitives.v`, no delay |
| EHXPLLL, IDDRX1F, ODDRX1F | 1, 45, 8 | `tb/top/sim_primitives.v` |

The yosys models are read where yosys installs them (`yosys-config --datdir`), with `NO_INCLUDES` set so that its wrappers of the I/O primitives stay out. Yosys installs no behaviour for DP16KD and MULT18X18D. `tb/unit/block_ram/dp16kd.v` is our one DP16KD model, and the block RAM unit test in `tb/unit/block_ram` uses it too. It covers the shapes of our block RAM wrapper and the true dual-port RAMs in read-before-write mode that yosys infers for the flow index (per engine 24 of 4,096 x 4 and 8 of 1,024 x 18), and stops on any other configuration. A read of a word that the other port writes on the same edge gives X, and the first such collision of each RAM is printed. The multiplier model covers the combinational product only and stops on a registered configuration. The I/O registers of the SRAM controller become TRELLIS_FF cells in the netlist.

Verilator rejects yosys's TRELLIS_IO model, whose test of T against z it takes for a tristate top-level pin, so `run.sh` renames the 73 bidirectional pads to `BB`, whose ports are the same, and checks that no other TRELLIS_IO mode is present. It also makes private the wire names that synthesis derives from cell ports (up to 500 characters), since Verilator stopped on them with an internal error ("String not in reverse hash map") when tracing. `NETLIST_TRACE=1` builds with tracing of the netlist's own nets, and `NETLIST_OPTIONS` passes options such as `--trace` or `--sram-log` to the run.

## Results

All runs used Verilator 5.046 and yosys 0.69 on the RTL of commit `687f716`. Synthesis took 6 minutes. The machine was shared and loaded, so build times vary by a factor of two or more.

| Run | Build | Run | Result |
|---|---|---|---|
| RTL with tracing, smoke case | one job | about 45 s | passes, 0 mismatches |
| netlist with tracing, smoke case without a waveform | 8 min front end, C++ at `-O0` with two jobs | 270 s | passes, 4 records against 4, 0 mismatches |
| netlist with tracing, waveform to 69.7 us | the same | | engine 0 control as in the RTL, see below |
| `make tb-netlist` | 7.3 min with the netlist writing, C++ at `-O0` with two jobs | 199 s | passes, 4 records against 4, 0 mismatches |

The netlist run matches the RTL run exactly. The SRAM access logs (`--sram-log`) of both runs are identical, 110 reads and 66 writes on each SRAM, with the same cycle and address for each access, and the testbench output files are identical. 64 block RAMs reported a read of a word that the other port wrote on the same edge: the 36 status RAMs, both free-slot bitmaps, and RAMs of the statistics, counter, trace, register and management transmit units. Verilator simulates two states and turns those X into zeros, so this run does not show that the design never uses such a read.

## The 13 mismatches of `e58dad0`

The netlist of commit `e58dad0` failed the smoke case with 13 mismatches, all in engine 0: no flow for the SYN on port 6, no RTT sample on ports 0, 1, 6 and 7, and one exported record whose key was zero. That failure does not appear on `687f716`. In the waveforms, engine 0 classifies the port 0 SYN at 57.2 us and the port 6 SYN at 66.1 us as new flows and the port 1 SYN-ACK at 63.9 us as a first reply, at the same cycles as in the RTL, and its FIFO pops and results fall on the same cycles.

We have not found the cause on `e58dad0`, and we did not build its netlist again with tracing. Between the two commits the engine's status RAM and free-slot bitmap moved from RAMs that yosys inferred (x1 and x36, without output register) to the block RAM wrapper with registered outputs, and the flow index RAM was split into x4 and x18 pieces. The RAM shapes in which the failure arose are therefore gone, along with the DP16KD model's handling of them. Whether it was a fault of the netlist simulation or of that RTL stays open.

Registers without reset start at other values in the netlist than in the RTL, since the TRELLIS_FF model starts each flip-flop at its set or reset value. engine 0's `issue_kind`, for example, starts at 2 in the netlist and at 0 in the RTL. No output of the smoke case depends on these values.

## Planted fault on commit c8518c3

On `c8518c3` `make tb-netlist` passed again (4 records against 4, 0 mismatches), and the same netlist with one LUT4 of port 0's FCS check inverted by `tb/netlist/plant.py` (`port[0].unit.bad_fcs_TRELLIS_FF_Q_DI_LUT4_Z`, INIT `0000111100000000` made `1111000011111111`) failed with 2 mismatches, port 0's bad-frame and FCS counters at 175,135 against 0. Each build took 455 s on the loaded machine.

## Not checked on the netlist

- The production netlist, without the test parameters, was not run on `687f716`. On `e58dad0` it matched every counter with the aging values written over the register port.
- The descriptor buses that `tb/top/public.vlt` makes public do not exist in the flat netlist, so the port timestamp offsets are measured from the records' first-seen times, as `tb/compare.py` does when no descriptors are public.
- The `sim_reset_*` and `sim_export_stall` hooks are gone too. The smoke case uses neither, and the reset and export-stall cases cannot run on the netlist.
- The run has no delays. Verilator ignores the specify blocks of the cell models and DELAYG passes its input through, so the run checks function only.
- We have not shown for each RAM that reports a same-edge collision that the design never uses such a read.

# Four-state run

`make tb-xcheck` on commit `e58dad0` (Icarus Verilog 13.0) passed in 53 s: 28,500 samples of the control outputs from 3 us to 60 us with none unknown, 5,344 rising SRAM clock edges and 7,125 TXC edges. The run drives idle ports, so it shows that reset leaves no control output unknown, not that traffic keeps them known.

## Run on commit f3bf01b

`make tb-netlist` ran on the tree of commit `f3bf01b` (the release RTL) from a `build/` without a netlist, while place and route, coverage and the planted-fault runs shared the machine. Synthesis of the test netlist, its writing and the Verilator build took 541 s after synthesis, and the smoke case ran in 473 s. It passes: 4 records against 4, 0 mismatches, timestamp spread 0.96 ns. The same 64 block RAMs reported a read of a word that the other port wrote on the same edge, so the remark above stands. The bad-input check (one LUT of port 0 inverted) was not run again on this RTL.

# Same-edge block RAM collisions

The netlist runs above report 64 block RAMs whose read port reads a word that the write port writes on the same edge. On the device such a read gives undefined data. The behavioural model of `block_ram` used to return X there, which Verilator turns into 0, so no run showed whether the design uses such a read.

## The check

Since commit `8835178` every instance of `block_ram` connects the simulation-only input `read_used`, which its user drives high in the cycles in which its logic acts on `read_data`. The model remembers which reads collided. A collided read that reaches a cycle with `read_used` high stops the run with `FAIL block_ram <instance>: read of address A on the edge that wrote it is used at T`, which fails the top-level case and the unit bench. Any other collided read returns a word from a 64-bit xorshift in place of the stored one, so a read that is wrongly declared unused changes the results of the case. The first unused collision of each instance is printed. With two clocks (`DUAL_CLOCK`) no edge is shared and nothing is checked.

The flow index builds its ways from RAMs that yosys infers (per engine 24 of 4,096 x 4 and 8 of 1,024 x 18), with both ports reading and writing. It gets the same check in its own `ifndef SYNTHESIS` block. A port's read is used in the last two cycles of `DECIDE` (port B only in the last), in the last cycle of `TWO_FETCHED` and when a search pair returns. Any other read that met a write of the other port is scrambled, and two writes of one word stop the run.

Nothing changes under `SYNTHESIS`, where `read_used` is an unconnected input. We checked that with `equiv_make`, `equiv_simple` and `equiv_induct` in yosys on the flattened modules against `622afb0`: `event_trace`, `port_counters`, `desc_fifo`, `mgmt_rx`, `mgmt_tx` as of `8835178`, `slot_alloc`, `slot_status` without its new port, `record_fifo`, `stats_unit` and `regbus` are equivalent, while `mgmt_tx` with the fix below is not proven equivalent, as it must not be. The flow index changes only in `ifndef SYNTHESIS` blocks and in `ifdef SYNTHESIS` alternatives that keep the release text. Synthesis of the whole design on `8835178` gives 37,285 LUT4 and 4,592 CCU2C against 37,165 and 4,582 on `622afb0`, with 38,949 TRELLIS_FF, 193 DP16KD and 3 MULT18X18D in both. Yosys maps a design differently when only dead logic is added (one unused compare added to `mgmt_tx` alone moves it from 1,045 to 1,054 LUT4), which we take as the cause. We did not trace the ten CCU2C, and we did not synthesize the design again after the fix below, which changes a reset value.

## Every block RAM of the netlist

Collisions are those of `make tb-all TB_JOBS=3` on the RTL of `56ba8c5`, in which 52 of 53 cases pass and `marks_during_export` fails as listed in `tests/known_failures.txt`, with no used collision. `make unit` passes its 20 benches, `make tb-xcheck` passes, and the scripts `tb/unit/*/run.sh` of the block RAM, engine, management, register, statistics and trace benches pass with every planted bad input caught.

| RAM | DP16KD | Collides in | Read used in | Why a colliding read is not used |
|---|---|---|---|---|
| flow index ways | 64 | 4 cases (`slot_reuse`, `relocation_full`, `full_engine`, `back_to_back_create`) | `DECIDE`, `TWO_FETCHED`, returning search pairs | an insert or delete writes b1 or b2 through port A while port B still reads b2, and the next command takes its buckets two cycles after that read |
| slot status, 18 bits per engine | 36 | every case | cycles 0 and 1 of the read frame, for a slot the clear has passed | the clear meets the read of a slot it has not reached, which reads as zero. A status write lands at the end of cycle 0, and the read of that edge is seen in cycle 2 |
| free-slot bitmap, one per engine | 2 | every case | `FIRST_CHECK`, `FIND_BIT`, `FREE_WRITE` and a peek | a taken or freed word is written while the address still names it, and two cycles later the search waits in `FIRST_WAIT` or `FREE_READ` |
| statistics live memory | 1 | every case | counter and bin writes, snapshot copy | the clear, and the phase 2 write of a counter meets the phase 2 read of the same counter, which phase 0 ignores |
| statistics snapshot memory | 1 | every case | a register read of a statistic | the clear and the copy meet the address latched by the last request, and a request waits until the copy ends |
| RTT summary banks | 32 | bank 0 in 48 cases, bank 8 in 34, banks 1 to 7 in 2 | phase 2, selected bank | the phase 3 write of one result meets a read that no phase 2 takes |
| port counter totals | 1 | none | every visit after the first round | |
| port counter snapshot | 1 | every case | a register read of a receive counter | the pass writes meet the row of the last request |
| event trace ring | 16 | every case | a ring read with records counted | the first record written into an empty ring meets the read pointer, and the request that saw the ring empty reads zero |
| register response memory | 2 | every case | command fetch, response transmit | received bytes are written over the command area that the idle read address names |
| management transmit stamps | 1 | 51 cases | the age check while records are queued and settled | the first stamp into an empty queue meets its own read while the age is ignored |
| descriptor FIFOs | 32 | not checked, two clocks | | the engine uses a word only of a published descriptor, whose writes ended before it was published |
| management receive banks | 2 | not checked, two clocks | | a frame is read only after it is complete |
| record FIFO | 2 | not checked, two clocks | | a record is read only after its pointer crossed |

## What was fixed

`tb_mgmt_tx` stopped on the stamp memory. After a reset the records still queued are stamped again from slot 0, and the first of those writes lands on the edge that reads slot 0 for the age check, while the reset had cleared the settle count. In the bench the reset cuts an export frame short, and the release of that frame's records two cycles later loads the settle count before the age is acted on, so this stop came from our declaration, which looks at the settle count but not at a coming release. A reset while records wait for the flush time with no frame in flight has no release, and there the undefined age can set the flush condition and send a partial frame early. Commit `4403d9e` loads the settle count with six at reset, so the first six ages after a reset are ignored as after a first arrival, and the bench passes. No case or bench has a reset with records queued and none in flight.

No other collision of the 53 cases or the unit benches reaches a used cycle. We found one more by reading `slot_alloc`, which no run hit: the aging scan's peek is granted in `OFFER` even in the cycle in which the engine takes the offered slot, so when the scan peeks the word of that slot, its read meets the write of the taken bit and the scan acts on it. Granting the peek only when no take arrives would avoid it.

## Showing the check fail

In a copy of the RTL with the port counter totals written at the address of visit stage 1 instead of stage 6, so that every visit reads the word written on the same edge and uses it, `make tb CASE=smoke` (with `TB_RTL` naming the copy) stopped at 2.82 us with `FAIL block_ram TOP.rtt_top.counters.totals: read of address 0 on the edge that wrote it is used at 2822667` and the case failed. `tb/unit/block_ram/run.sh` runs its directed collision with `+used_collision`, which must stop the run, and plants three faults in copies of the wrapper: a model that never detects a collision, one that does not scramble, and one that does not stop on a used read. Each is caught.

## Not checked

- Reads of the dual-clock RAMs are not checked, because the model cannot tell which edges the device sees as one.
- A collided read that is declared unused and whose scrambled word the case does not observe passes unseen. The claims rest on the reasons in the table above.
- The netlist smoke run was not repeated with the check, since the check exists only in the behavioural model.

# Release 2.0 on commit 1cdb5f1

## Netlist smoke case

`make tb-netlist` ran on the tree of commit `1cdb5f1` (the release 2.0 RTL on main) from a `build/` without a netlist, with Verilator 5.046 and yosys 0.69. Synthesis of the test netlist took 8.4 minutes, its writing and the Verilator build 575 s, and the smoke case ran in 537 s, 27 minutes in all on the shared machine. It passes: 4 records against 4, 0 mismatches, timestamp spread 0.96 ns.

| Cell | `687f716` | `1cdb5f1` |
|---|---|---|
| LUT4 | 35,172 | 38,316 |
| CCU2C | 4,748 | 4,644 |
| TRELLIS_FF | 35,612 | 40,361 |
| TRELLIS_DPR16X4 | 266 | 306 |
| DP16KD | 193 | 197 |
| MULT18X18D | 3 | 3 |
| TRELLIS_IO, DELAYG | 73, 121 | 73, 121 |

The four new DP16KD are the per-flow D-SACK flag banks. 68 block RAMs reported a read of a word that the other port wrote on the same edge, the 64 of the earlier runs and the four flag banks. The DP16KD model gives X there and Verilator turns it into 0, so this run says nothing about those reads. The collision check of the behavioural model above covers them in the RTL runs.

To show that the run can fail, we inverted one LUT4 of port 0's FCS check in a copy of the same netlist with `tb/netlist/plant.py` (`port[0].unit.bad_fcs_TRELLIS_FF_Q_DI_LUT4_Z`) and ran `make tb-netlist NETLIST_JSON=<copy> NETLIST_BUILD=<folder>`. It failed with 2 mismatches, port 0's bad-frame and FCS counters at 175,135 against 0, as on `c8518c3`.

No smoke stimulus carries a SACK option, so the netlist run does not exercise the parser's SACK summary, the D-SACK results or export frame 3's ACK words. The other limits listed under "Not checked on the netlist" stand.

## Four-state run

`make tb-xcheck` on commit `1cdb5f1` (Icarus Verilog 13.0) passed in 75 s: 28,500 samples of the control outputs from 3 us to 60 us with none unknown, 5,344 rising SRAM clock edges and 7,125 TXC edges, the same counts as on `e58dad0`. The run still drives idle ports only.

# Release 2.0 on commit 9d5e247

`make tb-netlist` ran again on the tree of commit `9d5e247`, the release RTL with the catch-up visit, the allocator's peek grant and the narrower stale lookup, in 28 minutes on the shared machine. It passes: 4 records against 4, 0 mismatches. `make tb-xcheck` on the same tree passed: 28,500 samples, none with an unknown control output, 5,344 SRAM clock and 7,125 TXC edges.

# Repaired release 2.0 RTL on commit 796247b

## Netlist smoke case

`taskset -c 0-5 make tb-netlist` ran on the tree of commit `796247b` from a `build/` without a netlist, from 15:46:20 to 16:10:03 UTC (23 minutes 43 seconds), with the coverage run, the planted faults and the engine unit bench beside it and `taskset` holding all of them to six cores. Synthesis of the test netlist took about 5.6 minutes, its writing and the Verilator build 624 s, and the smoke case ran in 462 s. It passes.

```
netlist: smoke ran in 462 s
netlist: 70 block RAMs read a word that the other port wrote, see build/netlist/smoke.stdout
timestamp offset spread across ports 0.956 ns over record first-seen times (limit 16 ns)
compare build/netlist/smoke.out: 4 records against 4, 0 mismatches
PASS netlist smoke
```

| Figure | `9d5e247` | `796247b` |
|---|---|---|
| result | passes, 4 records against 4, 0 mismatches | passes, 4 records against 4, 0 mismatches |
| time in all | 28 minutes | 23 minutes 43 seconds |
| LUT4 | 38,316 (test netlist of `1cdb5f1`) | 38,653 |
| CCU2C | 4,644 (`1cdb5f1`) | 4,749 |
| TRELLIS_FF | 40,361 (`1cdb5f1`) | 40,817 |
| TRELLIS_DPR16X4, DP16KD, MULT18X18D | 306, 197, 3 (`1cdb5f1`) | 306, 197, 3 |
| block RAMs that read a word written on the same edge | 68 (`1cdb5f1`) | 70 |

The cell counts of the test netlist on `9d5e247` were not recorded, so the table gives those of `1cdb5f1`. The 70 RAMs are the 36 status RAMs, both free-slot bitmaps, 16 of the trace ring, 2 of the register memory, the management transmit stamps, the port counter snapshot, the statistics live and snapshot memories, four RTT summary banks, the four D-SACK flag banks and the two of the record FIFO. The earlier runs recorded only the number, so which two RAMs are new cannot be said. The record FIFO is the only one of them with two clocks, whose `eng_clk` and `sys_clk` edges meet every 32 ns because both come from one VCO, and when its two reports arose was not traced. The DP16KD model gives X there, which Verilator turns into 0, so the run says nothing about those reads, as before.

To show that the run can still fail, `tb/netlist/plant.py --match 'port[0].unit.bad_fcs_TRELLIS_FF_Q_DI_LUT4_Z'` inverted one LUT4 of port 0's FCS check (INIT `0000111100000000` made `1111000011111111`) in a copy of this netlist, and `taskset -c 0-5 make tb-netlist NETLIST_JSON=build/netlist_plant/smoke.json NETLIST_BUILD=build/netlist_plant` failed from 16:24:47 to 16:33:40 UTC with 2 mismatches, port 0's bad-frame and FCS counters at 175,135 against 0, as on `1cdb5f1`. The limits of "Not checked on the netlist" stand, and no smoke stimulus exercises the repairs: the smoke case has no reset, PORT_FORCE, trace take, COMMAND reset or forced export.

## Four-state run

`taskset -c 0-5 make tb-xcheck TB_BUILD=build/xcheck` on the tree of `796247b` (Icarus Verilog 13.0) passed in 27 s, from 16:11:30 to 16:11:57 UTC, with the same counts as on `9d5e247`.

| Figure | `9d5e247` | `796247b` |
|---|---|---|
| control output samples, 3 us to 60 us | 28,500 | 28,500 |
| samples with an unknown control output | 0 | 0 |
| rising SRAM clock edges | 5,344 | 5,344 |
| TXC edges | 7,125 | 7,125 |

The run still drives idle ports only, so it shows that reset leaves no control output unknown, and nothing about the repaired reset paths under traffic.

## Repaired release 2.0 RTL, commit 9902dd2

`make tb-netlist` ran on a clean clone of `9902dd2` (RTL of `b0da19d`) in 18 minutes 10 seconds, from synthesis of the test netlist to the compare, beside a `make full`, the coverage run and the planted faults. It passes: 4 records against 4, 0 mismatches, and 70 block RAMs read a word written on the same edge, as on `796247b`. `make tb-xcheck` on a clone of `aebf64c`, whose RTL is the same, passed in 31 s with 28,500 samples and no unknown control output, as on `9d5e247` and `796247b`.

| Figure | `9d5e247` | `796247b` | `9902dd2` (`aebf64c` for the four-state run) |
|---|---|---|---|
| netlist smoke case | passes, 4 records against 4 | passes, 4 against 4 | passes, 4 against 4 |
| block RAMs that read a word written on the same edge | 68 (`1cdb5f1`) | 70 | 70 |
| four-state samples with an unknown control output | 0 of 28,500 | 0 of 28,500 | 0 of 28,500 |

## Trace, release flush and counter read mends, commit e1a1ce4

`make tb-xcheck` and then `make tb-netlist` ran on a clean clone of `e1a1ce4` from 21:11 UTC, beside a `make full`, the top-level cases and the coverage run: the four-state run in 31 s and the netlist run in 14 minutes 39 seconds (339 s to synthesize and build, 274 s to run). Both pass.

| Figure | `9902dd2` (`aebf64c` for the four-state run) | `e1a1ce4` |
|---|---|---|
| netlist smoke case | passes, 4 against 4 | passes, 4 against 4, spread of the timestamp offset across ports 0.956 ns |
| block RAMs that read a word written on the same edge | 70 | 70 |
| four-state samples with an unknown control output | 0 of 28,500 | 0 of 28,500 |
