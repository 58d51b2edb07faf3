#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: flow/ooc.sh <top module> <clock port> <MHz> <files...>" >&2
    exit 2
fi
top=$1
clock=$2
target=$3
shift 3
out=build/ooc/$top
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_verilog $*; synth_ecp5 -nowidelut -top $top; stat; write_json $out/$top.json"

# CLOCK TARGETS
# A unit with several clocks may give a list such as rx_clk=166,eng_clk=125.
# A clock with no register-to-register path inside the unit gets no figure,
# so only the named clock must be reported.
constraint=(--freq "$target")
if [[ $target == *=* ]]; then
    : > "$out/clocks.py"
    for pair in ${target//,/ }; do
        echo "ctx.addClock(\"${pair%%=*}\", ${pair#*=})" >> "$out/clocks.py"
    done
    constraint=(--pre-pack "$out/clocks.py")
fi

# nextpnr stops with an error when a clock misses its target, after
# routing, so the report still gives the figures
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
    --json "$out/$top.json" "${constraint[@]}" --report "$out/report.json" -l "$out/nextpnr.log" \
    > /dev/null 2>&1 || status=$?

python3 flow/report.py --yosys "$out/yosys.log" --nextpnr "$out/nextpnr.log" --top "$top" --clocks "$clock" --require-pass
if [ $status -ne 0 ]; then
    echo "ooc: nextpnr failed for $top, see $out/nextpnr.log" >&2
    exit 1
fi
