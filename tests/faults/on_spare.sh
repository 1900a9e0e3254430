#!/bin/bash
# Plants one of the base's planted faults in the database or reports of the spare-cell ECO
# (release 2.3) instead of release 2.1.1's.
# Usage: tests/faults/on_spare.sh tests/faults/NAME.{tcl,py,sh}   (from the project root)
exec "$(dirname "$0")/on_eco.sh" build/spare/9_spare build/spare/reports "${1:?usage: on_spare.sh FAULT_SCRIPT}"
