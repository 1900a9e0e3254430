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
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc

.PHONY: all synth scan floorplan pdn place check-floorplan early pin-access-trial ci clean FORCE
all: place

# Content stamps
# A stage reruns when the contents of its inputs change, not their dates: each stamp holds the
# checksums of the stage's inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) design.json flow/synth.tcl $(SETTINGS),LANES=$(LANES) FLOW_HOME=$(FLOW_HOME))
$(STAMPS)/scan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/scan.tcl $(SETTINGS))
$(STAMPS)/floorplan.sha: $(BUILD)/1_synth_scan.odb FORCE
	$(call stamp,$< flow/floorplan.tcl $(SETTINGS))
$(STAMPS)/pdn.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(SETTINGS))
$(STAMPS)/place.sha: $(BUILD)/2_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/reports.tcl $(SETTINGS) $(FUNC_SDC))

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

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/1_synth_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb

# Checks on the placed design
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan.txt; exit $${PIPESTATUS[0]}

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

pin-access-trial: $(BUILD)/3_place.odb
	$(TIME) $(OPENROAD) flow/pin_access_trial.tcl > $(BUILD)/logs/pin_access_trial.log 2>&1 || (tail -40 $(BUILD)/logs/pin_access_trial.log; exit 1)
	@grep -E "DRT-0199|DRT-0198|violation|Total wire length" $(BUILD)/logs/pin_access_trial.log | tail -8

# Continuous integration
ci:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

clean:
	rm -rf $(BUILD)
