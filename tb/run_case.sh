#!/bin/sh
set -u

case_name=$1
mode=${2:-run}
build=${TB_BUILD:-build/tb}
rtl=${TB_RTL:-$(ls rtl/*/*.v 2>/dev/null | sort)}
top=${TB_TOP_FILE:-rtl/top/rtt_top.v}
stim=${TB_CASE_DIR:-tests/cases}/$case_name.stim
expect=${TB_EXPECT_DIR:-${TB_CASE_DIR:-tests/cases}}/$case_name.expect

mkdir -p "$build"

# Cases too large to keep in the repository are generated here with their expectation
if [ ! -f "$stim" ] && [ -z "${TB_CASE_DIR:-}" ]; then
    PYTHONPATH=model python3 -m rttmodel.gen -d "$build/cases" --expect "$case_name" > /dev/null 2>&1 &&
        stim=$build/cases/$case_name.stim && expect=$build/cases/$case_name.expect
fi
if [ ! -f "$stim" ]; then
    echo "FAIL $case_name: no stimulus $stim" >&2
    exit 1
fi

# TOP PARAMETERS
# A param line of the stimulus becomes a -G option only if rtt_top declares
# it, the others configure the reference model alone.
declared=$(sed -n '/^module rtt_top/,/);/p' "$top" 2>/dev/null |
    sed -En 's/.*parameter[[:space:]]+(integer[[:space:]]+)?(\[[^]]*\][[:space:]]*)?([A-Za-z_][A-Za-z_0-9]*)[[:space:]]*=.*/\3/p')
overrides=""
key=""
for name in $declared; do
    value=$(awk -v name="$name" '$1 == "param" && $2 == name { print $3 }' "$stim" | tail -n 1)
    if [ -n "$value" ]; then
        overrides="$overrides -G$name=$((value))"
        key="$key-$name$((value))"
    fi
done

# BUILD
flags="--no-timing --pins-inout-enables --vpi -O3 --x-assign unique --x-initial unique -Wno-fatal"
objdir=$build/obj${key:--default}${TB_EXTRA_VLT:+-extra}
if [ "$mode" = coverage ]; then
    flags="$flags --coverage-line"
    objdir=$build/cov${key:--default}
fi
if [ -n "${TB_TRACE:-}" ]; then
    flags="$flags --trace -CFLAGS -DTB_TRACE"
    objdir=$objdir-trace
fi
# shellcheck disable=SC2086
flock "$objdir.lock" verilator --cc --exe --build -j 8 $flags $overrides \
    --top-module rtt_top -Mdir "$objdir" -o rtt_tb -CFLAGS "-O2 -std=c++17" \
    tb/top/public.vlt ${TB_EXTRA_VLT:-} tb/top/sim_primitives.v $rtl tb/top/*.cpp > "$objdir.build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -E "%Error|error:" "$objdir.build.log" | head -20 >&2
    echo "FAIL $case_name: build failed, see $objdir.build.log" >&2
    exit 1
fi

# RUN
options=""
compare_options="--sfd $build/$case_name.sfd --time-offset auto"
sfd_ports=$(sed -n 's/^# tb sfd_ports \([0-9]\)$/\1/p' "$stim")
if [ -n "$sfd_ports" ]; then
    compare_options="$compare_options --sfd-ports $sfd_ports"
fi
if [ -n "${TB_TRACE:-}" ]; then
    options="$options --trace $build/$case_name.vcd"
fi
if [ "$mode" = coverage ]; then
    options="$options --coverage $build/$case_name.cov.dat"
fi
# shellcheck disable=SC2086
"$objdir/rtt_tb" --stim "$stim" --out "$build/$case_name.out" --log "$build/$case_name.log" \
    --sfd "$build/$case_name.sfd" $options ${TB_OPTIONS:-}
sim_status=$?

# COMPARE
# shellcheck disable=SC2086
python3 tb/compare.py $compare_options "$build/$case_name.out" "$expect" > "$build/$case_name.compare" 2>&1
compare_status=$?
tail -n 12 "$build/$case_name.compare"

if [ $sim_status -ne 0 ] || [ $compare_status -ne 0 ]; then
    echo "FAIL $case_name: testbench status $sim_status, compare status $compare_status"
    exit 1
fi
echo "PASS $case_name"
