# Reference model

The package `rttmodel` predicts what the analyzer reports for a given per-port stimulus. It is written from the specification alone and uses only the Python standard library. We model the design at the level of engine operations: every port turns good TCP frames into descriptors, the descriptors queue in sixteen FIFOs of 50, and each engine serves one operation per frame of ten `eng_clk` cycles, oldest head first. The engine follows the specification's access table, classification, probe and stall rules exactly, and the statistics, record and export frame formats are packed bit for bit.

## Commands

Run from this directory.

| Command | Result |
|---|---|
| `python3 -m rttmodel.gen -d ../tests/cases --expect` | writes the committed cases and their `.expect` files |
| `python3 -m rttmodel.gen full_engine slot_reuse -d ../build/model/cases` | writes the two 16,384-flow cases, which are too large to commit |
| `python3 -m rttmodel.run case.stim -o case.expect` | predicts the results of one stimulus file |
| `python3 -m rttmodel.run case.stim --log operations.txt` | also lists every engine operation with its reads, writes and results |
| `python3 -m rttmodel.run case.stim --descriptors d.txt --results r.txt` | also lists every descriptor a port offers (360 bits, W0 lowest) and every result message |
| `python3 -m pytest -q tests` | unit tests, scenario tests and a check that every committed case is current |

## Stimulus and result files

The stimulus format is the project's, with three additions. A line `param NAME value` sets a simulation parameter of `rtt_top` (`AGING_SHIFT` for `cfg_idle_shift`, `LINGER_SHIFT`, `EXPORT_SHIFT`, `REJOIN_SHIFT`). A comment `# inexact counter NAME` or `# inexact record FIELD` marks a result that depends on cycle timing, and the model copies it into the `.expect` file. A comment `# tb pll_unlock NS DURATION` takes the PLL out of lock, which the model treats as the specification says: engines and `sys_clk` logic in reset, frames dropped while the time is not valid, and the time base restarting from zero at lock with the next epoch.

| Line | Meaning |
|---|---|
| `record HEX` | one 64-byte record, in the order the frames leave |
| `exportframe SEQ COUNT` | one export frame |
| `counter NAME PORT VALUE` | receive counters (frames, bad, fcs, runt, oversize, rx_er, nontcp, drop, flushed) and result counters (rtt, retrans, spurious, reorder, stall_end, lost, untracked, new_flow, lost_code0..lost_code7) |
| `counter rtt_count all VALUE` | jitter sums, likewise `rtt_sum` and `rtt_squares` |
| `rtt_hist BIN COUNT` | nonzero histogram bins |
| `trace HEX` | trace records in the order the ring takes them |

Lines starting with `#` carry information only. Records are compared as a set, ignoring the slot and the export time, as the specification says.

## What the model cannot predict exactly

- Which descriptors meet a full FIFO in an overload, and how many a flush discards. The cases that overload an engine mark the affected counters inexact, and the flows they check are built so that their RTT samples do not depend on it.
- The time base offset at PLL lock. A tick is `floor(ns / 8)` from the start of the simulation plus `param TIME_OFFSET`, so first-seen times need the testbench's offset. RTTs and durations are differences and do not depend on it.
- A timestamp is good to one tick, so a sample or duration is good to two. `rtt_sum` and `rtt_squares` are therefore marked inexact whenever there are samples (a compare could check them within two ticks per sample). The cases keep every sample far enough from a histogram bin or summary code boundary, and every stall duration far enough from a multiple of 256 ticks, that two ticks either way change neither, so bins, minimum codes and stall times are exact (a test checks this). Stall time across aging checkpoints is good to one unit per checkpoint.
- The times of trace records written outside the engines (link change, flush, drop, export stall, domain reset) and the number of link change and drop records.
- Export times, and the boundaries of export frames after a transmit stall.

## Assumptions

- A port starts disabled and is enabled once its clock and link have been good for `2^REJOIN_SHIFT` ticks from time zero. Every case starts its traffic 50 us after time zero with `REJOIN_SHIFT` 12, so the other reading gives the same result.
- An aging visit of a free slot costs no frame. With every slot visited in a frame of its own, idle and linger shifts below about 19 could not keep up, and the cases use 16 and 15.
- An idle visit that finds an open stall or probe queues the checkpoint before the export.
- A power-on reset in the stimulus (`reset por`) is not modelled, and the `.expect` file says so.
