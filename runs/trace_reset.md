# Trace records, FIFO flushes and reads across an eng_clk reset

## Cause

The event trace's `sys_clk` crossing takes only the power-on reset, as a FIFO pointer must, but the merge popped it whenever its head was valid. While `eng_reset` was high the queues were empty and the count was held at zero, so the crossing's head was taken at once, and `write_enable`, held low by the reset, wrote it nowhere. A link change, a domain reset of another domain or an epoch change that reached the trace during the reset was lost, and no loss was counted. The crossing's own losses during the reset went the same way, since `lost_late`, which carries them into the lost count, was held at zero by the reset.

The same pattern was looked for in every `eng_clk` unit fed through a crossing or a holding stage that takes only the power-on reset. The RTL of `45f993a` was read for it: `rtt_top`, `reset_ctrl`, `port_crossing`, `port_counters`, `sys_events`, `port_monitor`, `desc_fifo`, `gray_sync`, `time_rx`, `timebase`, `fifo_select`, `engine_fetch`, `regbus`, `regbus_eng`, `record_fifo`, `export_unit` and `stats_export` in full, and parts of `flow_engine`, `engine_compute`, `engine_words`, `register_file`, `stats_unit`, `mgmt_rx`, `mgmt_tx` and `port_unit`. Two more places lost or misplaced work at a reset:

- A descriptor FIFO starts a flush when the engines' copy of the port enable falls at the reset's assertion, and another at the release, whose request lasts one cycle. A commanded reset lasts about seven `eng_clk` cycles, so a FIFO holding more than about six descriptors was still in the first flush at the release and ignored the request. A descriptor published behind the first flush's target, in the `rx_clk` cycles before the writer saw the reset, was then served after the release instead of being discarded and counted as flushed.
- `port_counters` keeps a register read that waits behind a snapshot pass in state that takes only the power-on reset. A read cut by an `eng_clk` reset answered after the release, and the register bridge took that answer for its next read of another unit, with status 0. Only a lock loss, or the testbench's `sim_reset_eng` during a waiting read, reaches it.

## Fix

| Commit | Change |
|---|---|
| `3a260e9` | The crossing is not popped while the trace is in reset, and `lost_late` takes only the power-on reset and collects the crossing's losses until the release |
| `dd36f13` | `lost_late` adds only the crossing's registered loss count during the reset, which is the only loss then possible |
| `dfcb4d0` | The crossing's head is offered from the second cycle after the release (`sys_open`), when the losses of the reset have reached the marker count, so their marker is stored first |
| `6106fef` | A release that meets a running flush is kept in `release_due` until that flush ends, and `port_counters` clears its read state while `eng_reset` is high |

A record that waited in the crossing is stamped when it is taken after the release. The crossing still holds four records, so a long reset with more than four `sys_clk` events (a lock loss, or a 12 us `sim_reset_eng` while the eight ports join) keeps the first four and counts the rest, with the overflow flag and a marker ahead of the four.

## Checks before and after

| Check | RTL of `45f993a` | Mended RTL |
|---|---|---|
| `link_change_meets_eng_reset`, ports 1, 6 and 3 taken down 1,560 to 1,760 ns after a COMMAND bit 3 request in 5 ns steps | fails: TRACE_STATUS reads 9 where 10 is due at the steps of 1,625 to 1,665 and 1,675 ns, 10 failures | passes (`e1a1ce4`) |
| `tb_event_trace`, nine `sys_clk` events during a 12 us reset and one during a six-cycle reset | 10 of 39 checks fail | passes, and its bad inputs 1 to 9 fail (`dfcb4d0`); on `6106fef` one check failed, a waiting record stored ahead of the marker, which `dfcb4d0` mends |
| `register_eng_reset`, its 12 us reset from 40 us | passes, because the join records that reached the trace during the reset were dropped | fails on `3a260e9`: four join records and two markers after the release, and the `eng_clk` reset record lost to the full crossing; the model places the joins at 32.8 us, before the reset, so the reset now starts at 60 us, after the joins, and the case passes (`e67cfea`) |
| `tb_desc_fifo`, 60 trials of 0 to 45 queued descriptors and one offered 6 to 12 `wr_clk` cycles before a reader reset of 6, 7 or 100 cycles | 24 trials fail, every one with 12 or more queued and a reset of 6 or 7 cycles (`12 of 13 counted as flushed, 1 served`) | passes (`6106fef`) |
| `tb_port_counters` and `tb_counter_bridge`, a read waiting behind a snapshot pass cut by the reset 2 to 72 cycles in | 16 cut reads answered after the release; through the bridge 15 later reads took a wrong answer with status 0 (`read 100 gave 6b000000 status 0, expected 5a000000`) | passes (`6106fef`) |
| Every top-level case | 78 of 78 (`aebf64c`) | 79 of 79, no known failure (`e1a1ce4`) |

The top-level case checks that each link-down record is present through an exact TRACE_STATUS where the record count is certain, which is 20 of its 41 steps: 9 records where the record arrives before the reset (1,560 to 1,590 ns) and is cleared with the ring, 10 where it arrives during the reset (1,625 to 1,720 ns). Near the assertion (1,595 to 1,620 ns) and from 1,725 ns, where a second flush record of the port can appear, the steps check only TRACE_LOST and the compare. The 1,670 ns step passes on the old RTL because its record is taken on the release edge. In the testbench the reset asserted 2,673 or 2,679 ns after the request's stimulus time and lasted 64 or 75 ns, and a link record reached the trace about 1,065 ns after the stimulus link edge.

Out of context (`flow/ooc.sh`, seed 1, `eng_clk` at 125 MHz):

| Unit | Before | After |
|---|---|---|
| `event_trace` | 145.01 MHz | 123.02 MHz with the first form of `3a260e9`, which added the queue losses to the held count; 146.37 with `dd36f13`, 150.69 with `dfcb4d0` |
| `port_counters` | 169.41 MHz | 184.33 |
| `desc_fifo`, `rd_clk` at 125 and `wr_clk` at 166 MHz | not recorded | 212.45 and 238.21 |

## Left alone

- An engine whose tag check accepts a head on the last edge before an unannounced reset (a lock loss) pops that head two cycles later, since `fifo_pop` is not cleared by the reset. The head was taken before the reset, as every operation in flight then was, and it is lost with the flows, as the specification gives for a lock loss. A commanded reset stops new operations 33 cycles before it asserts.
- A `sys_clk` reset alone, during a request with COMMAND bit 6, leaves the take done on the `eng_clk` side uncommitted, so the repeated request takes a second record and the first is never delivered. Only `sim_reset_sys` reaches it, because COMMAND bit 5 waits for the response to be sent and a lock loss also clears the ring. It is listed in the README.
- A loss time reported while the port is disabled by an `eng_clk` reset is acknowledged and not applied. Flows are created anew after the release and start no probe before their next segment, so no loss is missed.
- A snapshot command acknowledged with status 0 and still waiting in the statistics unit is dropped by a following commanded reset, which clears the statistics anyway, and shows as SNAP_COUNT unchanged. A command that the `eng_clk` side ran just before an unannounced reset can report status 3.

No planted fault of `tb/faults.tsv` lands in these lines, and the Murphi models do not cover them.
