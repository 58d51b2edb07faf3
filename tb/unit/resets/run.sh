#!/bin/sh
# Reset structure benches, the restart netlist check, their bad runs and
# planted faults. With --rtl DIR the three checks run once on the RTL tree
# DIR and the status says whether all passed.
set -u
cd "$(dirname "$0")/../../.."
out=build/resets
mkdir -p $out
status=0

rtl=rtl
only=0
if [ "${1:-}" = --rtl ]; then
    rtl=${2:?usage: run.sh [--rtl DIR]}
    only=1
fi

# A receive side without the block input, or a reset control without the
# registered restart, is built with its bench's define for that interface.
defines() {
    tree=$1
    grep -q rx_block $tree/mgmt/mgmt_rx.v || printf ' -DNO_RX_BLOCK'
    grep -q lock_before $tree/top/reset_ctrl.v || printf ' -DNO_LOCK_BEFORE'
}

# The reset control files of TREE, of which quiet_reset came with the
# announced management receive reset
resets() {
    printf '%s' "$1/top/reset_ctrl.v $1/common/reset_sync.v"
    if [ -f $1/common/quiet_reset.v ]; then
        printf ' %s' "$1/common/quiet_reset.v"
    fi
}

sources() {
    tree=$1
    name=$2
    common=$(resets $tree)
    case $name in
        tb_mgmt_rx_reset)
            echo tb/unit/resets/tb_mgmt_rx_reset.v $common $tree/mgmt/mgmt_rx.v $tree/port/rgmii_rx.v \
                $tree/port/mac_rx.v $tree/common/crc32_8.v $tree/common/gray_sync.v \
                $tree/common/block_ram.v tb/top/sim_primitives.v ;;
        tb_time_restart)
            echo tb/unit/resets/tb_time_restart.v tb/unit/resets/restart_path.v $common \
                $tree/common/timebase.v ;;
    esac
}

# build TAG TREE NAME: compiles NAME against TREE into $out/TAG.vvp
build() {
    tag=$1
    tree=$2
    name=$3
    # shellcheck disable=SC2046
    if ! iverilog -g2005 -Wall -Wno-timescale -I tb/unit $(defines $tree) -o $out/$tag.vvp \
            $(sources $tree $name) > $out/$tag.compile 2>&1; then
        echo "FAIL $tag: compile"
        cat $out/$tag.compile
        return 1
    fi
}

# simulate TAG NAME [BAD]: runs $out/NAME.vvp, or $out/TAG.vvp without BAD,
# and gives 0 when the bench passed, 1 when it ran to its verdict and
# failed, 2 when it did not reach a verdict
simulate() {
    tag=$1
    name=$2
    if [ $# -gt 2 ]; then
        timeout 600 vvp -n $out/$name.vvp +bad=$3 > $out/$tag.log 2>&1
    else
        timeout 600 vvp -n $out/$tag.vvp > $out/$tag.log 2>&1
    fi
    if grep -q "^PASS $name" $out/$tag.log && ! grep -q "^FAIL" $out/$tag.log; then
        return 0
    elif grep -q "^FAIL $name:" $out/$tag.log; then
        return 1
    fi
    return 2
}

# netlist TAG TREE: yosys's ECP5 netlist of restart_path and its check
netlist() {
    tag=$1
    tree=$2
    files="$(resets $tree) $tree/common/timebase.v tb/unit/resets/restart_path.v"
    if ! yosys -q -l $out/$tag.yosys.log \
            -p "read_verilog $files; synth_ecp5 -nowidelut -top restart_path; write_json $out/$tag.json" \
            > /dev/null 2>&1; then
        echo "FAIL $tag: yosys, see $out/$tag.yosys.log"
        return 2
    fi
    python3 tb/unit/resets/restart_netlist.py $out/$tag.json > $out/$tag.log 2>&1
    result=$?
    if [ $result -eq 0 ] && grep -q "^PASS restart_netlist" $out/$tag.log; then
        return 0
    elif [ $result -eq 1 ] && grep -q "^FAIL restart_netlist" $out/$tag.log; then
        return 1
    fi
    return 2
}

# must_pass TAG RESULT and must_fail TAG RESULT, each with the distinct
# failures of the log
failures() {
    grep -h "^FAIL [0-9]*:" $out/$1.log | sed "s/^FAIL [0-9]*: //; s/, phase [0-9]*)/)/; $3" | sort | uniq -c \
        | head -$2 | sed 's/^ */    /'
    grep -h "^FAIL restart_netlist" $out/$1.log | sed 's/^/    /'
}

must_pass() {
    if [ $2 -eq 0 ]; then
        echo "PASS $1"
    else
        echo "FAIL $1"
        failures $1 12 ''
        status=1
    fi
}

must_fail() {
    if [ $2 -eq 1 ]; then
        echo "PASS $1 fails as it must"
        failures $1 4 's/ (skewed [0-9]*)//'
    elif [ $2 -eq 0 ]; then
        echo "FAIL $1 was not caught"
        status=1
    else
        echo "FAIL $1 did not run to its verdict, see $out/$1.log"
        status=1
    fi
}

# THE TREE
for name in tb_mgmt_rx_reset tb_time_restart; do
    if build $name $rtl $name; then
        simulate $name $name
        must_pass $name $?
        if [ $only -eq 1 ]; then
            grep -h "^trial\|^[0-9]* commanded\|while blocked, \|^time_valid rises\|^a port took" $out/$name.log | sed 's/^/    /'
        fi
    else
        status=1
    fi
done
netlist restart_netlist $rtl
result=$?
must_pass restart_netlist $result
if [ $only -eq 1 ]; then
    grep -h "^restart set" $out/restart_netlist.log | sed 's/^/    /'
    exit $status
fi

# BAD RUNS
for bad in 1 2 3 4; do
    simulate tb_mgmt_rx_reset.bad$bad tb_mgmt_rx_reset $bad
    must_fail tb_mgmt_rx_reset.bad$bad $?
    simulate tb_time_restart.bad$bad tb_time_restart $bad
    must_fail tb_time_restart.bad$bad $?
done

# PLANTED FAULTS
# Each is a copy of the RTL with one edit, which must change its file.
plant() {
    fault=$1
    file=$2
    expression=$3
    rm -rf $out/$fault
    mkdir -p $out/$fault
    cp -r rtl $out/$fault/rtl
    sed -e "$expression" rtl/$file > $out/$fault/rtl/$file
    if cmp -s rtl/$file $out/$fault/rtl/$file; then
        echo "FAIL $fault: the edit no longer matches rtl/$file"
        status=1
        return 1
    fi
}

# The restart decoded from the lock registers instead of registered
if plant restart_decode top/reset_ctrl.v \
        's/output reg  time_restart,/output wire time_restart,/
         s/time_restart <= /restart_unused <= /
         s/^    reg  lock_seen;/    reg  lock_seen;\n    reg  restart_unused;\n    assign time_restart = lock_last \&\& !lock_before \&\& lock_seen;/'; then
    netlist restart_decode.netlist $out/restart_decode/rtl
    must_fail restart_decode.netlist $?
    build restart_decode.tb $out/restart_decode/rtl tb_time_restart && {
        simulate restart_decode.tb tb_time_restart
        must_fail restart_decode.tb $?
    }
fi

# The restart gated at the time base's set by its own valid flag
if plant restart_gated common/timebase.v \
        's/\.async_reset(restart | power_on_reset)/.async_reset((restart \&\& time_valid) | power_on_reset)/'; then
    netlist restart_gated.netlist $out/restart_gated/rtl
    must_fail restart_gated.netlist $?
fi

# A frame that ends while blocked counted as dropped
if plant drop_unblocked mgmt/mgmt_rx.v \
        's/held_valid \&\& !commit \&\& !rx_block)/held_valid \&\& !commit)/'; then
    build drop_unblocked.tb $out/drop_unblocked/rtl tb_mgmt_rx_reset && {
        simulate drop_unblocked.tb tb_mgmt_rx_reset
        must_fail drop_unblocked.tb $?
    }
fi

# The domain reset asserted without waiting for quiet
if plant reset_unquiet common/quiet_reset.v \
        's/(force_quiet | (reset_request \& quiet))/(force_quiet | reset_request)/'; then
    build reset_unquiet.tb $out/reset_unquiet/rtl tb_mgmt_rx_reset && {
        simulate reset_unquiet.tb tb_mgmt_rx_reset
        must_fail reset_unquiet.tb $?
    }
fi

exit $status
