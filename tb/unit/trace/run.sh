#!/bin/sh
# Event trace unit test. Each bad run must fail.
set -u
cd "$(dirname "$0")/../../.."
out=build/regbus/unit
mkdir -p $out
status=0
name=tb_event_trace

if ! iverilog -g2005 -Wall -Wno-timescale -o $out/$name.vvp tb/unit/trace/$name.v \
        rtl/trace/event_trace.v rtl/trace/trace_crossing.v rtl/common/block_ram.v > $out/$name.compile 2>&1; then
    echo "FAIL $name: compile"
    cat $out/$name.compile
    exit 1
fi

timeout 600 vvp -n $out/$name.vvp > $out/$name.log 2>&1
if grep -q "^PASS $name" $out/$name.log && ! grep -q "^FAIL" $out/$name.log; then
    echo "PASS $name"
else
    echo "FAIL $name"
    grep "^FAIL" $out/$name.log | head -20
    status=1
fi

for bad in 1 2 3 4 5 6 7 8 9; do
    timeout 600 vvp -n $out/$name.vvp +bad=$bad > $out/$name.bad$bad.log 2>&1
    if grep -q "^FAIL" $out/$name.bad$bad.log; then
        echo "PASS $name bad=$bad fails as it must"
    else
        echo "FAIL $name bad=$bad was not caught"
        status=1
    fi
done

exit $status
