#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
out=build/stats/unit
mkdir -p $out
status=0

run() {
    name=$1
    shift
    if ! iverilog -g2005 -Wall -Wno-timescale -I tb/unit -o $out/$name.vvp "$@" > $out/$name.compile 2>&1; then
        echo "FAIL $name: compile"
        cat $out/$name.compile
        status=1
        return
    fi
    vvp -n $out/$name.vvp > $out/$name.log 2>&1
    if grep -q "^PASS $name" $out/$name.log && ! grep -q "^FAIL" $out/$name.log; then
        echo "PASS $name"
    else
        echo "FAIL $name"
        grep "^FAIL" $out/$name.log | head -20
        status=1
    fi
    for bad in $BAD_RUNS; do
        vvp -n $out/$name.vvp +bad=$bad > $out/$name.bad$bad.log 2>&1
        if grep -q "^FAIL" $out/$name.bad$bad.log; then
            echo "PASS $name bad=$bad fails as it must"
        else
            echo "FAIL $name bad=$bad was not caught"
            status=1
        fi
    done
}

BAD_RUNS="1 2 3"
run tb_mgmt_tx tb/unit/mgmt/tb_mgmt_tx.v rtl/mgmt/mgmt_tx.v rtl/mgmt/rgmii_tx.v \
    rtl/common/crc32_8.v rtl/common/block_ram.v tb/top/sim_primitives.v
run tb_mgmt_rx tb/unit/mgmt/tb_mgmt_rx.v rtl/mgmt/mgmt_rx.v rtl/port/rgmii_rx.v rtl/port/mac_rx.v \
    rtl/common/crc32_8.v rtl/common/gray_sync.v rtl/common/block_ram.v tb/top/sim_primitives.v

exit $status
