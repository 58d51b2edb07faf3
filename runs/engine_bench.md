# Engine unit bench

`tb/unit/engine/run.sh` lints the engine, runs the bench of each part and of the whole engine in Icarus Verilog (directed scenarios, four random traffic runs against `check_engine.py`, and the SACK twin-flow bench against the reference model), and then plants a fault in a copy of one engine file for each check, which must then fail. A fault whose pattern no longer changes its file fails the bench.

## Repaired release 2.0 RTL, commit 796247b

`taskset -c 0-5 sh tb/unit/engine/run.sh` ran on the tree of commit `796247b` from 15:46:51 to 16:14:11 UTC (27 minutes 20 seconds) beside the coverage, netlist and planted-fault runs. Every one of its 44 checks passes: 23 on the RTL and 21 planted faults, each of which fails as it must.

| Figure | `9d5e247` | `796247b` |
|---|---|---|
| checks | 37 | 44 |
| checks that pass | 36 | 44 |
| planted faults that could not be made | 1, the catch-up fault, whose pattern no longer matched the line that the 2^35 guard changed | none |

The seven checks added with the repairs are the scenarios `+fifth` (a head with five false matches leaves as untracked), `+lag` (a scan more than half a period behind catches up at once) and `+resweep` (a forced export during a sweep starts one more sweep), and the planted faults against them: a popped head without its untracked result, a rejection that overwrites mark 4, a scan that counts as behind only within half a period, and a dropped forced-export command. The catch-up fault has run with its pattern fixed since `975b76f` and fails the bench as it must.

```
engine: 53 operations counted, worst 6 reads 4 writes 8 accesses
rate: new, 160 operations in 159 frames
rate: mixed, 320 operations in 320 frames
fifth: untracked 242 cycles after arrival, 5 retries
lag: 3 exports 132 cycles after credit returned
resweep: 6 exports in 2 sweeps
full: 1696 tests of a full count, 0 with a release on its way, 1694 untracked, 114 new flows, 141 exports
2400 operations, 997 results, 48 flows; 0 operations differ, 0 slot differences, 0 slots only in hardware
engine sack: 36 twin steps, 44 results, 28 trace records, 8 exports
105 expectations of the bench checked against the model, 0 differ
```

The bench covers the engine files alone. The repairs outside the engine (`port_counters.v`, `event_trace.v`, `port_unit.v`, `mgmt_rx.v`, `mgmt_tx.v`, `register_file.v`, `reset_ctrl.v`, `timebase.v`) have their own unit benches under `make unit`. `UNIT_JOBS=3 taskset -c 0-5 make unit` ran on the same tree from 16:24:48 to 16:27:04 UTC and passed all 22 benches, as on `fb325fe`. The scripts `tb/unit/block_ram/run.sh`, `mgmt/run.sh`, `regbus/run.sh`, `stats/run.sh` and `trace/run.sh`, which run those benches again with their planted bad inputs, then ran one after another from 16:27:38 to 16:34:42 UTC and passed every check (11, 8, 20, 14 and 8), each planted bad input failing as it must.
