# Mullein-MCS build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
TOP := mcs_top
LEVEL := mcs

# A grade is a variant of the flow with constraints, settings and a build folder of its own: make GRADE=fast builds
# the 1.5 GHz grade from the patched sources into build/fast. Without GRADE the flow is the base's, as released.
# GRADE_FROM names a grade whose constraints a grade takes unchanged and whose settings it reads before its own.
GRADE ?=
GRADE_FROM ?=
BUILD ?= build/$(or $(GRADE),$(LEVEL))
OUT := $(abspath $(BUILD))
export FLOW_DIR := $(CURDIR)/flow
CONSTRAINTS_DIR := constraints$(if $(or $(GRADE_FROM),$(GRADE)),/$(or $(GRADE_FROM),$(GRADE)))
export SDC_FILE := $(CURDIR)/$(CONSTRAINTS_DIR)/func.sdc
SETTINGS_FILES := flow/settings.mk $(foreach grade,$(GRADE_FROM) $(GRADE),flow/$(grade)/settings.mk)
POST_SETTINGS_FILES := flow/settings_post.mk $(foreach grade,$(GRADE_FROM) $(GRADE),flow/$(grade)/settings_post.mk)

include $(SETTINGS_FILES)
include $(POST_SETTINGS_FILES)
include tools/tools.mk

# RTL from the design description, else every file in rtl/
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
  || ls rtl/*_pkg.sv rtl/*.sv | awk '!seen[$$0]++')

OPENROAD := openroad -no_init -no_splash -threads 8 -exit

STAGES := synth floorplan tapcell pdn scan place cts route eco final gds
.PHONY: all $(STAGES) picture check-floorplan signoff-early clean-flow FORCE
all: gds

# Rebuild a stage only when the content of its inputs changes
# The stamp holds the hashes of the stage's files and settings, and is rewritten only when they differ. Paths in it
# count from the build folder or from the repository, so that a moved build folder or a new checkout reruns nothing.
# Each writer fills a temporary file beside the stamp and renames it over the stamp, because two makes can reach one
# stamp at once (a grade build and an ECO build both make eco-sources). mktemp creates the file private, so it is
# given the umask's mode first.
define stamp
	@mkdir -p $(@D)
	@set -o pipefail; new=$$(mktemp $@.XXXXXX) || exit 1; \
	  { sha256sum $(1) | sed -e 's|  $(OUT)/|  BUILD/|' -e 's|  $(CURDIR)/|  |' && printf '%s\n' $(2); } > $$new \
	    || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm -f $$new; \
	  else chmod $$(printf %o $$((0666 & ~$$(umask)))) $$new && mv -f $$new $@ && echo "$(notdir $(@D)): inputs changed"; fi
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
# A grade may give synthesis other constraints than the layout's (SYNTH_SDC_FILE).
SYNTH_SDC_FILE ?= $(SDC_FILE)
$(OUT)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk,$(TOP))
$(OUT)/synth/$(TOP).v: $(OUT)/synth/inputs.sha
	@rm -rf $(OUT)/synth/stages
	$(call run_stage,synth,SYNTH_DIR=$(OUT)/synth SDC_FILE=$(SYNTH_SDC_FILE) RTL_FILES="$(abspath $(RTL_FILES))" $(SYNTH))

# Floorplan
floorplan: $(OUT)/floorplan/floorplan.odb
$(OUT)/floorplan/inputs.sha: $(OUT)/synth/$(TOP).v FORCE
	$(call stamp,$< $(SDC_FILE) flow/floorplan.tcl flow/load.tcl $(SETTINGS_FILES) tools/tools.mk)
$(OUT)/floorplan/floorplan.odb: $(OUT)/floorplan/inputs.sha
	$(call run_stage,floorplan,SYNTH_NETLIST=$(OUT)/synth/$(TOP).v $(PNR) $(FLOW_DIR)/floorplan.tcl)

# Well taps
tapcell: $(OUT)/tapcell/tapcell.odb
$(OUT)/tapcell/inputs.sha: $(OUT)/floorplan/floorplan.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/tapcell.tcl flow/load.tcl $(SETTINGS_FILES) tools/tools.mk)
$(OUT)/tapcell/tapcell.odb: $(OUT)/tapcell/inputs.sha
	$(call run_stage,tapcell,PREVIOUS_DB=$(OUT)/floorplan/floorplan.odb $(PNR) $(FLOW_DIR)/tapcell.tcl)

# Power grid
pdn: $(OUT)/pdn/pdn.odb
$(OUT)/pdn/inputs.sha: $(OUT)/tapcell/tapcell.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/pdn.tcl flow/load.tcl $(SETTINGS_FILES) tools/tools.mk)
$(OUT)/pdn/pdn.odb: $(OUT)/pdn/inputs.sha
	$(call run_stage,pdn,PREVIOUS_DB=$(OUT)/tapcell/tapcell.odb $(PNR) $(FLOW_DIR)/pdn.tcl)

# Scan flop swap
scan: $(OUT)/scan/scan.odb
$(OUT)/scan/inputs.sha: $(OUT)/pdn/pdn.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/scan.tcl flow/load.tcl $(SETTINGS_FILES) tools/tools.mk)
$(OUT)/scan/scan.odb: $(OUT)/scan/inputs.sha
	$(call run_stage,scan,PREVIOUS_DB=$(OUT)/pdn/pdn.odb $(PNR) $(FLOW_DIR)/scan.tcl)

# Placement
place: $(OUT)/place/place.odb
$(OUT)/place/inputs.sha: $(OUT)/scan/scan.odb FORCE
	$(call stamp,$< $(SDC_FILE) flow/place.tcl flow/spares.tcl flow/stitch.tcl flow/load.tcl tools/hooks.tcl $(SETTINGS_FILES) tools/tools.mk)
$(OUT)/place/place.odb: $(OUT)/place/inputs.sha
	$(call run_stage,place,PREVIOUS_DB=$(OUT)/scan/scan.odb $(PNR) $(FLOW_DIR)/place.tcl)

# Stages after placement
POST_INPUTS := $(SDC_FILE) flow/corners.tcl flow/load.tcl $(SETTINGS_FILES) $(POST_SETTINGS_FILES) tools/tools.mk tools/hooks.tcl

# Clock tree
cts: $(OUT)/cts/cts.odb
$(OUT)/cts/inputs.sha: $(OUT)/place/place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/clock_trunk.tcl $(POST_INPUTS))
$(OUT)/cts/cts.odb: $(OUT)/cts/inputs.sha
	$(call run_stage,cts,PREVIOUS_DB=$(OUT)/place/place.odb $(PNR) $(FLOW_DIR)/cts.tcl)

# Global and detailed routing
route: $(OUT)/route/route.odb
$(OUT)/route/inputs.sha: $(OUT)/cts/cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(POST_INPUTS))
$(OUT)/route/route.odb: $(OUT)/route/inputs.sha
	$(call run_stage,route,PREVIOUS_DB=$(OUT)/cts/cts.odb $(PNR) $(FLOW_DIR)/route.tcl)

# Timing ECO on the routed database
eco: $(OUT)/eco/eco.odb
$(OUT)/eco/inputs.sha: $(OUT)/route/route.odb FORCE
	$(call stamp,$< flow/eco.tcl $(POST_INPUTS))
$(OUT)/eco/eco.odb: $(OUT)/eco/inputs.sha
	$(call run_stage,eco,PREVIOUS_DB=$(OUT)/route/route.odb $(PNR) $(FLOW_DIR)/eco.tcl)

# Fill and final views
final: $(OUT)/final/$(TOP).odb
$(OUT)/final/inputs.sha: $(OUT)/eco/eco.odb FORCE
	$(call stamp,$< flow/final.tcl $(POST_INPUTS))
$(OUT)/final/$(TOP).odb: $(OUT)/final/inputs.sha
	$(call run_stage,final,PREVIOUS_DB=$(OUT)/eco/eco.odb TOP=$(TOP) $(PNR) $(FLOW_DIR)/final.tcl)

# GDS merge of the final layout with the cells' layouts
gds: $(OUT)/final/$(TOP).gds
$(OUT)/final/$(TOP).gds: $(OUT)/final/$(TOP).odb flow/gds.sh
	@echo "gds: merging, log in $(OUT)/final/gds.log"
	@OUT_DIR=$(OUT)/final TOP=$(TOP) bash flow/gds.sh > $(OUT)/final/gds.log 2>&1 \
	  || { tail -n 30 $(OUT)/final/gds.log; echo "gds: failed"; exit 1; }
	@echo "gds: done"

# Picture of the placed design
picture: $(OUT)/place/place.png
$(OUT)/place/place.png: $(OUT)/place/place.odb flow/picture.tcl
	@echo "picture: drawing $@"
	@cd $(OUT)/place && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(OUT)/place/place.def PICTURE=$@ \
	  $(OPENROAD) $(FLOW_DIR)/picture.tcl > picture.log 2>&1 || { tail -n 20 picture.log; exit 1; }
	@test -s $@

# Picture of the routed design
.PHONY: picture-routed
picture-routed: $(OUT)/final/routed.png
$(OUT)/final/routed.png: $(OUT)/final/$(TOP).odb flow/picture.tcl
	@echo "picture: drawing $@"
	@cd $(OUT)/final && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(OUT)/final/$(TOP).def PICTURE=$@ PICTURE_SPARES=1 \
	  $(OPENROAD) $(FLOW_DIR)/picture.tcl > picture.log 2>&1 || { tail -n 20 picture.log; exit 1; }
	@test -s $@

.PHONY: picture-clock
picture-clock: $(OUT)/final/clock.png
$(OUT)/final/clock.png: $(OUT)/final/$(TOP).odb flow/picture.tcl
	@echo "picture: drawing $@"
	@cd $(OUT)/final && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(OUT)/final/$(TOP).def PICTURE=$@ PICTURE_CLOCK=1 \
	  $(OPENROAD) $(FLOW_DIR)/picture.tcl > picture-clock.log 2>&1 || { tail -n 20 picture-clock.log; exit 1; }
	@test -s $@

# Picture of the global route's overflow, from the report written before detailed routing
.PHONY: picture-congestion
picture-congestion: $(OUT)/route/congestion.png
$(OUT)/route/congestion.png: $(OUT)/route/route.odb scripts/congestion_picture.py
	python3 scripts/congestion_picture.py --report $(OUT)/route/congestion_repaired.rpt --def $(OUT)/route/route.def \
	  --lef $(filter %fakeram7_64x256.lef %fakeram_256x64.lef,$(ADDITIONAL_LEFS)) --output $@

# Static drop maps of both rails, from the voltages of a sign-off run on the final layout
.PHONY: picture-drop
picture-drop: $(OUT)/final/$(TOP).odb scripts/drop_picture.py
	@for net in VDD VSS; do \
	  supply=$$( [ $$net = VDD ] && echo 0.7 || echo 0 ); \
	  python3 scripts/drop_picture.py --voltage $(SIGNOFF_RUN)/ir/$$net.voltage.csv --supply $$supply --limit 2.4 \
	    --nominal 0.7 --def $(OUT)/final/$(TOP).def \
	    --lef $(filter %fakeram7_64x256.lef %fakeram_256x64.lef,$(ADDITIONAL_LEFS)) \
	    --output $(OUT)/final/drop_$$net.png || exit 1; \
	done

# Floorplan and scan targets of the placed design, and the spare grid
CHECK_SETTINGS ?= $(SETTINGS_FILES)
check-floorplan: $(OUT)/place/place.odb
	@FLOORPLAN_DEF=$(OUT)/floorplan/floorplan.def PLACED_DEF=$(OUT)/place/place.def \
	  SETTINGS_FILE="$(abspath $(CHECK_SETTINGS))" $(OPENROAD) scripts/check_floorplan.tcl
	@$(MAKE) --no-print-directory check-spares

# Constraints and taps before routing
signoff-early: $(OUT)/place/place.odb
	$(SIGNOFF) signoff/$(LEVEL).toml --early $(BUILD)/place/place.def

clean-flow:
	rm -rf $(OUT)

# Continuous integration: sign-off of sources and bench, the flow, own checks
.PHONY: ci
ci:
	bash scripts/ci.sh

# Stamps follow content: a copy of the build folder at another path finds every stage up to date, and a copy whose
# netlist has one added line must fail the check
.PHONY: check-stamps test-check-stamps
check-stamps:
	@bash scripts/check_stamps.sh $(OUT) $(TOP)

test-check-stamps:
	@bash scripts/check_stamps.sh $(OUT) $(TOP) --change-netlist > $(OUT)/check_stamps_bad.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |^check_stamps:' $(OUT)/check_stamps_bad.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL stamps: .*stages report changed inputs: floorplan' $(OUT)/check_stamps_bad.log; then \
	    echo "test-check-stamps: failed as expected"; \
	  else \
	    echo "test-check-stamps: not the expected failure (exit $$status)"; exit 1; \
	  fi

# Run a script of your own on a stage's database, writing into a scratch folder
STAGE ?= place
.PHONY: run-script
run-script:
	@mkdir -p $(OUT)/scratch
	cd $(OUT)/scratch && STAGE_DIR=$(OUT)/scratch PREVIOUS_DB=$(or $(DB),$(OUT)/$(STAGE)/$(STAGE).odb) $(PNR) $(abspath $(SCRIPT))

# Power feed points under the bumps, for sign-off
.PHONY: bump-sources check-bump-sources
bump-sources: $(OUT)/pdn/pdn.odb
	python3 scripts/bump_sources.py --def $(OUT)/pdn/pdn.def --bumps $(OUT)/pdn/bumps.csv --output signoff/bumps.toml

check-bump-sources: $(OUT)/pdn/pdn.odb
	@python3 scripts/bump_sources.py --def $(OUT)/pdn/pdn.def --bumps $(OUT)/pdn/bumps.csv --output $(OUT)/pdn/bumps.toml
	@cmp signoff/bumps.toml $(OUT)/pdn/bumps.toml && echo "check-bump-sources: signoff/bumps.toml matches the power grid" \
	  || { echo "check-bump-sources: signoff/bumps.toml differs from the power grid, run make bump-sources"; exit 1; }

include mk/checks-layout.mk
include tools/activity.mk
include mk/virus.mk
include mk/handoff.mk
include mk/checks-sim.mk
include tools/eqcheck.mk
include mk/eco.mk
include mk/frozen.mk
include mk/grade.mk
include mk/grade-power.mk
include mk/grade-b.mk
include mk/reset-eco.mk

# Timing, routing, macros and supplies of the routed design against the open items
CHECK_DB ?= $(OUT)/final/$(TOP).odb
PENDING_FILE ?= signoff/pending
.PHONY: check-flow
CHECK_FLOW_DIR ?= $(OUT)/check-flow
check-flow: $(OUT)/final/$(TOP).odb
	@mkdir -p $(CHECK_FLOW_DIR)
	@cd $(CHECK_FLOW_DIR) && CHECK_DB=$(abspath $(CHECK_DB)) PENDING_FILE=$(abspath $(PENDING_FILE)) \
	  CONGESTION_REPORT=$(OUT)/route/congestion_repaired.rpt \
	  CHECK_DIR=$(CHECK_FLOW_DIR) $(PNR) $(CURDIR)/scripts/check_flow.tcl 2>&1 | tee check_flow.log \
	  | grep -E '^(PASS|FAIL|OPEN) |^check_flow:|^Unused|^Bounded|Error'; \
	  grep -q '^check_flow: PASS' $(CHECK_FLOW_DIR)/check_flow.log

# The flow check must refuse a layout with one net unrouted
.PHONY: test-check-flow
test-check-flow: $(OUT)/final/$(TOP).odb
	@mkdir -p $(OUT)/check-flow-bad
	@cd $(OUT)/check-flow-bad && GOOD_DB=$(OUT)/final/$(TOP).odb BAD_DB=$(OUT)/check-flow-bad/unrouted.odb \
	  $(PNR) $(CURDIR)/tests/cases/unroute_one_net.tcl > make_bad.log 2>&1 || { tail make_bad.log; exit 1; }
	@if $(MAKE) --no-print-directory check-flow CHECK_DB=$(OUT)/check-flow-bad/unrouted.odb \
	    > $(OUT)/check-flow-bad/check.log 2>&1; then \
	  echo "test-check-flow: the check passed a layout with an unrouted net"; exit 1; \
	elif grep -q '^FAIL routed_nets: .* 1 unrouted' $(OUT)/check-flow-bad/check.log; then \
	  grep '^FAIL routed_nets' $(OUT)/check-flow-bad/check.log; echo "test-check-flow: failed as expected"; \
	else \
	  tail -n 20 $(OUT)/check-flow-bad/check.log; echo "test-check-flow: not the expected failure"; exit 1; \
	fi

# Whole sign-off and the project's own checks, from the sources to the GDS, of the base, its ECO and release 1.6
# Releases 1.4 and 1.5 and the ECO of release 1.6 are built one after the other beside the base's sign-off, releases
# 1.4 and 1.5 for their digests and as the references of the later ones. The three sign-offs run one at a time,
# since each takes most of the memory.
.PHONY: signoff own-checks
signoff: gds
	@$(MAKE) --no-print-directory eco-sources
	@mkdir -p $(GRADE_OUT) $(FASTB_OUT) $(RESET_OUT)
	@echo "signoff: the flows of releases 1.4, 1.5 and 1.6 run in the background, logs in flow.log of $(GRADE_BUILD), $(FASTB_BUILD) and $(RESET_BUILD)"
	@{ $(MAKE) --no-print-directory fast-gds > $(GRADE_OUT)/flow.log 2>&1 \
	    && $(MAKE) --no-print-directory fast-b-gds > $(FASTB_OUT)/flow.log 2>&1 \
	    && $(MAKE) --no-print-directory reset-eco-design reset-eco-synth reset-eco-gds > $(RESET_OUT)/flow.log 2>&1; } & grades=$$!; \
	  $(SIGNOFF) signoff/$(LEVEL).toml -j 4; status=$$?; $(MAKE) own-checks || status=1; \
	  $(MAKE) eco-signoff || status=1; \
	  wait $$grades || { tail -n 30 $(GRADE_OUT)/flow.log $(FASTB_OUT)/flow.log $(RESET_OUT)/flow.log; \
	    echo "signoff: a later release's flow failed"; status=1; }; \
	  $(MAKE) fast-check-frozen fast-test-check-frozen fast-b-check-frozen fast-b-test-check-frozen || status=1; \
	  $(MAKE) reset-eco-signoff || status=1; $(MAKE) reset-eco-tiles || status=1; exit $$status

own-checks: check-frozen check-flow check-stamps check-floorplan check-layout check-clocks check-scan-shift check-reset-x equivalence
