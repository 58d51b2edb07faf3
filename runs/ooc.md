# Out-of-context timing of the units

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8`, its clocks constrained a third above their real frequency: 166 MHz for `rx_clk` and `sys_clk`, 125 MHz for `eng_clk`. Seeds ran side by side. `flow/ooc.sh` and `make ooc` repeat these runs. The tables give the figures of the runs made while the units were written, on the RTL of that day. Later edits of a unit have not all been timed again.

## Results

| Unit | Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `flow_engine` with index, status RAM and SRAM controller | `eng_clk` | 125 | 125.44 | 125.30 | 119.42 | 124.66 |
| `port_unit` with its two FIFOs | `rx_clk` | 166 | 195.1 | 193.5 | 195.7 | 182.7 |
| `port_unit` with its two FIFOs | `eng_clk` | 125 | 164.5 | 168.7 | 166.8 | 180.9 |
| `stats_export` | `eng_clk` | 125 | 150.6 | 154.0 | 161.3 | |
| `stats_export` | `sys_clk` | 166 | 227.0 | 232.6 | 217.2 | |
| `mgmt_tx` | `sys_clk` | 166 | 170.2 | 169.0 | 170.2 | |
| `mgmt_rx` | `rx_clk` | 166 | 177.5 | 170.3 | 158.0 | |
| `mgmt_rx` | `sys_clk` | 166 | 199.5 | 172.3 | 197.8 | |
| `regbus` | `sys_clk` | 166 | 187.0 | 191.5 | 183.0 | 189.1 |
| `regbus_eng` | `eng_clk` | 125 | 258.2 | 268.2 | 297.4 | 286.1 |
| `event_trace` | `eng_clk` | 125 | 139.2 | 142.5 | 136.6 | 145.1 |
| `port_monitor` | `sys_clk` | 166 | 194.97 | | | |
| `port_crossing` | `rx_clk` | 166 | 429.00 | | | |
| `port_counters` | `eng_clk` | 125 | 127.52 | | | |

The engine misses its margin on seeds 3 and 4. Both worst paths are in the flow index: the block RAM output through the three-way row select, and the scan of the lookup candidates. The engine began at 52 to 72 MHz, and the forwarding loop into the compute stage stayed registered and never became the worst path. `mgmt_rx` misses on seed 3 inside the receive MAC, and `mgmt_tx` has 1 to 2% margin, its worst path being the block RAM clock-to-output of 4.1 ns and a route into a register.

The IDDRX1F input cells cannot be packed out of context without a pin, so the port and management receive runs used a fabric stand-in for them, kept in the build folder. The RGMII input capture is therefore timed only in the full design.

## Fixes made on the way

| Unit | Before | Cause | Fix |
|---|---|---|---|
| `port_unit` | 129.6 MHz `rx_clk` | FIFO full flag computed through a subtract and compare into the drop and loss-time logic | full flag and drop decision registered |
| `gray_sync` | 133 MHz `eng_clk` | 32-bit Gray-to-binary conversion in one cycle | conversion split over two stages |
| `stats_export` | failing | 32:1 select after the summary RAMs, a nine-term checksum sum, block RAM outputs into logic | banked select with a register per bank, sum over two cycles, RAM outputs registered |
| `regbus` | failing | request-validity and address decode in one cycle | both registered, configuration reads from a small LUT RAM |
| `flow_engine` | 52 to 72 MHz | index and pipeline logic after block RAM outputs | registers and pipeline stages added in the free cycles of the frame |

## Resources

| Unit | LUTs | FF | EBR | Multipliers |
|---|---|---|---|---|
| `flow_engine`, each | 10,301 | 6,074 | 51 | 0 |
| `port_unit` with two FIFOs | 1,156 and 230 CCU2C | 1,360 | 2 | 0 |
| `stats_export` | 3,533 | 2,371 | 36 | 3 |
| `mgmt_tx` | 1,473 | | 1 | 0 |
| `mgmt_rx` | 850 | | 2 | 0 |
| `regbus` | 1,325 | 1,171 | 2 | 0 |
| `event_trace` | 1,039 | 406 | 16 | 0 |

Each engine is about 10,300 LUTs against the estimate of 6,000. The pipeline (forwarding, classification, write-list assembly, loss-time check, export buffer) takes about 5,040 of them and the index about 2,930.

## Management, statistics and trace units, second pass

The first full place and route showed `sys_clk` paths through the management transmit offsets, and the yosys mapping of every block RAM with `REGMODE=NOREG`, whose clock-to-output is 4.25 ns at speed 8 against 0.70 ns with `OUTREG` (Trellis timing data). We removed subtractors and registered decodes in `mgmt_tx`, `mgmt_rx` and `stats_unit`, then moved every block RAM of these units onto `rtl/common/block_ram.v`, which instantiates DP16KD with the output register. The management cluster is `mgmt_rx`, `regbus` and `mgmt_tx` wired as in `rtt_top`, in a timing-only wrapper kept in the build folder. `mgmt_rx` and the cluster used the HeAP placer and a fabric stand-in for IDDRX1F, because the static placer had not finished on them after 37 minutes. The columns are seeds 1 to 4.

| Unit | Clock, target MHz | Before | After the logic fixes | After the output registers |
|---|---|---|---|---|
| management cluster | `sys_clk`, 166 | 143.1 / 138.8 / 145.3 / 137.5 | 159.7 / 166.4 / 155.3 / 171.7 | 170.6 / 170.1 / 169.5 / 174.7 |
| `mgmt_tx` | `sys_clk`, 166 | 188.2 / 194.7 / 196.9 / 190.4 | 194.3 / 197.0 / 196.9 / 198.6 | 201.8 / 206.3 / 205.7 / 209.6 |
| `mgmt_rx` | `rx_clk`, 166 | 173.4 / 167.4 / 172.4 / 170.3 | 210.9 / 213.9 / 216.5 / 210.7 | 207.3 / 205.7 / 210.6 / 206.2 |
| `mgmt_rx` | `sys_clk`, 166 | 172.7 / 169.5 / 174.0 / 178.9 | 198.6 / 169.5 / 180.6 / 177.4 | 194.6 / 216.5 / 198.7 / 213.0 |
| `regbus` | `sys_clk`, 166 | 187.0 / 191.5 / 183.0 / 189.1 | unchanged | 186.6 / 183.0 / 189.4 / 183.4 |
| `event_trace` | `eng_clk`, 125 | 139.2 / 142.5 / 136.6 / 145.1 | unchanged | 153.4 / 146.5 / 162.5 / 149.8 |
| `stats_export` | `eng_clk`, 125 | 155.0 / 157.5 / 153.1 / 149.9 | 157.9 / 158.4 / 159.4 / 157.0 | 148.2 / 147.0 / 139.0 / 145.7 |
| `stats_export` | `sys_clk`, 166 | 234.9 / 222.3 / 241.4 / 232.8 | 226.8 / 235.0 / 223.4 / 239.2 | 239.1 / 230.7 / 230.9 / 234.7 |

`stats_export` on `eng_clk` lost about 10 MHz with the output registers and still passes. Its worst paths are now routes of about 5 ns into the data inputs of the 32 summary RAMs, which the placer spreads, and no longer a block RAM output. The engines and ports still use inferred block RAMs without the output register.

## Flow engine after the index throughput changes

The flow index was changed so that a new flow costs one frame instead of about 2.5 (see the engine bench's rate check), and the service order gained a wait for heads in flight. Out of context at 125 MHz (`tb/unit/engine/timing.sh`) the engine fell from 119.59 / 115.06 / 109.53 / 115.42 MHz to 104.35 / 98.78 / 105.60 / 111.89 on seeds 1 to 4. Three seeds ended in the new early result of the index bucket check (the block RAM output or `first` into `found`), the fourth in `read_near` into `command_data`. The index then registered its first bucket's way and stash matches a cycle before the decision, the new-flow write data was selected from the packet class alone, the aging scan registered its shift offset a cycle ahead, and the oldest-head select dropped its start term. The engine reached 116.50 / 115.85 / 114.42 / 119.42 MHz, still short of 125. Its worst paths are now the index command priority chain (8.37 to 8.74 ns) and, on seed 2, the head-in-flight age compare in `fifo_select`. Matching straight off the block RAM output gave 93 to 95 MHz, and one more lookup cycle cost `full_engine` two drops per odd port, so both were rejected.
