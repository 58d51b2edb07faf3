#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: flow/pnr.sh <netlist JSON> <seed> <placer> <output folder>" >&2
    exit 2
fi

netlist=$1
seed=$2
placer=$3
out=$4
mkdir -p "$out"
rm -f "$out/timing_missed"

# A floorplan script is optional and runs before placement
floorplan=()
if [ -n "${FLOORPLAN:-}" ]; then
    floorplan=(--pre-place "$FLOORPLAN")
fi

status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/rtt_top.lpf \
    --json "$netlist" --placer "$placer" --seed "$seed" "${floorplan[@]}" \
    --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
    --textcfg "$out/rtt_top.config" -l "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

# nextpnr stops with an error when a clock misses its target, after routing
# and after writing its outputs. That case is recorded, not hidden. Any other
# error fails the run.
if [ $status -ne 0 ]; then
    others=$(grep '^ERROR' "$out/nextpnr.log" | grep -v '^ERROR: Max frequency for clock' || true)
    if [ -n "$others" ] || [ ! -s "$out/rtt_top.config" ] || ! grep -q 'Routing complete' "$out/nextpnr.log"; then
        echo "pnr: nextpnr failed on seed $seed, see $out/nextpnr.log" >&2
        grep '^ERROR' "$out/nextpnr.log" >&2 || tail -5 "$out/nextpnr.log" >&2
        exit 1
    fi
    grep '^ERROR: Max frequency' "$out/nextpnr.log" > "$out/timing_missed"
    echo "pnr: seed $seed misses timing:" >&2
    cat "$out/timing_missed" >&2
fi
