#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."
out=build/engine/unit
mkdir -p $out
status=0
engine="rtl/engine/flow_engine.v rtl/engine/engine_fetch.v rtl/engine/engine_issue.v rtl/engine/engine_compute.v
        rtl/engine/engine_words.v rtl/engine/engine_results.v rtl/engine/engine_internal.v
        rtl/engine/flow_index.v rtl/engine/slot_alloc.v rtl/engine/slot_status.v
        rtl/engine/fifo_select.v rtl/engine/aging_scan.v rtl/engine/sram_ctrl.v rtl/common/block_ram.v"

pass() { echo "PASS $1"; }
fail() { echo "FAIL $1"; status=1; }

# expect_failure <name> <log> <text of the FAIL line that must appear>
expect_failure() {
    if grep -q "^FAIL.*$3" "$2"; then
        pass "$1"
    else
        fail "$1"
        grep -E "^FAIL|FATAL|error" "$2" | head -5
    fi
}

# expect <name> <log> <must pass: 1|0>
expect() {
    if grep -q "^PASS" "$2" && ! grep -q "^FAIL" "$2"; then
        passed=1
    else
        passed=0
    fi
    if [ "$passed" = "$3" ]; then
        pass "$1"
    else
        fail "$1"
        grep -E "^FAIL|FATAL|error" "$2" | head -10
    fi
}

compile() {
    name=$1
    shift
    if ! iverilog -g2012 -o $out/$name "$@" > $out/$name.compile 2>&1; then
        fail "$name: compile"
        cat $out/$name.compile
        return 1
    fi
}

# LINT
if verilator --lint-only -Wall --timescale 1ns/1ps --top-module flow_engine tb/unit/engine/lint.vlt \
        $engine -v tb/top/sim_primitives.v > $out/lint.log 2>&1; then
    pass lint
else
    fail lint
    head -20 $out/lint.log
fi

# PARTS
if compile tb_sram_ctrl -s tb_sram_ctrl tb/unit/engine/tb_sram_ctrl.v tb/unit/engine/nobl_sram.v \
        rtl/engine/sram_ctrl.v tb/top/sim_primitives.v; then
    vvp -n $out/tb_sram_ctrl > $out/sram_ctrl.log 2>&1
    expect sram_ctrl $out/sram_ctrl.log 1
    vvp -n $out/tb_sram_ctrl +latency=4 > $out/sram_ctrl.bad.log 2>&1
    expect "sram_ctrl with a wrong read latency fails" $out/sram_ctrl.bad.log 0
fi

if compile tb_fifo_select -s tb_fifo_select tb/unit/engine/tb_fifo_select.v rtl/engine/fifo_select.v; then
    vvp -n $out/tb_fifo_select > $out/fifo_select.log 2>&1
    expect fifo_select $out/fifo_select.log 1
    vvp -n $out/tb_fifo_select +flip=1 > $out/fifo_select.bad.log 2>&1
    expect "fifo_select against a wrong reference fails" $out/fifo_select.bad.log 0
    vvp -n $out/tb_fifo_select +skip_last=1 > $out/fifo_select.last.log 2>&1
    expect "fifo_select against a reference without the scan before fails" $out/fifo_select.last.log 0
fi

if compile tb_slot_alloc -s tb_slot_alloc tb/unit/engine/tb_slot_alloc.v rtl/engine/slot_alloc.v rtl/common/block_ram.v; then
    vvp -n $out/tb_slot_alloc > $out/slot_alloc.log 2>&1
    expect slot_alloc $out/slot_alloc.log 1
    vvp -n $out/tb_slot_alloc +skew=1 > $out/slot_alloc.bad.log 2>&1
    expect "slot_alloc against a wrong reference fails" $out/slot_alloc.bad.log 0
fi

if compile tb_flow_index -s tb_flow_index tb/unit/engine/tb_flow_index.v rtl/engine/flow_index.v; then
    vvp -n $out/tb_flow_index +replacements=${REPLACEMENTS:-20000} > $out/flow_index.log 2>&1
    grep -E "^(fill|churn)" $out/flow_index.log
    expect flow_index $out/flow_index.log 1
    vvp -n $out/tb_flow_index +replacements=10 +spoil=3 > $out/flow_index.bad.log 2>&1
    expect "flow_index lookups with a wrong fingerprint fail" $out/flow_index.bad.log 0
fi

# ENGINE
if compile tb_flow_engine -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $engine tb/top/sim_primitives.v; then
    vvp -n $out/tb_flow_engine > $out/engine.log 2>&1
    grep -E "^engine:" $out/engine.log
    expect "engine scenarios" $out/engine.log 1

    vvp -n $out/tb_flow_engine +aging > $out/aging.log 2>&1
    grep -E "^aging:" $out/aging.log
    expect "engine aging visits and checkpoint" $out/aging.log 1

    vvp -n $out/tb_flow_engine +rate > $out/rate.log 2>&1
    grep -E "^rate:" $out/rate.log
    expect "engine issues new flows and first packets one per frame" $out/rate.log 1

    vvp -n $out/tb_flow_engine +order > $out/order.log 2>&1
    expect "an acknowledgment waits for the data queued behind a head in flight" $out/order.log 1

    vvp -n $out/tb_flow_engine +sack > $out/sack.log 2>&1
    expect "engine ACK words, classification with sack_hole and D-SACK results" $out/sack.log 1

    vvp -n $out/tb_flow_engine +marks > $out/marks.log 2>&1
    grep -E "^marks:" $out/marks.log
    expect "a rejected head creates its flow at its next lookup while other flows are exported" $out/marks.log 1

    vvp -n $out/tb_flow_engine +fifth > $out/fifth.log 2>&1
    grep -E "^fifth:" $out/fifth.log
    expect "a head with five false matches leaves as untracked and the heads behind it are served" $out/fifth.log 1

    vvp -n $out/tb_flow_engine +cadence > $out/cadence.log 2>&1
    grep -E "^cadence:" $out/cadence.log
    expect "exports interleave with packets under load, and a held segment lets the last frames issue at once" $out/cadence.log 1

    vvp -n $out/tb_flow_engine +catchup > $out/catchup.log 2>&1
    grep -E "^catch-up:" $out/catchup.log
    expect "a catch-up visit leaves a flow created after its slot fell due to the next period" $out/catchup.log 1

    vvp -n $out/tb_flow_engine +lag > $out/lag.log 2>&1
    grep -E "^lag:" $out/lag.log
    expect "a scan held for more than half a period catches up at once" $out/lag.log 1

    vvp -n $out/tb_flow_engine +resweep > $out/resweep.log 2>&1
    grep -E "^resweep:" $out/resweep.log
    expect "a forced export command during a sweep is kept for one more sweep" $out/resweep.log 1

    vvp -n $out/tb_flow_engine +full > $out/full.log 2>&1
    grep -E "^full:" $out/full.log
    expect "a full engine never tests its used count while a release is on its way" $out/full.log 1

    for run in 3:48 11:48 29:8 57:8; do
        seed=${run%:*}
        flows=${run#*:}
        (cd $out && vvp -n tb_flow_engine +random +seed=$seed +flows=$flows > engine_random_$seed.vvp.log 2>&1)
        python3 tb/unit/engine/check_engine.py $out/engine_random.log > $out/engine_random_$seed.log 2>&1
        cat $out/engine_random_$seed.vvp.log >> $out/engine_random_$seed.log
        tail -1 $out/engine_random_$seed.vvp.log | grep -q finish || echo "FAIL simulation did not finish" >> $out/engine_random_$seed.log
        grep -E "operations, " $out/engine_random_$seed.log
        expect "engine random traffic, seed $seed, $flows flows, against the reference model" $out/engine_random_$seed.log 1
    done
fi

# SACK STATE AND D-SACK RESULTS
if compile tb_engine_sack -s tb_engine_sack -I tb/unit tb/unit/engine/tb_engine_sack.v tb/unit/engine/nobl_sram.v \
        $engine tb/top/sim_primitives.v; then
    (cd $out && vvp -n tb_engine_sack +log > engine_sack.log 2>&1)
    grep -E "^engine sack:" $out/engine_sack.log
    expect "engine SACK state, reorder rule and D-SACK results" $out/engine_sack.log 1
    python3 tb/unit/engine/check_engine_sack.py $out/engine_sack_model.log > $out/engine_sack_model.check 2>&1
    tail -2 $out/engine_sack_model.check | head -1
    expect "engine SACK bench expectations equal the reference model's" $out/engine_sack_model.check 1
    vvp -n $out/tb_engine_sack +plant=1 > $out/engine_sack.bad.log 2>&1
    expect "engine SACK scenarios expecting release 1.0's reorder fail" $out/engine_sack.bad.log 0
fi

# The comparison must see a pipeline that loses its newest forwarding
mutant=build/engine/mutant
mkdir -p $mutant
sed 's/if (read_near \&\& write_list_valid\[entry\]/if (1'"'"'b0 \&\& write_list_valid[entry]/' \
    rtl/engine/engine_issue.v > $mutant/engine_issue.v
if cmp -s rtl/engine/engine_issue.v $mutant/engine_issue.v; then
    fail "forwarding mutant could not be made"
elif compile mutant_engine -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $mutant/engine_issue.v $(echo $engine | tr ' ' '\n' | grep -v engine_issue.v) tb/top/sim_primitives.v; then
    vvp -n $out/mutant_engine > $out/mutant.log 2>&1
    expect "engine scenarios without forwarding from the previous operation fail" $out/mutant.log 0
    (cd $out && vvp -n mutant_engine +random +seed=29 +flows=8 > mutant.vvp.log 2>&1)
    python3 tb/unit/engine/check_engine.py $out/engine_random.log > $out/mutant_random.log 2>&1
    expect "random traffic without forwarding from the previous operation fails" $out/mutant_random.log 0
fi

# The order check must see a head choice that ignores the heads in flight
sed 's/choice_valid \&\& !select_too_young \&\&/choice_valid \&\&/' rtl/engine/engine_fetch.v > $mutant/engine_fetch.v
if cmp -s rtl/engine/engine_fetch.v $mutant/engine_fetch.v; then
    fail "order mutant could not be made"
elif compile mutant_order -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $mutant/engine_fetch.v $(echo $engine | tr ' ' '\n' | grep -v engine_fetch.v) tb/top/sim_primitives.v; then
    vvp -n $out/mutant_order +order > $out/mutant_order.log 2>&1
    expect "order check with heads in flight ignored fails" $out/mutant_order.log 0
fi

# The marks check must see a delete that clears the marks of every slot
sed 's/\& ~mark_deleted\[4 \* fifo_index +: 4\];/\& 4'"'"'d0;/' rtl/engine/engine_fetch.v > $mutant/engine_fetch.v
if cmp -s rtl/engine/engine_fetch.v $mutant/engine_fetch.v; then
    fail "marks mutant could not be made"
elif compile mutant_marks -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $mutant/engine_fetch.v $(echo $engine | tr ' ' '\n' | grep -v engine_fetch.v) tb/top/sim_primitives.v; then
    vvp -n $out/mutant_marks +marks > $out/mutant_marks.log 2>&1
    grep -E "^marks:" $out/mutant_marks.log
    expect "marks check with every mark cleared at a delete fails" $out/mutant_marks.log 0
fi

# The fifth-match check must see a popped head without its untracked result,
# and the mark check a rejection that overwrites mark 4 when all are valid
sed "s/reject_untracked <= reject \&\& marks_full;/reject_untracked <= 1'b0;/" rtl/engine/engine_fetch.v > $mutant/engine_fetch.v
if cmp -s rtl/engine/engine_fetch.v $mutant/engine_fetch.v; then
    fail "untracked result mutant could not be made"
elif compile mutant_fifth -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $mutant/engine_fetch.v $(echo $engine | tr ' ' '\n' | grep -v engine_fetch.v) tb/top/sim_primitives.v; then
    vvp -n $out/mutant_fifth +fifth > $out/mutant_fifth.log 2>&1
    expect_failure "fifth-match check with a popped head that sends no result fails" $out/mutant_fifth.log \
        "the sixth head did not leave"
fi
sed "s/marks_full <= \&valid_marks;/marks_full <= 1'b0;/" rtl/engine/engine_fetch.v > $mutant/engine_fetch.v
if cmp -s rtl/engine/engine_fetch.v $mutant/engine_fetch.v; then
    fail "mark overwrite mutant could not be made"
elif compile mutant_overwrite -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $mutant/engine_fetch.v $(echo $engine | tr ' ' '\n' | grep -v engine_fetch.v) tb/top/sim_primitives.v; then
    vvp -n $out/mutant_overwrite +fifth > $out/mutant_overwrite.log 2>&1
    expect "fifth-match run with a rejection that overwrites mark 4 fails" $out/mutant_overwrite.log 0
fi

# The SACK check must see an old segment classified without the peer's sack_hole
sed 's/ \&\& !peer_sack_hole;/;/' rtl/engine/engine_compute.v > $mutant/engine_compute.v
if cmp -s rtl/engine/engine_compute.v $mutant/engine_compute.v; then
    fail "sack_hole mutant could not be made"
elif compile mutant_sack -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $mutant/engine_compute.v $(echo $engine | tr ' ' '\n' | grep -v engine_compute.v) tb/top/sim_primitives.v; then
    vvp -n $out/mutant_sack +sack > $out/mutant_sack.log 2>&1
    expect "SACK check with the peer's sack_hole ignored fails" $out/mutant_sack.log 0
fi

# The cadence checks must each see their rule broken: a packet of the
# exported slot that is not held, a held packet that is not parked, and
# export frames that go ahead of waiting packets as in release 1.0
cadence_mutant() {
    id=$1
    label=$2
    file=$3
    pattern=$4
    text=$5
    sed "$pattern" rtl/engine/$file > $mutant/$file
    if cmp -s rtl/engine/$file $mutant/$file; then
        fail "$label mutant could not be made"
    elif compile mutant_$id -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
            $mutant/$file $(echo $engine | tr ' ' '\n' | grep -v $file) tb/top/sim_primitives.v; then
        vvp -n $out/mutant_$id +cadence > $out/mutant_$id.log 2>&1
        expect_failure "cadence check with $label fails" $out/mutant_$id.log "$text"
    fi
}
cadence_mutant held "no held packet" engine_issue.v "s/wire held_now = export_open \&\&/wire held_now = 1'b0 \&\& export_open \&\&/" \
    "a packet on the exported slot"
cadence_mutant park "no parked export frame" engine_issue.v "s/if (held_now \&\& phase >= 4'd2/if (1'b0 \&\& held_now \&\& phase >= 4'd2/" \
    "a held packet stays in the issue stage"
cadence_mutant ahead "export frames ahead of packets" flow_engine.v \
    "s/wire packet_enters = issue_free \&\& !stopping/wire packet_enters = issue_free \&\& !export_continues \&\& !stopping/" \
    "internal work ahead of a waiting packet"

# The count check must see a packet that decides on a lookup made before a
# delete still in flight
sed 's/ \&\& !delete_affects)/)/' rtl/engine/engine_issue.v > $mutant/engine_issue.v
if cmp -s rtl/engine/engine_issue.v $mutant/engine_issue.v; then
    fail "count mutant could not be made"
elif compile mutant_count -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $mutant/engine_issue.v $(echo $engine | tr ' ' '\n' | grep -v engine_issue.v) tb/top/sim_primitives.v; then
    vvp -n $out/mutant_count +full > $out/mutant_count.log 2>&1
    expect_failure "count check with a stale lookup at a delete fails" $out/mutant_count.log "a full count is tested while a release"
fi

# The catch-up check must see visits that never leave a flow alone
sed "s/\&\& !first_after_due\[35\] \&\& !now_after_first\[35\];/\&\& 1'b0;/" rtl/engine/engine_internal.v > $mutant/engine_internal.v
if cmp -s rtl/engine/engine_internal.v $mutant/engine_internal.v; then
    fail "catch-up mutant could not be made"
elif compile mutant_catchup -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $mutant/engine_internal.v $(echo $engine | tr ' ' '\n' | grep -v engine_internal.v) tb/top/sim_primitives.v; then
    vvp -n $out/mutant_catchup +catchup > $out/mutant_catchup.log 2>&1
    expect_failure "catch-up check with visits that never leave a flow alone fails" $out/mutant_catchup.log \
        "B was visited before the next period"
fi

# The lag check must see a scan that counts as behind only within half a
# period. The scan's own assertion may stop the run first.
sed "s/idle_behind <= started \&\& idle_next != idle_due + 14'd1;/idle_behind <= started \&\& idle_due - idle_next < 14'h2000;/" \
    rtl/engine/aging_scan.v > $mutant/aging_scan.v
if cmp -s rtl/engine/aging_scan.v $mutant/aging_scan.v; then
    fail "lag mutant could not be made"
elif compile mutant_lag -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $mutant/aging_scan.v $(echo $engine | tr ' ' '\n' | grep -v aging_scan.v) tb/top/sim_primitives.v; then
    vvp -n $out/mutant_lag +lag > $out/mutant_lag.log 2>&1
    if grep -q -E "^FAIL lag: the scan did not catch up|a scan waits with its next slot" $out/mutant_lag.log; then
        pass "lag check with a half-period window fails"
    else
        fail "lag check with a half-period window fails"
        grep -E "^FAIL|FATAL|error" $out/mutant_lag.log | head -5
    fi
fi

# The resweep check must see a command during a sweep dropped
sed "s/forced_pending <= 1'b1;/forced_pending <= 1'b0;/" rtl/engine/aging_scan.v > $mutant/aging_scan.v
if cmp -s rtl/engine/aging_scan.v $mutant/aging_scan.v; then
    fail "resweep mutant could not be made"
elif compile mutant_resweep -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $mutant/aging_scan.v $(echo $engine | tr ' ' '\n' | grep -v aging_scan.v) tb/top/sim_primitives.v; then
    vvp -n $out/mutant_resweep +resweep > $out/mutant_resweep.log 2>&1
    expect_failure "resweep check with a command during a sweep dropped fails" $out/mutant_resweep.log \
        "was not kept for one more sweep"
fi

# The rate check must see an insert that reads its buckets again
sed "s/kept <= operation == LOOKUP;/kept <= 1'b0;/" rtl/engine/flow_index.v > $mutant/flow_index.v
if cmp -s rtl/engine/flow_index.v $mutant/flow_index.v; then
    fail "index mutant could not be made"
elif compile mutant_index -s tb_flow_engine tb/unit/engine/tb_flow_engine.v tb/unit/engine/nobl_sram.v \
        $mutant/flow_index.v $(echo $engine | tr ' ' '\n' | grep -v flow_index.v) tb/top/sim_primitives.v; then
    vvp -n $out/mutant_index +rate > $out/mutant_rate.log 2>&1
    expect "engine rate with an insert that reads its buckets again fails" $out/mutant_rate.log 0
fi

exit $status
