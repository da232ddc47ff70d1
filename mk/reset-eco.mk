# Release 1.6: the die ports' valid in the cycle in which a core reset takes effect
# Release 1.6 is an ECO on release 1.5's final layout. Its sources are release 1.3's patched sources with the
# patches in eco/reset/ applied on top, and its constraints and design description are release 1.4's. The layout
# adds eight cells in place of fill and routes only the nets that it touched, in build/reset-eco.

RESET_BUILD ?= build/reset-eco
RESET_OUT := $(abspath $(RESET_BUILD))
RESET_SRC := $(RESET_BUILD)/src
RESET_CONFIG := signoff/mcs-reset-eco.toml
RESET_PATCHES := $(sort $(wildcard eco/reset/*.patch))
RESET_RTL_FILES := $(patsubst $(ECO_SRC)/%,$(RESET_SRC)/%,$(ECO_RTL_FILES))
RESET_BENCH_FILES = $(patsubst $(ECO_SRC)/%,$(RESET_SRC)/%,$(ECO_BENCH_FILES))
RESET_DEFINES := reset=$(RESET_BUILD) fastb=$(FASTB_BUILD) eco=$(ECO_BUILD)
RESET_SIGNOFF_RUN ?= build/signoff/mcs-reset-eco
RESET_CHECK_DIR := $(RESET_OUT)/checks
RESET_BASE ?= $(FASTB_OUT)/final/$(TOP)

# The layout's stages run with release 1.5's constraints and settings
RESET_MAKE = $(MAKE) --no-print-directory GRADE=fast-b GRADE_FROM=fast BUILD=$(FASTB_BUILD)

# Copy release 1.3's patched sources and apply the release's own patches
# The targets below make the copy first, under the copy's lock, and then their own files.
.PHONY: reset-eco-sources reset-eco-design reset-eco-synth
reset-eco-sources: eco-sources
	@mkdir -p $(RESET_OUT)/sources
	@flock $(RESET_OUT)/sources/lock $(MAKE) --no-print-directory $(RESET_SRC)/applied.txt

$(RESET_OUT)/sources/inputs.sha: FORCE
	@test -n "$(RESET_PATCHES)" || { echo "reset-eco-sources: no patch in eco/reset/"; exit 1; }
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) $(RESET_PATCHES) mk/eco.mk mk/reset-eco.mk,$(RESET_SRC))

$(RESET_SRC)/applied.txt: $(RESET_OUT)/sources/inputs.sha
	@rm -rf $(RESET_SRC)
	@mkdir -p $(RESET_SRC)
	@echo "reset-eco-sources: copying release 1.3's sources from $(ECO_SRC) to $(RESET_SRC)"
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $(RESET_SRC)/
	@for file in $(RESET_PATCHES); do \
	  echo "reset-eco-sources: applying $$file"; \
	  patch -p1 -d $(RESET_SRC) --batch --forward --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$$file \
	    > $(RESET_OUT)/sources/patch.log 2>&1 \
	    || { cat $(RESET_OUT)/sources/patch.log; echo "reset-eco-sources: $$file does not apply"; exit 1; }; \
	done
	@sed -i 's#"$(ECO_SRC)/#"$(RESET_SRC)/#' $(RESET_SRC)/design.json
	@! grep -q '"$(ECO_SRC)/' $(RESET_SRC)/design.json || { echo "reset-eco-sources: design.json still names $(ECO_SRC)"; exit 1; }
	@printf '%s\n' $(ECO_PATCHES) $(RESET_PATCHES) > $@
	@echo "reset-eco-sources: done, sources in $(RESET_SRC)"

# The design description with release 1.4's clock, settings and constraints
reset-eco-design: reset-eco-sources
	@$(MAKE) --no-print-directory $(RESET_OUT)/design.json

$(RESET_OUT)/design.json: $(RESET_SRC)/applied.txt scripts/grade_design.py flow/fast/settings.mk constraints/fast/func.sdc \
    constraints/fast/shift.sdc
	@python3 scripts/grade_design.py --input $(RESET_SRC)/design.json --output $@ --clock clk_core \
	  --period-ns $(GRADE_PERIOD_NS) --config flow/fast/settings.mk --sdc constraints/fast/func.sdc constraints/fast/shift.sdc

# Synthesis of the patched RTL, with the constraints that release 1.5's netlist was synthesized with
RESET_SYNTH_SDC := $(CURDIR)/constraints/func.sdc
reset-eco-synth: reset-eco-sources
	@$(MAKE) --no-print-directory $(RESET_OUT)/synth/$(TOP).v

$(RESET_OUT)/synth/inputs.sha: $(RESET_SRC)/applied.txt FORCE
	$(call stamp,$(RESET_RTL_FILES) $(RESET_SYNTH_SDC) tools/synth.tcl tools/tools.mk,$(TOP))

$(RESET_OUT)/synth/$(TOP).v: $(RESET_OUT)/synth/inputs.sha
	@rm -rf $(RESET_OUT)/synth/stages
	@echo "reset-eco-synth: running, log in $(RESET_OUT)/synth/synth.log"
	@cd $(RESET_OUT)/synth && STAGE_DIR=$(RESET_OUT)/synth SYNTH_DIR=$(RESET_OUT)/synth SDC_FILE=$(RESET_SYNTH_SDC) \
	  RTL_FILES="$(abspath $(RESET_RTL_FILES))" $(SYNTH) > synth.log 2>&1 \
	  || { tail -n 30 synth.log; echo "reset-eco-synth: failed"; exit 1; }
	@echo "reset-eco-synth: done"

# Sign-off of the patched design description and bench
.PHONY: reset-eco-bench test-reset-eco-bench
reset-eco-bench: reset-eco-design
	$(SIGNOFF) $(RESET_CONFIG) $(addprefix -D ,$(RESET_DEFINES)) --only lock,design,bench -j 8 \
	  --out build/signoff/reset-eco-bench

# ECO on release 1.5's final layout
# The script puts the new gates and the reset's repeaters into the fill, and routes only the nets that it touched.
# The repeaters stand about RESET_ECO_SPACING um apart.
export RESET_ECO_GATE := NOR2x2_ASAP7_75t_SL
export RESET_ECO_REPEATER := BUFx12f_ASAP7_75t_SL
export RESET_ECO_SPACING := 120
.PHONY: reset-eco-layout reset-eco-gds
reset-eco-layout:
	@$(RESET_MAKE) $(RESET_OUT)/final/$(TOP).odb

$(RESET_OUT)/final/inputs.sha: $(RESET_BASE).odb FORCE
	$(call stamp,$< eco/reset.tcl eco/route_touched.tcl $(POST_INPUTS),$(RESET_ECO_GATE) $(RESET_ECO_REPEATER) \
	  $(RESET_ECO_SPACING))

$(RESET_OUT)/final/$(TOP).odb: $(RESET_OUT)/final/inputs.sha
	@echo "reset-eco-layout: running, log in $(RESET_OUT)/final/eco.log"
	@cd $(RESET_OUT)/final && STAGE_DIR=$(RESET_OUT)/final BASE_DB=$(RESET_BASE).odb TOP=$(TOP) \
	  $(PNR) $(CURDIR)/eco/reset.tcl > eco.log 2>&1 \
	  || { tail -n 30 eco.log; echo "reset-eco-layout: failed"; exit 1; }
	@echo "reset-eco-layout: done"

reset-eco-gds:
	@$(RESET_MAKE) $(RESET_OUT)/final/$(TOP).gds

$(RESET_OUT)/final/$(TOP).gds: $(RESET_OUT)/final/$(TOP).odb flow/gds.sh
	@echo "reset-eco-gds: merging, log in $(RESET_OUT)/final/gds.log"
	@OUT_DIR=$(RESET_OUT)/final TOP=$(TOP) bash flow/gds.sh > $(RESET_OUT)/final/gds.log 2>&1 \
	  || { tail -n 30 $(RESET_OUT)/final/gds.log; echo "reset-eco-gds: failed"; exit 1; }
	@echo "reset-eco-gds: done"

# The patched bench on the RTL without the mend
# Both resets runs must end in BENCH FAIL with every die's valid high at the third core edge after the pin fell,
# through release 1.3's rule for its own patched bench.
RESET_UNMENDED := 'die0_valid high at core edge 3 after rst_core_n fell' \
  'die1_valid high at core edge 3 after rst_core_n fell' \
  'die2_valid high at core edge 3 after rst_core_n fell' \
  'die3_valid high at core edge 3 after rst_core_n fell'


test-reset-eco-bench: reset-eco-sources
	$(call eco_bad_run,unmended_resets_1,$(ECO_RTL_FILES),+test=resets +seed=1,$(RESET_UNMENDED),$(RESET_CHECK_DIR),$(RESET_BENCH_FILES))
	$(call eco_bad_run,unmended_resets_2,$(ECO_RTL_FILES),+test=resets +seed=2,$(RESET_UNMENDED),$(RESET_CHECK_DIR),$(RESET_BENCH_FILES))
	@echo "test-reset-eco-bench: the patched bench failed on the unmended RTL as expected"

# The project's own checks of the ECO layout
# First, release 1.5's final netlist and DEF, which the ECO starts from, must equal their digests. Then each check
# runs as on release 1.5, pointed at the ECO's database, netlist and sign-off run. The global route's
# overflow is release 1.5's, since the ECO routes only the nets that it touched. The spare cells are all still
# free, and the clock tree is release 1.5's, so its stated means hold.
RESET_FINAL := $(RESET_OUT)/final/$(TOP)
.PHONY: reset-eco-checks reset-eco-signoff reset-eco-check-flow
reset-eco-check-flow:
	@$(RESET_MAKE) check-flow CHECK_DB=$(RESET_FINAL).odb CHECK_FLOW_DIR=$(RESET_OUT)/check-flow

reset-eco-checks: reset-eco-sources reset-eco-synth
	@$(MAKE) --no-print-directory fast-b-check-frozen
	@$(MAKE) --no-print-directory reset-eco-check-flow
	@$(RESET_MAKE) check-spares SPARES_DB=$(RESET_FINAL).odb CHECK_DIR=$(RESET_CHECK_DIR)
	@$(RESET_MAKE) check-layout check-clocks test-check-clock-mean LAYOUT_DEF=$(RESET_FINAL).def \
	  SPEF=$(RESET_FINAL).spef CHECK_DIR=$(RESET_CHECK_DIR) $(FASTB_CLOCK_MEANS)
	@$(RESET_MAKE) check-scan-shift NETLIST=$(RESET_FINAL).v CHECK_DIR=$(RESET_CHECK_DIR)
	@$(MAKE) --no-print-directory check-reset-x RTL_FILES="$(RESET_RTL_FILES)" CHECK_DIR=$(RESET_CHECK_DIR)
	@$(MAKE) --no-print-directory reset-eco-equivalence test-reset-eco-equivalence
	@$(MAKE) --no-print-directory fast-drop FAST_DROP_RUN=$(RESET_SIGNOFF_RUN)

# Sign-off and own checks
reset-eco-signoff: reset-eco-design reset-eco-synth reset-eco-gds
	@test -s $(FASTB_OUT)/final/$(TOP).def || { echo "reset-eco-signoff: no release 1.5 layout in $(FASTB_OUT)/final"; exit 1; }
	$(SIGNOFF) $(RESET_CONFIG) $(addprefix -D ,$(RESET_DEFINES)) -j 4; status=$$?; \
	  $(MAKE) --no-print-directory reset-eco-checks || status=1; exit $$status

# Hand-off views of release 1.6, the current release
# Its sign-off run also read release 1.5's DEF, the start of its frozen check.
.PHONY: handoff reset-eco-handoff
handoff: reset-eco-handoff
reset-eco-handoff: reset-eco-design
	@test -s $(RESET_FINAL).gds || { echo "reset-eco-handoff: no layout in $(RESET_OUT)/final, run make reset-eco-gds"; exit 1; }
	@$(RESET_MAKE) handoff-build check-views test-check-views FINAL_DIR=$(RESET_OUT)/final \
	  HANDOFF_DIR=$(RESET_OUT)/handoff HANDOFF_WORK=$(RESET_OUT)/handoff-work CHECK_DIR=$(RESET_CHECK_DIR) \
	  SIGNOFF_RUN=$(RESET_SIGNOFF_RUN) HANDOFF_BASE_LAYOUT=$(FASTB_OUT)/final/$(TOP).def VIRUS_DIR=$(RESET_OUT)/virus \
	  VIRUS_NETLIST=$(RESET_FINAL).v VIRUS_DESIGN=$(RESET_OUT)/design.json VIRUS_MODELS=$(RESET_SRC)/tb/models
	@$(MAKE) --no-print-directory reset-eco-queue-reads

# Share of the virus window's cycles in which each die's queue sends an entry, on release 1.6's netlist
.PHONY: reset-eco-queue-reads
reset-eco-queue-reads: reset-eco-design
	@$(RESET_MAKE) virus-queue-reads test-virus-queue-reads VIRUS_DIR=$(RESET_OUT)/virus VIRUS_NETLIST=$(RESET_FINAL).v \
	  VIRUS_DESIGN=$(RESET_OUT)/design.json VIRUS_MODELS=$(RESET_SRC)/tb/models

# Virus against the other sustained runs, per tile, on this layout
.PHONY: reset-eco-tiles
reset-eco-tiles:
	@$(MAKE) --no-print-directory fast-tiles TILES_CONFIG=$(RESET_CONFIG) TILES_DEFINES="$(RESET_DEFINES)" \
	  TILES_LAYOUT=$(RESET_FINAL).def TILES_VIRUS=$(RESET_SIGNOFF_RUN) \
	  TILES_OUT=build/signoff/reset-eco-power TILES_WORK=$(GRADE_POWER_DIR)/reset-eco

# Picture of the routed layout, drawn as release 1.5's, with a half-width copy for the README
.PHONY: reset-eco-picture
reset-eco-picture: $(RESET_OUT)/final/routed.png
$(RESET_OUT)/final/routed.png: $(RESET_FINAL).odb flow/picture.tcl
	@echo "reset-eco-picture: drawing $@"
	@cd $(RESET_OUT)/final && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESET_FINAL).def PICTURE=$@ PICTURE_SPARES=1 \
	  $(OPENROAD) $(FLOW_DIR)/picture.tcl > picture.log 2>&1 || { tail -n 20 picture.log; exit 1; }
	@convert $@ -resize 1200x $(RESET_OUT)/final/routed-small.png
	@echo "reset-eco-picture: $@ and routed-small.png"
