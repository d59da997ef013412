#!/usr/bin/env bash
# GHASH unit bench: build once with Verilator, then run each test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${GHASH_BUILD:-$root/build/ghash/unit}
jobs=${THREADS:-2}
runs=("+test=throughput" "+test=latency" "+test=random +seed=1" "+test=random +seed=2 +stall=60" "+test=random +seed=3 +stall=5")

# Build the bench
echo "run_ghash: building in $out"
mkdir -p "$out"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module ghash_tb --Mdir "$out/obj" -o ghash_tb \
    "$root/rtl/common/clock_gate.sv" \
    "$root/rtl/port/ghash_lane.sv" \
    "$root/rtl/port/ghash_collect.sv" \
    "$root/rtl/port/ghash_queue.sv" \
    "$root/rtl/port/tag_check.sv" \
    "$root/tb/unit/ghash_tb.sv" > "$out/build.log" 2>&1 || { echo "run_ghash: build failed, see $out/build.log"; exit 1; }

# Run every test and keep its log
failed=0
for args in "${runs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    echo "run_ghash: running $args"
    # shellcheck disable=SC2086
    "$out/obj/ghash_tb" $args +verilator+quiet > "$out/$name.log" 2>&1 || true
    grep -E "^(FIGURE|ghash_tb: ERROR)" "$out/$name.log" | head -20 || true
    # Verilator adds a line of its own after $finish
    if [ "$(grep -v '^- ' "$out/$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
        echo "run_ghash: $args passed"
    else
        echo "run_ghash: $args FAILED, see $out/$name.log"
        failed=1
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "run_ghash: all runs passed"
else
    echo "run_ghash: some runs failed"
fi
exit "$failed"
