#!/bin/bash
# Runs the FIFO and egress bench over clk_fab rates, phases and receivers.
# Usage: tests/egress/run.sh [plusargs that override every run's own]   (from the project root)
set -o pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build/egress}
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module egress_tb --Mdir "$build" -o Vegress \
    tests/xcheck/kit_cells.v rtl/pol_clock_gate.sv rtl/pol_sync.sv rtl/pol_cdc_fifo.sv \
    rtl/pol_egress.sv tests/egress/egress_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -20 "$build/build.log"
    echo "EGRESS FAIL: the bench did not build"
    exit 1
fi

runs=0
failed=0
: > "$build/run.log"
one() {
    runs=$((runs + 1))
    "$build/Vegress" "$@" > "$build/one.log" 2>&1
    cat "$build/one.log" >> "$build/run.log"
    if ! grep -qx "EGRESS RUN PASS" "$build/one.log"; then
        failed=$((failed + 1))
        grep -E "^(FAIL|run)" "$build/one.log" | head -4
    fi
}

one "$@" +test=latency
one "$@" +test=hold

# Stall count limits of the interface: 12 beats with clk_fab at 625 MHz and 0.5% fast, 9 beats
# with clk_fab 0.5% slow.
for rate in 1.6:120 1.592040:120 1.608040:90; do
    period=${rate%:*}
    limit=${rate#*:}
    for phase in 0.05 0.37 0.61 0.89 1.13 1.47; do
        seed=$((10#${phase/./} + 1))
        for receiver in inside greedy; do
            one "$@" +test=budget +receiver=$receiver +period=$period +phase=$phase +limit=$limit
        done
        for share in 25 50; do
            one "$@" +test=budget +receiver=random +low_share=$share +seed=$seed \
                +period=$period +phase=$phase +limit=$limit
        done
    done
done

summaries=$(grep -c "^run " "$build/run.log")
if [ "$summaries" -ne "$runs" ]; then
    echo "EGRESS FAIL: $((runs - summaries)) of $runs runs ended without a summary"
    exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "EGRESS FAIL: $failed of $runs runs failed"
    exit 1
fi
echo "EGRESS PASS: $runs runs"
