# Reset structure benches

Two reset repairs of release 2.0 change how a reset reaches its flops, not what a zero-delay simulation of the whole design computes, so no top-level case can show the faults they mend. The benches of `tb/unit/resets` check the structure instead, and `make unit` runs them through `tb/unit/resets/run.sh` with their bad runs and planted faults.

## Management receive reset

On `9d5e247` COMMAND bit 4 drove the `mgmt_rx_clk` reset straight from a `sys_clk` register. The reset clears the MAC's frame end, the held byte and the write address at once, and these drive the commit into `committed`, `base`, the frame start entry and `count_dropped`, which take only the power-on reset. A reset near an edge at which a frame commits could therefore half-update them. Since `2325481` and `796247b` the command goes through `quiet_reset`, whose block stops commits, byte writes and drop counts in `mgmt_rx` at once, and the reset asserts only after the settling count.

`tb_mgmt_rx_reset` runs `reset_ctrl` and `mgmt_rx` with a receive clock 0.5 per mille slow, so the phase against `sys_clk` moves by about 1 ns per trial. Each of 160 trials sends a frame that commits as usual and a frame whose end is placed from 7 edges before to 16 edges after the block, and issues the command as the register file does (16 `sys_clk` cycles). At every rise of the domain reset the bench requires at least 16 blocked edges before it, and a whole `mgmt_rx_clk` period since the last commit, drop count or frame memory write. At every edge with the block high it requires no commit and no memory write, and `committed`, `base`, the frame start entry and `count_dropped` unchanged. Every frame read out must equal a frame sent. The old RTL has no block port, so `run.sh` builds the bench with `NO_RX_BLOCK` there, which leaves the port off both instances and takes the block as low.

## Time base restart

On `9d5e247` the restart was `!lock_held && !lock_last && lock_seen`, a LUT taken straight to the time base's asynchronous set. `lock_last` and `lock_seen` rise on one edge at the first lock, so a skew between their routes could pulse the set and start the time base in epoch 1. Since `2325481` the restart is a register.

`restart_netlist.py` reads yosys's `synth_ecp5` netlist of `restart_path` (reset control and time base wired as in `rtt_top`), walks the LUT4 cone of the set of the restart synchronizer back to its flip-flops, and requires the cone to be the OR of its leaves, with at most one leaf that is not a reset synchronizer stage. `tb_time_restart` runs the same wrapper through a power-on, the first lock and two relocks at four phases of `locked`, once without skew and once each with `lock_last`, `lock_seen`, the `lock_held` synchronizer and `lock_before` arriving 0.3 ns after the other registers of their edge (the bench puts the old value back 1 ps after the edge and the new one 0.3 ns later). It requires no restart and epoch 0 at the first lock, exactly one restart per relock with the epoch moved on, and `time_valid` at the edges that the clock and reset plan gives.

## Runs

`sh tb/unit/resets/run.sh` on the RTL of `796247b`, 14 to 30 s on the shared machine, and within `make unit` (`UNIT_JOBS=4`, 2 min 42 s in all, 24 benches pass before it):

```
PASS tb_mgmt_rx_reset
PASS tb_time_restart
PASS restart_netlist
PASS tb_mgmt_rx_reset.bad1 fails as it must
    9 mgmt_rx reset asserted after too few blocked rx_clk edges
PASS tb_time_restart.bad1 fails as it must
    20 the first lock restarted the time base
PASS tb_mgmt_rx_reset.bad3 fails as it must
    3 commit while blocked
PASS restart_decode.netlist fails as it must
    FAIL restart_netlist: the set is not the OR of its 4 leaves (6 of 16 leaf values differ)
PASS restart_decode.tb fails as it must
    4 the first lock restarted the time base
PASS restart_gated.netlist fails as it must
PASS drop_unblocked.tb fails as it must
    20 count_dropped changed while blocked
PASS reset_unquiet.tb fails as it must
    10 mgmt_rx reset asserted after too few blocked rx_clk edges
```

All eight bad runs and all five planted-fault checks fail as they must (lines above abridged). The bad runs hide the block from `mgmt_rx`, let the reset follow the block at once, and let commits or byte writes pass the block; for the time base they pulse the restart at the first lock, suppress it, repeat it, and lengthen it by a cycle. The planted faults are copies of the RTL in `build/resets`: the restart decoded again in `reset_ctrl`, the set gated by `time_valid` in `timebase`, the drop count not blocked in `mgmt_rx`, and the reset asserted on the request without `quiet` in `quiet_reset`.

The RTL of `9d5e247` was checked with

```
git archive 9d5e247 rtl | tar -x -C build/resets/9d5e247
sh tb/unit/resets/run.sh --rtl build/resets/9d5e247/rtl
```

which exits with status 1:

```
FAIL tb_mgmt_rx_reset
    160 commanded resets: 160 after fewer than 16 blocked edges, 11 within a period of a commit or drop count, 150 of a byte write
    0 good frame ends while blocked, 175 commits, 175 frames read, 0 dropped
FAIL tb_time_restart
    8 epoch did not move on at the relock (skewed 1)
    4 epoch not 0 after the first lock (skewed 1)
    4 the first lock restarted the time base (skewed 1)
    16 time_valid rises 21 sys_clk edges after the relock, not 23 (skewed 0)
FAIL restart_netlist
    FAIL restart_netlist: the set is not the OR of its 4 leaves (6 of 16 leaf values differ)
    FAIL restart_netlist: 2 registers other than reset synchronizers reach the set: time_hold_LUT4_D_Z_TRELLIS_FF_DI_Q[0], time_hold_LUT4_D_Z_TRELLIS_FF_DI_Q[1]
```

The two registers that the netlist check names are `lock_last` and `lock_seen`, whose names synthesis folded into the `time_hold` net. Without skew the old restart passes every check of `tb_time_restart` except the relock figure, which is the point of the netlist check: only a late `lock_last` shows the restart at the first lock.

| Check | `9d5e247` | `796247b` |
|---|---|---|
| commanded resets with fewer than 16 blocked edges before them | 160 of 160 | 0 of 160 |
| resets within a period of a commit or drop count | 11 | 0 |
| resets within a period of a frame memory write | 150 | 0 |
| good frames ending while blocked, nothing changed | none (no block) | 85 |
| first locks restarted with `lock_last` 0.3 ns late | 4 of 4 | 0 of 4 |
| leaves of the restart set | 4, not an OR | restart register and power-on synchronizer, OR |
| `sys_clk` edges from relock to `time_valid` | 21 | 23 |

## Not covered

The skew is a model in the bench, not a routed delay, and the netlist check reads yosys's netlist of the wrapper, not the placed design. The mgmt bench checks the enables around the reset, which is where the old reset could land, but no simulation shows a half-updated register itself.

## Old-epoch window after a relock

On `3365019` `time_hold` released on the second `sys_clk` edge after a relock and the registered restart cleared the time base on the fourth, so the time base showed the count of the old epoch as valid for two edges. A copy of the time modelled on the port's (valid cleared by `time_hold`, then taken from the Gray word) took such a time as valid for up to 3 `sys_clk` cycles after a relock, against 1 on `9d5e247`. `time_hold` is now a register of `reset_ctrl`, set with `lock_held` and released on the edge after `lock_before` rises, the fifth after lock, and `tb_time_restart` fails when the copy takes any such time. `sh tb/unit/resets/run.sh --rtl <tree>` on the RTL of `3365019` (from `git archive`) fails with `1 a port took a time of the epoch before the lock loss after a relock (skewed 4)`, the most being 3 cycles, and `sh tb/unit/resets/run.sh` passes on the registered hold with 0 cycles.
