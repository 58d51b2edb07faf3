# Full-length runs

`make tb-long` writes four stimuli with `tb/gen_long.py`, runs the reference model on each and then the Verilator testbench, and compares as the short cases do. Every run also turns on the engine monitor of the testbench (`# tb monitor`), which samples both engines once per `eng_clk` cycle and fails the run on any of these:

- a descriptor that a port unit offered and that no engine popped and no counter of its port shows as dropped or flushed,
- a stretch of more than 2 us in which a FIFO head waits on an enabled port and the engine pops nothing,
- in `long_export`, a record rate below 1.82 M/s over the export frames.

It also counts each engine's frames, what issued in them and the frames that stayed empty while a head waited. It lists every wait over 2 us with the heads that waited and what the engine issued during it, and it measures the exports under load, from the first to the last export frame that issued with a head waiting, with the packets popped meanwhile. The runs are outside CI, and each stimulus takes its seed from its case name. The first table ran on the RTL of commit `e58dad0` with the testbench and generators of that time.

| Case | Traffic | Simulated | Result |
|---|---|---|---|
| `long_line_rate` | every port back to back with 64-byte frames (11.90 Mpps), five of eight flows on engine 0 (7.44 Mpps), 128 flows, 2,000 us, idle shift 16 | 7.03 ms | fails: 746 descriptors dropped, 173 record fields differ |
| `long_line_rate`, `LONG_AGING=22` | the same with idle and linger shift 22 and a forced export at the end | 3.88 ms | fails: 148 descriptors dropped, 164 record fields differ |
| `long_overload` | every port at line rate, 15 frames of 16 into engine 0 (11.16 Mpps), one flow of engine 1 per tap, 2,000 us | 8.95 ms | fails: engine 1's flows lose RTT samples |
| `long_export`, first stimulus | 8,192 SYNs per engine at 4 M/s per engine, then a forced export | 22.77 ms | fails: 332 SYNs dropped, so 332 records missing, and two waits of 2.0 and 8.0 us |
| `long_export` | the same at 1.25 M SYNs per second and engine | 26.89 ms | passes, 16,384 records at 1.8483 M/s |

The commands were `make tb-long` with `LONG_BUILD` set to a fresh folder, once for all three cases, once with `LONG_CASES=long_export` after the generator's SYN rate was lowered, once with `LONG_CASES=long_line_rate LONG_AGING=22`, and once more with `LONG_CASES="long_line_rate long_overload"` after the frame counts and the trace readout were added. The last took 4 minutes 20 seconds on the shared machine, and `long_export` about 6 minutes with its generation.

## Repaired release 2.0 RTL, commit 796247b

`taskset -c 0-5 make tb-long LONG_JOBS=3 LONG_BUILD=build/long` ran the four cases on the RTL of commit `796247b` with the testbench and the generator of commit `b8455e5`, from 16:11:32 to 16:17:10 UTC (5 minutes 38 seconds), and `taskset -c 0-5 make tb-long LONG_AGING=22 LONG_CASES="long_line_rate long_overload" LONG_JOBS=2 LONG_BUILD=build/long22` ran after it from 16:17:32 to 16:19:13 UTC (1 minute 41 seconds), beside the Murphi models. All six runs pass, and every figure equals that of `9d5e247`. No engine waited longer than 896 ns with a head ready in any run.

| Case | Simulated | Records | `9d5e247` | `796247b` |
|---|---|---|---|---|
| `long_line_rate`, idle shift 16 | 3.59 ms | 128 of 128 equal | passes, no descriptor dropped, 7.566 M pops per second with a head waiting | passes, the same figures |
| `long_line_rate`, idle shift 22 | 2.78 ms | 128 of 128 equal | passes, no descriptor dropped, 7.645 M pops per second | passes, the same figures |
| `long_overload`, idle shift 16 | 7.41 ms | 12 of 12 equal | passes, 415 drops on port 0, every drop counted | passes, 415 to 437 drops per port, every drop counted |
| `long_overload`, idle shift 22 | 5.93 ms | 12 of 12 equal | passes, 411 drops on port 0, every drop counted | passes, 409 to 416 drops per port, every drop counted |
| `long_export` | 25.00 ms (24.95 ms on `9d5e247`) | 16,384 of 16,384 equal | passes, 1.8482 M records per second | passes, 1.8482 M records per second |
| `long_sweep_load` | 27.68 ms | 4,224 of 4,224 equal | passes, no descriptor dropped | passes, no descriptor dropped |

```
long_export: monitor export 16384 records in 745 frames (744 of 22 records) over 8865.0 us, 1.8482 M/s
long_export: compare build/long/long_export.out: 16384 records against 16384, 0 mismatches
long_sweep_load: monitor engine 0 exports under load 4095.7 (12287 export frames, 12287 with a head waiting) from 16862.060 to 25668.460 us, 0.4651 M/s, with 65522 packets (7.440 M/s), 4101 visits and 0 checkpoints in 82560 frames
long_sweep_load: compare build/long/long_sweep_load.out: 4224 records against 4224, 0 mismatches
```

| Figure, `long_sweep_load` | Specification | `9d5e247` | `796247b` |
|---|---|---|---|
| exports under full load, engine 0 | about 0.47 M records/s | 0.4651 M/s | 0.4651 M/s |
| packet frames with internal work pending | 7.50 M/s (4 frames of 5) | 7.440 M/s, all that is offered | 7.440 M/s, all that is offered |
| frames per export under load | 20 | 20.16 | 20.16 |
| descriptors dropped | none | none | none |

`taskset -c 0-5 make tb-long LONG_SYN_RATE=4000000 LONG_CASES=long_export LONG_JOBS=1 LONG_BUILD=build/long4m` ran the 4 M SYN per second stimulus on the same RTL, from 16:20:51 to 16:24:19 UTC, as on `9d5e247`. It fails its compare as there and for the same known limit of the model, whose forced export covers only the flows present at the command: 16,384 records against the model's 11,651, 4,733 mismatches. No SYN was dropped on any port, and the longest wait with a head ready was 768 ns on engine 0 and 736 ns on engine 1, as on `9d5e247`.

### The export rate that long_export checks

The monitor fails `long_export` when the record rate over its export frames falls below 1.82 M/s (`tb export_rate_min 1820000` in the stimulus). The generator's comment derived that threshold from 22 records in 1,482 bytes, 1.8556 M/s, which counts the standard 12-byte gap. The specification's *Export rate* gives a 1,462-byte frame with 8 bytes of preamble and SFD and the 16 idle bytes that the transmitter leaves between frames, 1,486 byte times, so the port carries 1.8506 M records per second in full frames. Commit `b8455e5` gives the comment that arithmetic and sizes the run's length (twice the time of the records on the wire) from 1,486 bytes, which makes the stimulus end 48 us later. The threshold stays at 1.82 M, 1.7% below the specification's 1.8506 M. Over these 16,384 records in 745 frames the port's own rate, with the partly filled last frame, is 1.8506 M/s to four figures, and the run measured 1.8482 M/s, 99.87% of it. The run is checked against the specification's 1.8506 M. Against the old figure it would be 99.60% of 1.8556 M, and the threshold passes either way.

## Release 2.0 runs, commit 9d5e247

The runs below on `1cdb5f1` found two faults, and both were fixed before the release RTL of `9d5e247`. A packet that entered the issue stage behind an export's frame 3 took its lookup as stale whenever the delete was in flight, which cost one frame per export; now only a lookup that the delete can change is repeated (the one that found the deleted slot, or found nothing while every slot is in use). The aging scan's bitmap peek could be granted in the cycle of a take, which the first `long_export` stimulus hit; no peek is granted then. `long_export` also compares its export times as inexact now, because the two engines take turns on shared credit at the record builder's pace, which the model does not time (its records, counts and frame contents are still exact).

`make tb-long LONG_BUILD=<fresh folder> LONG_JOBS=4` ran the four cases on `9d5e247` in 12 minutes 23 seconds, with `long_export` from the generator of the commit after it, which adds only the inexact export time, run alone. `make tb-long LONG_AGING=22 LONG_CASES="long_line_rate long_overload"` and `LONG_SYN_RATE=4000000 LONG_CASES=long_export` ran beside them on the same RTL. Four place-and-route seeds, the coverage run, the planted faults and the netlist run shared the machine.

| Case | Simulated | Records | Result |
|---|---|---|---|
| `long_line_rate`, idle shift 16 | 3.59 ms | 128 of 128 equal | passes, no descriptor dropped, 7.566 M pops per second with a head waiting |
| `long_line_rate`, idle shift 22 | | 128 of 128 equal | passes, no descriptor dropped, 7.645 M pops per second |
| `long_overload`, idle shift 16 | 7.41 ms | 12 of 12 equal | passes, 415 drops on port 0, every drop counted |
| `long_overload`, idle shift 22 | | 12 of 12 equal | passes, 411 drops on port 0, every drop counted |
| `long_export` | 24.95 ms | 16,384 of 16,384 equal | passes, 1.8482 M records per second |
| `long_sweep_load` | 27.68 ms | 4,224 of 4,224 equal | passes, no descriptor dropped |
| `long_export` at 4 M SYNs per second | | 11,651 expected, 16,384 exported | fails its compare as the model's forced export predicts only the flows present at the command (below); no SYN dropped, no wait over 2 us |

```
long_sweep_load: monitor engine 0 exports under load 4095.7 (12287 export frames, 12287 with a head waiting) from 16862.060 to 25668.460 us, 0.4651 M/s, with 65522 packets (7.440 M/s), 4101 visits and 0 checkpoints in 82560 frames
long_sweep_load: monitor port 0 offered 16425, popped 10458 + 5967, dropped 0, flushed 0
long_sweep_load: compare long_sweep_load.out: 4224 records against 4224, 0 mismatches
long_export: monitor export 16384 records in 745 frames (744 of 22 records) over 8865.0 us, 1.8482 M/s
long_export at 4 M/s: monitor engine 0 pops 8192 in 2948.6 us, 2.920 M/s while a head waits, longest wait without a pop 768.0 ns at 2308.961 us
long_export at 4 M/s: monitor engine 1 pops 8192 in 2948.6 us, 3.009 M/s while a head waits, longest wait without a pop 736.0 ns at 837.847 us
```

| Figure, `long_sweep_load` | Specification | Measured on `9d5e247` | Measured on `1cdb5f1` |
|---|---|---|---|
| exports under full load, engine 0 | about 0.47 M records/s | 0.4651 M/s over 8,806 us | 0.4469 M/s |
| packet frames with internal work pending | 7.50 M/s (4 frames of 5) | 7.440 M/s, all that is offered | 7.139 M/s |
| frames per export under load | 20 | 20.16 | 20.98 |
| descriptors dropped | none | none | 2,373 |

With 7.44 Mpps offered, the engine has a packet in every frame only when the ports keep up, so it pops exactly the offered rate and its FIFOs stay short. The 4 M SYN per second stimulus, which once left engine 1 waiting 8.0 us with a SYN ready, now has no wait over 768 ns on either engine, and its stop on the peek collision at 75.9 us is gone. Its compare still fails, because the model's forced export covers only the flows that exist when the command arrives, while the specification and the engine export every flow in use when the scan reaches its slot, and this stimulus creates flows during the forced export.

## Release 2.0 runs, commit 1cdb5f1

`make tb-long LONG_BUILD=<fresh folder> LONG_JOBS=2` ran all four cases on the RTL of commit `1cdb5f1` with the testbench and generator of commit `07498ac`, from 15:52 to 16:11 UTC (18 minutes 44 seconds) on a shared machine with a load average near 20. `make tb-long LONG_AGING=22 LONG_CASES="long_line_rate long_overload" LONG_JOBS=2` ran before it on the same RTL and monitor, from 15:44 to 15:48 UTC, with a generator that was committed unchanged for these two cases (both stimuli equal those of `07498ac` byte for byte). `long_sweep_load` ran once more alone on commit `1fb2a69`, which only adds its `inexact exportframe` directive, in 9 minutes 56 seconds with the same monitor figures, and the export frame boundaries, which differed in the first run (15 records a frame against the model's 16), are no longer among its mismatches. Two cases pass and two fail.

| Case | Traffic | Simulated | Records | Result |
|---|---|---|---|---|
| `long_line_rate`, idle shift 16 | every port back to back with 64-byte frames (11.90 Mpps), 7.44 Mpps into engine 0, 2,000 us | 3.59 ms | 128 of 128 equal | passes, no descriptor dropped |
| `long_line_rate`, idle shift 22 | the same with idle and linger shift 22 | 2.78 ms | 128 of 128 equal | passes, no descriptor dropped |
| `long_overload`, idle shift 16 | every port at line rate, 15 frames of 16 into engine 0 (11.16 Mpps), 2,000 us | 7.41 ms | 12 of 12 equal | passes, 415 to 437 drops per port, all counted |
| `long_overload`, idle shift 22 | the same with idle and linger shift 22 | 5.93 ms | 12 of 12 equal | passes, 409 to 416 drops per port, all counted |
| `long_export` | 8,192 SYNs per engine at 1.25 M/s per engine, then a forced export | 24.95 ms | 7,701 of engine 0's 8,192 records exported before the model's decision | fails |
| `long_sweep_load` | 4,096 idle flows of engine 0 fall due in one sweep under the traffic of `long_line_rate`, 10,650 us of load | 33.06 ms | 4,224 against 4,224, 124 mismatches in RTT samples, counters and trace, all from the drops | fails: 2,373 descriptors dropped, each counted |

No engine waited more than 2 us with a head ready in any of the six runs (longest 896 ns). At shift 16 `long_line_rate` and `long_overload` pop and drop exactly as many descriptors as in the release 1.0 runs below. Since commit `634a56f` `long_overload` honours `LONG_AGING`, and at shift 22 its few visits (8 against 144) leave engine 0 96 more packets.

```
long_line_rate: monitor engine 0 pops 15208 in 2136.2 us, 7.566 M/s while a head waits (15208 pops in 2010.1 us), longest wait without a pop 512.0 ns at 87.031 us
long_line_rate: compare build/r2_final/long_line_rate.out: 128 records against 128, 0 mismatches
long_overload: monitor engine 0 pops 18925 in 2137.1 us, 9.249 M/s while a head waits (18925 pops in 2046.1 us), longest wait without a pop 490.7 ns at 56.759 us
long_overload: compare build/r2_final/long_overload.out: 12 records against 12, 0 mismatches
long_line_rate (shift 22): monitor engine 0 pops 15208 in 2136.2 us, 7.645 M/s while a head waits (15208 pops in 1989.2 us), longest wait without a pop 512.0 ns at 87.031 us
long_overload (shift 22): monitor engine 0 pops 19021 in 2136.4 us, 9.299 M/s while a head waits (19021 pops in 2045.5 us), longest wait without a pop 490.7 ns at 56.759 us
long_overload (shift 22): monitor port 0 offered 2981, popped 2380 + 190, dropped 411, flushed 0
```

### Idle sweep under load

`long_sweep_load` opens 4,096 flows in engine 0 with one SYN each at 2 M per second, from 0.07 to 2.12 ms of stimulus time, and leaves them idle. The 128 flows of `long_line_rate` are opened first, so they take slots 0 to 79 of engine 0, whose idle visits fall before the ports come up. At idle shift 21 slot s falls due at s x 1.024 us in every period of 16.8 ms, so each sweep flow is visited once in the first period and falls due for export at its visit in the second, from 16.86 ms on, at 0.98 M per second where an engine exports about 0.47 M under full load. The line-rate traffic of `long_line_rate` runs from 16.40 to 27.05 ms, and a forced export then takes the line-rate flows. The model exports all 4,096 flows as idle between 16.861 and 25.335 ms, and every record of the run has the model's reason. The case marks the export frame boundaries inexact, because the records of a frame follow the export times under load, as in `long_export`.

A shorter idle shift would not give a longer backlog. `aging_scan.v` takes a scan to be behind only while its due slot is less than half a period past its next slot, so a scan that falls further behind waits until the due slot comes round again. At shift 16 that happens after about 125 exports under load and halves the sweep's rate, and the reference model, which queues every slot that falls due, has no such rule. The specification does not state it. This is from reading the RTL; no run at a shorter shift was made.

```
monitor engine 0 exports under load 4095.7 (12287 export frames, 12287 with a head waiting) from 16862.060 to 26026.540 us, 0.4469 M/s, with 65427 packets (7.139 M/s), 4101 visits and 0 checkpoints in 85917 frames
monitor engine 0 pops 7.139 M/s over the exports under load
monitor port 0 offered 16425, popped 10179 + 5967, dropped 279, flushed 0
monitor port 7 offered 16425, popped 10104 + 5967, dropped 354, flushed 0
compare build/r2_sweep2/long_sweep_load.out: 4224 records against 4224, 124 mismatches
```

| Figure | Specification | Measured |
|---|---|---|
| exports under full load, engine 0 | about 0.47 M records/s | 0.4469 M/s over 9,164 us |
| packet frames with internal work pending | 7.50 M/s (4 frames of 5) | 7.139 M/s (65,427 of 85,917 frames) |
| frames per export under load | 20 (visit, 3 export frames, 16 packets) | 20.98 |
| descriptors dropped | none at 7.44 Mpps | 2,373 (279 to 354 per port) |

The sweep fails. Engine 0 pops 7.139 M per second while the sweep runs, below the 7.44 Mpps it is offered, so its FIFOs fill and every port drops 279 to 354 descriptors. Each drop is counted and in the descriptor account, so the monitor passes. The drops cancel probes, and the 124 mismatches of the run on `1fb2a69` follow from them: 80 records with fewer RTT samples (43 against 166 for some flows) and 14 with another minimum, the drop, `rtt`, `lost` and `lost_code5` counters, the RTT histogram, and the drop and lost-measurement trace records. No record field that the drops do not touch differs.

The cause is an empty frame behind every export. We traced engine 0 over 40 us of the sweep (16.95 to 16.99 ms) with a temporary display of the issue stage at cycles 8 and 9 of every frame, in a copy of the RTL that is not kept. Of 375 frames, 286 issued packets, 18 visits and 53 export frames, and 18 issued nothing. Each of the 18 empty frames directly follows an export frame 3. The packet that enters the issue stage behind frame 3 finds frame 3's index delete in flight, takes its fetch lookup as stale and looks its key up again, and the repeated lookup is not decided by cycle 8, so the frame goes empty and the packet issues in the next one:

| Frame end | Issue stage | Issued |
|---|---|---|
| 16,950.919 us | export frame 3, slot 119 | yes |
| 16,951.025 us | packet, lookup repeated (not decided in cycle 8) | no |
| 16,951.132 us | the same packet, slot 28 | yes |
| 16,951.239 to 16,951.452 us | packets, slots 29 to 31 | yes |
| 16,951.559 us | visit, slot 120 | yes |

So every export takes five frames under load, its visit, its three frames and the empty one, and packets get 16 frames of 21. That is 9.375 x 16 / 21 = 7.143 M per second and 9.375 / 21 = 0.446 M exports per second, the two figures measured. The repeated lookup is what the specification's *Service order* asks for ("A packet that enters the issue stage while frame 3's index delete is still in flight takes its fetch lookup as stale and looks up again"), and its *Budgets* still give packets 7.50 M frames per second with internal work pending, which does not count the frame that the repeated lookup costs. The requirement of 7.44 Mpps per engine is therefore not met during an export backlog, by 4%. Keeping the packet's frame needs the repeated lookup to finish before cycle 8, or frame 3's delete to reach the held lookup through forwarding without a new lookup. Neither is in our files, and the RTL was not changed.

### Export credit between the engines

`long_export` passed on `f3bf01b` and fails on `1cdb5f1`. Both engines export their 8,192 flows at the management port's rate (1.8482 M/s in all), but engine 0 takes 51.3% of the records until it finishes, 222.6 us before engine 1, where the model gives each engine every other record:

```
monitor export 16384 records in 745 frames (744 of 22 records) over 8865.0 us, 1.8482 M/s
monitor export engine 0 8192 records, last at 8642.4 us after the first frame, 0.9479 M/s
monitor export engine 1 8192 records, last at 8865.0 us after the first frame, 0.9241 M/s
MISMATCH record 6ad57c56:43275 ac1a0201:80 first 0/55182 (...): export time 894155 is 751 ticks before the decision at 895040
compare build/r2_final/long_export.out: 16384 records against 16384, 7701 mismatches
```

Every mismatch is an engine 0 record whose export time is 3 to 23,244 ticks before the model's decision, which the comparison rejects (an export may lag the model's decision, never lead it). The record order shows it: the engines alternate, except 399 times where engine 0 exports twice in a row, and engine 1 ends with 400 records alone. We traced a copy of `long_export` with 512 flows per engine (`--flows 512`, same failure) with displays of export starts, credit and the record builder, in a copy of the RTL that is not kept. An engine starts an export only when its export buffer is empty (`export_count == 0` in `engine_internal.v`), and with two capture banks per engine that buffer drains only when the builder has committed the engine's older record. So the engines' starts are paced by the builder's turns, engine 0 about 320 ns ahead of engine 1 from the first record on. When the record FIFO fills, credit falls between the two starts of a round, and the engine already started is engine 0:

```
700.252 us  engine 0 starts an export
700.465 us  engine 1 has credit but 11 words of its last export in its buffer
700.572 us  the builder commits engine 1's record, 1 word left in its buffer
700.583 us  credit falls (6 records free, 5 held), engine 1 waits for credit
```

The specification's credit rule names only `export_credit` and says nothing of the buffer, and the model starts an export whenever credit allows, so it cannot place this. The total rate is the port's, and no record is lost or changed, so a collector sees only the order between engines. We did not change the model or the comparison, and the case stays failing.

## The first long_export stimulus on release 2.0

The first stimulus of `long_export` was never committed. The committed generator spreads every 8 SYNs (4 to each engine) evenly over 3,200 ns, 400 ns apart, and the record says the rate was lowered from 4 M to 1.25 M per engine, so we take the first stimulus to be the same with 1,000 ns and 125 ns. `tb/gen_long.py --syn-rate 4000000` writes it, and its default is the committed stimulus byte for byte. A SYN with its options is 720 ns on the wire, so the four client ports carry at most 5.56 M SYNs per second, and the generator moves each SYN that meets a busy port to the end of the frame before it. The SYNs then arrive back to back on the four ports until 3.0 ms, 2.78 M per second and engine, and the forced export at 2.15 ms overlaps their last 0.85 ms. The historic run simulated 22.77 ms against 20.21 ms of stimulus with this end time, the same overrun as its second stimulus, which supports the reconstruction.

On `1cdb5f1` the run stops at 75.9 us on the block RAM collision check:

```
FAIL block_ram TOP.rtt_top.engine0.allocator.bitmap: read of address 1 on the edge that wrote it is used at 75878667
```

This is the open allocator peek of `runs/netlist.md`: at idle shift 22 the idle scan's due slot passes word 1 of the bitmap (slots 32 to 63) 37 slots into the run, while back-to-back SYNs take slots of the same word, and the scan's peek is granted in the cycle in which the engine takes a slot, so its read meets the write of the taken bit and the scan uses it. A display in a copy of `slot_alloc.v`, not kept, shows it: at 75.847 us the allocator is in `OFFER` with `take` high and grants the scan's peek of word 1, word 1 is written on the next edge while the read address still names it, and the peek's data is marked valid at 75.879 us. No earlier run creates flows fast enough while a scan peeks that word. To trace the waits we ran the stimulus again in a copy of the RTL whose block RAM model prints a used collision instead of stopping, which found that one collision and no other.

In that run no engine waited more than 2 us with a head ready, so there is no long wait to trace on the current RTL:

```
monitor engine 0 pops 8192 in 2948.6 us, 2.922 M/s while a head waits (8192 pops in 2803.4 us), longest wait without a pop 768.0 ns at 2308.961 us
monitor engine 1 pops 8192 in 2948.6 us, 3.010 M/s while a head waits (8192 pops in 2721.2 us), longest wait without a pop 736.0 ns at 837.847 us
monitor port 2 offered 4096, popped 0 + 4096, dropped 0, flushed 0
```

No SYN was dropped, and all 16,384 flows were exported, because the forced scan (0.94 M exports per second and engine) never overtakes the slots that new flows take. The model exports only the 11,651 flows that exist at the command (`forced_export` in `model/rttmodel/sim.py` queues those and no others), which leaves 2,366 flows per engine, and 9,044 mismatches follow. The specification's *Aging and export* has the forced scan export every flow in use when it reaches the slot, as the RTL does, so this is a limit of the model on a forced export that overlaps creation. It is not what this stimulus was run again for, and the model was not changed.

The same stimulus on the RTL of `e58dad0` with today's testbench shows the wait of the first run, twice on engine 1, 190 us apart and during the forced export. That RTL sends export version 1, so every export frame fails its version check, and the readout stops at the D-SACK registers it lacks, so its drop counters were not read. Engine 1 popped 8,117 of its 8,192 SYNs.

```
monitor engine 1 pops 8117 in 2985.8 us, 2.872 M/s while a head waits (8117 pops in 2826.0 us), longest wait without a pop 9162.7 ns at 2453.201 us
monitor engine 1 waited 9162.7 ns from 2263.015 us with heads 04, in 85 frames issued 13 packets, 12 visits, 35 export frames, 0 checkpoints, 25 empty with a head waiting
monitor engine 1 waited 9162.7 ns from 2453.201 us with heads 04, in 85 frames issued 13 packets, 12 visits, 35 export frames, 0 checkpoints, 25 empty with a head waiting
```

We traced the first of these waits in a copy of that RTL with a display of engine 1's tag checks, marks and index deletes, which is not kept. The SYN at the head of FIFO 2 opens a new flow whose fingerprint matches the entry of slot 2,255 in one of its buckets. Its TAG check fails and marks slot 2,255, but the forced export deletes an entry 0.35 us later, and in that RTL every delete cleared the marks of all eight FIFOs, so the repeated lookup finds slot 2,255 again. The head was rejected 13 times, once per export, from 2,262.90 to 2,271.75 us, and was taken as a new flow (slot 6,103) at 2,272.18 us:

```
OLD 2262897333 reject fifo 2 slot 2255 marks 0000
OLD 2263249333 delete clears marks
OLD 2263537333 reject fifo 2 slot 2255 marks 0000
OLD 2263996000 delete clears marks
...
OLD 2271750667 reject fifo 2 slot 2255 marks 0000
OLD 2272177333 accept fifo 2 slot 6103
```

This is the repeated rejection that the README lists from the engine unit bench. Since then a delete clears only the marks of the deleted slot, and the current RTL shows no such wait on the same stimulus.

| RTL | Longest wait with a head ready | Waits over 2 us | SYNs dropped | Used block RAM collisions |
|---|---|---|---|---|
| `e58dad0`, first run | 8.0 us, engine 1 | two, of 2.0 and 8.0 us | 332 | not checked then |
| `e58dad0`, reconstructed stimulus | 9.16 us, engine 1 | 2 | not read, 75 SYNs of engine 1 not popped | not checked (wrapper of that time) |
| `1cdb5f1`, reconstructed stimulus | 0.77 us, engine 0 | 0 | 0 | 1, allocator bitmap at 75.9 us |

## Release runs, commit f3bf01b

`make tb-long LONG_BUILD=<fresh folder>` ran all three cases on the tree of commit `f3bf01b` (RTL, testbench and generators), from 10:10 to 10:22 UTC with `LONG_JOBS=3`, and `make tb-long LONG_AGING=22 LONG_CASES=long_line_rate` beside it, while four place-and-route seeds and the engine unit bench shared the machine. All four runs pass: no descriptor is lost from the account, no engine waits more than 2 us with a head ready, and every record, counter, histogram and trace record equals the model's, except the figures that the stimulus marks inexact (below).

| Case | Traffic | Simulated | Records | Result |
|---|---|---|---|---|
| `long_line_rate`, idle shift 16 | every port back to back with 64-byte frames (11.90 Mpps), 7.44 Mpps into engine 0, 2,000 us | 3.59 ms | 128 of 128 equal | passes, no descriptor dropped |
| `long_line_rate`, idle shift 22 | the same with idle and linger shift 22 | 2.78 ms | 128 of 128 equal | passes, no descriptor dropped |
| `long_overload`, idle shift 16 | every port at line rate, 15 frames of 16 into engine 0 (11.16 Mpps), one flow of engine 1 per tap, 2,000 us | 7.41 ms | 12 of 12 equal | passes, 415 to 437 drops per port, all counted |
| `long_export` | 8,192 SYNs per engine at 1.25 M/s per engine, then a forced export | 24.94 ms | 16,384 of 16,384 equal | passes, 1.8483 M records per second |

```
long_line_rate: monitor engine 0 pops 15208 in 2136.2 us, 7.566 M/s while a head waits (15208 pops in 2010.2 us), longest wait without a pop 512.0 ns at 87.031 us
long_line_rate: monitor engine 0 frames 33597, issued 15208 packets, 1440 visits, 240 export frames, 67 checkpoints, 2352 frames empty while a head waits
long_line_rate: monitor port 0 offered 3041, popped 1901 + 1140, dropped 0, flushed 0
long_line_rate: compare long_line_rate.out: 128 records against 128, 0 mismatches
long_overload: monitor engine 0 pops 18925 in 2137.1 us, 9.249 M/s while a head waits (18925 pops in 2046.1 us), longest wait without a pop 490.7 ns at 56.759 us
long_overload: monitor engine 1 pops 1512 in 2113.2 us, 5.463 M/s while a head waits (1512 pops in 276.8 us), longest wait without a pop 501.3 ns at 83.201 us
long_overload: monitor port 0 offered 2981, popped 2376 + 190, dropped 415, flushed 0
long_overload: compare long_overload.out: 12 records against 12, 0 mismatches
long_export: monitor export 16384 records in 745 frames (744 of 22 records) over 8864.4 us, 1.8483 M/s
long_export: compare long_export.out: 16384 records against 16384, 0 mismatches
```

What changed since the runs below: the export-stall trace record is written once per backlog (when an export first waits for credit after the record FIFO was last empty), and the model gives its count as a range where a credit decision falls within 1 us; and the loss time is kept per port and engine. With these, the line-rate runs no longer differ in their type 11 count, and the records of engine 1's four flows in `long_overload` equal the model's. The trace ring of `long_overload` held 2,924 records at the readout with no overflow marker, 24 of them drop records (one per run of drops), where the overload run before the 128-tick limit filled it with 3,864 drop records.

The stimulus marks as inexact, because they depend on cycle timing: the drop counters and the RTT sum and sum of squares of `long_overload` (which descriptors meet a full FIFO), the trace times of types 1 to 4, 11, 12 and 14 and the counts of types 2 and 4 there, and the export frame boundaries and type 11 count of `long_export`. The drops are checked instead by the monitor's account of every descriptor, port by port.

`long_overload` runs at idle shift 16 whatever `LONG_AGING` is, because `tb/gen_long.py` applies the option to `long_line_rate` only. The table further down that gives it as shift 22 is of runs at shift 16 too.

## Engine throughput at 7.44 Mpps

Engine 0 does not keep up with 7.44 Mpps of minimum-size packets. Over the 2,000 us of `long_line_rate` it popped 14,462 descriptors and every port dropped 92 to 96 of its engine 0 descriptors, 746 in all. Engine 1 at 4.46 Mpps dropped none. The descriptor account closes on every port, so each drop is counted.

```
monitor engine 0 pops 14462 in 2173.0 us, 6.773 M/s while a head waits (14462 pops in 2135.3 us), longest wait without a pop 629.3 ns at 1312.721 us
monitor port 0 offered 3041, popped 1809 + 1140, dropped 92, flushed 0
```

The frame counts show where the frames go. In the 20,018 frames in which a head waited, engine 0 issued 14,462 packets, 1,440 visits and 66 checkpoints, and 4,522 frames (23%) stayed empty. The shortened aging's visits take 7% of the frames. With shift 22 the visits almost vanish and the drops fall to 148, but the empty frames remain:

```
monitor engine 0 pops 15060 in 2169.3 us, 7.065 M/s while a head waits (15060 pops in 2131.7 us), longest wait without a pop 522.7 ns at 155.281 us
monitor engine 0 frames 36359, issued 15060 packets, 150 visits, 240 export frames, 0 checkpoints, 4810 frames empty while a head waits
monitor port 0 offered 3041, popped 1883 + 1140, dropped 18, flushed 0
```

| Idle shift | Packets | Visits | Empty frames with a head waiting | Pops per second with a head waiting | Dropped |
|---|---|---|---|---|---|
| 16 | 14,462 | 1,440 | 4,522 (23%) | 6.773 M | 746 |
| 22 | 15,060 | 150 | 4,810 (24%) | 7.065 M | 148 |

An engine frame is 10 cycles of 93.75 MHz (9.375 M frames per second), and 7.44 Mpps needs a packet in 79% of them, while the engine issues one in 72 to 75% of its frames with a head waiting under this mix. The next section but one traces the cause, which is not the one suspected here. In `flow_engine.v` the fetch of the next descriptor starts only once the fetched one enters the issue stage, and a fetch reads the FIFO words up to the bucket before its index lookup can start, so a fetch and lookup longer than a frame would leave frames empty. This is a reading of the RTL, not a measurement.

The drops cancel probes (a loss on a flow's port cancels its outstanding probe), so the records carry fewer RTT samples than the model's (15 against 31, for example) and some byte counts are short by a dropped segment. The model assumes one packet per frame and predicts no drop. The engine 0 export-stall trace record that `min_frames_line_rate` misses is missing here too.

## Overload of one engine

With 11.16 Mpps into engine 0, the engine never stalls: its longest wait with a head ready is 629 ns. Its rate falls to 3.83 M pops per second, though, against 6.77 M/s in `long_line_rate`. Of the 19,847 frames in which a head waited, 11,640 stayed empty (59%), with 8,108 packets and 144 visits issued. Every port dropped 1,777 to 1,780 descriptors, all counted and accounted for, against the model's 393 to 421, which runs at one packet per frame. The model's drop counts are marked inexact for this case. None of the drop records read names engine 1. The ring filled with 3,864 drop records among its 4,096, and 2,631 later records were lost, as the overflow marker reports, among them engine 1's lost-measurement records (208 read against the model's 297). The first run of this case read no marker, because the readout took only the record count it read at its start. It now reads the count again until the ring is empty, and the figures here are from a second run with that readout, which gave the same engine and port figures.

Engine 1's four flows run on the same ports through their own FIFOs, and no drop record names engine 1. Their records still differ from the model's: they carry 4 or 5 RTT samples where the model has 11 to 35, and 89 or 90 probes per port end as lost with code 5 (loss on a port) against the model's 59 to 83. This follows from the specification, which keeps one loss time per port, so a drop into engine 0's FIFO cancels the probes of engine 1's flows on that port. A flow of the other engine is therefore not untouched by an overload, and keeping a loss time per port and engine would make it so. The larger figures than the model's follow from the larger number of drops.

## Empty frames behind heads in flight

We traced engine 0 over a 300 us `long_line_rate` run (idle shift 22) with a temporary display of its issue, fetch and select state once per frame, which is not kept in the repository. In every empty frame with a head waiting the issue stage was empty, because no fetch had started at the boundary before. No packet was held in the issue stage past its frame, so neither the fetch nor its lookup was late. The frames were lost in the select, to the wait for heads in flight. A typical stretch, with the FIFOs in flight and the choice at each boundary (FIFO 7 on the left):

```
frame end    issued  in flight at the boundary  choice
200.508 us   yes     00101010                   taken
200.615 us   yes     10101000                   too young
200.721 us   no      10100000                   too young
200.828 us   no      10000000                   too young
200.935 us   no      00000000                   too young (limit of the scan before)
201.041 us   no      00000000                   taken, fetch
201.148 us   yes     00000001                   taken
```

Under a backlog the oldest heads are served first, and the heads that take their place are about one minimum frame (84 ticks) younger. The select held any choice 64 ticks or more younger than a head in flight, so once a round of old heads was in flight the engine waited until the last of them had popped, and one more choice for the limit of the scan before. That cost three or four frames every seven or so packets. Of the 1,012 empty frames with a head waiting in the trace, 685 followed a choice held as too young.

The wait protects a segment behind a head in flight from its acknowledgment. That segment follows the head on its port by at least 84 ticks, and its acknowledgment follows it by at least 64, so the limit is now 128 ticks, which leaves 20 for timestamp rounding and port skew. An acknowledgment of the head in flight itself is safe by the tag mismatch rule of the specification. The change is one constant in `fifo_select.v`. The unit bench's reference moved with it, and it fails on the old RTL with 92 errors in 20,000 scans. The reference model and the Murphi model have no such wait, so neither changed, nor did any expectation.

After the change the same trace showed no choice held as too young. Of its 834 empty frames with a head waiting, 660 came after a scan in which every waiting head was in flight and 174 after a scan that missed a head which arrived during it, so each is the select and fetch latency of a head that had just appeared. The full runs, with the RTL of commit `687f716` before and with this change after:

| Case | RTL | Packets | Empty frames with a head waiting | Pops per second with a head waiting | Dropped per port | Record mismatches |
|---|---|---|---|---|---|---|
| `long_line_rate`, idle shift 16 | before | 14,462 | 4,522 | 6.773 M | 92 to 96 | 171 |
| `long_line_rate`, idle shift 16 | after | 15,208 | 2,352 | 7.566 M | 0 | 2 |
| `long_line_rate`, idle shift 22 | before | 15,060 | 4,822 | 7.065 M | 18 or 19 | 164 |
| `long_line_rate`, idle shift 22 | after | 15,208 | 2,976 | 7.645 M | 0 | 2 |
| `long_overload`, idle shift 16 | before | 8,108 | 11,640 | 3.830 M | 1,777 to 1,780 | 22 |
| `long_overload`, idle shift 16 | after | 18,925 | 158 | 9.249 M | 415 to 437 | 16 |

```
long_line_rate: monitor engine 0 pops 15208 in 2136.2 us, 7.566 M/s while a head waits (15208 pops in 2010.2 us), longest wait without a pop 512.0 ns at 87.031 us
long_line_rate: monitor engine 0 frames 33597, issued 15208 packets, 1440 visits, 240 export frames, 67 checkpoints, 2352 frames empty while a head waits
long_overload: monitor engine 0 pops 18925 in 2137.1 us, 9.249 M/s while a head waits (18925 pops in 2046.1 us), longest wait without a pop 490.7 ns at 56.759 us
long_overload: monitor engine 0 frames 73463, issued 18925 packets, 144 visits, 24 export frames, 0 checkpoints, 158 frames empty while a head waits
```

`long_line_rate` now drops nothing at idle shift 16 and 22, and all 128 records match the model's. Both runs still fail on the count of export-stall trace records (type 11), one per engine where the model has none at shift 16, and 2 and 1 against the model's 3 and 2 at shift 22. These records depend on when the management port grants export credit, and the runs before the change wrote the same records (3 at shift 22, 2 at shift 16), so the change did not cause them. `long_overload` drops 415 to 437 per port against the model's 393 to 421, and its remaining mismatches are engine 1's RTT samples and loss counts, which follow from the single loss time per port described below. In `make tb-all` the short `overload_account` case rose from 4.90 to 9.27 M pops per second with a head waiting.

The commands were `make tb-long` with `LONG_US=2000`, `LONG_AGING=16` or `22` and a fresh `LONG_BUILD`, and `TB_RTL` naming a copy of the old `fifo_select.v` and `flow_engine.v` for the runs before. `long_export` was not run again. With the change `make tb-all TB_JOBS=3` passed all 49 cases, `make unit` its 19 benches and `tb/unit/engine/run.sh` every check, including its order check with an acknowledgment behind a head in flight. The engine's out-of-context timing at 125 MHz is not met on three of four seeds (see the out-of-context record).

## Export rate

`long_export` opens 8,192 flows in each engine and then exports them all with one forced export. Both engines export at once, so the management port limits the rate. A frame of 22 records is 1,482 bytes on the wire, which carries 1.8556 M records per second at 1 Gb/s.

```
monitor export 16384 records in 745 frames (744 of 22 records) over 8864.4 us, 1.8483 M/s
monitor export engine 0 8192 records, last at 8864.4 us after the first frame, 0.9241 M/s
monitor export engine 1 8192 records, last at 8864.4 us after the first frame, 0.9241 M/s
compare build/long2/long_export.out: 16384 records against 16384, 0 mismatches
```

The measured 1.8483 M/s is 99.6% of the wire's limit. The rest is the last frame of 16 records, since the span runs from the start of the first frame to the end of the last. Each engine took 3 frames per export in this run (24,576 export frames for 8,192 exports).

The first stimulus opened flows at 4 M SYNs per second and engine, beyond what an engine creates. Engine 0 popped 3.0 M/s while SYNs waited, each port dropped 72 to 94 SYNs, and engine 1 once went 8.0 us with a SYN waiting and nothing popped, which the monitor failed. The export of the 16,052 flows that were opened ran at 1.8481 M/s. We lowered the rate to 1.25 M/s per engine, because this case measures the export, and the stall of engine 1 under creation overload remains to be explained.

| Stimulus | SYNs per second and engine | Dropped | Longest wait | Records | Rate |
|---|---|---|---|---|---|
| first | 4 M | 332 | 8.0 us | 16,052 | 1.8481 M/s |
| second | 1.25 M | 0 | 0.90 us | 16,384 | 1.8483 M/s |

## The monitor's own checks

Each check of the monitor has failed once on a bad input:

| Check | Bad input | Result |
|---|---|---|
| wait with a head ready | first `long_export` stimulus, SYNs beyond the creation rate | engine 1 waited 8.0 us, run failed |
| descriptor account | `drop_uncounted` of `make tb-faults`, a port drop counter that never counts, on `overload_account` | 200 descriptors per port unaccounted, case failed |
| record rate | `register_commands` with `# tb export_rate_min 1820000` added | 0.0207 M/s, run failed |
| head during an export | `early_scan` of `make tb-faults` on `export_waiting_packet` | the segment arrived after the export, case failed |
| list of waits over 2 us | the RTL of `e58dad0` on the reconstructed first `long_export` stimulus | both 9.16 us waits of engine 1 listed with what issued in them, run failed |

`overload_account` is the short form of `long_overload` among the top-level cases of `make tb-all`: 300 us of every port at line rate into engine 0, fillers only, so no record depends on which descriptors drop. It passes with 199 or 200 drops per port, all accounted for, and engine 0 popping 4.90 M/s while a head waits.

## Not run

- `long_sweep_load` at idle shifts below 21, where the scan would fall more than half a period behind, and with more than 4,096 flows.
- The RTL of `1cdb5f1` on the reconstructed first stimulus without the block RAM check eased, beyond its stop at 75.9 us.

- `long_line_rate` with the production idle shift of 30 and linger shift of 27. The run with shift 22 stands for it.
- Any length beyond 2,000 us of line-rate traffic, and any run with drifting clocks or resets.
- A run that fills both engines to 16,384 flows while traffic flows.

## Repaired release 2.0 RTL, commit 9902dd2

`make tb-long LONG_JOBS=3 LONG_BUILD=build/long` ran on a clean clone of `9902dd2` (RTL of `b0da19d`) in 5 minutes 14 seconds beside a `make full` and the planted faults, and all four cases pass with the figures of `796247b` and of release 2.0. The idle shift 22 variants and the 4 M SYN per second stimulus were not run again on this commit; their last runs are those of `796247b` above.

| Case | `9d5e247` | `796247b` | `9902dd2` |
|---|---|---|---|
| `long_line_rate`, idle shift 16 | passes, 128 of 128, 7.566 M pops per second | passes, the same | passes, 128 of 128, 7.566 M pops per second, no descriptor dropped |
| `long_overload` | passes, 12 of 12, 415 drops on port 0 | passes, the same | passes, 12 of 12, 415 drops on port 0, each counted |
| `long_export` | passes, 16,384 of 16,384, 1.8482 M/s | passes, the same | passes, 16,384 of 16,384, 1.8482 M/s against the specification's 1.8506 M |
| `long_sweep_load` | passes, 4,224 of 4,224, 0.4651 M exports and 7.440 M packets per second | passes, the same | passes, 4,224 of 4,224, 0.4651 M and 7.440 M |

## Trace, release flush and counter read mends, commit e1a1ce4

`make tb-long` ran on a clean clone of `e1a1ce4` in 4 minutes 43 seconds, after the four-state and netlist runs and beside a `make full`. All four cases pass with the figures of `9902dd2`. No case of these runs resets a domain, so they do not reach the mended lines. The idle shift 22 variants and the 4 M SYN per second stimulus were not run.

| Case | `9902dd2` | `e1a1ce4` |
|---|---|---|
| `long_line_rate`, idle shift 16 | passes, 128 of 128, 7.566 M pops per second | passes, the same |
| `long_overload` | passes, 12 of 12, 415 drops on port 0, each counted | passes, the same |
| `long_export` | passes, 16,384 of 16,384, 1.8482 M/s | passes, the same |
| `long_sweep_load` | passes, 4,224 of 4,224, 0.4651 M and 7.440 M | passes, the same |
