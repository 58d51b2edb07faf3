# Twelfth place and route, trace records across an eng_clk reset

Runs of `make full` on the RTL with the trace, release flush and counter read mends of `runs/trace_reset.md`, each in a fresh clone with an empty `build/`, with the static placer and router1, the committed LPF, no floorplan and no allow-fail option, on a machine shared with the release checks. Before is the release run of `9902dd2` (`runs/eleventh_pnr.md`), on the RTL of `b0da19d`.

## 8524372: seeds 6 and 2 close, seed 5 misses `sys_clk`, seed 1's router stalls

`make full` ran from 21:09 UTC with the committed seed 5 and seeds 6, 1 and 2. Synthesis gave 39,477 LUT4, 4,939 CCU2C, 41,200 TRELLIS_FF, 197 DP16KD and 3 MULT18X18D, 102 LUT4, 14 CCU2C and 34 flip-flops more than `9902dd2`. Router1 took 571, 583 and 599 s on seeds 5, 6 and 2. Seed 1's router slowed from its 100,000th iteration on, with about 165,000 arcs left and 100 s or more for each thousand iterations, and it was stopped by hand at its 115,000th iteration after about 25 minutes of routing, so it counts as not closing. `make full` then failed, since the committed seed 5 does not close.

| Seed | `eng_clk`, 93.75 | `sys_clk`, 125 | `tap_rxc[0..7]` and `mgmt_rxc`, 125 | Hold violations | Crossings | Time-base spread, 1.5 ns | Closes |
|---|---|---|---|---|---|---|---|
| 5 | 94.35 | 110.20 | 157.98 to 178.35 | 0 | 35 of 35 within bounds | 1.28 | no, `sys_clk` |
| 6 | 102.66 | 144.95 | 149.99 to 174.25 | 0 | 35 of 35 | 1.28 | yes |
| 1 | not routed | | | | | | no |
| 2 | 102.73 | 140.79 | 151.54 to 178.19 | 0 | 35 of 35 | 1.03 | yes |

Seed 5's `sys_clk` path is the port monitor's rejoin decision of port 0, the path on which seeds 1 and 2 missed on `9902dd2`. The placer put port 0's status copy at x 21 and the monitor's state for port 0 at x 119, so the path crosses the die twice:

```
seed 5 sys_clk: monitor.port[0].running_status (21,90) -> (48,43) -> (119,32) state_next, 0.94 ns logic, 8.14 ns routing
```

The mends add a few registers and LUTs to the trace, the port counters and the sixteen descriptor FIFOs, none of them on that path, and the placement of the whole design moves with any change of the netlist. The path is listed in the README's known issues.

## Seeds 3, 4 and 7 alone on the same netlist

To choose the seeds beside a committed one that closes, `flow/pnr.sh` ran seeds 3, 4 and 7 on the synthesized netlist of `8524372` from 21:36 UTC with `PNR_TIMEOUT=3000`, beside the run above. Each router slowed as seed 1's had, to 78 to 133 s for each thousand iterations where each had taken about 1 s. Seeds 4 and 7 were stopped by hand after about 24 minutes of routing, seed 4 at its 338,000th iteration with 34,864 arcs left and seed 7 at its 203,000th with 116,579. Seed 3 was left to run and finished: router1 took 1,973 s, and it closes (`eng_clk` 97.06, `sys_clk` 142.80, no hold violation, 35 of 35 crossings, spread 1.18 ns). Seed 4 finished in the release run below, in 1,504 s, so a slow phase of the router is no stall, and seeds 1 and 7 may have finished too. The message of `f8ed906` calls seeds 1, 3 and 7 stalled, which holds for none of them with certainty.

Seed 6 becomes the committed seed, with seeds 2, 5 and 4 beside it.

## f8ed906: the release run, seeds 6, 2 and 4 close

`make full` in a fresh clone of `f8ed906` (RTL of `e1a1ce4`, committed seed 6 with seeds 2, 5 and 4), from 21:51 to 22:27 UTC, 37 minutes 5 seconds beside the probe of seed 3, a `make ooc` and a `.ci/run`. It passes: seeds 6, 2 and 4 close, the I/O check passes on seed 6, and the bitstream packs (1,640,110 bytes). Synthesis gave the counts of `8524372`, which are 49,355 LUT4 equivalents (a CCU2C counted as two), 3,026 more than release 1.0's 46,329 and 130 more than `9902dd2`. `make unit-size` needs the netlist that `make golden` builds and was not run. Router1 took 537, 539, 497 and 1,504 s on seeds 6, 2, 5 and 4. Seeds 6, 2 and 5 gave the figures of the run of `8524372` above, as the netlist is the same.

| Seed | `eng_clk`, 93.75 | `sys_clk`, 125 | `tap_rxc[0..7]` and `mgmt_rxc`, 125 | Hold violations | Crossings | Time-base spread, 1.5 ns | Closes |
|---|---|---|---|---|---|---|---|
| 6 | 102.66 | 144.95 | 149.99 to 174.25 | 0 | 35 of 35 within bounds | 1.28 | yes |
| 2 | 102.73 | 140.79 | 151.54 to 178.19 | 0 | 35 of 35 | 1.03 | yes |
| 5 | 94.35 | 110.20 | 157.98 to 178.35 | 0 | 35 of 35 | 1.28 | no, `sys_clk` |
| 4 | 96.25 | 153.40 | 159.21 to 198.29 | 0 | 35 of 35 | 0.55 | yes |

```
## Seed 6
| eng_clk | 102.66 | 93.76 | PASS |
| sys_clk | 144.95 | 125.00 | PASS |
| Hold/min time violations | 0 |
| spread of time_base_port (0:1.71 1:1.38 2:1.57 3:2.28 4:1.88 5:2.67 6:1.39 7:1.65) | 8 groups | 1.28 | 1.50 | PASS |
crossings: all 35 listed crossings within bounds
seed 5 does not close: report exit 1, crossings exit 0
io_timing: every margin positive
full: seeds that close: 6 2 4
```

| Figure | `9902dd2`, seed 5 | `f8ed906`, seed 6 |
|---|---|---|
| `eng_clk`, MHz of 93.75 | 100.53 | 102.66 |
| `sys_clk`, MHz of 125 | 137.55 | 144.95 |
| time-base spread, ns of 1.5 | 0.71 | 1.28 |
| seeds of four that close | 2 | 3 |
| TRELLIS_COMB | 54,211 (64%) | 54,345 (64%) |
| bitstream, bytes | 1,638,828 | 1,640,110 |

The spread of the committed seed grew from 0.71 to 1.28 ns of the 1.5 ns allowed, the widest route being port 5's at 2.67 ns. Seed 6 uses 54,345 TRELLIS_COMB (64%), 40,940 TRELLIS_FF (48%), 197 of 208 DP16KD (94%), 3 MULT18X18D and 198 of 365 TRELLIS_IO. `runs/placement.png` is its placement.

| Group | Cells | Centre x, y | x range | y range |
|---|---|---|---|---|
| engine 0 logic | 18769 | 21, 41 | 5 to 46 | 9 to 79 |
| engine 1 logic | 18778 | 101, 44 | 75 to 121 | 11 to 83 |
| ports 0 to 3 | 17925 | 38, 61 | 24 to 53 | 37 to 88 |
| ports 4 to 7 | 16851 | 86, 59 | 66 to 105 | 38 to 87 |
| descriptor FIFOs | 6320 | 55, 62 | 24 to 80 | 48 to 80 |
| statistics and export | 5887 | 60, 21 | 41 to 88 | 6 to 39 |
| port counters | 3390 | 60, 76 | 52 to 70 | 68 to 84 |
| event trace | 1400 | 59, 34 | 53 to 66 | 26 to 43 |
