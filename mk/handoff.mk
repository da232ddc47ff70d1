# Hand-off views

HANDOFF_DIR := $(OUT)/handoff
HANDOFF_WORK := $(OUT)/handoff-work
FINAL_DIR := $(OUT)/final
export HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
EXTRACTION_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# Sign-off run whose reports go with the views, and the base layout that an ECO's run starts its frozen check from
SIGNOFF_RUN ?= build/signoff/$(LEVEL)
HANDOFF_BASE_LAYOUT ?=

# Power-virus activity of the final netlist
# The virus make include, read first, names the activity of make virus-activity, whose rule then runs first. Another
# file can be given on the command line, and an empty value sends the views without the activity, which is said.
VIRUS_ACTIVITY ?=

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef \
  $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC)
HANDOFF_ENV := FINAL_DB=$(FINAL_DIR)/$(TOP).odb HANDOFF_DIR=$(HANDOFF_DIR) TOP=$(TOP)

# Run one session of the layout tool, keeping its log
define run_view
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "handoff: $(1), log in $(HANDOFF_WORK)/$(1).log"
	@cd $(HANDOFF_WORK) && $(2) > $(1).log 2>&1 || { tail -n 30 $(1).log; echo "handoff: $(1) failed"; exit 1; }
endef

# Views of a build folder's own final layout: release 1.2 for build/mcs. make handoff builds those of the current
# release, 1.6, from its ECO layout, and make fast-b-handoff, fast-handoff and eco-handoff those of releases 1.5, 1.4
# and 1.3, with these same rules.
.PHONY: handoff-build handoff-views handoff-reports handoff-activity
handoff-build: handoff-views handoff-reports handoff-activity
	@echo "handoff: done, views in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_VIEWS)

# Take the final layout as it stands
# The hand-off never rebuilds the layout, so the views stay those of the database that was signed off.
$(HANDOFF_WORK)/inputs.sha: FORCE
	@for file in $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds; do \
	  test -s $$file || { echo "handoff: $$file is missing, build the layout first"; exit 1; }; \
	done
	$(call stamp,$(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).gds)

# Copy the GDS
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(@D)
	@cp $(FINAL_DIR)/$(TOP).gds $@
	@echo "handoff: copied $(TOP).gds"

# Abstract, netlist and parasitics
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) &: $(HANDOFF_WORK)/inputs.sha flow/handoff_layout.tcl
	$(call run_view,layout,$(HANDOFF_ENV) EXTRACTION_RULES=$(EXTRACTION_RULES) \
	  $(PNR) $(FLOW_DIR)/handoff_layout.tcl)
	@for file in $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF); do \
	  test -s $$file || { echo "handoff: $$file was not written"; exit 1; }; \
	done

# Stand-alone constraints of each mode, from the grade's constraints for a grade
HANDOFF_SDC_DIR ?= $(CONSTRAINTS_DIR)
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_SPEF) flow/handoff_sdc.tcl flow/views.tcl
	$(call run_view,sdc_$*,$(HANDOFF_ENV) MODE_SDC=$(CURDIR)/$< OUTPUT_SDC=$@ \
	  $(PNR) $(FLOW_DIR)/handoff_sdc.tcl)
	@if grep -n -E '^\s*source\b' $@; then echo "handoff: $@ still sources a file"; exit 1; fi

# Functional constraints without port drivers, for the timing models
$(HANDOFF_WORK)/func_views.sdc: $(HANDOFF_DIR)/$(TOP)_func.sdc
	@grep -v '^set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "handoff: a driving cell is left in $@"; exit 1; fi

# Timing model at each corner, one corner to a session
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/func_views.sdc $(HANDOFF_DIR)/$(TOP)_%.spef flow/handoff_liberty.tcl \
  flow/views.tcl
	$(call run_view,liberty_$*,$(HANDOFF_ENV) CORNER=$* VIEWS_SDC=$< $(PNR) $(FLOW_DIR)/handoff_liberty.tcl)
	@test -s $@

# Timing and IR reports of the sign-off run
handoff-reports: $(HANDOFF_WORK)/inputs.sha
	@python3 scripts/signoff_reports.py --run $(SIGNOFF_RUN) --layout $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).def \
	  $(if $(strip $(HANDOFF_BASE_LAYOUT)),--base $(HANDOFF_BASE_LAYOUT)) --output $(HANDOFF_DIR)/reports

# Power-virus activity
handoff-activity: $(VIRUS_ACTIVITY)
ifeq ($(strip $(VIRUS_ACTIVITY)),)
	@rm -f $(HANDOFF_DIR)/virus_activity.*
	@echo "handoff: VIRUS_ACTIVITY is not set, so the power-virus activity is left out"
else
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/virus_activity.*
	@cp $(VIRUS_ACTIVITY) $(HANDOFF_DIR)/virus_activity$(suffix $(VIRUS_ACTIVITY))
	@echo "handoff: copied the power-virus activity $(VIRUS_ACTIVITY)"
endif

# Timing models against flat timing of the routed netlist
# Each corner's model is compared with the delivered netlist, that corner's SPEF and the functional constraints
# that the model was written from. A model's check arc takes the worst register behind its port, so a few arcs read
# up to about 5 ps pessimistic, and the tolerance is 10 ps either way.
VIEWS_TOLERANCE_PS ?= 10
CHECK_STA := timeout 1800 sta -no_init -no_splash -threads 4 -exit
corner_tag_ss := _SS_
corner_tag_tt := _TT_
corner_tag_ff := _FF_
corner_libraries = $(subst _SS_,$(corner_tag_$(1)),$(LIB_FILES))

.PHONY: check-views $(addprefix check-views-,$(HANDOFF_CORNERS)) test-check-views
check-views: $(addprefix check-views-,$(HANDOFF_CORNERS))

$(HANDOFF_WORK)/flat_%.tsv: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_WORK)/func_views.sdc \
  scripts/flat_port_timing.tcl scripts/port_arcs.tcl
	$(call run_check,flat_timing_$*,CORNER=$* CORNER_LIBS="$(call corner_libraries,$*)" TOP=$(TOP) \
	  NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef MODE_SDC=$(HANDOFF_WORK)/func_views.sdc \
	  FLAT_TIMING=$@.new WRAPPER=$(HANDOFF_WORK)/wrapper_$*.v $(CHECK_STA) scripts/flat_port_timing.tcl)
	@mv $@.new $@

$(addprefix check-views-,$(HANDOFF_CORNERS)): check-views-%: $(HANDOFF_WORK)/flat_%.tsv $(HANDOFF_DIR)/$(TOP)_%.lib \
  scripts/check_views.tcl
	$(call run_check,check_views_$*,CORNER=$* TOP=$(TOP) MODEL=$(HANDOFF_DIR)/$(TOP)_$*.lib \
	  FLAT_TIMING=$< WRAPPER=$(HANDOFF_WORK)/wrapper_$*.v MODE_SDC=$(HANDOFF_WORK)/func_views.sdc \
	  TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) $(CHECK_STA) scripts/check_views.tcl)

# The bad model delays die0_valid from the clock by 40 ps in the slow view.
test-check-views: $(HANDOFF_WORK)/flat_ss.tsv $(HANDOFF_DIR)/$(TOP)_ss.lib
	@mkdir -p $(CHECK_DIR)
	@python3 tests/cases/shift_liberty_arc.py --input $(HANDOFF_DIR)/$(TOP)_ss.lib \
	  --output $(CHECK_DIR)/shifted_arc_ss.lib --pin die0_valid --related-pin clk_core --shift 40
	$(call expect_failure,bad_view,CORNER=ss TOP=$(TOP) MODEL=$(CHECK_DIR)/shifted_arc_ss.lib \
	  FLAT_TIMING=$(HANDOFF_WORK)/flat_ss.tsv WRAPPER=$(HANDOFF_WORK)/wrapper_ss.v \
	  MODE_SDC=$(HANDOFF_WORK)/func_views.sdc TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	  $(CHECK_STA) scripts/check_views.tcl,die0_valid_output_max)
