#!/usr/bin/env bash
# GHASH unit bench: build with Verilator for each lane count, then run each test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${GHASH_BUILD:-$root/build/ghash/unit}
jobs=${THREADS:-2}
runs=("+test=throughput" "+test=latency" "+test=random +seed=1" "+test=random +seed=2 +stall=60" "+test=random +seed=3 +stall=5")

# Build the bench for four lanes, and for the other lane counts that the RTL accepts
build() {
    echo "run_ghash: building $1 lanes in $out/lanes$1"
    mkdir -p "$out/lanes$1"
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --top-module ghash_tb -GLANES="$1" --Mdir "$out/lanes$1/obj" -o ghash_tb \
        "$root/rtl/common/clock_gate.sv" \
        "$root/rtl/port/ghash_lane.sv" \
        "$root/rtl/port/ghash_collect.sv" \
        "$root/rtl/port/ghash_queue.sv" \
        "$root/rtl/port/tag_check.sv" \
        "$root/tb/unit/ghash_tb.sv" > "$out/lanes$1/build.log" 2>&1 \
        || { echo "run_ghash: build failed, see $out/lanes$1/build.log"; exit 1; }
}

for lanes in 4 3 5 6; do
    build "$lanes"
done

# Run every test and keep its log
failed=0
run() {
    local lanes=$1
    local args=$2
    local name
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    echo "run_ghash: running $args with $lanes lanes"
    # shellcheck disable=SC2086
    "$out/lanes$lanes/obj/ghash_tb" $args +verilator+quiet > "$out/lanes$lanes/$name.log" 2>&1 || true
    grep -E "^(FIGURE|ghash_tb: ERROR)" "$out/lanes$lanes/$name.log" | head -20 || true

    # Verilator adds a line of its own after $finish
    if [ "$(grep -v '^- ' "$out/lanes$lanes/$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/lanes$lanes/$name.log"; then
        echo "run_ghash: $args with $lanes lanes passed"
    else
        echo "run_ghash: $args with $lanes lanes FAILED, see $out/lanes$lanes/$name.log"
        failed=1
    fi
}

for args in "${runs[@]}"; do
    run 4 "$args"
done
for lanes in 3 5 6; do
    run "$lanes" "+test=random +seed=4"
done

if [ "$failed" -eq 0 ]; then
    echo "run_ghash: all runs passed"
else
    echo "run_ghash: some runs failed"
fi
exit "$failed"
