# Spare cells for metal-only changes (release 2.3) on the signed database of release 2.2
# The spares add no function, so the design, bench and synthesis are release 2.2's.
include = ["signoff/cashew_pol.limits.toml", "signoff/cashew_pol.common.toml"]
name = "cashew_pol-spare"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/1_synth.v"
odb = "build/spare/9_spare.odb"
gds = "build/spare/9_spare.gds"

# The stage adds the spare cells in free sites, ties them off and hangs the spare flops on clock
# leaves. Every start cell keeps its place, the clock tree keeps its cells, places and other sinks,
# and the power layers are not touched.
[frozen]
start = "build/eco/8_dark.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["spare_*"]
reason = "placement ECO on the signed database of release 2.2: the spare cells are new, and each spare flop is a new sink of a clk_pix leaf, which the clock tree item would count as a changed sink"

# Bounds on the edit, derived in the plan (Spare cells, The ECO) from the stage's plan of clusters
# on release 2.2's database before the routed run
[[goal]]
figure = "cells_added"
min = 2524
max = 2524

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 431

# Views of release 2.3, from the spare-cell database
[[rebuilt]]
committed = "views/release-2.3/cashew_pol.lef"
built = "build/spare/views/cashew_pol.lef"

[[rebuilt]]
committed = "views/release-2.3/cashew_pol_*.lib"
built = "build/spare/views/cashew_pol_*.lib"

[[rebuilt]]
committed = "views/release-2.3/cashew_pol.pins.csv"
built = "build/spare/views/cashew_pol.pins.csv"

# Planted faults of release 2.2's ECO check, in the spare-cell database (--release)
[[fault]]
name = "spare_flop_wrong_gate"
build = "tests/faults/on_spare.sh tests/faults/dark_flop_wrong_gate.tcl"
command = "env ODB=build/spare/9_spare.odb BUILD_DIR=build/spare openroad -no_init -exit scripts/check_dark_eco.tcl"
says = "FAIL flop_gates"
needs = ["build/spare/9_spare.odb"]
release = true

[[fault]]
name = "spare_fixed_wire_lost"
build = "tests/faults/on_spare.sh tests/faults/dark_fixed_wire_lost.tcl"
command = "env ODB=build/spare/9_spare.odb BUILD_DIR=build/spare openroad -no_init -exit scripts/check_dark_eco.tcl"
says = "FAIL fixed_wires"
needs = ["build/spare/9_spare.odb"]
release = true

[[fault]]
name = "spare_chain_bypassed"
build = "tests/faults/on_spare.sh tests/faults/dark_chain_bypassed.tcl"
command = "env ODB=build/spare/9_spare.odb BUILD_DIR=build/spare openroad -no_init -exit scripts/check_dark_eco.tcl"
says = "FAIL chain_"
needs = ["build/spare/9_spare.odb"]
release = true

# Planted faults of the other own checks, on the ECO database and its reports (--release)
# The fault scripts are run by tests/faults/on_spare.sh, which turns the paths of the database that
# they name into the spare-cell database's, and each command is the check as the Makefile's
# signoff-spare target runs it.
[[fault]]
name = "spare_reserved_track_wire"
build = "tests/faults/on_spare.sh tests/faults/reserved_track_wire.tcl"
command = "env ODB=build/spare/9_spare.odb BUILD_DIR=build/spare tests/faults/one_rule.sh reserved_tracks"
says = "RULE reserved_tracks FAIL"
needs = ["build/spare/9_spare.odb"]
release = true

[[fault]]
name = "spare_clock_wire_on_m4"
build = "tests/faults/on_spare.sh tests/faults/clock_wire_on_m4.tcl"
command = "env ODB=build/spare/9_spare.odb BUILD_DIR=build/spare tests/faults/one_rule.sh clock_layers"
says = "RULE clock_layers FAIL"
needs = ["build/spare/9_spare.odb"]
release = true

[[fault]]
name = "spare_padded_cell_abutted"
build = "tests/faults/on_spare.sh tests/faults/padded_cell_abutted.tcl"
command = "env ODB=build/spare/9_spare.odb BUILD_DIR=build/spare tests/faults/one_rule.sh padding"
says = "RULE padding FAIL"
needs = ["build/spare/9_spare.odb"]
release = true

[[fault]]
name = "spare_clock_sink_delayed"
build = "tests/faults/on_spare.sh tests/faults/clock_sink_delayed.tcl"
command = "env ODB=build/spare/9_spare.odb SPEF_SS=build/spare/9_spare.spef SPEF_FF=build/spare/9_spare.spef SPEF_TT=build/spare/9_spare.spef BUILD_DIR=build/spare MODES=func JUDGE=skew openroad -no_init -exit scripts/check_skew.tcl"
says = "skew: FAIL"
needs = ["build/spare/9_spare.odb", "build/spare/9_spare.spef"]
release = true

[[fault]]
name = "spare_clock_buffer_downsized"
build = "tests/faults/on_spare.sh tests/faults/clock_buffer_downsized.tcl"
command = "env ODB=build/spare/9_spare.odb SPEF_SS=build/spare/9_spare.spef SPEF_FF=build/spare/9_spare.spef SPEF_TT=build/spare/9_spare.spef BUILD_DIR=build/spare MODES=func JUDGE=slew SLEW_CLOCKS=clk_fab openroad -no_init -exit scripts/check_skew.tcl"
says = "slew: FAIL"
needs = ["build/spare/9_spare.odb", "build/spare/9_spare.spef"]
release = true

[[fault]]
name = "spare_fab_tree_late_in_shift"
build = "tests/faults/on_spare.sh tests/faults/fab_tree_late_in_shift.tcl"
command = "env ODB=build/spare/9_spare.odb SPEF_SS=build/spare/9_spare.spef SPEF_FF=build/spare/9_spare.spef SPEF_TT=build/spare/9_spare.spef BUILD_DIR=build/spare JUDGE=skew openroad -no_init -exit scripts/check_skew.tcl"
says = "skew: FAIL at shift/SS, shift/FF, shift/TT"
needs = ["build/spare/9_spare.odb", "build/spare/9_spare.spef"]
release = true

[[fault]]
name = "spare_sram_at_3mw"
build = "tests/faults/on_spare.sh tests/faults/sram_at_3mw.py"
command = "python3 scripts/check_sram_power.py build/spare/reports/power_instances.tsv signoff/cashew_pol_spare.toml"
says = "SRAM_POWER FAIL"
needs = ["build/spare/reports/power_instances.tsv"]
release = true

[[fault]]
name = "spare_slvt_share_over"
build = "tests/faults/on_spare.sh tests/faults/slvt_share_over.tcl"
command = "env ODB=build/spare/9_spare.odb BUILD_DIR=build/spare openroad -no_init -exit scripts/check_vt.tcl"
says = "VT FAIL"
needs = ["build/spare/9_spare.odb"]
release = true

[[fault]]
name = "spare_macro_turned"
build = "tests/faults/on_spare.sh tests/faults/macro_turned.tcl"
command = "env CHECK_DB=build/spare/9_spare.odb BUILD_DIR=build/spare openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL macros"
needs = ["build/spare/9_spare.odb"]
release = true

[[fault]]
name = "spare_scan_chain_broken"
build = "tests/faults/on_spare.sh tests/faults/scan_chain_broken.sh"
command = "env NETLIST=build/spare/9_spare.v CHAINS=build/spare/reports/scan_chains.txt OUTSIDE='spare_*' BUILD=build/scan-spare tests/scan/run.sh"
says = "SCAN FAIL"
needs = ["build/spare/9_spare.v", "build/spare/reports/scan_chains.txt"]
release = true

[[fault]]
name = "spare_capture_clock_late"
build = "tests/faults/on_spare.sh tests/faults/capture_clock_late.py"
command = "env NETLIST=build/spare/9_spare.v SPEF=build/spare/9_spare.spef BUILD=build/capture-spare tests/capture/run.sh"
says = "CAPTURE FAIL at FF: mismatches against the zero-delay run"
needs = ["build/spare/9_spare.v", "build/spare/9_spare.spef", "build/spare/reports/scan_chains.txt", "build/spare/reports/scan_order.txt"]
release = true

[[fault]]
name = "spare_pin_off_track"
build = "tests/faults/on_spare.sh tests/faults/pin_off_track.tcl"
command = "env VIEW=check BUILD_DIR=build/spare SIGNED=build/spare/9_spare FLOORPLAN_DB=build/cashew_pol/2_floorplan.odb openroad -no_init -exit flow/views.tcl"
says = "check: FAIL pins on tracks, 1 of 240 signal and clock pins off, worst offset 0.024 um (pix_data[0] on M4)"
needs = ["build/spare/9_spare.odb", "build/cashew_pol/2_floorplan.odb", "build/spare/views/cashew_pol.v", "build/spare/views/cashew_pol.lef", "build/spare/views/cashew_pol.pins.csv", "build/spare/views/cashew_pol_SS.lib", "build/spare/views/cashew_pol_TT.lib", "build/spare/views/cashew_pol_FF.lib", "build/spare/views/cashew_pol.func.sdc", "build/spare/views/cashew_pol.shift.sdc"]
release = true

# Latency and four-state reset run in release 2.2's patched copy, so their RTL faults go there
[[fault]]
name = "spare_latency_past_bound"
build = "tests/faults/on_dark_source.sh tests/faults/latency_past_bound.patch"
command = "env BUILD=build/latency-spare build/eco/src/tests/latency/run.sh"
says = "LATENCY FAIL"
release = true

[[fault]]
name = "spare_out_first_without_reset"
build = "tests/faults/on_dark_source.sh tests/faults/out_first_without_reset.patch"
command = "env BUILD=build/xcheck-spare build/eco/src/tests/xcheck/run.sh"
says = "XCHECK FAIL"
release = true

# The scan check names the spare flops as outside the chains, and no other flop may be.
[[fault]]
name = "spare_scan_flop_outside_chains"
build = "bash tests/faults/scan_flop_outside_chains.sh"
command = "env NETLIST=build/spare/9_spare.v CHAINS=build/spare/reports/scan_chains.txt OUTSIDE='spare_*' BUILD=build/scan-spare tests/scan/run.sh"
says = "SCAN FAIL"
needs = ["build/spare/9_spare.v", "build/spare/reports/scan_chains.txt"]
release = true

# Planted faults of the spare-cell report (--release), each judged on its own item, since the full
# clusters' reach fails on the clean database (review SP-7)
[[fault]]
name = "spare_floating_input"
build = "openroad -no_init -exit tests/faults/spare_floating_input.tcl"
command = "env SPARE_ITEMS=floating_input ODB=build/spare/9_spare.odb SPEF=build/spare/9_spare.spef BUILD_DIR=build/spare openroad -no_init -exit scripts/check_spares.tcl"
says = "spares: FAIL floating_input:"
needs = ["build/spare/9_spare.odb", "build/spare/9_spare.spef", "build/spare/reports/scan_chains.txt"]
release = true

[[fault]]
name = "spare_functional_net"
build = "openroad -no_init -exit tests/faults/spare_functional_net.tcl"
command = "env SPARE_ITEMS=functional_net ODB=build/spare/9_spare.odb SPEF=build/spare/9_spare.spef BUILD_DIR=build/spare openroad -no_init -exit scripts/check_spares.tcl"
says = "spares: FAIL functional_net:"
needs = ["build/spare/9_spare.odb", "build/spare/9_spare.spef", "build/spare/reports/scan_chains.txt"]
release = true

[[fault]]
name = "spare_flop_in_chain"
build = "openroad -no_init -exit tests/faults/spare_flop_in_chain.tcl"
command = "env SPARE_ITEMS=chain ODB=build/spare/9_spare.odb SPEF=build/spare/9_spare.spef BUILD_DIR=build/spare openroad -no_init -exit scripts/check_spares.tcl"
says = "spares: FAIL chain:"
needs = ["build/spare/9_spare.odb", "build/spare/9_spare.spef", "build/spare/reports/scan_chains.txt"]
release = true

[[fault]]
name = "spare_flop_off_leaf"
build = "openroad -no_init -exit tests/faults/spare_flop_off_leaf.tcl"
command = "env SPARE_ITEMS=leaf ODB=build/spare/9_spare.odb SPEF=build/spare/9_spare.spef BUILD_DIR=build/spare openroad -no_init -exit scripts/check_spares.tcl"
says = "spares: FAIL leaf:"
needs = ["build/spare/9_spare.odb", "build/spare/9_spare.spef", "build/spare/reports/scan_chains.txt"]
release = true

[[fault]]
name = "spare_leaf_over_room"
build = "openroad -no_init -exit tests/faults/spare_leaf_over_room.tcl"
command = "env SPARE_ITEMS=leaf_room ODB=build/spare/9_spare.odb SPEF=build/spare/9_spare.spef BUILD_DIR=build/spare openroad -no_init -exit scripts/check_spares.tcl"
says = "spares: FAIL leaf_room:"
needs = ["build/spare/9_spare.odb", "build/spare/9_spare.spef", "build/spare/reports/scan_chains.txt"]
release = true

[[fault]]
name = "spare_register_out_of_reach"
build = "openroad -no_init -exit tests/faults/spare_register_out_of_reach.tcl"
command = "env SPARE_ITEMS=reach_gate ODB=build/spare/9_spare.odb SPEF=build/spare/9_spare.spef BUILD_DIR=build/spare openroad -no_init -exit scripts/check_spares.tcl"
says = "spares: FAIL reach_gate:"
needs = ["build/spare/9_spare.odb", "build/spare/9_spare.spef", "build/spare/reports/scan_chains.txt"]
release = true

[[fault]]
name = "spare_cell_off_mix"
build = "openroad -no_init -exit tests/faults/spare_cell_off_mix.tcl"
command = "env SPARE_ITEMS=mix ODB=build/spare/9_spare.odb SPEF=build/spare/9_spare.spef BUILD_DIR=build/spare openroad -no_init -exit scripts/check_spares.tcl"
says = "spares: FAIL mix:"
needs = ["build/spare/9_spare.odb", "build/spare/9_spare.spef", "build/spare/reports/scan_chains.txt"]
release = true

[[fault]]
name = "spare_tie_above_m3"
build = "openroad -no_init -exit tests/faults/spare_tie_above_m3.tcl"
command = "env SPARE_ITEMS=tie_layers ODB=build/spare/9_spare.odb SPEF=build/spare/9_spare.spef BUILD_DIR=build/spare openroad -no_init -exit scripts/check_spares.tcl"
says = "spares: FAIL tie_layers:"
needs = ["build/spare/9_spare.odb", "build/spare/9_spare.spef", "build/spare/reports/scan_chains.txt"]
release = true
