include = ["signoff/cashew_pol.limits.toml", "signoff/cashew_pol.common.toml"]
design = "design.json"
# About 90,000 cells after the tree and repair: every tool gets three times its usual time-out.
patience = 3

[files]
synth = "build/cashew_pol/1_synth.v"
odb = "build/cashew_pol/7_eco.odb"
gds = "build/cashew_pol/7_eco.gds"

# Committed views, refreshed by make update-views after make views on the signed database
[[rebuilt]]
committed = "views/cashew_pol.lef"
built = "build/cashew_pol/views/cashew_pol.lef"

[[rebuilt]]
committed = "views/cashew_pol_*.lib"
built = "build/cashew_pol/views/cashew_pol_*.lib"

[[rebuilt]]
committed = "views/cashew_pol.pins.csv"
built = "build/cashew_pol/views/cashew_pol.pins.csv"

# Planted faults of our own checks (--release)
# Each command is the check as the Makefile's signoff target runs it. Where another item of the
# same check still fails on the clean database, the command judges only the item under test:
# one rule's count for the rule check, JUDGE and SLEW_CLOCKS for the skew check.

# Manufacturability rules
[[fault]]
name = "reserved_track_wire"
build = "openroad -no_init -exit tests/faults/reserved_track_wire.tcl"
command = "env ODB=build/cashew_pol/7_eco.odb tests/faults/one_rule.sh reserved_tracks"
says = "RULE reserved_tracks FAIL"
needs = ["build/cashew_pol/7_eco.odb"]
release = true

[[fault]]
name = "clock_wire_on_m4"
build = "openroad -no_init -exit tests/faults/clock_wire_on_m4.tcl"
command = "env ODB=build/cashew_pol/7_eco.odb tests/faults/one_rule.sh clock_layers"
says = "RULE clock_layers FAIL"
needs = ["build/cashew_pol/7_eco.odb"]
release = true

[[fault]]
name = "padded_cell_abutted"
build = "openroad -no_init -exit tests/faults/padded_cell_abutted.tcl"
command = "env ODB=build/cashew_pol/7_eco.odb tests/faults/one_rule.sh padding"
says = "RULE padding FAIL"
needs = ["build/cashew_pol/7_eco.odb"]
release = true

# Skew and clock-tree slew
[[fault]]
name = "clock_sink_delayed"
build = "openroad -no_init -exit tests/faults/clock_sink_delayed.tcl"
command = "env ODB=build/cashew_pol/7_eco.odb SPEF_SS=build/cashew_pol/7_eco.spef SPEF_FF=build/cashew_pol/7_eco.spef SPEF_TT=build/cashew_pol/7_eco.spef MODES=func JUDGE=skew openroad -no_init -exit scripts/check_skew.tcl"
says = "skew: FAIL"
needs = ["build/cashew_pol/7_eco.odb", "build/cashew_pol/7_eco.spef"]
release = true

[[fault]]
name = "clock_buffer_downsized"
build = "openroad -no_init -exit tests/faults/clock_buffer_downsized.tcl"
command = "env ODB=build/cashew_pol/7_eco.odb SPEF_SS=build/cashew_pol/7_eco.spef SPEF_FF=build/cashew_pol/7_eco.spef SPEF_TT=build/cashew_pol/7_eco.spef MODES=func JUDGE=slew SLEW_CLOCKS=clk_fab openroad -no_init -exit scripts/check_skew.tcl"
says = "slew: FAIL"
needs = ["build/cashew_pol/7_eco.odb", "build/cashew_pol/7_eco.spef"]
release = true

[[fault]]
name = "fab_tree_late_in_shift"
build = "openroad -no_init -exit tests/faults/fab_tree_late_in_shift.tcl"
command = "env ODB=build/cashew_pol/7_eco.odb SPEF_SS=build/cashew_pol/7_eco.spef SPEF_FF=build/cashew_pol/7_eco.spef SPEF_TT=build/cashew_pol/7_eco.spef JUDGE=skew openroad -no_init -exit scripts/check_skew.tcl"
says = "skew: FAIL at shift/SS, shift/FF, shift/TT"
needs = ["build/cashew_pol/7_eco.odb", "build/cashew_pol/7_eco.spef"]
release = true

# SRAM power for IR analysis
[[fault]]
name = "sram_at_3mw"
build = "python3 tests/faults/sram_at_3mw.py"
command = "python3 scripts/check_sram_power.py build/cashew_pol/reports/power_instances.tsv signoff/cashew_pol.toml"
says = "SRAM_POWER FAIL"
needs = ["build/cashew_pol/reports/power_instances.tsv"]
release = true

# SLVT share
[[fault]]
name = "slvt_share_over"
build = "openroad -no_init -exit tests/faults/slvt_share_over.tcl"
command = "env ODB=build/cashew_pol/7_eco.odb openroad -no_init -exit scripts/check_vt.tcl"
says = "VT FAIL"
needs = ["build/cashew_pol/7_eco.odb"]
release = true

# Floorplan
[[fault]]
name = "macro_turned"
build = "openroad -no_init -exit tests/faults/macro_turned.tcl"
command = "env CHECK_DB=build/cashew_pol/7_eco.odb openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL macros"
needs = ["build/cashew_pol/7_eco.odb"]
release = true

# Hand-off views
[[fault]]
name = "pin_off_track"
build = "openroad -no_init -exit tests/faults/pin_off_track.tcl"
command = "env VIEW=check openroad -no_init -exit flow/views.tcl"
says = "check: FAIL pins on tracks, 1 of 240 signal and clock pins off, worst offset 0.024 um (pix_data[0] on M4)"
needs = ["build/cashew_pol/7_eco.odb", "build/cashew_pol/2_floorplan.odb", "build/cashew_pol/views/cashew_pol.v", "build/cashew_pol/views/cashew_pol.lef", "build/cashew_pol/views/cashew_pol.pins.csv", "build/cashew_pol/views/cashew_pol_SS.lib", "build/cashew_pol/views/cashew_pol_TT.lib", "build/cashew_pol/views/cashew_pol_FF.lib", "build/cashew_pol/views/cashew_pol.func.sdc", "build/cashew_pol/views/cashew_pol.shift.sdc"]
release = true

# Latency, reset and scan
[[fault]]
name = "latency_past_bound"
patch = "tests/faults/latency_past_bound.patch"
command = "tests/latency/run.sh"
says = "LATENCY FAIL"
release = true

[[fault]]
name = "out_first_without_reset"
patch = "tests/faults/out_first_without_reset.patch"
command = "tests/xcheck/run.sh"
says = "XCHECK FAIL"
release = true

[[fault]]
name = "scan_chain_broken"
build = "tests/faults/scan_chain_broken.sh"
command = "env NETLIST=build/cashew_pol/7_eco.v tests/scan/run.sh"
says = "SCAN FAIL"
needs = ["build/cashew_pol/7_eco.v", "build/cashew_pol/reports/scan_chains.txt"]
release = true

# Capture with back-annotated delays
[[fault]]
name = "capture_clock_late"
build = "python3 tests/faults/capture_clock_late.py"
command = "env NETLIST=build/cashew_pol/7_eco.v SPEF=build/cashew_pol/7_eco.spef tests/capture/run.sh"
says = "CAPTURE FAIL at FF: mismatches against the zero-delay run"
needs = ["build/cashew_pol/7_eco.v", "build/cashew_pol/7_eco.spef", "build/cashew_pol/reports/scan_chains.txt", "build/cashew_pol/reports/scan_order.txt"]
release = true
