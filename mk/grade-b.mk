# Release 1.5: the 1.5 GHz part with its power and hold margin recovered
# Release 1.5 lays out the patched sources of release 1.3 again with release 1.4's constraints and design
# description, and settings of its own read after the grade's (flow/fast-b/), into build/fast-b. Its sign-off
# configuration compares the layout with release 1.4's, so release 1.4's final views come first.

FASTB_BUILD ?= build/fast-b
FASTB_OUT := $(abspath $(FASTB_BUILD))
FASTB_CONFIG := signoff/mcs-fast-b.toml
FASTB_MAKE = $(MAKE) --no-print-directory GRADE=fast-b GRADE_FROM=fast BUILD=$(FASTB_BUILD)
FASTB_DEFINES := fastb=$(FASTB_BUILD) fast=$(GRADE_BUILD) eco=$(ECO_BUILD)
FASTB_SIGNOFF_RUN ?= build/signoff/mcs-fast-b

# The flow from synthesis to the GDS, and its picture
.PHONY: fast-b-gds fast-b-picture fast-b-check-flow
fast-b-gds: eco-sources
	@$(FASTB_MAKE) gds

# The picture is drawn 2400 pixels wide, since narrower drawings leave out the standard cells, and a copy half as
# wide goes to the README.
fast-b-picture: eco-sources
	@$(FASTB_MAKE) picture-routed
	@convert $(FASTB_OUT)/final/routed.png -resize 1200x $(FASTB_OUT)/final/routed-small.png
	@echo "fast-b-picture: $(FASTB_BUILD)/final/routed.png and routed-small.png"

fast-b-check-flow: eco-sources
	@$(FASTB_MAKE) check-flow

# Floorplan against release 1.4
# The die, the macro places and the spare grid must be release 1.4's. Spare groups are placed again with the cells
# around them, so their centres may move by a little.
FASTB_FLOORPLAN_ARGS := --reference $(GRADE_OUT)/final/$(TOP).def --release 1.4 --spare-tolerance 5
FASTB_FLOORPLAN_BAD := $(FASTB_OUT)/checks/floorplan-bad

.PHONY: fast-b-check-floorplan test-fast-b-check-floorplan
fast-b-check-floorplan:
	@python3 scripts/compare_floorplan.py --def $(FASTB_OUT)/final/$(TOP).def $(FASTB_FLOORPLAN_ARGS)

# One macro of a copy moved by 10 um must fail the macro places alone
test-fast-b-check-floorplan:
	@rm -rf $(FASTB_FLOORPLAN_BAD) && mkdir -p $(FASTB_FLOORPLAN_BAD)
	@cp $(FASTB_OUT)/final/$(TOP).def $(FASTB_FLOORPLAN_BAD)/
	@python3 tests/cases/change_def_line.py $(FASTB_FLOORPLAN_BAD)/$(TOP).def --master fakeram_256x64 --microns 10
	@python3 scripts/compare_floorplan.py --def $(FASTB_FLOORPLAN_BAD)/$(TOP).def $(FASTB_FLOORPLAN_ARGS) \
	  > $(FASTB_FLOORPLAN_BAD)/check.log 2>&1; status=$$?; rm -f $(FASTB_FLOORPLAN_BAD)/$(TOP).def; \
	  grep -E '^(PASS|FAIL) |^compare_floorplan:' $(FASTB_FLOORPLAN_BAD)/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL macro_places: 1 of 18 ' $(FASTB_FLOORPLAN_BAD)/check.log \
	      && grep -q '^PASS spare_grid: ' $(FASTB_FLOORPLAN_BAD)/check.log; then \
	    echo "test-fast-b-check-floorplan: failed as expected"; \
	  else \
	    echo "test-fast-b-check-floorplan: not the expected failure (exit $$status)"; exit 1; \
	  fi

# Clock insertion against release 1.4
# The own clock check's flop means of release 1.4 (grade-signoff-3's layout) and of release 1.5, which the
# integration notes state as a change that the parent must balance to.
FASTB_CLOCK_MEANS := CLOCK_MEAN_REFERENCE="slow 389.3 fast 234.2" CLOCK_MEAN_TOLERANCE=10 \
  CLOCK_MEAN_STATED="slow 365.7 fast 215.6"

# A stated mean far from the measured one must fail the mean check
.PHONY: test-check-clock-mean
test-check-clock-mean:
	$(call expect_failure,bad_clock_mean,CORNER=slow LAYOUT_DEF=$(abspath $(CLOCKS_DEF)) SPEF=$(SPEF) \
	  PENDING_FILE=$(abspath $(CLOCKS_PENDING)) CLOCK_MEAN_STATED="slow 0 fast 0" \
	  $(CHECK_OPENROAD) scripts/check_clocks.tcl,clk_core_mean)

# Own checks, as the grade's, with the floorplan and the clock mean against release 1.4 and the drop scaled from this
# layout's sign-off
.PHONY: fast-b-checks fast-b-signoff
fast-b-checks: eco-sources
	@$(MAKE) --no-print-directory fast-b-check-floorplan test-fast-b-check-floorplan
	@$(FASTB_MAKE) $(GRADE_CHECKS) test-check-clock-mean ROUTED_DEF=$(FASTB_OUT)/final/$(TOP).def $(FASTB_CLOCK_MEANS)
	@$(MAKE) --no-print-directory fast-drop FAST_DROP_RUN=$(FASTB_SIGNOFF_RUN)

# Sign-off and own checks
fast-b-signoff: fast-design fast-b-gds
	@test -s $(GRADE_OUT)/final/$(TOP).def || { echo "fast-b-signoff: no release 1.4 layout in $(GRADE_OUT)/final, run make fast-gds"; exit 1; }
	$(SIGNOFF) $(FASTB_CONFIG) $(addprefix -D ,$(FASTB_DEFINES)) -j 4; status=$$?; \
	  $(MAKE) --no-print-directory fast-b-checks || status=1; exit $$status

# Virus against the other sustained runs, per tile, on this layout
.PHONY: fast-b-tiles
fast-b-tiles:
	@$(MAKE) --no-print-directory fast-tiles TILES_CONFIG=$(FASTB_CONFIG) TILES_DEFINES="$(FASTB_DEFINES)" \
	  TILES_LAYOUT=$(FASTB_BUILD)/final/$(TOP).def TILES_VIRUS=$(FASTB_SIGNOFF_RUN) \
	  TILES_OUT=build/signoff/fast-b-power TILES_WORK=$(GRADE_POWER_DIR)/fast-b

# Hand-off views of release 1.5 (make handoff builds release 1.6's)
# Its sign-off run also read release 1.4's DEF, the start of its frozen check.
.PHONY: fast-b-handoff
fast-b-handoff: fast-design
	@test -s $(FASTB_OUT)/final/$(TOP).gds || { echo "fast-b-handoff: no layout in $(FASTB_OUT)/final, run make fast-b-gds"; exit 1; }
	@$(FASTB_MAKE) handoff-build check-views test-check-views SIGNOFF_RUN=$(FASTB_SIGNOFF_RUN) \
	  HANDOFF_BASE_LAYOUT=$(GRADE_OUT)/final/$(TOP).def VIRUS_DESIGN=$(GRADE_OUT)/design.json \
	  VIRUS_MODELS=$(ECO_SRC)/tb/models

# Power and hold of release 1.4 against release 1.3
# Sign-off's power check of the grade runs once more on release 1.3's layout, which then draws its power at 1.5 GHz
# on the same activity, and the two sign-off runs are compared by unit, place, kind of cell and net. Release 1.3's
# timing comes from its own sign-off, since hold and insertion do not depend on the period.
FASTB_DIAGNOSIS := $(FASTB_OUT)/diagnosis
FASTB_DIAGNOSIS_RUN := build/signoff/release-1.3-fast-power
.PHONY: fast-b-diagnosis
fast-b-diagnosis: fast-design
	@rm -rf $(FASTB_DIAGNOSIS)/release-1.3 && mkdir -p $(FASTB_DIAGNOSIS)/release-1.3/synth $(FASTB_DIAGNOSIS)/release-1.3/final
	@ln -s $(GRADE_OUT)/design.json $(FASTB_DIAGNOSIS)/release-1.3/design.json
	@ln -s $(abspath $(ECO_OUT))/synth/$(TOP).v $(FASTB_DIAGNOSIS)/release-1.3/synth/$(TOP).v
	@ln -s $(abspath $(ECO_OUT))/final/$(TOP).def $(abspath $(ECO_OUT))/final/$(TOP).gds $(FASTB_DIAGNOSIS)/release-1.3/final/
	$(SIGNOFF) $(GRADE_CONFIG) --only power -j 2 --out $(FASTB_DIAGNOSIS_RUN) -D fast=$(FASTB_DIAGNOSIS)/release-1.3 \
	  -D eco=$(ECO_BUILD)
	python3 scripts/power_breakdown.py --a $(FASTB_DIAGNOSIS_RUN) --a-timing build/signoff/mcs-eco/timing \
	  --b build/signoff/mcs-fast --b-def $(GRADE_OUT)/final/$(TOP).def > $(FASTB_DIAGNOSIS)/breakdown.txt
	@tail -n 1 $(FASTB_DIAGNOSIS)/breakdown.txt
