#!/bin/bash
# Plants one of the base's RTL faults in the patched copy of release 2.2 (build/eco/src), where the
# ECO's latency and four-state checks read their RTL, instead of in the project's own rtl/.
# Usage: tests/faults/on_dark_source.sh tests/faults/NAME.patch   (from the project root)
set -euo pipefail
fault=${1:?usage: on_dark_source.sh FAULT_PATCH}
[ -f "$fault" ] || { echo "on_dark_source: no $fault"; exit 1; }
[ -f build/eco/src/design.json ] || { echo "on_dark_source: no patched copy in build/eco/src (make eco-source)"; exit 1; }
patch -d build/eco/src -p1 --forward < "$fault"
