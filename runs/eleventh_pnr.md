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
