# Eleventh place and route, release 2.0 repairs

Runs of `make full` on the repaired release 2.0 RTL, each in a fresh clone with an empty `build/`, with the static placer and router1, the committed LPF, no floorplan and no allow-fail option, on a machine shared with the release checks and the top-level cases. Before is the tenth run (`runs/tenth_pnr.md`), an earlier state of the repairs on which no seed closed.

## 796247b: seeds 3, 1 and 6 close

The repairs with the registered flush record grant, the port monitor's own running flag, the announced management receive reset with byte writes blocked too, the COMMAND bit 5 wait for the response and the registered time-base restart. `make full` ran from 15:45 to 16:17 UTC. Router1 took 652, 538, 924 and 642 s on seeds 3, 1, 5 and 6. The I/O check passed on seed 3 (every margin positive, worst 0.17 ns, the management transmit skew).

| Seed | `eng_clk`, 93.75 | `sys_clk`, 125 | `tap_rxc[0..7]`, 125 | `mgmt_rxc`, 125 | Hold violations | Crossings | Time-base spread, 1.5 ns | Closes |
|---|---|---|---|---|---|---|---|---|
| 3 | 96.71 | 135.98 | 149.25 to 168.18 | 161.37 | 0 | 35 of 35 within bounds | 0.73 | yes |
| 1 | 99.44 | 141.20 | 159.34 to 169.12 | 166.31 | 0 | 35 of 35 | 1.41 | yes |
| 5 | 90.47 | 125.44 | 160.41 to 177.15 | 170.94 | 0 | 35 of 35 | 0.75 | no, `eng_clk` |
| 6 | 101.84 | 129.00 | 151.26 to 166.97 | 169.89 | 0 | 35 of 35 | 0.57 | yes |

Seed 5's `eng_clk` path runs from engine 1's status RAM through the class of the slot and the export drop decision into the clock enable of 34 export entry flops, 2.34 ns logic and 8.72 ns routing, with a detour from x 108 to x 71 and back to x 104. It is an engine path of the placement, not of the repairs.

```
seed 5 eng_clk: engine1.status_ram ... -> issue.class_now -> issue.read_export_drop -> internal_work.export_push_entry CE, 2.34 ns logic, 8.72 ns routing
```

The time hold of the ports' copies changed after this run (`b0da19d`), so this layout is not the signed-off one.

## b0da19d: seeds 5 and 6 close, seed 1 misses `sys_clk`, seed 3's router stalls

The same RTL with the hold of the ports' time copies registered in `reset_ctrl` (`b0da19d`). `make full` ran from 16:17 UTC. Router1 took 826, 522 and 726 s on seeds 1, 5 and 6. Seed 3's router stalled near 122,900 arcs to route from its 178,000th iteration on, each thousand iterations taking 29 to 135 s where the earlier ones took about 1 s, and it was stopped by hand after 1,175 s of routing, so it counts as not closing and the run drew no picture and checked no I/O.

| Seed | `eng_clk`, 93.75 | `sys_clk`, 125 | `tap_rxc[0..7]`, 125 | `mgmt_rxc`, 125 | Hold violations | Crossings | Time-base spread, 1.5 ns | Closes |
|---|---|---|---|---|---|---|---|---|
| 3 | not routed | | | | | | | no |
| 1 | 94.58 | 124.08 | 138.08 to 171.94 | 172.83 | 0 | 35 of 35 within bounds | 0.58 | no, `sys_clk` |
| 5 | 100.53 | 137.55 | 146.13 to 173.64 | 152.21 | 0 | 35 of 35 | 0.71 | yes |
| 6 | 96.13 | 132.80 | 153.40 to 170.21 | 183.42 | 0 | 35 of 35 | 0.72 | yes |

Seed 1's `sys_clk` path is the port monitor's rejoin decision of port 0 again, from the status copy of its running flag through the force and quiet decode to the state register, crossing the die from x 35 to x 122 in three routes:

```
seed 1 sys_clk: monitor.port[0].running_status (35,89) -> (52,51) -> (77,48) -> (122,48) state_next, 0.94 ns logic, 7.12 ns routing
```

Seed 5 becomes the committed seed, with seeds 6, 1 and 2 beside it, since a stalled seed holds `make full` until the 5,400 s cut-off of `flow/pnr.sh`.

## 9902dd2: the release run, seeds 5 and 6 close

`make full` in a fresh clone of `9902dd2` (RTL of `b0da19d`, committed seed 5 with seeds 6, 1 and 2), from 16:53 to 17:25 UTC, 32 minutes 7 seconds beside the coverage, netlist, planted-fault and full-length runs and a `.ci/run`. It passes: seeds 5 and 6 close, the I/O check passes on seed 5, and the bitstream packs (1,638,828 bytes). Synthesis gave 39,375 LUT4, 4,925 CCU2C, 41,166 TRELLIS_FF, 197 DP16KD and 3 MULT18X18D, which are 49,225 LUT4 equivalents (a CCU2C counted as two), 2,896 more than release 1.0's 46,329 and 66 fewer than release 2.0's 49,291. `make unit-size`, which splits the growth by unit, needs the netlist that `make golden` builds and was not run. Router1 took 500, 701, 784 and 524 s on seeds 5, 6, 1 and 2. Seeds 5, 6 and 1 gave the figures of the run of `b0da19d` above, as the netlist is the same.

| Seed | `eng_clk`, 93.75 | `sys_clk`, 125 | `tap_rxc[0..7]`, 125 | `mgmt_rxc`, 125 | Hold violations | Crossings | Time-base spread, 1.5 ns | Closes |
|---|---|---|---|---|---|---|---|---|
| 5 | 100.53 | 137.55 | 146.13 to 173.64 | 152.21 | 0 | 35 of 35 within bounds | 0.71 | yes |
| 6 | 96.13 | 132.80 | 153.40 to 170.21 | 183.42 | 0 | 35 of 35 | 0.72 | yes |
| 1 | 94.58 | 124.08 | 138.08 to 171.94 | 172.83 | 0 | 35 of 35 | 0.58 | no, `sys_clk` |
| 2 | 96.33 | 122.59 | 147.04 to 174.34 | 188.68 | 0 | 35 of 35 | 1.58 | no, `sys_clk` and the spread (port 5's route 3.12 ns) |

```
## Seed 5
| eng_clk | 100.53 | 93.76 | PASS |
| sys_clk | 137.55 | 125.00 | PASS |
| Hold/min time violations | 0 |
| spread of time_base_port (0:1.58 1:1.40 2:2.11 3:1.73 4:1.72 5:1.54 6:1.60 7:1.49) | 8 groups | 0.71 | 1.50 | PASS |
crossings: all 35 listed crossings within bounds
seed 2 sys_clk: monitor.port[3].running (47,92) -> (63,55) -> (104,66) -> (117,66) state_next, 0.94 ns logic, 7.22 ns routing
io_timing: every margin positive
full: seeds that close: 5 6
```

Seed 2 misses `sys_clk` on the same port monitor decision as seed 1, for port 3. Both misses are of routing across the die between the ports' clock status and the monitor's state, under 2% short of the target.

The I/O margins on seed 5 equal those of release 2.0 on its seed 3: every margin positive, the worst 0.17 ns (management transmit skew, pin skew 0.03 ns), the RGMII receive setup and hold 0.48 ns each, and the SRAM read data hold 0.38 ns with a 25 ps delay step assumed.

Seed 5 uses 54,211 TRELLIS_COMB (64%), 40,906 TRELLIS_FF (48%), 197 of 208 DP16KD (94%), 3 MULT18X18D and 198 of 365 TRELLIS_IO. `runs/placement.png` is its placement.

| Group | Cells | Centre x, y | x range | y range |
|---|---|---|---|---|
| engine 0 logic | 18807 | 21, 40 | 5 to 45 | 11 to 75 |
| engine 1 logic | 18780 | 100, 40 | 79 to 120 | 8 to 79 |
| ports 0 to 3 | 16802 | 36, 64 | 22 to 51 | 40 to 89 |
| ports 4 to 7 | 17877 | 84, 65 | 63 to 106 | 45 to 90 |
| time base copies, ports 0 to 3 | 156 | 46, 55 | 37 to 56 | 33 to 76 |
| time base copies, ports 4 to 7 | 156 | 82, 57 | 76 to 90 | 38 to 68 |
| statistics and export | 5775 | 62, 23 | 42 to 94 | 6 to 39 |
| management and register bus | 6709 | 69, 18 | 60 to 79 | 4 to 37 |
