# Layout checks

CHECK_OPENROAD := timeout 1800 openroad -no_init -no_splash -threads 4 -exit
CHECK_DIR ?= $(OUT)/checks
LAYOUT_DEF ?= $(OUT)/final/mcs_top.def
CLOCKS_DEF ?= $(LAYOUT_DEF)
SPEF ?= $(wildcard $(OUT)/final/mcs_top.spef)
CLOCKS_PENDING ?= signoff/pending

# Give the floorplan check the routed layout once it exists
ROUTED_DEF ?= $(wildcard $(OUT)/final/mcs_top.def)
export ROUTED_DEF

# Run one check, keeping its log and showing its verdicts
define run_check
	@mkdir -p $(CHECK_DIR)
	@echo "$(1): running, log in $(CHECK_DIR)/$(1).log"
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -vE '^\[(INFO|WARNING) |^\s' $(CHECK_DIR)/$(1).log; \
	  [ $$status -eq 124 ] && echo "$(1): timed out"; \
	  exit $$status
endef

# Run one check on a bad input, and pass only when it fails with the named verdicts
define expect_failure
	@mkdir -p $(CHECK_DIR)
	@echo "$(1): running on a bad input, log in $(CHECK_DIR)/$(1).log"
	@$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(FAIL|SKIP) |^check_[a-z]+:|^Error|^\[ERROR' $(CHECK_DIR)/$(1).log; \
	  missing=""; \
	  for name in $(3); do grep -q "^FAIL $$name:" $(CHECK_DIR)/$(1).log || missing="$$missing $$name"; done; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^check_[a-z]*: FAIL' $(CHECK_DIR)/$(1).log && [ -z "$$missing" ]; then \
	    echo "$(1): failed as expected"; \
	  else \
	    echo "$(1): not the expected failure (exit $$status, verdicts missing:$${missing:- none})"; exit 1; \
	  fi
endef

.PHONY: check-layout check-clocks check-clocks-slow check-clocks-fast check-spares
.PHONY: test-layout-checks test-check-layout test-check-clocks test-check-scan test-check-routing test-check-macros
.PHONY: test-check-spares

# SLVT share
check-layout:
	$(call run_check,check_layout,LAYOUT_DEF=$(abspath $(LAYOUT_DEF)) $(CHECK_OPENROAD) scripts/check_layout.tcl)

# Clock skew and port registers, one corner per session
check-clocks: check-clocks-slow check-clocks-fast
check-clocks-slow check-clocks-fast: check-clocks-%:
	$(call run_check,check_clocks_$*,CORNER=$* LAYOUT_DEF=$(abspath $(CLOCKS_DEF)) SPEF=$(SPEF) \
	  PENDING_FILE=$(abspath $(CLOCKS_PENDING)) \
	  $(CHECK_OPENROAD) scripts/check_clocks.tcl)

# Spare cells of the final layout, or of the placed one before routing
SPARES_DB ?= $(firstword $(wildcard $(OUT)/final/$(TOP).odb) $(OUT)/place/place.odb)
USED_SPARES ?=
check-spares:
	$(call run_check,check_spares,CHECK_DB=$(abspath $(SPARES_DB)) SETTINGS_FILE="$(abspath $(CHECK_SETTINGS))" \
	  USED_SPARES=$(USED_SPARES) timeout 1800 $(PNR) scripts/check_spares.tcl)

# Bad inputs that each check must refuse
test-layout-checks: test-check-layout test-check-clocks test-check-scan test-check-routing test-check-macros \
  test-check-spares

test-check-layout:
	$(call expect_failure,bad_slvt_share,LAYOUT_DEF=$(CURDIR)/tests/cases/slvt_over_share.def \
	  $(CHECK_OPENROAD) scripts/check_layout.tcl,slvt_share)

# The skew case delays the clock of one die port register in the layout under test, the SRAM case the clock pin of
# one die queue bank, which the flops alone would pass, and the parasitics case gives it a SPEF without clock nets.
test-check-clocks:
	@mkdir -p $(CHECK_DIR)
	@echo "bad_clock: writing $(CHECK_DIR)/delayed_clock.def"
	@LAYOUT_DEF=$(abspath $(CLOCKS_DEF)) DELAYED_DEF=$(CHECK_DIR)/delayed_clock.def \
	  $(CHECK_OPENROAD) tests/cases/delay_clock_pin.tcl > $(CHECK_DIR)/delay_clock_pin.log 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/delay_clock_pin.log; exit 1; }
	$(call expect_failure,bad_clock,CORNER=slow LAYOUT_DEF=$(CHECK_DIR)/delayed_clock.def SPEF= \
	  $(CHECK_OPENROAD) scripts/check_clocks.tcl,clk_core_skew clk_core_port_registers)
	@name=$$(sed -n 's/^Delayed register: //p' $(CHECK_DIR)/delay_clock_pin.log); \
	  if grep -qF "latest $$name)" $(CHECK_DIR)/bad_clock.log && grep -qF "($$name)" $(CHECK_DIR)/bad_clock.log; then \
	    echo "bad_clock: $$name is the latest flop and the worst port register"; \
	  else \
	    echo "bad_clock: the delayed register '$$name' is not the one reported"; exit 1; \
	  fi
	@echo "bad_sram_clock: writing $(CHECK_DIR)/delayed_sram_clock.def"
	@LAYOUT_DEF=$(abspath $(CLOCKS_DEF)) DELAYED_DEF=$(CHECK_DIR)/delayed_sram_clock.def \
	  $(CHECK_OPENROAD) tests/cases/delay_sram_clock_pin.tcl > $(CHECK_DIR)/delay_sram_clock_pin.log 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/delay_sram_clock_pin.log; exit 1; }
	$(call expect_failure,bad_sram_clock,CORNER=slow LAYOUT_DEF=$(CHECK_DIR)/delayed_sram_clock.def SPEF= \
	  $(CHECK_OPENROAD) scripts/check_clocks.tcl,clk_core_skew)
	@name=$$(sed -n 's/^Delayed SRAM: //p' $(CHECK_DIR)/delay_sram_clock_pin.log); \
	  if grep -qF "latest $$name)" $(CHECK_DIR)/bad_sram_clock.log; then \
	    echo "bad_sram_clock: $$name is the latest sink of clk_core"; \
	  else \
	    echo "bad_sram_clock: the delayed SRAM '$$name' is not the one reported"; exit 1; \
	  fi
	$(call expect_failure,bad_clock_parasitics,CORNER=fast LAYOUT_DEF=$(abspath $(CLOCKS_DEF)) \
	  SPEF=$(CURDIR)/tests/cases/one_data_net.spef $(CHECK_OPENROAD) scripts/check_clocks.tcl,clock_parasitics)

# The scan case breaks four chains of the placed design, one fault each.
test-check-scan:
	@mkdir -p $(CHECK_DIR)
	@echo "bad_scan: writing $(CHECK_DIR)/broken_scan"
	@PLACED_DEF=$(OUT)/place/place.def SCAN_CHAINS=$(OUT)/place/scan_chains.csv BROKEN_DIR=$(CHECK_DIR)/broken_scan \
	  $(CHECK_OPENROAD) tests/cases/break_scan_chains.tcl > $(CHECK_DIR)/break_scan_chains.log 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/break_scan_chains.log; exit 1; }
	$(call expect_failure,bad_scan,FLOORPLAN_DEF=$(OUT)/floorplan/floorplan.def \
	  PLACED_DEF=$(CHECK_DIR)/broken_scan/place.def SCAN_CHAINS=$(CHECK_DIR)/broken_scan/scan_chains.csv \
	  SETTINGS_FILE="$(abspath $(CHECK_SETTINGS))" ROUTED_DEF= \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl,scan_chain_coverage scan_chain_clocks scan_chain_links scan_chain_ends)

# The macro case asks for more room between the macros than the pin channels
test-check-macros:
	$(call expect_failure,bad_macros,FLOORPLAN_DEF=$(OUT)/floorplan/floorplan.def PLACED_DEF=$(OUT)/place/place.def \
	  SETTINGS_FILE=$(CURDIR)/tests/cases/settings_macro_spacing.mk ROUTED_DEF= \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl,macro_spacing)

test-check-routing:
	$(call expect_failure,bad_routing,FLOORPLAN_DEF=$(OUT)/floorplan/floorplan.def PLACED_DEF=$(OUT)/place/place.def \
	  SETTINGS_FILE="$(abspath $(CHECK_SETTINGS))" ROUTED_DEF=$(CURDIR)/tests/cases/routed_signal_on_m8.def \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl,routed_layers)

# The spare case removes one group and puts one fault into each of five others
test-check-spares:
	@mkdir -p $(CHECK_DIR)
	@echo "bad_spares: writing $(CHECK_DIR)/bad_spares.odb"
	@GOOD_DB=$(abspath $(SPARES_DB)) BAD_DB=$(CHECK_DIR)/bad_spares.odb timeout 1800 $(PNR) tests/cases/break_spares.tcl \
	  > $(CHECK_DIR)/break_spares.log 2>&1 || { tail -n 5 $(CHECK_DIR)/break_spares.log; exit 1; }
	$(call expect_failure,bad_spares,CHECK_DB=$(CHECK_DIR)/bad_spares.odb SETTINGS_FILE="$(abspath $(CHECK_SETTINGS))" \
	  timeout 1800 $(PNR) scripts/check_spares.tcl,spare_grid spare_mix spare_inputs spare_dont_touch spare_clocks \
	  spare_chain_ends)
