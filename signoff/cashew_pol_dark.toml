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

# Planted faults of the other own checks, on the ECO database and its reports (--release)
# The base's fault scripts are run by tests/faults/on_dark.sh, which turns the base's paths into
# the ECO's, and each command is the check as the Makefile's signoff-dark target runs it.
[[fault]]
name = "dark_reserved_track_wire"
build = "tests/faults/on_dark.sh tests/faults/reserved_track_wire.tcl"
command = "env ODB=build/eco/8_dark.odb BUILD_DIR=build/eco tests/faults/one_rule.sh reserved_tracks"
says = "RULE reserved_tracks FAIL"
needs = ["build/eco/8_dark.odb"]
release = true

[[fault]]
name = "dark_clock_wire_on_m4"
build = "tests/faults/on_dark.sh tests/faults/clock_wire_on_m4.tcl"
command = "env ODB=build/eco/8_dark.odb BUILD_DIR=build/eco tests/faults/one_rule.sh clock_layers"
says = "RULE clock_layers FAIL"
needs = ["build/eco/8_dark.odb"]
release = true

[[fault]]
name = "dark_padded_cell_abutted"
build = "tests/faults/on_dark.sh tests/faults/padded_cell_abutted.tcl"
command = "env ODB=build/eco/8_dark.odb BUILD_DIR=build/eco tests/faults/one_rule.sh padding"
says = "RULE padding FAIL"
needs = ["build/eco/8_dark.odb"]
release = true

[[fault]]
name = "dark_clock_sink_delayed"
build = "tests/faults/on_dark.sh tests/faults/clock_sink_delayed.tcl"
command = "env ODB=build/eco/8_dark.odb SPEF_SS=build/eco/8_dark.spef SPEF_FF=build/eco/8_dark.spef SPEF_TT=build/eco/8_dark.spef BUILD_DIR=build/eco MODES=func JUDGE=skew openroad -no_init -exit scripts/check_skew.tcl"
says = "skew: FAIL"
needs = ["build/eco/8_dark.odb", "build/eco/8_dark.spef"]
release = true

[[fault]]
name = "dark_clock_buffer_downsized"
build = "tests/faults/on_dark.sh tests/faults/clock_buffer_downsized.tcl"
command = "env ODB=build/eco/8_dark.odb SPEF_SS=build/eco/8_dark.spef SPEF_FF=build/eco/8_dark.spef SPEF_TT=build/eco/8_dark.spef BUILD_DIR=build/eco MODES=func JUDGE=slew SLEW_CLOCKS=clk_fab openroad -no_init -exit scripts/check_skew.tcl"
says = "slew: FAIL"
needs = ["build/eco/8_dark.odb", "build/eco/8_dark.spef"]
release = true

[[fault]]
name = "dark_fab_tree_late_in_shift"
build = "tests/faults/on_dark.sh tests/faults/fab_tree_late_in_shift.tcl"
command = "env ODB=build/eco/8_dark.odb SPEF_SS=build/eco/8_dark.spef SPEF_FF=build/eco/8_dark.spef SPEF_TT=build/eco/8_dark.spef BUILD_DIR=build/eco JUDGE=skew openroad -no_init -exit scripts/check_skew.tcl"
says = "skew: FAIL at shift/SS, shift/FF, shift/TT"
needs = ["build/eco/8_dark.odb", "build/eco/8_dark.spef"]
release = true

[[fault]]
name = "dark_sram_at_3mw"
build = "tests/faults/on_dark.sh tests/faults/sram_at_3mw.py"
command = "python3 scripts/check_sram_power.py build/eco/reports/power_instances.tsv signoff/cashew_pol_dark.toml"
says = "SRAM_POWER FAIL"
needs = ["build/eco/reports/power_instances.tsv"]
release = true

[[fault]]
name = "dark_slvt_share_over"
build = "tests/faults/on_dark.sh tests/faults/slvt_share_over.tcl"
command = "env ODB=build/eco/8_dark.odb BUILD_DIR=build/eco openroad -no_init -exit scripts/check_vt.tcl"
says = "VT FAIL"
needs = ["build/eco/8_dark.odb"]
release = true

[[fault]]
name = "dark_macro_turned"
build = "tests/faults/on_dark.sh tests/faults/macro_turned.tcl"
command = "env CHECK_DB=build/eco/8_dark.odb BUILD_DIR=build/eco openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL macros"
needs = ["build/eco/8_dark.odb"]
release = true

[[fault]]
name = "dark_scan_chain_broken"
build = "tests/faults/on_dark.sh tests/faults/scan_chain_broken.sh"
command = "env NETLIST=build/eco/8_dark.v CHAINS=build/eco/reports/scan_chains.txt BUILD=build/scan-dark tests/scan/run.sh"
says = "SCAN FAIL"
needs = ["build/eco/8_dark.v", "build/eco/reports/scan_chains.txt"]
release = true

[[fault]]
name = "dark_capture_clock_late"
build = "tests/faults/on_dark.sh tests/faults/capture_clock_late.py"
command = "env NETLIST=build/eco/8_dark.v SPEF=build/eco/8_dark.spef tests/capture/run.sh"
says = "CAPTURE FAIL at FF: mismatches against the zero-delay run"
needs = ["build/eco/8_dark.v", "build/eco/8_dark.spef", "build/eco/reports/scan_chains.txt", "build/eco/reports/scan_order.txt"]
release = true

[[fault]]
name = "dark_pin_off_track"
build = "tests/faults/on_dark.sh tests/faults/pin_off_track.tcl"
command = "env VIEW=check BUILD_DIR=build/eco SIGNED=build/eco/8_dark FLOORPLAN_DB=build/cashew_pol/2_floorplan.odb openroad -no_init -exit flow/views.tcl"
says = "check: FAIL pins on tracks, 1 of 240 signal and clock pins off, worst offset 0.024 um (pix_data[0] on M4)"
needs = ["build/eco/8_dark.odb", "build/cashew_pol/2_floorplan.odb", "build/eco/views/cashew_pol.v", "build/eco/views/cashew_pol.lef", "build/eco/views/cashew_pol.pins.csv", "build/eco/views/cashew_pol_SS.lib", "build/eco/views/cashew_pol_TT.lib", "build/eco/views/cashew_pol_FF.lib", "build/eco/views/cashew_pol.func.sdc", "build/eco/views/cashew_pol.shift.sdc"]
release = true

# The ECO's latency and four-state checks run in the patched copy, so their RTL faults go there
[[fault]]
name = "dark_latency_past_bound"
build = "tests/faults/on_dark_source.sh tests/faults/latency_past_bound.patch"
command = "build/eco/src/tests/latency/run.sh"
says = "LATENCY FAIL"
release = true

[[fault]]
name = "dark_out_first_without_reset"
build = "tests/faults/on_dark_source.sh tests/faults/out_first_without_reset.patch"
command = "build/eco/src/tests/xcheck/run.sh"
says = "XCHECK FAIL"
release = true
