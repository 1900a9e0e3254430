#!/bin/bash
# deliberate test bug: a spare flop of the netlist renamed, so that a scan flop is neither in a
# chain nor named outside them
set -euo pipefail
netlist=build/spare/9_spare.v
grep -q '^ *SDFH[^ ]* spare_[^ ]*_flop_0 ' "$netlist" || { echo "no spare flop in $netlist"; exit 1; }
sed -i '0,/^\( *SDFH[^ ]*\) spare_\([^ ]*\)_flop_0 /s//\1 unlisted_\2_flop_0 /' "$netlist"
grep -m1 'unlisted_' "$netlist"
