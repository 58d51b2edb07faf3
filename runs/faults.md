# Planted faults of the top-level cases

`make tb-faults` plants each row of `tb/faults.tsv` in a copy of one RTL file, builds the testbench on it and runs the row's case, which must fail. A row whose expression changes nothing, whose copy does not build or whose case stops before its comparison is an error, and a missed row that `tb/faults_missed.txt` does not list fails the run.

## Repaired release 2.0 RTL, commit 796247b

`taskset -c 0-5 make tb-faults TB_JOBS=4` ran on the tree of commit `796247b` from 15:58:24 to 16:08:58 UTC (10 minutes 34 seconds), beside the netlist run and the engine unit bench, and passed. Before the run every row's expression was applied to the repaired RTL. The repairs changed `aging_scan.v`, `engine_fetch.v`, `engine_results.v`, `flow_engine.v` and `port_unit.v` among the files that rows plant in, but every expression still changes exactly the line that it changed on `9d5e247` (for `early_scan` the `due_now` line moved from line 68 to 62, for `marks_kept_on_pop` the mark clear at a pop from 251 to 265), so no row was moved. Each case of the table passes on the unchanged RTL in the coverage run of the same commit (`runs/coverage.md`), so each catch comes from its fault.

| Row | File | Case | `9d5e247` | `796247b` |
|---|---|---|---|---|
| `snapshot_live_sum` | `stats_unit.v` | `snapshot_under_traffic` | caught | caught, 1 mismatch |
| `snapshot_capture_every_cycle` | `port_crossing.v` | `snapshot_under_traffic` | caught | caught, 4 mismatches |
| `no_near_forwarding` | `engine_issue.v` | `back_to_back_create` | missed, listed | missed, listed |
| `early_scan` | `aging_scan.v` | `export_waiting_packet` | caught | caught, monitor fail and 10 mismatches |
| `marks_kept_on_delete` | `engine_fetch.v` | `same_fp_retry` | missed, listed | missed, listed |
| `marks_kept_on_delete_export` | `engine_fetch.v` | `same_fp_export` | missed, listed | missed, listed |
| `marks_kept_on_pop` | `engine_fetch.v` | `same_fp_retry` | caught | caught, 28 mismatches |
| `drop_uncounted` | `port_unit.v` | `overload_account` | caught | caught, descriptor account of every port |
| `no_flight_wait` | `engine_fetch.v` | `ack_behind_head_in_flight` | caught | caught, 9 mismatches |
| `held_let_through` | `engine_issue.v` | `export_interleaved_arrival` | caught | caught, 4 mismatches |
| `held_counts_ready` | `engine_issue.v` | `export_interleaved_arrival` | caught | caught, 0 records against 8 |
| `export_frames_back_to_back` | `flow_engine.v` | `export_interleaved_arrival` | missed, listed | missed, listed |
| `dsack_sets_pend` | `engine_compute.v` | `dsack_spurious` | caught | caught, 8 mismatches |
| `dsack_marker_lost` | `engine_results.v` | `dsack_spurious` | caught | caught, 6 mismatches |
| `dsack_counted_spurious` | `stats_unit.v` | `dsack_spurious` | caught | caught, 4 mismatches |
| `sack_hole_ignored` | `engine_compute.v` | `sack_partial_ack` | caught | caught, 5 mismatches |
| `sack_hole_ignored_timeout` | `engine_compute.v` | `sack_timeout_above` | caught | caught, 5 mismatches |
| `sack_sent_dropped` | `engine_words.v` | `sack_pure_ack_flags` | caught | caught, 1 mismatch |
| `no_near_forwarding_probe` | `engine_issue.v` | `probe_end_next_frame` | caught | caught, 13 mismatches |
| `no_near_forwarding_recreate` | `engine_issue.v` | `export_recreate` | caught | caught, 16 mismatches |
| in all | | | 16 of 20 caught, 4 listed | 16 of 20 caught, 4 listed |

The figures for `9d5e247` are those of the README of release 2.0, which records the totals and the four listed rows but no time or mismatch counts. The four missed rows give 0 mismatches on `796247b`. Their reasons were not worked through again on this RTL.

No row plants a fault in a repaired line. The README names the case that checks each repair, and none for the announced management receive reset and the registered time-base restart, so for those two neither a case nor a planted fault shows the repair.

## Repaired release 2.0 RTL, commit 9902dd2

`make tb-faults TB_JOBS=4` ran on a clean clone of `9902dd2` (RTL of `b0da19d`) in 6 minutes 2 seconds and passed: 16 of 20 rows caught, and the 4 listed in `tb/faults_missed.txt` (`no_near_forwarding`, `marks_kept_on_delete`, `marks_kept_on_delete_export`, `export_frames_back_to_back`) still missed, with 0 mismatches each.

| Figure | `9d5e247` | `796247b` | `9902dd2` |
|---|---|---|---|
| rows run | 20 | 20 | 20 |
| caught | 16 | 16 | 16 |
| listed as missed and missed | 4 | 4 | 4 |

## Trace, release flush and counter read mends, commit e1a1ce4

`make tb-faults TB_JOBS=5` ran on a clean clone of `e1a1ce4` in 3 minutes 45 seconds, after the coverage run on the same clone, and passed. No row plants in `event_trace.v`, `desc_fifo.v` or `port_counters.v`'s read path, so every row's line is unchanged.

| Figure | `9902dd2` | `e1a1ce4` |
|---|---|---|
| rows run | 20 | 20 |
| caught | 16 | 16 |
| listed as missed and missed | 4 | 4 |
