# Tenth place and route, release 2.0 repairs

## Early run of the repaired RTL: no seed closes

`make full` in a clone of `f53504d` with the working tree of the repairs laid over it (the untracked pop at a fifth rejection, the trace pop, the frame judged once, the flush records, the ENGINE power-on reset, the forced export kept during a sweep, the scan behind at any lag, the announced management receive reset, the COMMAND bit 5 wait and the registered time-base restart), in an empty `build/`, about 27 minutes on an otherwise idle machine. No seed closes, and every seed reports two unlisted crossings.

| Seed | `eng_clk`, 93.75 | `sys_clk`, 125 | `mgmt_rxc`, 125 | Time-base spread, 1.5 ns | Crossings | Closes |
|---|---|---|---|---|---|---|
| 3 | 90.02 | 119.79 | 189.72 | 0.49 | 2 unlisted | no |
| 1 | 95.01 | 113.05 | 188.64 | 0.43 | 2 unlisted | no |
| 5 | 90.93 | 120.35 | 173.16 | 1.63 | 2 unlisted | no |
| 6 | 96.04 | 120.77 | 185.36 | 0.55 | 2 unlisted | no |

```
seed 3 eng_clk: counters.trace_reset -> record[4].adds -> saturating adder, 2.56 ns logic, 8.55 ns routing
seed 3 sys_clk: monitor.port[0].running (31,87) -> (58,50) -> (119,39) state clock enable, 0.94 ns logic, 7.41 ns routing
unlisted mgmt_rxc -> sys_clk at resets.mgmt_rx_quiet_meta.M
unlisted sys_clk -> mgmt_rxc at resets.mgmt_rx_domain.request_meta.M
```

The `eng_clk` path of seeds 3, 5 and 6 runs from `eng_reset` through the flush record's take decision and the eight-port choice into each port's saturating adder. The choice is now registered a cycle ahead of the take (`1a2ef2b`). The `sys_clk` path of all four seeds is the port monitor's rejoin decision, whose running flag the placer puts beside the status register on the far side of the die (the same path was 7.64 ns in the eighth run); the status register now reads its own copy (`4437473`). The two crossings of the announced management receive reset are listed in `flow/crossings.txt` (`2325481`). Seed 5's spread of 1.63 ns is port 4's route.

These three fixes have not been placed and routed. A `make full` of `2325481` was started and stopped after a minute, during synthesis, when the session's time ran out, so the repaired RTL has no closing layout, no bitstream and no I/O budgets on a routed design.
