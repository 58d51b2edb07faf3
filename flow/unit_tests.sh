#!/usr/bin/env bash
set -u

build=build/unit
jobs=${UNIT_JOBS:-8}
mkdir -p "$build"

# ONE TEST
if [ "${1:-}" = --one ]; then
    test=$2
    name=$(basename "$test" .v)
    dir=$(dirname "$test")
    helpers=$(ls "$dir"/*.v | grep -v '/tb_' || true)

    libraries=""
    for rtl in rtl/*/; do
        libraries="$libraries -y ${rtl%/}"
    done

    # A testbench may model a primitive itself. The shared models are used
    # for every other primitive.
    defined=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p' "$test" $helpers)
    awk -v defined=" $(echo $defined) " '
        /^module / { name = $2; sub(/[^A-Za-z_0-9].*/, "", name); skip = index(defined, " " name " ") > 0 }
        !skip { print }
        /^endmodule/ { skip = 0 }
    ' tb/top/sim_primitives.v > "$build/$name.primitives.v"

    # shellcheck disable=SC2086
    if iverilog -g2012 -Y .v -I tb/unit $libraries -s "$name" -o "$build/$name.vvp" \
            "$test" $helpers "$build/$name.primitives.v" > "$build/$name.log" 2>&1 &&
        timeout "${UNIT_TIMEOUT:-900}" vvp -n "$build/$name.vvp" >> "$build/$name.log" 2>&1 &&
        grep -q '^PASS' "$build/$name.log" && ! grep -q 'FAIL' "$build/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name, see $build/$name.log"
        grep -m 5 -E 'FAIL|error|Error' "$build/$name.log" | sed 's/^/    /'
    fi
    exit 0
fi

# ALL TESTS
tests=$(find tb/unit -name 'tb_*.v' | sort)
if [ $# -gt 0 ]; then
    tests=$(for name in "$@"; do find tb/unit -name "$name.v"; done)
fi
if [ -z "$tests" ]; then
    echo "unit: no unit tests found" >&2
    exit 1
fi

echo "$tests" | xargs -P "$jobs" -I{} "$0" --one {} | tee "$build/results"
passed=$(grep -c '^PASS' "$build/results")
failed=$(grep -c '^FAIL' "$build/results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
