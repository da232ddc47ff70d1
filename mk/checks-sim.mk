# Simulation checks

CHECK_DIR ?= $(OUT)/checks
SIM_SEED ?= 1
NETLIST ?= $(OUT)/final/$(TOP).v
CHAINS ?= $(OUT)/place/scan_chains.csv
CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(wildcard tb/models/fakeram*.sv)

# Simulate a file list and pass only on the testbench's own PASS line
# Arguments: run name, files, top (also the prefix of its messages), time limit in seconds.
define simulate_check
	@mkdir -p $(CHECK_DIR)/$(1)
	@printf '%s\n' $(abspath $(2)) > $(CHECK_DIR)/$(1)/files.f
	@echo "$(1): simulating $(3), seed $(SIM_SEED), log in $(CHECK_DIR)/$(1)/sim.log"
	@start=$$SECONDS; timeout $(4) $(call SIMULATE,$(CHECK_DIR)/$(1)/files.f,$(3),$(SIM_SEED)) \
	  > $(CHECK_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	  grep '$(3): ' $(CHECK_DIR)/$(1)/sim.log; \
	  [ $$status -ne 124 ] || echo "$(1): timed out after $(4) s"; \
	  echo "$(1): simulation exit $$status after $$((SECONDS - start)) s"; \
	  if [ $$status -eq 0 ] && grep -q '^$(3): PASS' $(CHECK_DIR)/$(1)/sim.log; then \
	    echo "$(1): passed"; \
	  else \
	    echo "$(1): failed"; exit 1; \
	  fi
endef

# Simulate a bad input and pass only when the check fails with the expected messages
# Arguments: run name, files, top, time limit in seconds, expected patterns.
define simulate_bad_input
	@mkdir -p $(CHECK_DIR)/$(1)
	@printf '%s\n' $(abspath $(2)) > $(CHECK_DIR)/$(1)/files.f
	@echo "$(1): simulating $(3) on a bad input, seed $(SIM_SEED), log in $(CHECK_DIR)/$(1)/sim.log"
	@start=$$SECONDS; timeout $(4) $(call SIMULATE,$(CHECK_DIR)/$(1)/files.f,$(3),$(SIM_SEED)) \
	  > $(CHECK_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	  grep '$(3): ' $(CHECK_DIR)/$(1)/sim.log | head -n 30; \
	  echo "$(1): simulation exit $$status after $$((SECONDS - start)) s"; \
	  missing=""; \
	  for pattern in $(5); do grep -qE "$$pattern" $(CHECK_DIR)/$(1)/sim.log || missing="$$missing '$$pattern'"; done; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q '^$(3): FAIL' $(CHECK_DIR)/$(1)/sim.log \
	      && [ -z "$$missing" ]; then \
	    echo "$(1): failed as expected"; \
	  else \
	    echo "$(1): not the expected failure (exit $$status, messages missing:$${missing:- none})"; exit 1; \
	  fi
endef

.PHONY: check-reset-x check-scan-shift test-sim-checks test-check-reset-x test-check-scan-shift

# Four-state reset with every die port's ready low
# The check takes its own clock gate model, which stays closed on an unknown enable.
RESET_X_FILES = tb/reset_xcheck_gate.sv $(MACRO_MODELS) tb/reset_xcheck.sv

check-reset-x:
	$(call simulate_check,reset_xcheck,$(RTL_FILES) $(RESET_X_FILES),reset_xcheck,120)

# Scan shift through every chain of a stitched netlist
# The kit's cell models are read where they lie. The chain list becomes a package and a tap on every flop.
scan_shift_files = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODELS)/empty.v $(MACRO_MODELS) \
  $(CHECK_DIR)/$(1)/netlist.v $(CHECK_DIR)/$(1)/scan_shift_chains.sv scripts/scan_shift.sv

# Prepare a netlist and its chain list for one run
# Arguments: run name, netlist, chain list.
define prepare_scan_shift
	@test -s $(2) || { echo "$(1): no netlist $(2)"; exit 1; }
	@test -s $(3) || { echo "$(1): no chain list $(3)"; exit 1; }
	@test -n "$(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v)" || { echo "$(1): no cell models in $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/$(1)
	@echo "$(1): preparing $(2) with $(3)"
	@tclsh scripts/scan_shift.tcl $(abspath $(2)) $(abspath $(3)) $(CHECK_DIR)/$(1)
endef

check-scan-shift:
	$(call prepare_scan_shift,scan_shift,$(NETLIST),$(CHAINS))
	$(call simulate_check,scan_shift,$(call scan_shift_files,scan_shift),scan_shift,600)

# Bad inputs that each check must refuse
test-sim-checks: test-check-reset-x test-check-scan-shift

# The reset case puts a die port's valid register behind a gate enabled by ready.
test-check-reset-x:
	$(call simulate_bad_input,bad_reset_x,$(filter-out rtl/die_queue.sv,$(RTL_FILES)) \
	  tests/cases/die_queue_valid_behind_ready_gate.sv $(RESET_X_FILES),reset_xcheck,120,'die0_valid is x')

# The scan cases swap two flops of chain 3 in the list, and take one flop of chain 7 out of the netlist.
test-check-scan-shift:
	@test -s $(NETLIST) -a -s $(CHAINS) || { echo "bad_scan: no netlist $(NETLIST) or chain list $(CHAINS)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/bad_scan
	@tclsh tests/cases/scan_shift_faults.tcl $(abspath $(NETLIST)) $(abspath $(CHAINS)) $(CHECK_DIR)/bad_scan
	$(call prepare_scan_shift,bad_scan_swapped,$(NETLIST),$(CHECK_DIR)/bad_scan/swapped_chains.csv)
	$(call simulate_bad_input,bad_scan_swapped,$(call scan_shift_files,bad_scan_swapped),scan_shift,600,\
	  'chain 3 position [0-9]+ holds' 'chain 3 on clk_core: .*FAIL')
	$(call prepare_scan_shift,bad_scan_bypassed,$(CHECK_DIR)/bad_scan/bypassed.v,$(CHAINS))
	$(call simulate_bad_input,bad_scan_bypassed,$(call scan_shift_files,bad_scan_bypassed),scan_shift,600,\
	  'chain 7 on clk_core: .*scan_out follows after')
