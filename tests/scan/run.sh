#!/bin/bash
# Scan shift simulation of the final netlist in Icarus, every chain from scan_in to scan_out.
# Usage: tests/scan/run.sh [--broken]   (from the project root; NETLIST, CHAINS, OUTSIDE and BUILD may be set)
set -o pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build/scan}
netlist=${NETLIST:-build/cashew_pol/6_final.v}
chains=${CHAINS:-build/cashew_pol/reports/scan_chains.txt}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$build"

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}
for file in "$netlist" "$chains" sim/fakeram_256x128.sv; do
    [ -r "$file" ] || fail "cannot read $file"
done

# Combinational cells from the kit's Liberty
reads=""
for vt in LVT SLVT RVT; do
    for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                 SIMPLE_${vt}_SS_nldm_211120; do
        reads="$reads read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group.lib.gz;"
    done
done
yosys -q -p "$reads write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
    || fail "yosys could not read the Liberty files (see $build/cells.log)"

# Sequential cells of our own. Outputs change 10 ps after the clock, so that a zero-delay clock
# tree cannot race the data. The latch is the lockup latch, open while its clock is low.
{
    echo '`timescale 1ns / 1ps'
    for tag in L SL R; do
        for size in 1 2 3 4; do
            echo "module SDFHx${size}_ASAP7_75t_${tag} (output reg QN, input CLK, input D, input SE, input SI);"
            echo "  always @(posedge CLK) QN <= #0.01 !(SE ? SI : D);"
            echo "endmodule"
        done
        for size in 1 2 3; do
            echo "module DLLx${size}_ASAP7_75t_${tag} (output reg Q, input CLK, input D);"
            echo "  always @(CLK or D) if (!CLK) Q <= #0.01 D;"
            echo "endmodule"
        done
        for size in 1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC; do
            echo "module ICGx${size}_ASAP7_75t_${tag} (output GCLK, input CLK, input ENA, input SE);"
            echo "  reg enable;"
            echo "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;"
            echo "  assign GCLK = CLK & enable;"
            echo "endmodule"
        done
    done
} > "$build/sequential_cells.v"

# Chain lengths from the stitching report
count=$(grep -c '^chain ' "$chains")
[ "$count" -eq 8 ] || fail "expected 8 chains in $chains, found $count"
lengths=$(awk '$1 == "chain" {printf "+length%s=%s ", $2, $4}' "$chains")

# Every scan flop of the netlist is in a chain, but those that OUTSIDE names (a pattern of
# instance names, such as spare_*), which must stay out of them.
in_chains=$(awk '$1 == "chain" {sum += $4} END {print sum + 0}' "$chains")
flops=$(sed -n 's/^ *SDFH[^ ]* \\\{0,1\}\([^ ]*\) *(.*$/\1/p' "$netlist")
total=$(printf '%s\n' "$flops" | grep -c .)
outside=0
if [ -n "${OUTSIDE:-}" ]; then
    outside=$(printf '%s\n' "$flops" | while read -r name; do
        case "$name" in $OUTSIDE) echo "$name" ;; esac
    done | grep -c .)
fi
echo "scan flops: $total in the netlist, $in_chains in the chains, $outside named outside them (${OUTSIDE:-none})"
[ "$total" -gt 0 ] || fail "no scan flop found in $netlist"
[ $((in_chains + outside)) -eq "$total" ] \
    || fail "$total scan flops in the netlist, but $in_chains in the chains and $outside named outside them"

# The check's own test: one scan input in the middle of a chain is tied low.
if [ "$1" = "--broken" ]; then
    awk '/\.SI\(/ && ++count == 500 {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")} {print}' "$netlist" \
        > "$build/broken.v"
    netlist=$build/broken.v
fi

echo "netlist $netlist"
iverilog -g2012 -o "$build/scan.vvp" -s scan_tb "$build/cells.v" "$build/sequential_cells.v" \
    sim/fakeram_256x128.sv "$netlist" tests/scan/scan_tb.sv > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; fail "iverilog could not build the bench"; }
vvp -n "$build/scan.vvp" $lengths | tee "$build/run.log"
if ! tail -n 3 "$build/run.log" | grep -qx "SCAN PASS"; then
    tail -n 3 "$build/run.log" | grep -qx "SCAN FAIL" || echo "SCAN FAIL"
    exit 1
fi
