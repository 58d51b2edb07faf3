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
