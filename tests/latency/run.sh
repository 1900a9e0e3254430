#!/bin/bash
# Measures the input-to-FIFO latency of every column of the workload case in Verilator.
# Usage: tests/latency/run.sh [+limit=N]   (from the project root)
set -o pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build/latency}
mkdir -p "$build"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module latency_tb --Mdir "$build" -o Vlatency \
    tests/xcheck/kit_cells.v sim/fakeram_256x128.sv $files tests/latency/latency_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -20 "$build/build.log"
    echo "LATENCY FAIL"
    exit 1
fi

"$build/Vlatency" "$@" | tee "$build/run.log"
tail -n 20 "$build/run.log" | grep -qx "LATENCY PASS"
