#!/bin/bash
# Plants one of the base's planted faults in the database or reports of the dark-site ECO
# (release 2.2) instead of release 2.1.1's.
# Usage: tests/faults/on_dark.sh tests/faults/NAME.{tcl,py,sh}   (from the project root)
exec "$(dirname "$0")/on_eco.sh" build/eco/8_dark build/eco/reports "${1:?usage: on_dark.sh FAULT_SCRIPT}"
