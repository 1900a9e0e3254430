# Dark-site ECO (release 2.2) on the signed database of release 2.1
include = ["signoff/cashew_pol.limits.toml", "signoff/cashew_pol.common.toml"]
name = "cashew_pol-dark"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/8_dark.odb"
gds = "build/eco/8_dark.gds"

# The ECO adds cells in free sites and routes only the nets that it changed, on the signal layers.
[frozen]
start = "build/cashew_pol/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]
reason = "functional ECO on the signed database of release 2.1: every start cell stays in place and the power layers are not touched"

# Bounds on the edit, derived in the plan (Dark-site mask, The ECO) from the ECO's own mapped logic
# (342 cells, 48 of them flops) before the ECO ran
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 1200

# Views of release 2.2, from the ECO database
[[rebuilt]]
committed = "views/release-2.2/cashew_pol.lef"
built = "build/eco/views/cashew_pol.lef"

[[rebuilt]]
committed = "views/release-2.2/cashew_pol_*.lib"
built = "build/eco/views/cashew_pol_*.lib"

[[rebuilt]]
committed = "views/release-2.2/cashew_pol.pins.csv"
built = "build/eco/views/cashew_pol.pins.csv"

# Planted faults of the ECO's own checks (--release)
[[fault]]
name = "dark_flop_wrong_gate"
build = "openroad -no_init -exit tests/faults/dark_flop_wrong_gate.tcl"
command = "env ODB=build/eco/8_dark.odb BUILD_DIR=build/eco openroad -no_init -exit scripts/check_dark_eco.tcl"
says = "FAIL flop_gates"
needs = ["build/eco/8_dark.odb"]
release = true

[[fault]]
name = "dark_fixed_wire_lost"
build = "openroad -no_init -exit tests/faults/dark_fixed_wire_lost.tcl"
command = "env ODB=build/eco/8_dark.odb BUILD_DIR=build/eco openroad -no_init -exit scripts/check_dark_eco.tcl"
says = "FAIL fixed_wires"
needs = ["build/eco/8_dark.odb"]
release = true

[[fault]]
name = "dark_chain_bypassed"
build = "openroad -no_init -exit tests/faults/dark_chain_bypassed.tcl"
command = "env ODB=build/eco/8_dark.odb BUILD_DIR=build/eco openroad -no_init -exit scripts/check_dark_eco.tcl"
says = "FAIL chain_"
needs = ["build/eco/8_dark.odb"]
release = true
