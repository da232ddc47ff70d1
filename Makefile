# Mullein-MCS build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
TOP := mcs_top
LEVEL := mcs
BUILD ?= build/$(LEVEL)
OUT := $(abspath $(BUILD))
export FLOW_DIR := $(CURDIR)/flow
export SDC_FILE := $(CURDIR)/constraints/func.sdc

include flow/settings.mk
include tools/tools.mk

# RTL from the design description, else every file in rtl/
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
  || ls rtl/*_pkg.sv rtl/*.sv | awk '!seen[$$0]++')

OPENROAD := openroad -no_init -no_splash -threads 8 -exit

STAGES := synth floorplan tapcell pdn scan place
.PHONY: all $(STAGES) picture check-floorplan signoff-early clean-flow FORCE
all: place

# Rebuild a stage only when the content of its inputs changes
# The stamp holds the hashes of the stage's files and settings, and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(@D)): inputs changed"; fi
endef

# Run one stage, keeping its log beside its outputs
define run_stage
	@echo "$(1): running, log in $(OUT)/$(1)/$(1).log"
	@mkdir -p $(OUT)/$(1)
	@cd $(OUT)/$(1) && STAGE_DIR=$(OUT)/$(1) $(2) > $(1).log 2>&1 \
	  || { tail -n 30 $(1).log; echo "$(1): failed"; exit 1; }
	@echo "$(1): done"
endef

# Synthesis
synth: $(OUT)/synth/$(TOP).v
$(OUT)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(TOP))
$(OUT)/synth/$(TOP).v: $(OUT)/synth/inputs.sha
	@rm -rf $(OUT)/synth/stages
	$(call run_stage,synth,SYNTH_DIR=$(OUT)/synth RTL_FILES="$(abspath $(RTL_FILES))" $(SYNTH))

# Floorplan
floorplan: $(OUT)/floorplan/floorplan.odb
$(OUT)/floorplan/inputs.sha: $(OUT)/synth/$(TOP).v FORCE
	$(call stamp,$< $(SDC_FILE) flow/floorplan.tcl flow/load.tcl flow/settings.mk tools/tools.mk)
$(OUT)/floorplan/floorplan.odb: $(OUT)/floorplan/inputs.sha
	$(call run_stage,floorplan,SYNTH_NETLIST=$(OUT)/synth/$(TOP).v $(PNR) $(FLOW_DIR)/floorplan.tcl)

# Well taps
tapcell: $(OUT)/tapcell/tapcell.odb
$(OUT)/tapcell/inputs.sha: $(OUT)/floorplan/floorplan.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/tapcell.tcl flow/load.tcl flow/settings.mk tools/tools.mk)
$(OUT)/tapcell/tapcell.odb: $(OUT)/tapcell/inputs.sha
	$(call run_stage,tapcell,PREVIOUS_DB=$(OUT)/floorplan/floorplan.odb $(PNR) $(FLOW_DIR)/tapcell.tcl)

# Power grid
pdn: $(OUT)/pdn/pdn.odb
$(OUT)/pdn/inputs.sha: $(OUT)/tapcell/tapcell.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/pdn.tcl flow/load.tcl flow/settings.mk tools/tools.mk)
$(OUT)/pdn/pdn.odb: $(OUT)/pdn/inputs.sha
	$(call run_stage,pdn,PREVIOUS_DB=$(OUT)/tapcell/tapcell.odb $(PNR) $(FLOW_DIR)/pdn.tcl)

# Scan flop swap
scan: $(OUT)/scan/scan.odb
$(OUT)/scan/inputs.sha: $(OUT)/pdn/pdn.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/scan.tcl flow/load.tcl flow/settings.mk tools/tools.mk)
$(OUT)/scan/scan.odb: $(OUT)/scan/inputs.sha
	$(call run_stage,scan,PREVIOUS_DB=$(OUT)/pdn/pdn.odb $(PNR) $(FLOW_DIR)/scan.tcl)

# Placement
place: $(OUT)/place/place.odb
$(OUT)/place/inputs.sha: $(OUT)/scan/scan.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/place.tcl flow/load.tcl flow/settings.mk tools/tools.mk)
$(OUT)/place/place.odb: $(OUT)/place/inputs.sha
	$(call run_stage,place,PREVIOUS_DB=$(OUT)/scan/scan.odb $(PNR) $(FLOW_DIR)/place.tcl)

# Picture of the placed design
picture: $(OUT)/place/place.png
$(OUT)/place/place.png: $(OUT)/place/place.odb flow/picture.tcl
	@echo "picture: drawing $@"
	@cd $(OUT)/place && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(OUT)/place/place.def PICTURE=$@ \
	  $(OPENROAD) $(FLOW_DIR)/picture.tcl > picture.log 2>&1 || { tail -n 20 picture.log; exit 1; }
	@test -s $@

# Floorplan and scan targets of the placed design
CHECK_SETTINGS ?= flow/settings.mk
check-floorplan: $(OUT)/place/place.odb
	@FLOORPLAN_DEF=$(OUT)/floorplan/floorplan.def PLACED_DEF=$(OUT)/place/place.def \
	  SETTINGS_FILE=$(abspath $(CHECK_SETTINGS)) $(OPENROAD) scripts/check_floorplan.tcl

# Constraints and taps before routing
signoff-early: $(OUT)/place/place.odb
	$(SIGNOFF) signoff/$(LEVEL).toml --early $(BUILD)/place/place.def

clean-flow:
	rm -rf $(OUT)

# Continuous integration: sign-off of sources and bench, the flow, own checks
.PHONY: ci
ci:
	bash scripts/ci.sh
