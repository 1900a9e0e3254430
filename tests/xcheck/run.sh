#!/bin/bash
# Four-state reset simulation in Icarus: no control output is unknown after reset.
# Usage: tests/xcheck/run.sh [+bad=noreset|+bad=xvalid]   (from the project root)
set -o pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build/xcheck}
mkdir -p "$build"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb \
    tests/xcheck/kit_cells.v sim/fakeram_256x128.sv $files tests/xcheck/xcheck_tb.sv \
    > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -20 "$build/build.log"
    echo "XCHECK FAIL"
    exit 1
fi

vvp -n "$build/xcheck.vvp" "$@" | tee "$build/run.log"
tail -n 5 "$build/run.log" | grep -qx "XCHECK PASS"
