#!/usr/bin/env bash
# Gated SRAM wrapper unit bench

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SRAM_GATE_BUILD:-$root/build/unit/sram_gate}
jobs=${THREADS:-2}
mode=${1:-good}
models=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog
runs=("+seed=1" "+seed=2" "+seed=3 +cycles=60000" "+seed=4 +period_ns=0.8")

case "$mode" in
    good|bad) ;;
    *) echo "usage: run_sram_gate.sh [good|bad]"; exit 2 ;;
esac

# Correct the kit's memory models, which OR a write into the old word
mkdir -p "$out"
for size in 256x128 256x64; do
    sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$models/fakeram_$size.v" > "$out/fakeram_$size.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_$size.v" \
        || { echo "run_sram_gate: the write correction did not apply to fakeram_$size.v"; exit 1; }
done

# Build the bench on the wrappers in folder $2
build() {
    local dir=$1
    local wrappers=$2
    echo "run_sram_gate: building in $dir"
    mkdir -p "$dir"
    verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique \
        -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
        --top-module sram_gate_tb --Mdir "$dir/obj" -o sram_gate_tb \
        "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" "$root/tb/icg_cell.sv" \
        "$wrappers/clock_gate.sv" "$wrappers/sram_256x128.sv" "$wrappers/sram_256x64.sv" \
        "$root/tb/unit/sram_gate_tb.sv" > "$dir/build.log" 2>&1 \
        || { echo "run_sram_gate: build failed, see $dir/build.log"; return 1; }
}

# Run one entry and print PASS or FAIL; the simulator adds lines of its own after $finish
run() {
    local dir=$1
    local args=$2
    local name seed log
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    seed=$(echo "$args" | sed 's/.*seed=\([0-9]*\).*/\1/')
    log=$dir/$name.log
    echo "run_sram_gate: running $args"
    # shellcheck disable=SC2086
    "$dir/obj/sram_gate_tb" $args +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || true
    grep -E '^FIGURE|errors:' "$log" || true
    grep '^sram_gate_tb: ERROR' "$log" | head -5 || true
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        echo "run_sram_gate: $args PASS"
    elif [ "$(grep -v '^- ' "$log" | tail -n 1 | cut -d' ' -f1-2)" = "BENCH FAIL" ]; then
        echo "run_sram_gate: $args FAIL, see $log"
    else
        echo "run_sram_gate: $args ended without a verdict, see $log"
    fi
}

if [ "$mode" = good ]; then
    build "$out/good" "$root/rtl/common"
    failed=0
    for args in "${runs[@]}"; do
        run "$out/good" "$args" | tee "$out/good/last.txt"
        grep -q 'PASS$' "$out/good/last.txt" || failed=1
    done
    if [ "$failed" -eq 0 ]; then
        echo "run_sram_gate: all runs passed"
    else
        echo "run_sram_gate: some runs failed"
    fi
    exit "$failed"
fi

# Broken copies of the wrappers, each with the check that must catch it and
# the run that shows it: a gate enable that misses reads, one that misses
# writes, one a cycle late, a gate that never closes, and a macro enable
# that ignores scan_en. The last entry keeps the wrappers and runs too short
# for the scan pulses and lone accesses, which the coverage check must see.
mutants=(
    "subset|s/\.enable      (ce),/.enable      (ce \&\& we),/|read|+seed=1"
    "writes|s/\.enable      (ce),/.enable      (ce \&\& !we),/|write|+seed=1"
    "late|s/\.enable      (ce),/.enable      (ce_late),/; s/^    logic macro_clk;/&\n    logic ce_late;\n    always_ff @(posedge clk) ce_late <= ce;/|read|+seed=1"
    "open|s/\.enable      (ce),/.enable      (1'b1),/|edge|+seed=1"
    "shift|s/= \([cw]e\) && !scan_en;/= \1;/|scan|+seed=1"
    "short||coverage|+seed=1 +cycles=0"
)

failed=0
for entry in "${mutants[@]}"; do
    IFS='|' read -r name edit kind args <<< "$entry"
    dir=$out/bad_$name
    mkdir -p "$dir/rtl"
    echo "run_sram_gate: case $name, which must fail the $kind check"

    # Copy the wrappers and break both memories
    cp "$root/rtl/common/clock_gate.sv" "$dir/rtl/"
    for file in sram_256x128.sv sram_256x64.sv; do
        sed "$edit" "$root/rtl/common/$file" > "$dir/rtl/$file"
        if [ -n "$edit" ] && cmp -s "$root/rtl/common/$file" "$dir/rtl/$file"; then
            echo "run_sram_gate: the $name edit did not apply to $file"
            failed=1
            continue 2
        fi
        diff "$root/rtl/common/$file" "$dir/rtl/$file" | grep '^>' || true
    done

    # The bench must end in BENCH FAIL with an error of the expected check
    build "$dir" "$dir/rtl" || { failed=1; continue; }
    run "$dir" "$args" | tee "$dir/last.txt"
    log=$dir/$(echo "$args" | tr -d '+' | tr ' =' '_-').log
    if grep -q 'FAIL, see' "$dir/last.txt" && grep -q "^sram_gate_tb: ERROR [a-z0-9]* $kind:" "$log"; then
        echo "run_sram_gate: case $name failed the $kind check as it must"
    else
        echo "run_sram_gate: case $name was not caught by the $kind check"
        failed=1
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "run_sram_gate: every broken wrapper failed the bench"
else
    echo "run_sram_gate: a broken wrapper was not caught"
fi
exit "$failed"
