# Cashew-POL build: flow stages, CI and sign-off

SHELL := /bin/bash

DESIGN := cashew_pol
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(BUILD)
export LANES ?= 2
export TMPDIR := /tmp
export TERM ?= dumb
export RTL_FILES := $(shell jq -r '.files | join(" ")' design.json)

YOSYS := yosys
OPENROAD := openroad -no_init -exit
TIME := /usr/bin/env time -f '%e s %M kB'

# Checks of the sign-off command that CI runs besides the flow
CI_CHECKS := lock,design,bench,coverage,mutants

SETTINGS := flow/settings.tcl
STAGE_SETTINGS = $(SETTINGS) $(addprefix flow/settings/,$(addsuffix .tcl,$(1)))
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc

.DELETE_ON_ERROR:

.PHONY: all synth scan floorplan pdn place stitch cts grt route final eco skew-cts check-floorplan early \
	pin-access-trial signoff signoff-base ci clean FORCE
all: final

# Content stamps
# A stage reruns when the contents of its inputs change, not their dates: each stamp holds the
# checksums of the stage's inputs and is rewritten only when they differ.
# The checksums go to a file of the shell's own, since the sign-off branches of make signoff
# evaluate the same stamps at the same time.
define stamp
	@mkdir -p $(STAMPS); new=$@.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) design.json flow/synth.tcl $(call STAGE_SETTINGS,synth),LANES=$(LANES) FLOW_HOME=$(FLOW_HOME))
$(STAMPS)/scan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/scan.tcl $(call STAGE_SETTINGS,scan))
$(STAMPS)/floorplan.sha: $(BUILD)/1_synth_scan.odb FORCE
	$(call stamp,$< flow/floorplan.tcl $(call STAGE_SETTINGS,floorplan))
$(STAMPS)/pdn.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(call STAGE_SETTINGS,floorplan pdn))
$(STAMPS)/place.sha: $(BUILD)/2_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/reports.tcl $(call STAGE_SETTINGS,place) $(FUNC_SDC))
$(STAMPS)/stitch.sha: $(BUILD)/3_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(call STAGE_SETTINGS,stitch))
$(STAMPS)/cts.sha: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/reports.tcl $(call STAGE_SETTINGS,stitch cts) $(FUNC_SDC))
$(STAMPS)/grt.sha: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/clock_access.tcl flow/reports.tcl scripts/check_clock_guides.tcl $(call STAGE_SETTINGS,route) $(FUNC_SDC))
CLOCK_PASS = flow/clock_route.tcl flow/access_landings.tcl flow/settings/clock_route.tcl flow/clock_access.tcl scripts/wire_shapes.tcl scripts/check_rules.tcl
$(STAMPS)/route.sha: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$< flow/pin_access.tcl flow/detail_route.tcl $(CLOCK_PASS) $(call STAGE_SETTINGS,route))
$(STAMPS)/eco.sha: $(BUILD)/6_final.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/reports.tcl flow/access_landings.tcl scripts/wire_shapes.tcl $(call STAGE_SETTINGS,route eco) $(FUNC_SDC))
$(STAMPS)/final.sha: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/gds.py $(call STAGE_SETTINGS,route))

# Stages
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/logs
	$(TIME) $(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	@tail -1 $(BUILD)/logs/1_synth.log

$(BUILD)/1_synth_scan.odb: $(STAMPS)/scan.sha
	$(TIME) $(OPENROAD) flow/scan.tcl > $(BUILD)/logs/1_scan.log 2>&1 || (tail -20 $(BUILD)/logs/1_scan.log; exit 1)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(TIME) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/2_floorplan.log; exit 1)

$(BUILD)/2_pdn.odb: $(STAMPS)/pdn.sha
	$(TIME) $(OPENROAD) flow/pdn.tcl > $(BUILD)/logs/2_pdn.log 2>&1 || (tail -20 $(BUILD)/logs/2_pdn.log; exit 1)

$(BUILD)/3_place.odb: $(STAMPS)/place.sha
	$(TIME) $(OPENROAD) flow/place.tcl > $(BUILD)/logs/3_place.log 2>&1 || (tail -40 $(BUILD)/logs/3_place.log; exit 1)
	@cat $(BUILD)/reports/3_place.txt

$(BUILD)/3_scan.odb: $(STAMPS)/stitch.sha
	$(TIME) $(OPENROAD) flow/scan_stitch.tcl > $(BUILD)/logs/3_scan.log 2>&1 || (tail -20 $(BUILD)/logs/3_scan.log; exit 1)
	@cat $(BUILD)/reports/scan_chains.txt

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha
	$(TIME) $(OPENROAD) flow/cts.tcl > $(BUILD)/logs/4_cts.log 2>&1 || (tail -40 $(BUILD)/logs/4_cts.log; exit 1)
	@cat $(BUILD)/reports/4_cts.txt

# The guides of the clock nets above the leaves are checked before detailed routing. A failure
# is reported and routing goes on, since the rule check at sign-off judges the routed wires.
$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(TIME) $(OPENROAD) flow/global_route.tcl > $(BUILD)/logs/5_1_grt.log 2>&1 || (tail -40 $(BUILD)/logs/5_1_grt.log; exit 1)
	@cat $(BUILD)/reports/5_1_grt.txt
	@env ODB=$@ $(OPENROAD) scripts/check_clock_guides.tcl > $(BUILD)/reports/5_1_clock_guides.txt 2>&1; \
	  grep -E '^guides:|GUIDES' $(BUILD)/reports/5_1_clock_guides.txt

# Clock repair passes on a database, $(1), with guides $(2): the rule check lists the clock nets
# that leave M6 and M7 away from their pins, and a pass routes them again, up to two times. Nets
# still listed after that are left to the rule check at sign-off.
define clock_repair
	@for pass in 2 3 4; do \
	  nets=$(BUILD)/reports/$(notdir $(basename $(1)))_repair_nets.txt; \
	  report=$(BUILD)/reports/$(notdir $(basename $(1)))_rules_$$((pass - 1)).txt; \
	  rm -f $$nets; \
	  env ODB=$(1) RULES_NETS_FILE=$$nets $(OPENROAD) scripts/check_rules.tcl > $$report 2>&1; \
	  if ! grep -q '^rule clock_layers [0-9]' $$report || [ ! -f $$nets ]; then tail -5 $$report; exit 1; fi; \
	  echo "clock pass $$((pass - 1)): $$(grep '^rule clock_layers [0-9]' $$report), $$(wc -l < $$nets) nets"; \
	  if [ ! -s $$nets ] || [ $$pass -eq 4 ]; then break; fi; \
	  log=$(BUILD)/logs/$(notdir $(basename $(1)))_repair_$$pass.log; \
	  env CLOCK_ROUTE_IN=$(1) CLOCK_ROUTE_OUT=$(1) CLOCK_ROUTE_GUIDES=$(2) CLOCK_ROUTE_NETS=$$nets \
	    $(TIME) $(OPENROAD) flow/clock_route.tcl > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
	done
endef

# Detailed route in sessions: pin access, the clock pass with its repairs, then the signals
$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha
	$(TIME) $(OPENROAD) flow/pin_access.tcl > $(BUILD)/logs/5_2_access.log 2>&1 || (tail -20 $(BUILD)/logs/5_2_access.log; exit 1)
	env CLOCK_ROUTE_IN=$(BUILD)/5_2_access.odb CLOCK_ROUTE_OUT=$(BUILD)/5_2_clock.odb CLOCK_ROUTE_GUIDES=$(BUILD)/5_1_grt.guide \
	  $(TIME) $(OPENROAD) flow/clock_route.tcl > $(BUILD)/logs/5_2_clock_1.log 2>&1 || (tail -40 $(BUILD)/logs/5_2_clock_1.log; exit 1)
	$(call clock_repair,$(BUILD)/5_2_clock.odb,$(BUILD)/5_1_grt.guide)
	$(TIME) $(OPENROAD) flow/detail_route.tcl > $(BUILD)/logs/5_2_route.log 2>&1 || (tail -40 $(BUILD)/logs/5_2_route.log; exit 1)
	@grep -E "DRT-0199|Total wire length|Total number of vias" $(BUILD)/logs/5_2_route.log | tail -3

$(BUILD)/6_final.odb: $(STAMPS)/final.sha
	$(TIME) $(OPENROAD) flow/finish.tcl > $(BUILD)/logs/6_final.log 2>&1 || (tail -40 $(BUILD)/logs/6_final.log; exit 1)
	$(TIME) klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/6_final.def -rd gds=$(BUILD)/6_final.gds \
	  -rd image=$(BUILD)/6_final.png > $(BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(BUILD)/logs/6_gds.log; exit 1)
	@cat $(BUILD)/reports/6_final.txt

# Timing ECO on the routed block, only where sign-off timing needs it, in two rounds
$(BUILD)/7_eco.odb: $(STAMPS)/eco.sha
	$(TIME) env ECO_IN=6_final ECO_OUT=7_eco_1 $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/7_eco_1.log 2>&1 \
	  || (tail -40 $(BUILD)/logs/7_eco_1.log; exit 1)
	@head -1 $(BUILD)/reports/7_eco_1.txt
	$(TIME) env ECO_IN=7_eco_1 ECO_OUT=7_eco $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/7_eco.log 2>&1 \
	  || (tail -40 $(BUILD)/logs/7_eco.log; exit 1)
	$(TIME) klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/7_eco.def -rd gds=$(BUILD)/7_eco.gds \
	  -rd image=$(BUILD)/7_eco.png > $(BUILD)/logs/7_gds.log 2>&1 || (tail -20 $(BUILD)/logs/7_gds.log; exit 1)
	@cat $(BUILD)/reports/7_eco.txt

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/1_synth_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb
stitch: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.odb
eco: $(BUILD)/7_eco.odb

# First clock tree: skew and slew on placement-estimated parasitics (one RC for every corner)
skew-cts: $(BUILD)/4_cts.odb
	ODB=$(BUILD)/4_cts.odb SPEF_SS=$(BUILD)/4_cts_SS.spef SPEF_FF=$(BUILD)/4_cts_FF.spef SPEF_TT=$(BUILD)/4_cts_SS.spef \
	  $(OPENROAD) scripts/check_skew.tcl 2>&1 | tee $(BUILD)/reports/4_cts_check_skew.txt; exit $${PIPESTATUS[0]}

# Checks on the placed design
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan.txt; exit $${PIPESTATUS[0]}

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

pin-access-trial: $(BUILD)/3_place.odb
	$(TIME) $(OPENROAD) flow/pin_access_trial.tcl > $(BUILD)/logs/pin_access_trial.log 2>&1 || (tail -40 $(BUILD)/logs/pin_access_trial.log; exit 1)
	@grep -E "DRT-0199|DRT-0198|violation|Total wire length" $(BUILD)/logs/pin_access_trial.log | tail -8

# Sign-off: the command in full, on the database after the timing ECO, then our own checks.
# Every check runs, and the target fails at the end if any of them failed.
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNED := $(BUILD)/7_eco
SIGNED_SPEF := SPEF_SS=$(SIGNED).spef SPEF_FF=$(SIGNED).spef SPEF_TT=$(SIGNED).spef
signoff-base: $(SIGNED).odb views
	@mkdir -p $(BUILD)/reports; failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" > $(BUILD)/reports/signoff_$$name.txt 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/reports/signoff_$$name.txt; \
	  [ $$status -eq 0 ] || failed="$$failed $$name"; }; \
	run command signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) --record; \
	run rules env ODB=$(SIGNED).odb $(OPENROAD) scripts/check_rules.tcl; \
	run skew env ODB=$(SIGNED).odb $(SIGNED_SPEF) $(OPENROAD) scripts/check_skew.tcl; \
	run vt env ODB=$(SIGNED).odb $(OPENROAD) scripts/check_vt.tcl; \
	cp $(SIGNOFF_OUT)/power/instances.tsv $(BUILD)/reports/power_instances.tsv 2>/dev/null; \
	run sram_power python3 scripts/check_sram_power.py $(BUILD)/reports/power_instances.tsv $(SIGNOFF_CONFIG); \
	run floorplan env CHECK_DB=$(SIGNED).odb $(OPENROAD) scripts/check_floorplan.tcl; \
	run latency tests/latency/run.sh; \
	run egress tests/egress/run.sh; \
	run xcheck tests/xcheck/run.sh; \
	run scan env NETLIST=$(SIGNED).v tests/scan/run.sh; \
	run capture env NETLIST=$(SIGNED).v SPEF=$(SIGNED).spef tests/capture/run.sh; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: all passed"

# Releases 2.1.1, 2.2 and 2.3 in turn. Each configuration's sign-off runs beside the next ECO stage,
# so that no ECO waits for the sign-off before it. Every branch runs to the end, its output goes to
# build/logs, and the target fails if any of them failed.
signoff:
	@mkdir -p build/logs
	@$(MAKE) --no-print-directory $(SIGNED).odb views || exit 1; status=0; \
	  $(MAKE) --no-print-directory signoff-base > build/logs/signoff-base.log 2>&1 & base=$$!; \
	  if $(MAKE) --no-print-directory $(DARK).odb dark-views $(ECO)/1_synth.v; then \
	    $(MAKE) --no-print-directory signoff-dark > build/logs/signoff-dark.log 2>&1 & dark=$$!; \
	    $(MAKE) --no-print-directory signoff-spare > build/logs/signoff-spare.log 2>&1 || status=1; \
	    wait $$dark || status=1; \
	  else status=1; fi; \
	  wait $$base || status=1; \
	  for release in base dark spare; do echo "== signoff-$$release"; tail -n 30 build/logs/signoff-$$release.log; done; \
	  exit $$status

# Layout pictures of the signed database: registers by unit with macros and pins, and the clock trees
.PHONY: pictures
pictures: $(SIGNED).odb
	@mkdir -p $(BUILD)/reports
	env ODB=$(SIGNED).odb OUT=$(BUILD)/reports/layout.txt $(OPENROAD) scripts/layout_dump.tcl > $(BUILD)/logs/pictures.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd dump=$(BUILD)/reports/layout.txt \
	  -rd units_image=$(BUILD)/reports/units.png -rd tree_image=$(BUILD)/reports/clock_tree.png >> $(BUILD)/logs/pictures.log 2>&1

# Hand-off views from the signed database
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_COPIES := $(addprefix $(VIEWS)/$(DESIGN).,v def spef gds)
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN).pins.csv $(VIEW_CORNERS:%=$(DESIGN)_%.lib)
VIEW_FILES := $(COMMITTED_VIEWS:%=$(VIEWS)/%) $(VIEW_MODES:%=$(VIEWS)/$(DESIGN).%.sdc) $(VIEW_COPIES)
PIN_TABLE := $(BUILD)/reports/pin_table.rst
# The views' first line names the DEF and the netlist written from the signed database, whose bytes
# repeat from build to build (the .odb's do not, nor the GDS's, which carries its write date).
SIGNED_SHA256 = DEF_SHA256=$$(sha256sum < $(SIGNED).def | cut -d ' ' -f 1) \
  NETLIST_SHA256=$$(sha256sum < $(SIGNED).v | cut -d ' ' -f 1)

.PHONY: views update-views

$(STAMPS)/views.sha: $(SIGNED).odb $(BUILD)/2_floorplan.odb FORCE
	@mkdir -p $(VIEWS) $(BUILD)/logs
	$(call stamp,$(addprefix $(SIGNED).,odb v def spef gds) $(BUILD)/2_floorplan.odb flow/views.tcl $(SETTINGS) \
	  $(FUNC_SDC) $(SHIFT_SDC))

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views.sha
	$(TIME) env VIEW=abstract $(SIGNED_SHA256) $(OPENROAD) flow/views.tcl \
	  > $(BUILD)/logs/views_abstract.log 2>&1 || (tail -20 $(BUILD)/logs/views_abstract.log; exit 1)

# Pin order, and the same table for the integration notes
$(VIEWS)/$(DESIGN).pins.csv: $(STAMPS)/views.sha
	$(TIME) env VIEW=pins $(SIGNED_SHA256) $(OPENROAD) flow/views.tcl \
	  > $(BUILD)/logs/views_pins.log 2>&1 || (tail -20 $(BUILD)/logs/views_pins.log; exit 1)

# Timing models, a corner each
$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views.sha
	$(TIME) env VIEW=liberty CORNER=$* $(SIGNED_SHA256) $(OPENROAD) flow/views.tcl \
	  > $(BUILD)/logs/views_$*.log 2>&1 || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)

# Constraints as written after the clock tree, a mode each
$(VIEWS)/$(DESIGN).%.sdc: $(STAMPS)/views.sha
	$(TIME) env VIEW=sdc MODE=$* $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)

# Netlist, parasitics and layout as signed
$(VIEW_COPIES): $(VIEWS)/$(DESIGN).%: $(STAMPS)/views.sha
	cp $(SIGNED).$* $@

# The views are checked against each other, the pin order against the floorplan, and the outline
# and pins of the signed database against the platform's track grids, on every call.
views: $(VIEW_FILES)
	@env VIEW=check $(OPENROAD) flow/views.tcl > $(BUILD)/logs/views_check.log 2>&1; status=$$?; \
	  grep '^check:' $(BUILD)/logs/views_check.log | tee $(BUILD)/reports/views_check.txt; \
	  [ $$status -eq 0 ] || grep -E '^\[ERROR|^Error' $(BUILD)/logs/views_check.log; exit $$status

# Committed views and the pin table of the integration notes, from views that passed the check.
# The table replaces whatever stands between its two markers in the notes.
update-views: views
	cp $(COMMITTED_VIEWS:%=$(VIEWS)/%) views/
	@test -s $(PIN_TABLE) && grep -qxF '.. pin table start' doc/integration.rst \
	  && grep -qxF '.. pin table end' doc/integration.rst \
	  || { echo "update-views: no $(PIN_TABLE), or no pin table markers in doc/integration.rst"; exit 1; }
	sed -i -e '/^\.\. pin table start$$/,/^\.\. pin table end$$/{//!d}' \
	  -e '/^\.\. pin table start$$/r $(PIN_TABLE)' doc/integration.rst

# Dark-site ECO (release 2.2)
# The frozen RTL, bench and cases of release 2.1 are copied to build/eco/src and patched there, so
# that the project's own files still build release 2.1. The ECO's logic is mapped on its own and
# added to the signed database of release 2.1 by flow/dark_eco.tcl.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_CONFIG := signoff/$(DESIGN)_dark.toml
ECO_PATCHES := eco/dark_level_rtl.patch eco/dark_level_bench.patch
ECO_COPIED := rtl tb tests sim design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
DARK := $(ECO)/8_dark
DARK_SPEF := SPEF_SS=$(DARK).spef SPEF_FF=$(DARK).spef SPEF_TT=$(DARK).spef
DARK_OUT := build/signoff/$(DESIGN)_dark

define eco_stamp
	@mkdir -p $(ECO_STAMPS) $(ECO)/logs; new=$@.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: eco-source eco-synth dark dark-pictures signoff-dark dark-views update-dark-views

$(ECO_STAMPS)/source.sha: FORCE
	$(call eco_stamp,$$(find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES))
$(ECO_SRC)/design.json: $(ECO_STAMPS)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward --quiet < $$patch || exit 1; done
	touch $@
eco-source: $(ECO_SRC)/design.json

# The patched RTL, synthesized as release 2.1 was, for the equivalence check
$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/design.json FORCE
	$(call eco_stamp,$(ECO_RTL_FILES) flow/synth.tcl $(call STAGE_SETTINGS,synth),LANES=$(LANES) FLOW_HOME=$(FLOW_HOME))
$(ECO)/1_synth.v: $(ECO_STAMPS)/synth.sha
	$(TIME) env BUILD_DIR=$(ECO) RTL_FILES="$(ECO_RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(ECO)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(ECO)/logs/1_synth.log; exit 1)
eco-synth: $(ECO)/1_synth.v

# The ECO's own logic in kit cells
$(ECO_STAMPS)/cells.sha: FORCE
	$(call eco_stamp,eco/dark_site_logic.sv flow/dark_eco_synth.tcl scripts/dark_eco_cells.py $(call STAGE_SETTINGS,synth))
$(ECO)/dark_cells.tcl: $(ECO_STAMPS)/cells.sha
	$(TIME) env ECO_DIR=$(ECO) BUILD_DIR=$(ECO) $(YOSYS) -c flow/dark_eco_synth.tcl > $(ECO)/logs/dark_cells.log 2>&1 \
	  || (tail -20 $(ECO)/logs/dark_cells.log; exit 1)
	python3 scripts/dark_eco_cells.py $(ECO)/dark_cells.json $@

# The ECO on the signed database of release 2.1
$(ECO_STAMPS)/dark.sha: $(SIGNED).odb $(ECO)/dark_cells.tcl FORCE
	$(call eco_stamp,$(SIGNED).def $(SIGNED).v $(SIGNED).spef $(BUILD)/reports/scan_order.txt $(ECO)/dark_cells.tcl \
	  flow/dark_eco.tcl scripts/dark_eco_procs.tcl flow/reports.tcl flow/access_landings.tcl scripts/wire_shapes.tcl \
	  $(call STAGE_SETTINGS,route eco dark_eco) $(FUNC_SDC))
$(DARK).odb: $(ECO_STAMPS)/dark.sha
	$(TIME) env ECO_DIR=$(ECO) DARK_START=$(SIGNED) $(OPENROAD) flow/dark_eco.tcl > $(ECO)/logs/8_dark.log 2>&1 \
	  || (tail -40 $(ECO)/logs/8_dark.log; exit 1)
	@grep '^dark_eco:' $(ECO)/logs/8_dark.log
	$(TIME) klayout -zz -r flow/gds.py -rd def_file=$(DARK).def -rd gds=$(DARK).gds \
	  -rd image=$(DARK).png > $(ECO)/logs/8_gds.log 2>&1 || (tail -20 $(ECO)/logs/8_gds.log; exit 1)
	@cat $(ECO)/reports/8_dark.txt
dark: $(DARK).odb

# Pictures of the ECO database: new cells by kind over the frozen block, and the clock trees
dark-pictures: $(DARK).odb
	@mkdir -p $(ECO)/reports
	env ODB=$(DARK).odb MARK_START=$(SIGNED).odb OUT=$(ECO)/reports/layout.txt $(OPENROAD) scripts/layout_dump.tcl \
	  > $(ECO)/logs/pictures.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd dump=$(ECO)/reports/layout.txt \
	  -rd units_image=$(ECO)/reports/new_cells.png -rd tree_image=$(ECO)/reports/clock_tree.png >> $(ECO)/logs/pictures.log 2>&1

# Views of release 2.2 from the ECO database
DARK_VIEWS := $(ECO)/views
DARK_VIEW_ENV = BUILD_DIR=$(ECO) SIGNED=$(DARK) FLOORPLAN_DB=$(BUILD)/2_floorplan.odb \
  DEF_SHA256=$$(sha256sum < $(DARK).def | cut -d ' ' -f 1) NETLIST_SHA256=$$(sha256sum < $(DARK).v | cut -d ' ' -f 1)
DARK_VIEW_COPIES := $(addprefix $(DARK_VIEWS)/$(DESIGN).,v def spef gds)
DARK_VIEW_FILES := $(COMMITTED_VIEWS:%=$(DARK_VIEWS)/%) $(VIEW_MODES:%=$(DARK_VIEWS)/$(DESIGN).%.sdc) $(DARK_VIEW_COPIES)
$(ECO_STAMPS)/views.sha: $(DARK).odb FORCE
	$(call eco_stamp,$(DARK).def $(DARK).v $(BUILD)/2_floorplan.odb flow/views.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC))
$(DARK_VIEWS)/$(DESIGN).lef: $(ECO_STAMPS)/views.sha
	env VIEW=abstract $(DARK_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(ECO)/logs/views_abstract.log 2>&1 \
	  || (tail -20 $(ECO)/logs/views_abstract.log; exit 1)
$(DARK_VIEWS)/$(DESIGN).pins.csv: $(ECO_STAMPS)/views.sha
	env VIEW=pins $(DARK_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(ECO)/logs/views_pins.log 2>&1 \
	  || (tail -20 $(ECO)/logs/views_pins.log; exit 1)
$(DARK_VIEWS)/$(DESIGN)_%.lib: $(ECO_STAMPS)/views.sha
	env VIEW=liberty CORNER=$* $(DARK_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(ECO)/logs/views_$*.log 2>&1 \
	  || (tail -20 $(ECO)/logs/views_$*.log; exit 1)
$(DARK_VIEWS)/$(DESIGN).%.sdc: $(ECO_STAMPS)/views.sha
	env VIEW=sdc MODE=$* $(DARK_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(ECO)/logs/views_$*.log 2>&1 \
	  || (tail -20 $(ECO)/logs/views_$*.log; exit 1)
$(DARK_VIEW_COPIES): $(DARK_VIEWS)/$(DESIGN).%: $(ECO_STAMPS)/views.sha
	cp $(DARK).$* $@
dark-views: $(DARK_VIEW_FILES)
	@env VIEW=check $(DARK_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(ECO)/logs/views_check.log 2>&1; status=$$?; \
	  grep '^check:' $(ECO)/logs/views_check.log | tee $(ECO)/reports/views_check.txt; \
	  [ $$status -eq 0 ] || grep -E '^\[ERROR|^Error' $(ECO)/logs/views_check.log; exit $$status
update-dark-views: dark-views
	mkdir -p views/release-2.2
	cp $(COMMITTED_VIEWS:%=$(DARK_VIEWS)/%) views/release-2.2/

# Sign-off of the ECO: the command under its own configuration, then our own checks on the ECO
# database, and latency and four-state reset on the patched RTL in its copy
signoff-dark: $(DARK).odb $(ECO)/1_synth.v dark-views
	@mkdir -p $(ECO)/reports; failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" > $(ECO)/reports/signoff_$$name.txt 2>&1; \
	  status=$$?; tail -n 3 $(ECO)/reports/signoff_$$name.txt; \
	  [ $$status -eq 0 ] || failed="$$failed $$name"; }; \
	run command signoff run $(ECO_CONFIG) --out $(DARK_OUT) --record; \
	run eco env ODB=$(DARK).odb BUILD_DIR=$(ECO) $(OPENROAD) scripts/check_dark_eco.tcl; \
	run rules env ODB=$(DARK).odb BUILD_DIR=$(ECO) $(OPENROAD) scripts/check_rules.tcl; \
	run skew env ODB=$(DARK).odb $(DARK_SPEF) BUILD_DIR=$(ECO) $(OPENROAD) scripts/check_skew.tcl; \
	run vt env ODB=$(DARK).odb BUILD_DIR=$(ECO) $(OPENROAD) scripts/check_vt.tcl; \
	cp $(DARK_OUT)/power/instances.tsv $(ECO)/reports/power_instances.tsv 2>/dev/null; \
	run sram_power python3 scripts/check_sram_power.py $(ECO)/reports/power_instances.tsv $(ECO_CONFIG); \
	run floorplan env CHECK_DB=$(DARK).odb BUILD_DIR=$(ECO) $(OPENROAD) scripts/check_floorplan.tcl; \
	run latency $(ECO_SRC)/tests/latency/run.sh; \
	run xcheck $(ECO_SRC)/tests/xcheck/run.sh; \
	run scan env NETLIST=$(DARK).v CHAINS=$(ECO)/reports/scan_chains.txt BUILD=build/scan-dark tests/scan/run.sh; \
	run capture env NETLIST=$(DARK).v SPEF=$(DARK).spef BUILD=build/capture-dark tests/capture/run.sh; \
	if [ -n "$$failed" ]; then echo "signoff-dark: failed:$$failed"; exit 1; fi; echo "signoff-dark: all passed"

# Spare cells (release 2.3)
# Clusters of spare cells in the free sites of release 2.2's signed database, by
# flow/spare_eco.tcl, which plans them with scripts/spare_plan.py, and flow/spare_finish.tcl, which
# holds the tie nets to M1-M3 and fills. The spares add no function, so
# the design, bench and synthesis are release 2.2's.
SPARE := build/spare
SPARE_STAMPS := $(SPARE)/stamps
SPARE_CONFIG := signoff/$(DESIGN)_spare.toml
SPARED := $(SPARE)/9_spare
SPARED_SPEF := SPEF_SS=$(SPARED).spef SPEF_FF=$(SPARED).spef SPEF_TT=$(SPARED).spef
SPARE_OUT := build/signoff/$(DESIGN)_spare

.PHONY: spare spare-pictures signoff-spare spare-views update-spare-views

$(SPARE_STAMPS)/spare.sha: $(DARK).odb FORCE
	@mkdir -p $(SPARE_STAMPS) $(SPARE)/logs
	@new=$@.$$$$; { sha256sum $(DARK).def $(DARK).v $(DARK).spef $(ECO)/reports/scan_chains.txt \
	  $(ECO)/reports/scan_order.txt flow/spare_eco.tcl scripts/spare_plan.py scripts/spare_procs.tcl scripts/dark_eco_procs.tcl flow/reports.tcl \
	  flow/access_landings.tcl scripts/wire_shapes.tcl $(call STAGE_SETTINGS,route eco dark_eco spare_eco) $(FUNC_SDC); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
$(SPARED)_routed.odb: $(SPARE_STAMPS)/spare.sha
	$(TIME) env SPARE_DIR=$(SPARE) SPARE_START=$(DARK) $(OPENROAD) flow/spare_eco.tcl > $(SPARE)/logs/9_spare.log 2>&1 \
	  || (tail -40 $(SPARE)/logs/9_spare.log; exit 1)
	@grep -E '^spare_(eco|plan):' $(SPARE)/logs/9_spare.log | grep -v '^spare_plan: flop'
# The tie nets held to their layers, fill and outputs, in a process of their own
$(SPARE_STAMPS)/spare_finish.sha: $(SPARED)_routed.odb FORCE
	@new=$@.$$$$; { sha256sum $(SPARED)_routed.odb $(DARK).spef $(ECO)/reports/scan_chains.txt \
	  $(ECO)/reports/scan_order.txt flow/spare_finish.tcl scripts/spare_procs.tcl scripts/dark_eco_procs.tcl flow/reports.tcl \
	  flow/access_landings.tcl scripts/wire_shapes.tcl $(call STAGE_SETTINGS,route eco dark_eco spare_eco) $(FUNC_SDC); } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
$(SPARED).odb: $(SPARE_STAMPS)/spare_finish.sha
	$(TIME) env SPARE_DIR=$(SPARE) SPARE_START=$(DARK) $(OPENROAD) flow/spare_finish.tcl > $(SPARE)/logs/9_spare_finish.log 2>&1 \
	  || (tail -40 $(SPARE)/logs/9_spare_finish.log; exit 1)
	@grep -E '^spare_eco:' $(SPARE)/logs/9_spare_finish.log
	$(TIME) klayout -zz -r flow/gds.py -rd def_file=$(SPARED).def -rd gds=$(SPARED).gds \
	  -rd image=$(SPARED).png > $(SPARE)/logs/9_gds.log 2>&1 || (tail -20 $(SPARE)/logs/9_gds.log; exit 1)
	@cat $(SPARE)/reports/9_spare.txt
spare: $(SPARED).odb

# Pictures of the spare-cell database: the clusters over the frozen block, and the clock trees
spare-pictures: $(SPARED).odb
	@mkdir -p $(SPARE)/reports
	env ODB=$(SPARED).odb MARK_START=$(DARK).odb OUT=$(SPARE)/reports/layout.txt $(OPENROAD) scripts/layout_dump.tcl \
	  > $(SPARE)/logs/pictures.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd dump=$(SPARE)/reports/layout.txt \
	  -rd units_image=$(SPARE)/reports/new_cells.png -rd tree_image=$(SPARE)/reports/clock_tree.png >> $(SPARE)/logs/pictures.log 2>&1

# Views of release 2.3 from the spare-cell database
SPARE_VIEWS := $(SPARE)/views
SPARE_VIEW_ENV = BUILD_DIR=$(SPARE) SIGNED=$(SPARED) FLOORPLAN_DB=$(BUILD)/2_floorplan.odb \
  DEF_SHA256=$$(sha256sum < $(SPARED).def | cut -d ' ' -f 1) NETLIST_SHA256=$$(sha256sum < $(SPARED).v | cut -d ' ' -f 1)
SPARE_VIEW_COPIES := $(addprefix $(SPARE_VIEWS)/$(DESIGN).,v def spef gds)
SPARE_VIEW_FILES := $(COMMITTED_VIEWS:%=$(SPARE_VIEWS)/%) $(VIEW_MODES:%=$(SPARE_VIEWS)/$(DESIGN).%.sdc) $(SPARE_VIEW_COPIES)
$(SPARE_STAMPS)/views.sha: $(SPARED).odb FORCE
	@mkdir -p $(SPARE_VIEWS)
	@new=$@.$$$$; { sha256sum $(SPARED).def $(SPARED).v $(BUILD)/2_floorplan.odb flow/views.tcl $(SETTINGS) $(FUNC_SDC) \
	  $(SHIFT_SDC); } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
$(SPARE_VIEWS)/$(DESIGN).lef: $(SPARE_STAMPS)/views.sha
	env VIEW=abstract $(SPARE_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(SPARE)/logs/views_abstract.log 2>&1 \
	  || (tail -20 $(SPARE)/logs/views_abstract.log; exit 1)
$(SPARE_VIEWS)/$(DESIGN).pins.csv: $(SPARE_STAMPS)/views.sha
	env VIEW=pins $(SPARE_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(SPARE)/logs/views_pins.log 2>&1 \
	  || (tail -20 $(SPARE)/logs/views_pins.log; exit 1)
$(SPARE_VIEWS)/$(DESIGN)_%.lib: $(SPARE_STAMPS)/views.sha
	env VIEW=liberty CORNER=$* $(SPARE_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(SPARE)/logs/views_$*.log 2>&1 \
	  || (tail -20 $(SPARE)/logs/views_$*.log; exit 1)
$(SPARE_VIEWS)/$(DESIGN).%.sdc: $(SPARE_STAMPS)/views.sha
	env VIEW=sdc MODE=$* $(SPARE_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(SPARE)/logs/views_$*.log 2>&1 \
	  || (tail -20 $(SPARE)/logs/views_$*.log; exit 1)
$(SPARE_VIEW_COPIES): $(SPARE_VIEWS)/$(DESIGN).%: $(SPARE_STAMPS)/views.sha
	cp $(SPARED).$* $@
spare-views: $(SPARE_VIEW_FILES)
	@env VIEW=check $(SPARE_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(SPARE)/logs/views_check.log 2>&1; status=$$?; \
	  grep '^check:' $(SPARE)/logs/views_check.log | tee $(SPARE)/reports/views_check.txt; \
	  [ $$status -eq 0 ] || grep -E '^\[ERROR|^Error' $(SPARE)/logs/views_check.log; exit $$status
update-spare-views: spare-views
	mkdir -p views/release-2.3
	cp $(COMMITTED_VIEWS:%=$(SPARE_VIEWS)/%) views/release-2.3/

# Sign-off of the spare cells: the command under its own configuration, the spare-cell report,
# release 2.2's own checks on the new database, and latency and four-state reset on the patched
# RTL of release 2.2, which the spares leave as it is
signoff-spare: $(SPARED).odb $(ECO)/1_synth.v spare-views
	@mkdir -p $(SPARE)/reports; failed=""; \
	run() { name=$$1; shift; echo "== $$name"; "$$@" > $(SPARE)/reports/signoff_$$name.txt 2>&1; \
	  status=$$?; tail -n 3 $(SPARE)/reports/signoff_$$name.txt; \
	  [ $$status -eq 0 ] || failed="$$failed $$name"; }; \
	run command signoff run $(SPARE_CONFIG) --out $(SPARE_OUT) --record; \
	run spares env ODB=$(SPARED).odb SPEF=$(SPARED).spef BUILD_DIR=$(SPARE) $(OPENROAD) scripts/check_spares.tcl; \
	run eco env ODB=$(SPARED).odb BUILD_DIR=$(SPARE) $(OPENROAD) scripts/check_dark_eco.tcl; \
	run rules env ODB=$(SPARED).odb BUILD_DIR=$(SPARE) $(OPENROAD) scripts/check_rules.tcl; \
	run skew env ODB=$(SPARED).odb $(SPARED_SPEF) BUILD_DIR=$(SPARE) $(OPENROAD) scripts/check_skew.tcl; \
	run vt env ODB=$(SPARED).odb BUILD_DIR=$(SPARE) $(OPENROAD) scripts/check_vt.tcl; \
	cp $(SPARE_OUT)/power/instances.tsv $(SPARE)/reports/power_instances.tsv 2>/dev/null; \
	run sram_power python3 scripts/check_sram_power.py $(SPARE)/reports/power_instances.tsv $(SPARE_CONFIG); \
	run floorplan env CHECK_DB=$(SPARED).odb BUILD_DIR=$(SPARE) $(OPENROAD) scripts/check_floorplan.tcl; \
	run latency env BUILD=build/latency-spare $(ECO_SRC)/tests/latency/run.sh; \
	run xcheck env BUILD=build/xcheck-spare $(ECO_SRC)/tests/xcheck/run.sh; \
	run scan env NETLIST=$(SPARED).v CHAINS=$(SPARE)/reports/scan_chains.txt OUTSIDE='spare_*' BUILD=build/scan-spare tests/scan/run.sh; \
	run capture env NETLIST=$(SPARED).v SPEF=$(SPARED).spef BUILD=build/capture-spare tests/capture/run.sh; \
	if [ -n "$$failed" ]; then echo "signoff-spare: failed:$$failed"; exit 1; fi; echo "signoff-spare: all passed"

# Continuous integration
ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci
	tests/egress/run.sh
	$(MAKE) --no-print-directory eco-source
	signoff run $(ECO_CONFIG) --only design,bench --out build/signoff/ci-dark
	signoff validate $(SPARE_CONFIG)
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

clean:
	rm -rf $(BUILD) $(ECO)
