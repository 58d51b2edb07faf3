#!/bin/sh
set -eu
cd "$(dirname "$0")/../../.."
out=${OUT:-build/engine/ooc}
mkdir -p $out
seeds=${SEEDS:-"1 2 3 4"}

# Out of context there are no pins, so sram_ctrl is read with its fabric
# stand-in for the I/O cells.
yosys -q -l $out/engine_yosys.log -p "
    read_verilog -DSYNTHESIS rtl/engine/flow_engine.v rtl/engine/engine_fetch.v rtl/engine/engine_issue.v
    read_verilog -DSYNTHESIS rtl/engine/engine_compute.v rtl/engine/engine_words.v rtl/engine/engine_results.v
    read_verilog -DSYNTHESIS rtl/engine/engine_internal.v rtl/engine/flow_index.v rtl/engine/slot_alloc.v
    read_verilog -DSYNTHESIS rtl/engine/slot_status.v rtl/engine/fifo_select.v rtl/engine/aging_scan.v
    read_verilog -DSYNTHESIS -DOUT_OF_CONTEXT rtl/engine/sram_ctrl.v rtl/common/block_ram.v
    synth_ecp5 -nowidelut -top flow_engine
    tee -q -o $out/engine_stat.txt stat
    write_json $out/engine.json"

for seed in $seeds; do
    nextpnr-ecp5 --out-of-context --85k --package CABGA756 --speed 8 --threads 1 --json $out/engine.json \
        --freq 125 --seed $seed --report $out/engine_report_$seed.json > $out/engine_pnr_$seed.log 2>&1 &
done
wait

grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$" $out/engine_stat.txt
for seed in $seeds; do
    echo "seed $seed: $(grep 'Max frequency' $out/engine_pnr_$seed.log | tail -1 | sed 's/^.*clock //')"
done
