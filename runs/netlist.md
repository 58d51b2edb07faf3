# Smoke test on the synthesized netlist

`make tb-netlist` runs the smoke case on yosys's mapped netlist of the RTL. `tb/netlist/synth.sh` synthesizes the RTL with the `synth_ecp5` line of `flow/synth.tcl` and sets the case's four test parameters on `rtt_top`. `tb/netlist/run.sh` writes the JSON as Verilog, builds it in Verilator with the top-level testbench of `tb/top` and compares the result with the case's expectation, as `tb/run_case.sh` does for the RTL.

The test parameters are needed because the register file holds the aging shifts at 22 or more. A closed flow then lingers at least 2^22 ticks (33.5 ms) before it is exported, and the smoke case ends at 1.4 ms. The parameters replace the register values by constants, so the netlist run checks the aging and rejoin logic only in that form.

## Cell models

Counts are those of the test netlist of commit `687f716`.

| Cell | Count | Model |
|---|---|---|
| LUT4 | 35,172 | `common_sim.vh` installed by yosys |
| CCU2C | 4,748 | `ccu2c_sim.vh` installed by yosys |
| TRELLIS_FF | 35,612 | `common_sim.vh` |
| TRELLIS_DPR16X4 | 266 | `common_sim.vh` |
| DP16KD | 193 | `tb/unit/block_ram/dp16kd.v` |
| MULT18X18D | 3 | `tb/netlist/mult18x18d.v` |
| TRELLIS_IO | 73 | `BB` of `tb/top/sim_primitives.v` |
| DELAYG | 121 | `tb/top/sim_primitives.v`, no delay |
| EHXPLLL, IDDRX1F, ODDRX1F | 1, 45, 8 | `tb/top/sim_primitives.v` |

The yosys models are read where yosys installs them (`yosys-config --datdir`), with `NO_INCLUDES` set so that its wrappers of the I/O primitives stay out. Yosys installs no behaviour for DP16KD and MULT18X18D. `tb/unit/block_ram/dp16kd.v` is our one DP16KD model, and the block RAM unit test in `tb/unit/block_ram` uses it too. It covers the shapes of our block RAM wrapper and the true dual-port RAMs in read-before-write mode that yosys infers for the flow index (per engine 24 of 4,096 x 4 and 8 of 1,024 x 18), and stops on any other configuration. A read of a word that the other port writes on the same edge gives X, and the first such collision of each RAM is printed. The multiplier model covers the combinational product only and stops on a registered configuration. The I/O registers of the SRAM controller become TRELLIS_FF cells in the netlist.

Verilator rejects yosys's TRELLIS_IO model, whose test of T against z it takes for a tristate top-level pin, so `run.sh` renames the 73 bidirectional pads to `BB`, whose ports are the same, and checks that no other TRELLIS_IO mode is present. It also makes private the wire names that synthesis derives from cell ports (up to 500 characters), since Verilator stopped on them with an internal error ("String not in reverse hash map") when tracing. `NETLIST_TRACE=1` builds with tracing of the netlist's own nets, and `NETLIST_OPTIONS` passes options such as `--trace` or `--sram-log` to the run.

## Results

All runs used Verilator 5.046 and yosys 0.69 on the RTL of commit `687f716`. Synthesis took 6 minutes. The machine was shared and loaded, so build times vary by a factor of two or more.

| Run | Build | Run | Result |
|---|---|---|---|
| RTL with tracing, smoke case | one job | about 45 s | passes, 0 mismatches |
| netlist with tracing, smoke case without a waveform | 8 min front end, C++ at `-O0` with two jobs | 270 s | passes, 4 records against 4, 0 mismatches |
| netlist with tracing, waveform to 69.7 us | the same | | engine 0 control as in the RTL, see below |
| `make tb-netlist` | 7.3 min with the netlist writing, C++ at `-O0` with two jobs | 199 s | passes, 4 records against 4, 0 mismatches |

The netlist run matches the RTL run exactly. The SRAM access logs (`--sram-log`) of both runs are identical, 110 reads and 66 writes on each SRAM, with the same cycle and address for each access, and the testbench output files are identical. 64 block RAMs reported a read of a word that the other port wrote on the same edge: the 36 status RAMs, both free-slot bitmaps, and RAMs of the statistics, counter, trace, register and management transmit units. Verilator simulates two states and turns those X into zeros, so this run does not show that the design never uses such a read.

## The 13 mismatches of `e58dad0`

The netlist of commit `e58dad0` failed the smoke case with 13 mismatches, all in engine 0: no flow for the SYN on port 6, no RTT sample on ports 0, 1, 6 and 7, and one exported record whose key was zero. That failure does not appear on `687f716`. In the waveforms, engine 0 classifies the port 0 SYN at 57.2 us and the port 6 SYN at 66.1 us as new flows and the port 1 SYN-ACK at 63.9 us as a first reply, at the same cycles as in the RTL, and its FIFO pops and results fall on the same cycles.

We have not found the cause on `e58dad0`, and we did not build its netlist again with tracing. Between the two commits the engine's status RAM and free-slot bitmap moved from RAMs that yosys inferred (x1 and x36, without output register) to the block RAM wrapper with registered outputs, and the flow index RAM was split into x4 and x18 pieces. The RAM shapes in which the failure arose are therefore gone, along with the DP16KD model's handling of them. Whether it was a fault of the netlist simulation or of that RTL stays open.

Registers without reset start at other values in the netlist than in the RTL, since the TRELLIS_FF model starts each flip-flop at its set or reset value. engine 0's `issue_kind`, for example, starts at 2 in the netlist and at 0 in the RTL. No output of the smoke case depends on these values.

## Planted fault on commit c8518c3

On `c8518c3` `make tb-netlist` passed again (4 records against 4, 0 mismatches), and the same netlist with one LUT4 of port 0's FCS check inverted by `tb/netlist/plant.py` (`port[0].unit.bad_fcs_TRELLIS_FF_Q_DI_LUT4_Z`, INIT `0000111100000000` made `1111000011111111`) failed with 2 mismatches, port 0's bad-frame and FCS counters at 175,135 against 0. Each build took 455 s on the loaded machine.

## Not checked on the netlist

- The production netlist, without the test parameters, was not run on `687f716`. On `e58dad0` it matched every counter with the aging values written over the register port.
- The descriptor buses that `tb/top/public.vlt` makes public do not exist in the flat netlist, so the port timestamp offsets are measured from the records' first-seen times, as `tb/compare.py` does when no descriptors are public.
- The `sim_reset_*` and `sim_export_stall` hooks are gone too. The smoke case uses neither, and the reset and export-stall cases cannot run on the netlist.
- The run has no delays. Verilator ignores the specify blocks of the cell models and DELAYG passes its input through, so the run checks function only.
- We have not shown for each RAM that reports a same-edge collision that the design never uses such a read.

# Four-state run

`make tb-xcheck` on commit `e58dad0` (Icarus Verilog 13.0) passed in 53 s: 28,500 samples of the control outputs from 3 us to 60 us with none unknown, 5,344 rising SRAM clock edges and 7,125 TXC edges. The run drives idle ports, so it shows that reset leaves no control output unknown, not that traffic keeps them known.

## Run on commit f3bf01b

`make tb-netlist` ran on the tree of commit `f3bf01b` (the release RTL) from a `build/` without a netlist, while place and route, coverage and the planted-fault runs shared the machine. Synthesis of the test netlist, its writing and the Verilator build took 541 s after synthesis, and the smoke case ran in 473 s. It passes: 4 records against 4, 0 mismatches, timestamp spread 0.96 ns. The same 64 block RAMs reported a read of a word that the other port wrote on the same edge, so the remark above stands. The bad-input check (one LUT of port 0 inverted) was not run again on this RTL.
