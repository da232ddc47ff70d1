# Release 1.3 register change

ECO_BUILD ?= build/eco
ECO_OUT := $(abspath $(ECO_BUILD))
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/mcs-eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(shell find rtl tb -type f)) design.json

# Patched RTL and bench in the order of the design description
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))

.PHONY: eco-sources eco-synth eco-bench test-eco-bench

# Copy the frozen sources and apply the patches
# The copied design description is made to name the copy's files, so that sign-off reads the patched RTL and bench.
# Two makes can ask for the copy at once (a grade's flow beside the ECO), so each takes a lock on the folder first,
# and the second finds the copy made.
.PHONY: eco-sources-locked
eco-sources:
	@mkdir -p $(ECO_OUT)/sources
	@flock $(ECO_OUT)/sources/lock $(MAKE) --no-print-directory eco-sources-locked

eco-sources-locked: $(ECO_SRC)/applied.txt

$(ECO_OUT)/sources/inputs.sha: FORCE
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: no patch in eco/"; exit 1; }
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) mk/eco.mk,$(ECO_SRC))

$(ECO_SRC)/applied.txt: $(ECO_OUT)/sources/inputs.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@echo "eco-sources: copying rtl/, tb/ and design.json to $(ECO_SRC)"
	@cp -r rtl tb design.json $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
	  echo "eco-sources: applying $$file"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$$file \
	    > $(ECO_OUT)/sources/patch.log 2>&1 \
	    || { cat $(ECO_OUT)/sources/patch.log; echo "eco-sources: $$file does not apply"; exit 1; }; \
	done
	@sed -i -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	@printf '%s\n' $(ECO_PATCHES) > $@
	@echo "eco-sources: done, sources in $(ECO_SRC)"

# Synthesis of the patched RTL, as the base's synthesis stage
eco-synth: $(ECO_OUT)/synth/$(TOP).v

$(ECO_OUT)/synth/inputs.sha: $(ECO_SRC)/applied.txt FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk,$(TOP))

$(ECO_OUT)/synth/$(TOP).v: $(ECO_OUT)/synth/inputs.sha
	@rm -rf $(ECO_OUT)/synth/stages
	@echo "eco-synth: running, log in $(ECO_OUT)/synth/synth.log"
	@cd $(ECO_OUT)/synth && STAGE_DIR=$(ECO_OUT)/synth SYNTH_DIR=$(ECO_OUT)/synth \
	  RTL_FILES="$(abspath $(ECO_RTL_FILES))" $(SYNTH) > synth.log 2>&1 \
	  || { tail -n 30 synth.log; echo "eco-synth: failed"; exit 1; }
	@echo "eco-synth: done"

# Sign-off of the patched design description and bench
eco-bench: eco-sources
	$(SIGNOFF) $(ECO_CONFIG) -D eco=$(ECO_BUILD) --only lock,design,bench -j 8 --out build/signoff/eco-bench

# The patched bench on bad inputs
# Each run goes on past a register check that fails (+keep_going), and must end in BENCH FAIL with every
# expected message. The unpatched RTL fails the checks that expect a draw header or revision 1. The patched
# RTL with the STATUS[1] holding register tied high fails those that expect bit 1 low.
ECO_CHECK_DIR := $(ECO_OUT)/checks
ECO_HIGH_CSR := $(ECO_CHECK_DIR)/draw_ready_high/csr.sv
ECO_HIGH_RTL = $(patsubst $(ECO_SRC)/rtl/csr.sv,$(ECO_HIGH_CSR),$(ECO_RTL_FILES))
ECO_STATUS := draw_ready: STATUS [0-9a-f]+
ECO_OLD_ID := 4d4300[0-9a-f]{2}

ECO_UNPATCHED_REGISTERS := \
  'revision: register ID after power-up reads $(ECO_OLD_ID), revision 1 expected' \
  'register ID at 0060 reads $(ECO_OLD_ID), expected 4d4301' \
  '$(ECO_STATUS) read -?[0-9]+ core edges after a complete draw header, bit 1 must be 1' \
  '$(ECO_STATUS) read -?[0-9]+ core edges after a lone draw header, bit 1 must be 1' \
  '$(ECO_STATUS) read -?[0-9]+ core edges after a short draw header, bit 1 must be 1' \
  '$(ECO_STATUS) reads idle with bit 1 at 0, but the beats taken leave a complete draw header' \
  'read-data hold: WATERMARK2 then ID ' \
  'read-data hold: WATERMARK1 then ID ' \
  'read-data hold: WATERMARK2 then STATUS ' \
  'read-data hold: STATUS then ID '

ECO_UNPATCHED_RESETS := \
  'revision: register ID in the first cycle after the register reset reads $(ECO_OLD_ID)' \
  'revision: ID $(ECO_OLD_ID) in the first access after a core reset' \
  'revision: ID $(ECO_OLD_ID) in the first cycle after a register reset' \
  '$(ECO_STATUS) in the first cycle after a register reset, bit 1 must be 1'

ECO_HIGH_REGISTERS := \
  '$(ECO_STATUS) after reset, bit 1 must be 0' \
  '$(ECO_STATUS) read -?[0-9]+ core edges after a complete draw header, bit 1 must be 0' \
  '$(ECO_STATUS) read -?[0-9]+ core edges after a lone draw header, bit 1 must be 0' \
  '$(ECO_STATUS) read -?[0-9]+ core edges after a short draw header, bit 1 must be 0' \
  '$(ECO_STATUS) reads idle with bit 1 at 1, but the beats taken leave no complete draw header' \
  'read-data hold: WATERMARK1 then STATUS ' \
  'read-data hold: ID then STATUS '

ECO_HIGH_RESETS := \
  '$(ECO_STATUS) after reset, bit 1 must be 0' \
  '$(ECO_STATUS) performed in the first core cycle after a core reset, bit 1 must be 0' \
  '$(ECO_STATUS) in the first register cycle after a core reset, bit 1 must be 0' \
  '$(ECO_STATUS) in the first cycle after a register reset, bit 1 must be 0' \
  '$(ECO_STATUS) in the first register cycle after both resets, bit 1 must be 0'

# Arguments: run name, RTL files, plusargs, expected messages after BENCH FAIL, and optionally the check folder and
# the bench files, release 1.3's unless given.
define eco_bad_run
	@mkdir -p $(or $(5),$(ECO_CHECK_DIR))/$(1)
	@printf '%s\n' $(abspath $(wildcard tb/models/*.sv) $(2) $(or $(6),$(ECO_BENCH_FILES))) > $(or $(5),$(ECO_CHECK_DIR))/$(1)/files.f
	@echo "$(1): simulating the patched bench with $(3), log in $(or $(5),$(ECO_CHECK_DIR))/$(1)/sim.log"
	@start=$$SECONDS; timeout 600 $(call SIMULATE,$(or $(5),$(ECO_CHECK_DIR))/$(1)/files.f,mcs_tb,1) $(3) +keep_going \
	  > $(or $(5),$(ECO_CHECK_DIR))/$(1)/sim.log 2>&1; status=$$?; \
	  echo "$(1): simulation exit $$status after $$((SECONDS - start)) s"; \
	  missing=""; \
	  for pattern in $(4); do \
	    count=$$(grep -cE "^BENCH FAIL $$pattern" $(or $(5),$(ECO_CHECK_DIR))/$(1)/sim.log); \
	    if [ $$count -gt 0 ]; then echo "$(1): $$count times: $$pattern"; else missing="$$missing '$$pattern'"; fi; \
	  done; \
	  last=$$(grep '^BENCH ' $(or $(5),$(ECO_CHECK_DIR))/$(1)/sim.log | tail -n 1); \
	  echo "$(1): $${last%% (test*}"; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -z "$$missing" ] \
	      && echo "$$last" | grep -qE '^BENCH FAIL [0-9]+ register checks missed'; then \
	    echo "$(1): failed as expected"; \
	  else \
	    echo "$(1): not the expected failure (exit $$status, messages missing:$${missing:- none})"; exit 1; \
	  fi
endef

# Tie the STATUS[1] holding register high in a copy of the patched csr
$(ECO_HIGH_CSR): $(ECO_SRC)/applied.txt
	@mkdir -p $(@D)
	@sed "s/has_draw_held <= has_draw;/has_draw_held <= 1'b1;/" $(ECO_SRC)/rtl/csr.sv > $@
	@grep -q "has_draw_held <= 1'b1;" $@ \
	  || { rm -f $@; echo "test-eco-bench: no STATUS[1] holding register in $(ECO_SRC)/rtl/csr.sv"; exit 1; }

test-eco-bench: eco-sources $(ECO_HIGH_CSR)
	$(call eco_bad_run,unpatched_registers,$(RTL_FILES),+test=registers,$(ECO_UNPATCHED_REGISTERS))
	$(call eco_bad_run,unpatched_resets,$(RTL_FILES),+test=resets +seed=1,$(ECO_UNPATCHED_RESETS))
	$(call eco_bad_run,draw_ready_high_registers,$(ECO_HIGH_RTL),+test=registers,$(ECO_HIGH_REGISTERS))
	$(call eco_bad_run,draw_ready_high_resets,$(ECO_HIGH_RTL),+test=resets +seed=1,$(ECO_HIGH_RESETS))
	@echo "test-eco-bench: every check of the patched bench failed as expected"

# Metal-only ECO on the base's final layout
# The script rewires spare cells already placed and routes only the nets it touched, in a build folder of its own.
export ECO_REPEATERS ?= 1
export ECO_TAP_REACH ?= 40
ECO_BASE ?= $(OUT)/final/$(TOP)
.PHONY: eco-layout eco-gds
eco-layout: $(ECO_OUT)/final/$(TOP).odb

$(ECO_OUT)/final/inputs.sha: $(ECO_BASE).odb FORCE
	$(call stamp,$< $(ECO_BASE).v eco/status.tcl eco/route_touched.tcl eco/find_nets.py $(POST_INPUTS),$(ECO_REPEATERS) \
	  $(ECO_TAP_REACH))

$(ECO_OUT)/final/$(TOP).odb: $(ECO_OUT)/final/inputs.sha
	@echo "eco-layout: running, log in $(ECO_OUT)/final/eco.log"
	@python3 eco/find_nets.py --netlist $(ECO_BASE).v --liberty $(LIB_FILES) \
	  --output $(ECO_OUT)/final/base_nets.tcl > $(ECO_OUT)/final/find_nets.log 2>&1 \
	  || { cat $(ECO_OUT)/final/find_nets.log; echo "eco-layout: failed"; exit 1; }
	@cd $(ECO_OUT)/final && STAGE_DIR=$(ECO_OUT)/final BASE_DB=$(abspath $(ECO_BASE)).odb \
	  BASE_NETS=$(ECO_OUT)/final/base_nets.tcl TOP=$(TOP) $(PNR) $(CURDIR)/eco/status.tcl > eco.log 2>&1 \
	  || { tail -n 30 eco.log; echo "eco-layout: failed"; exit 1; }
	@echo "eco-layout: done"

eco-gds: $(ECO_OUT)/final/$(TOP).gds
$(ECO_OUT)/final/$(TOP).gds: $(ECO_OUT)/final/$(TOP).odb flow/gds.sh
	@echo "eco-gds: merging, log in $(ECO_OUT)/final/gds.log"
	@OUT_DIR=$(ECO_OUT)/final TOP=$(TOP) bash flow/gds.sh > $(ECO_OUT)/final/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_OUT)/final/gds.log; echo "eco-gds: failed"; exit 1; }
	@echo "eco-gds: done"

# The project's own checks of the ECO layout
# Each runs as on the base, pointed at the ECO's database and netlist. The scan chains are the base's, since the
# ECO keeps every chain, and the spares in use are left out of the spare pool's checks. First, the final netlist and
# DEF must equal release 1.3's digests; last, the two final DEFs are compared: only the touched nets' wires may differ.
.PHONY: eco-checks
eco-checks: eco-layout eco-synth
	@$(MAKE) --no-print-directory eco-check-frozen
	@$(MAKE) --no-print-directory check-flow CHECK_DB=$(ECO_OUT)/final/$(TOP).odb CHECK_FLOW_DIR=$(ECO_OUT)/check-flow
	@$(MAKE) --no-print-directory check-spares SPARES_DB=$(ECO_OUT)/final/$(TOP).odb \
	  USED_SPARES=$(ECO_OUT)/final/spares_used.csv CHECK_DIR=$(ECO_CHECK_DIR)
	@$(MAKE) --no-print-directory check-layout check-clocks LAYOUT_DEF=$(ECO_OUT)/final/$(TOP).def \
	  SPEF=$(ECO_OUT)/final/$(TOP).spef CHECK_DIR=$(ECO_CHECK_DIR)
	@$(MAKE) --no-print-directory check-scan-shift NETLIST=$(ECO_OUT)/final/$(TOP).v CHECK_DIR=$(ECO_CHECK_DIR)
	@$(MAKE) --no-print-directory eco-equivalence
	@$(MAKE) --no-print-directory test-eco-equivalence
	@$(MAKE) --no-print-directory eco-layout-diff
	@$(MAKE) --no-print-directory test-eco-layout-diff

# Sign-off of the ECO layout and its own checks
.PHONY: eco-signoff
eco-signoff: eco-sources eco-synth eco-gds
	$(SIGNOFF) $(ECO_CONFIG) -D eco=$(ECO_BUILD) -D base=$(BUILD) -j 4; status=$$?; \
	  $(MAKE) --no-print-directory eco-checks || status=1; exit $$status

# Hand-off views of the ECO layout, the views of release 1.3
# The base's hand-off rules, pointed at the ECO's final layout, its own hand-off folders and its sign-off run. Like
# the base's, they never rebuild the layout, and the power-virus activity comes from the patched bench on the ECO
# netlist. The views are compared with flat timing of the ECO netlist, and the comparison is seen to fail on a
# shifted arc.
ECO_SIGNOFF_RUN ?= build/signoff/mcs-eco
.PHONY: eco-handoff
eco-handoff: eco-sources
	@test -s $(ECO_OUT)/final/$(TOP).gds || { echo "eco-handoff: no ECO layout in $(ECO_OUT)/final, run make eco-gds"; exit 1; }
	@$(MAKE) --no-print-directory handoff-build check-views test-check-views FINAL_DIR=$(ECO_OUT)/final \
	  HANDOFF_DIR=$(ECO_OUT)/handoff HANDOFF_WORK=$(ECO_OUT)/handoff-work CHECK_DIR=$(ECO_CHECK_DIR) \
	  SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) HANDOFF_BASE_LAYOUT=$(OUT)/final/$(TOP).def VIRUS_DIR=$(ECO_OUT)/virus VIRUS_NETLIST=$(ECO_OUT)/final/$(TOP).v \
	  VIRUS_DESIGN=$(ECO_SRC)/design.json VIRUS_MODELS=$(ECO_SRC)/tb/models

# Slack of the ECO's new paths with the parasitics of the ECO's sign-off run, at SS and FF in both modes
# One session a corner and mode, so that no corner's delays reach another's, in the timing tool that sign-off's
# timing runs. It reads the layout as it stands.
ECO_PATH_CORNERS := ss ff
ECO_PATHS_DIR := $(ECO_OUT)/paths
.PHONY: eco-paths
eco-paths:
	@test -s $(ECO_OUT)/final/$(TOP).def || { echo "eco-paths: no ECO layout in $(ECO_OUT)/final"; exit 1; }
	@mkdir -p $(ECO_PATHS_DIR)
	@for mode in $(HANDOFF_MODES); do for corner in $(ECO_PATH_CORNERS); do \
	  spef=$(ECO_SIGNOFF_RUN)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	  case $$corner in ss) libs="$(call corner_libraries,ss)";; ff) libs="$(call corner_libraries,ff)";; esac; \
	  echo "eco-paths: $$mode at $$corner, log in $(ECO_PATHS_DIR)/$${mode}_$$corner.log"; \
	  LAYOUT_DEF=$(ECO_OUT)/final/$(TOP).def CORNER_LIBS="$$libs" SPEF=$$spef MODE_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    USED_SPARES=$(ECO_OUT)/final/spares_used.csv REPORT=$(ECO_PATHS_DIR)/$${mode}_$$corner.rpt \
	    TABLE=$(ECO_PATHS_DIR)/$${mode}_$$corner.tsv CORNER=$$corner MODE=$$mode \
	    $(CHECK_OPENROAD) eco/paths.tcl > $(ECO_PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_PATHS_DIR)/$${mode}_$$corner.log; echo "eco-paths: $$mode at $$corner failed"; exit 1; }; \
	  grep -E '^\S+/(D|Y) +setup' $(ECO_PATHS_DIR)/$${mode}_$$corner.log; \
	done; done
	@echo "eco-paths: tables in $(ECO_PATHS_DIR)"

# Sections, nets and layers that the ECO changed, from the base's and the ECO's final DEFs
# Every section but the nets must be equal, and the nets that changed must be those that the ECO touched.
.PHONY: eco-layout-diff test-eco-layout-diff
ECO_DIFF_INPUTS = $(OUT)/final/$(TOP).def $(ECO_OUT)/final/$(TOP).def $(ECO_OUT)/final/touched_nets.txt
eco-layout-diff:
	@for file in $(ECO_DIFF_INPUTS); do test -s $$file || { echo "eco-layout-diff: $$file is missing"; exit 1; }; done
	@mkdir -p $(ECO_CHECK_DIR)
	@python3 eco/layout_diff.py --base $(OUT)/final/$(TOP).def --eco $(ECO_OUT)/final/$(TOP).def \
	  --touched $(ECO_OUT)/final/touched_nets.txt --output $(ECO_CHECK_DIR)/layout_diff.tsv

# The bad input moves one wire of a net that the ECO did not touch.
test-eco-layout-diff:
	@for file in $(ECO_DIFF_INPUTS); do test -s $$file || { echo "test-eco-layout-diff: $$file is missing"; exit 1; }; done
	@mkdir -p $(ECO_CHECK_DIR)/layout_diff_bad
	@python3 tests/cases/shift_untouched_wire.py --input $(ECO_OUT)/final/$(TOP).def \
	  --touched $(ECO_OUT)/final/touched_nets.txt --output $(ECO_CHECK_DIR)/layout_diff_bad/$(TOP).def
	@python3 eco/layout_diff.py --base $(OUT)/final/$(TOP).def --eco $(ECO_CHECK_DIR)/layout_diff_bad/$(TOP).def \
	  --touched $(ECO_OUT)/final/touched_nets.txt --output $(ECO_CHECK_DIR)/layout_diff_bad/layout_diff.tsv \
	  > $(ECO_CHECK_DIR)/layout_diff_bad/check.log 2>&1; status=$$?; rm -f $(ECO_CHECK_DIR)/layout_diff_bad/$(TOP).def; \
	  if [ $$status -eq 0 ]; then \
	    echo "test-eco-layout-diff: the comparison passed a moved wire of an untouched net"; exit 1; \
	  elif grep -q '^layout_diff: FAIL 1 nets changed that the ECO did not touch' \
	      $(ECO_CHECK_DIR)/layout_diff_bad/check.log; then \
	    grep '^layout_diff: FAIL' $(ECO_CHECK_DIR)/layout_diff_bad/check.log; \
	    echo "test-eco-layout-diff: failed as expected"; \
	  else \
	    tail -n 5 $(ECO_CHECK_DIR)/layout_diff_bad/check.log; echo "test-eco-layout-diff: not the expected failure"; exit 1; \
	  fi

# Pictures of the ECO layout: the whole block and the part that the ECO rewired, with every spare cell in one colour
# and the touched nets and used spares in another
ECO_PICTURE_AREA ?= 0 5 230 62
.PHONY: eco-picture
eco-picture: $(ECO_OUT)/final/routed.png $(ECO_OUT)/final/eco-zoom.png
$(ECO_OUT)/final/routed.png $(ECO_OUT)/final/eco-zoom.png &: $(ECO_OUT)/final/$(TOP).odb flow/picture.tcl
	@echo "eco-picture: drawing $(ECO_OUT)/final/routed.png and eco-zoom.png"
	@cd $(ECO_OUT)/final && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_OUT)/final/$(TOP).def PICTURE=routed.png \
	  PICTURE_SPARES=1 PICTURE_ECO_DIR=$(ECO_OUT)/final $(OPENROAD) $(FLOW_DIR)/picture.tcl > picture.log 2>&1 \
	  || { tail -n 20 picture.log; exit 1; }
	@cd $(ECO_OUT)/final && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_OUT)/final/$(TOP).def PICTURE=eco-zoom.png \
	  PICTURE_SPARES=1 PICTURE_ECO_DIR=$(ECO_OUT)/final PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  $(OPENROAD) $(FLOW_DIR)/picture.tcl > picture-zoom.log 2>&1 || { tail -n 20 picture-zoom.log; exit 1; }
	@grep -h '^picture:' $(ECO_OUT)/final/picture.log
	@test -s $(ECO_OUT)/final/routed.png && test -s $(ECO_OUT)/final/eco-zoom.png
