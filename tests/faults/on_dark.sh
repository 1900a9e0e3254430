#!/bin/bash
# Plants one of the base's planted faults in the database or reports of the dark-site ECO
# (release 2.2) instead of release 2.1.1's: the fault script is copied with the paths of the base's
# signed database and reports turned into the ECO's, and run as the base runs it.
# Usage: tests/faults/on_dark.sh tests/faults/NAME.{tcl,py,sh}   (from the project root)
set -euo pipefail
script=${1:?usage: on_dark.sh FAULT_SCRIPT}
[ -f "$script" ] || { echo "on_dark: no $script"; exit 1; }
grep -q 'build/cashew_pol/7_eco\.\|build/cashew_pol/reports/' "$script" \
  || { echo "on_dark: $script names no path of the base's signed database or reports"; exit 1; }
copy=$(mktemp -d)/$(basename "$script")
trap 'rm -rf "$(dirname "$copy")"' EXIT
sed -e 's#build/cashew_pol/7_eco\.#build/eco/8_dark.#g' \
    -e 's#build/cashew_pol/reports/#build/eco/reports/#g' "$script" > "$copy"
if grep -q 'build/cashew_pol/' "$copy"; then
  echo "on_dark: $script still names a path of the base after the change:"
  grep -n 'build/cashew_pol/' "$copy"
  exit 1
fi
case "$script" in
  *.tcl) openroad -no_init -exit "$copy" ;;
  *.py) python3 "$copy" ;;
  *.sh) bash "$copy" ;;
  *) echo "on_dark: no way to run $script"; exit 1 ;;
esac
