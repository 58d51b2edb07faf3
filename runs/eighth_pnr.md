# Eighth place and route, commits fa83233, 6c0133e and f3bf01b

Three full runs on the way to release 1.0, each of `make full` with seeds 1 to 4 side by side, the static placer and router1, the committed LPF, no floorplan and no allow-fail option, in a fresh clone with an empty `build/`.

## fa83233: none closes

The engine gained the per-port-and-engine loss time and the flight wait of the model. Synthesis gave 36,685 LUT4 and 38,102 TRELLIS_FF. Every seed missed `eng_clk`, at 85 to 91 MHz, on the route from an engine's fetch step into the read address of the descriptor FIFOs, which then added the word offset to the slot base in an adder in front of each FIFO's block RAM. `sys_clk` missed on seeds 2 and 4 (113 and 117 MHz) on the management transmitter's byte index into the clock enable of its record offset, and reached 132 MHz on seed 3. The full figures of this run were not kept: the machine was replaced before they were written down, and only these were noted.

## 6c0133e: seeds 1 and 3 close

The engine was split into files at its pipeline stages (yosys's equivalence check proved 8,175 of 8,175 points of the old and new netlists equal), the FIFO words moved to a stride of 16 per descriptor so that the read address is `{slot, word}` with no adder, and the word select became a register. Synthesis gave 36,094 LUT4 and 37,985 TRELLIS_FF. Seeds 1 and 3 finished routing in 1,227 and 1,166 s. Seeds 2 and 4 were stopped after 26 minutes of routing, seed 4 with 131,531 of its 224,439 arcs still to route, to free the machine for the next run, so they have no result.

| Seed | `eng_clk`, 93.75 | `sys_clk`, 125 | `tap_rxc[0..7]`, 125 | `mgmt_rxc`, 125 | Hold violations | Crossings | Time-base spread, 1.5 ns | Closes |
|---|---|---|---|---|---|---|---|---|
| 1 | 100.91 | 137.02 | 136.91 to 181.82 | 182.78 | 0 | 33 of 33 within bounds | 0.74 | yes |
| 3 | 97.62 | 144.65 | 149.52 to 173.85 | 163.85 | 0 | 33 of 33 | 0.82 | yes |

The FIFO read address no longer sets `eng_clk`. Seed 1's worst `eng_clk` path runs from the fetch's arriving-FIFO register into the issue stage's data select, and seed 3's from the slot allocator's bitmap block RAM into the clock enable of its used count.

## f3bf01b: seeds 1, 2 and 4 close

The release RTL: each tag rejection mark now has a flip-flop copy of its slot, so that a delete clears only the marks of its own slot. Synthesis gave 37,165 LUT4, 4,582 CCU2C, 38,949 TRELLIS_FF, 193 DP16KD and 3 MULT18X18D. The run started at 10:02 UTC in a clone of `f3bf01b` and ended at 10:57, while the top-level cases, the full-length runs, the coverage, the planted faults, the Murphi models and the netlist run shared the machine. Router1 took 1,101 to 1,314 s per seed. Seed 3 was the committed seed, and `make full` ended with "committed seed 3 does not close".

| Seed | `eng_clk`, 93.75 | `sys_clk`, 125 | `tap_rxc[0..7]`, 125 | `mgmt_rxc`, 125 | Hold violations | Crossings | Time-base spread, 1.5 ns | Closes |
|---|---|---|---|---|---|---|---|---|
| 1 | 97.09 | 139.20 | 154.56 to 182.85 | 161.66 | 0 | 33 of 33 within bounds | 0.88 | yes |
| 2 | 96.74 | 127.10 | 167.53 to 183.28 | 164.88 | 0 | 33 of 33 | 0.53 | yes |
| 3 | 89.71 | 130.98 | 153.19 to 185.29 | 160.31 | 0 | 33 of 33 | 0.50 | no |
| 4 | 101.90 | 131.61 | 163.88 to 184.47 | 169.69 | 0 | 33 of 33 | 0.77 | yes |

Seed 4 has the largest margin on `eng_clk` and the second largest on `sys_clk`, so it becomes the committed seed (`SEED ?= 4`, with 1, 2 and 3 as the others). The device holds 50,879 TRELLIS_COMB (60%), 38,689 TRELLIS_FF (46%) and 193 of 208 DP16KD (92%).

```
seed 3 eng_clk, 11.15 ns: engine1.allocator.bitmap DOB7 -> bit select of the freed slot (5 LUTs) -> 4.41 ns route -> engine1.allocator.used_count CE, 1.80 ns logic, 9.35 ns routing
seed 4 eng_clk,  9.81 ns: engine1.allocator.bitmap DOB11 -> the same select -> engine1.allocator.used_count CE, 1.80 ns logic, 8.02 ns routing
seed 2 eng_clk, 10.34 ns: engine0.status_ram DOB0 -> engine0.internal_work.export_push_entry reset, 2.62 ns logic, 7.71 ns routing
seed 2 sys_clk,  7.87 ns: management_transmit sequencer register -> stamp memory address, 1.88 ns logic, 5.99 ns routing
seed 3 sys_clk,  7.64 ns: monitor.port[3].running -> port 3 decision -> state clock enable, 0.94 ns logic, 6.70 ns routing
```

The allocator's used count takes the bit of the freed slot straight from the bitmap block RAM's output through a 32-to-1 select into its clock enable, and on seeds 3 and 4 the count sits about 50 columns from the RAM. Registering the selected bit would take the RAM and the select off that path; it was not done in this release. The picture in `runs/placement.png` and the table in `doc/floorplan.rst` are of seed 4.

## Release run

`make full` then ran in a fresh clone of commit `2adc3aa` (RTL of `f3bf01b`, seed 4 committed) with an empty `build/`, from 10:54 UTC, while `.ci/run` ran in another clone. It took 48 minutes 33 seconds, gave exactly the figures of the table above on all four seeds (synthesis, router iterations and frequencies alike), drew and tabulated seed 4's placement, packed its bitstream (1,579,524 bytes) and ended with "full: seeds that close: 4 1 2".

```
## Seed 4
| eng_clk | 101.90 | 93.76 | PASS |
| sys_clk | 131.61 | 125.00 | PASS |
| Hold/min time violations | 0 |
| spread of time_base_port (0:1.64 1:1.61 2:2.11 3:2.32 4:2.05 5:2.35 6:2.10 7:1.59) | 8 groups | 0.77 | 1.50 | PASS |
crossings: all 33 listed crossings within bounds
full: seeds that close: 4 1 2
```

## Not checked

The I/O budget check ran on the I/O probe with seed 4, not on this routed design. Seeds other than 1 to 4 were not tried.
