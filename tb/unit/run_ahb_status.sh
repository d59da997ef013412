#!/usr/bin/env bash
# STATUS flags unit bench

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${AHB_STATUS_BUILD:-$root/build/unit/ahb_status}
jobs=${THREADS:-2}
mode=${1:-good}
slave=${2:-$root/rtl/top/ahb_slave.sv}
runs=("+skew=-1 +seed=1" "+skew=0 +seed=2" "+skew=1 +seed=3" "+skew=2 +seed=4" "+seed=5")

case "$mode" in
    good|bad) ;;
    *) echo "usage: run_ahb_status.sh [good|bad] [slave file]"; exit 2 ;;
esac
[ -f "$slave" ] || { echo "run_ahb_status: no slave file $slave"; exit 1; }

# Build the bench on the slave in file $2
build() {
    local dir=$1
    local file=$2
    echo "run_ahb_status: building in $dir on $file"
    mkdir -p "$dir"

    # Compile the model without optimization, because every run simulates less than a microsecond
    # of simulated time and the C++ build dominates
    verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique \
        -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
        --top-module ahb_status_tb --Mdir "$dir/obj" -o ahb_status_tb \
        "$root/rtl/common/clock_gate.sv" "$root/tb/icg_cell.sv" "$file" \
        "$root/tb/unit/ahb_status_tb.sv" > "$dir/build.log" 2>&1 \
        || { echo "run_ahb_status: build failed, see $dir/build.log"; return 1; }
}

# Run one entry and print PASS or FAIL; the simulator adds lines of its own after $finish
run() {
    local dir=$1
    local args=$2
    local name seed log
    name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
    seed=$(echo "$args" | sed 's/.*seed=\([0-9]*\).*/\1/')
    log=$dir/$name.log
    echo "run_ahb_status: running $args"
    # shellcheck disable=SC2086
    "$dir/obj/ahb_status_tb" $args +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || true
    grep -E 'core reset at skew .*STATUS by cycle|reads checked' "$log" | sed 's/^ahb_status_tb: /    /' || true
    grep '^ahb_status_tb: ERROR' "$log" | head -3 || true
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        echo "run_ahb_status: $args PASS"
    elif [ "$(grep -v '^- ' "$log" | tail -n 1 | cut -d' ' -f1-2)" = "BENCH FAIL" ]; then
        echo "run_ahb_status: $args FAIL, see $log"
    else
        echo "run_ahb_status: $args ended without a verdict, see $log"
    fi
}

if [ "$mode" = good ]; then
    dir=$out/good
    [ "$slave" -ef "$root/rtl/top/ahb_slave.sv" ] || dir=$out/other
    build "$dir" "$slave"
    failed=0
    for args in "${runs[@]}"; do
        run "$dir" "$args" | tee "$dir/last.txt"
        grep -q 'PASS$' "$dir/last.txt" || failed=1
    done
    if [ "$failed" -eq 0 ]; then
        echo "run_ahb_status: all runs passed"
    else
        echo "run_ahb_status: some runs failed"
    fi
    exit "$failed"
fi

# Broken copies of the slave, each with the run that must catch it: busy held one cycle
# after the synchronized flag falls, not held at all, and held three cycles. The first two
# lose bit 2 when the core reset is seen late; the last sets it for a reset that came
# after the install had ended.
mutants=(
    "short@s/|install_running_last;/install_running_last[0];/@install_running || install_running_last\[0\];@+skew=1 +seed=3"
    "none@s/ || |install_running_last;/;/@install_busy = install_flag || install_running;@+skew=0 +seed=2"
    "long@s/logic \[1:0\]   install_running_last;/logic [2:0]   install_running_last;/; s/{install_running_last\[0\], install_running}/{install_running_last[1:0], install_running}/@{install_running_last\[1:0\], install_running}@+skew=2 +seed=4"
)

failed=0
for entry in "${mutants[@]}"; do
    IFS='@' read -r name edit marker args <<< "$entry"
    dir=$out/bad_$name
    mkdir -p "$dir/rtl"
    echo "run_ahb_status: case $name, which must fail the bit 2 check at $args"

    # Break a copy of the slave and make sure the edit took
    sed "$edit" "$slave" > "$dir/rtl/ahb_slave.sv"
    if cmp -s "$slave" "$dir/rtl/ahb_slave.sv" || ! grep -q "$marker" "$dir/rtl/ahb_slave.sv"; then
        echo "run_ahb_status: the $name edit did not apply"
        failed=1
        continue
    fi
    diff "$slave" "$dir/rtl/ahb_slave.sv" | grep '^>' || true

    # The bench must end in BENCH FAIL with an error of the bit 2 check
    build "$dir" "$dir/rtl/ahb_slave.sv" || { failed=1; continue; }
    run "$dir" "$args" | tee "$dir/last.txt"
    log=$dir/$(echo "$args" | tr -d '+' | tr ' =' '_-').log
    if grep -q 'FAIL, see' "$dir/last.txt" && grep -q '^ahb_status_tb: ERROR bit2:' "$log"; then
        echo "run_ahb_status: case $name failed the bit 2 check as it must"
    else
        echo "run_ahb_status: case $name was not caught by the bit 2 check"
        failed=1
    fi
done

if [ "$failed" -eq 0 ]; then
    echo "run_ahb_status: every broken slave failed the bench"
else
    echo "run_ahb_status: a broken slave was not caught"
fi
exit "$failed"
