#!/bin/bash
# deliberate test bug: the scan input of one flop in the middle of a chain tied low
set -e
netlist=build/cashew_pol/7_eco.v
awk '/\.SI\(/ && ++count == 500 {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "tied low: " $0 > "/dev/stderr"} {print}' \
    "$netlist" > "$netlist.broken"
mv "$netlist.broken" "$netlist"
