# I/O budgets on the routed design

Until now `flow/io_timing.py` ran only on the I/O probe, because `flow/pnr.sh` wrote no SDF. It now writes `routed.sdf` beside the routed design, and `make io-timing` and `make full` check the committed seed.

For release 1.0 we did not route again. The routed design of `f3bf01b` seed 4 (the clean-clone run of `2adc3aa`, the same netlist as `runs/eighth_pnr.md`) was loaded into nextpnr 0.11.1 with `--no-place --no-route --sdf`, which keeps every placement and route and wrote an SDF of 288,922 interconnect delays in 82 s. `flow/io_timing.py` on that design and SDF:

```
RGMII receive, tap 0       setup at the pins                                        0.48   with SCLK_CENTERED delay
RGMII receive, management  hold at the pins                                         0.48   with SCLK_CENTERED delay
RGMII transmit             TXD and TX_CTL to TXC skew                               0.17   pin skew 0.03 ns
SRAM 0                     read data hold                                           0.38
SRAM 0                     read then write, SRAM off before the drive               0.46
SRAM 1                     read data hold                                           0.38
io_timing: every margin positive
```

Every margin equals the probe's of the same seed, because the I/O cells and their clock routes sit at the same sites and the check does not look past the I/O registers. The receive clock insertion and the DELAYG step stay assumed as before (`doc/interface.rst`).

The probe run is now the check's own test in `make flow-test`: it passes on the probe and fails when the clock routes into the four management TXD registers are made 1 ns slower than TXC's (transmit skew -0.83 ns, `io_timing: 1 items fail`).

## Release 2.0, commit 9d5e247

`flow/pnr.sh` wrote the SDF of every seed of the full run of `9d5e247` (`runs/ninth_pnr.md`), and `flow/io_timing.py` on the routed design and SDF of seed 3, the committed seed, gave every margin positive with the same figures as release 1.0: 0.48 ns at every RGMII receive port, 0.17 ns for the management transmit skew, and 0.38 ns (read hold) and 0.46 ns (read then write) as the SRAM's worst. The figures do not change because the I/O cells sit at the same sites and the check does not look past the I/O registers.

## Repaired release 2.0 RTL, commit 9902dd2

`make full` of `9902dd2` (`runs/eleventh_pnr.md`) ran `flow/io_timing.py` on the routed design and SDF of seed 5, the committed seed, and every margin is positive. Its output equals, line for line, that of seed 3 of `796247b` in the same session, since the I/O cells and their clock routes sit at the same sites.

| Margin, ns | `9d5e247` seed 3 | `9902dd2` seed 5 |
|---|---|---|
| RGMII receive setup and hold, each port and the management port | 0.48 | 0.48 |
| RGMII transmit, TXD and TX_CTL to TXC skew | 0.17 | 0.17 |
| SRAM read data hold, both SRAMs | 0.38 | 0.38 |
| SRAM read then write, SRAM off before the drive | 0.46 | 0.46 |
| SRAM address, control and write data setup | not recorded | 4.10 |

## Trace, release flush and counter read mends, commit f8ed906

`make full` of `f8ed906` (`runs/twelfth_pnr.md`) ran `flow/io_timing.py` on the routed design and SDF of seed 6, the committed seed, and every margin is positive. Its output equals, line for line, that of seed 5 of `8524372`, which the same script gave in the same session.

| Margin, ns | `9902dd2` seed 5 | `f8ed906` seed 6 |
|---|---|---|
| RGMII receive setup and hold, each port and the management port | 0.48 | 0.48 |
| RGMII transmit, TXD and TX_CTL to TXC skew | 0.17 | 0.17 |
| SRAM read data hold, both SRAMs | 0.38 | 0.38 |
| SRAM read then write, SRAM off before the drive | 0.46 | 0.46 |
| SRAM address, control and write data setup | 4.10 | 4.10 |
