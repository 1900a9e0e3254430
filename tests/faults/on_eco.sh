#!/bin/bash
# Plants one of the planted faults of release 2.1.1 or of the dark-site ECO in the database or
# reports of a later ECO: the fault script is copied with the paths of the signed database and
# reports that it names turned into the ECO's, and run as its own configuration runs it.
# Usage: tests/faults/on_eco.sh ECO_STEM ECO_REPORTS tests/faults/NAME.{tcl,py,sh}   (from the project root)
# for example build/eco/8_dark build/eco/reports, or build/spare/9_spare build/spare/reports
set -euo pipefail
stem=${1:?usage: on_eco.sh ECO_STEM ECO_REPORTS FAULT_SCRIPT}
reports=${2:?usage: on_eco.sh ECO_STEM ECO_REPORTS FAULT_SCRIPT}
script=${3:?usage: on_eco.sh ECO_STEM ECO_REPORTS FAULT_SCRIPT}
[ -f "$script" ] || { echo "on_eco: no $script"; exit 1; }
grep -q 'build/cashew_pol/7_eco\.\|build/cashew_pol/reports/\|build/eco/8_dark\.\|build/eco/reports/' "$script" \
  || { echo "on_eco: $script names no path of a signed database or its reports"; exit 1; }
copy=$(mktemp -d)/$(basename "$script")
trap 'rm -rf "$(dirname "$copy")"' EXIT
sed -e "s#build/cashew_pol/7_eco\\.#$stem.#g" -e "s#build/cashew_pol/reports/#$reports/#g" \
    -e "s#build/eco/8_dark\\.#$stem.#g" -e "s#build/eco/reports/#$reports/#g" "$script" > "$copy"
if grep -q 'build/cashew_pol/' "$copy"; then
  echo "on_eco: $script still names a path of the base after the change:"
  grep -n 'build/cashew_pol/' "$copy"
  exit 1
fi
case "$script" in
  *.tcl) openroad -no_init -exit "$copy" ;;
  *.py) python3 "$copy" ;;
  *.sh) bash "$copy" ;;
  *) echo "on_eco: no way to run $script"; exit 1 ;;
esac
