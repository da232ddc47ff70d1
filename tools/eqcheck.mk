# Equivalence check of a netlist against the RTL

NETLIST ?= $(BUILD)/final/$(TOP).v
EQCHECK_DIR ?= $(OUT)/eqcheck
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S ?= 1200
EQCHECK = TOP=$(TOP) SYNTH_DIR=$(OUT)/synth RTL_FILES="$(abspath $(RTL_FILES))" \
  EQ_THREADS=$(EQCHECK_THREADS) EQ_WALL_S=$(EQCHECK_WALL_S) bash tools/eqcheck.sh

# Name the run after the stage folder of the netlist
EQCHECK_RUN = $(notdir $(patsubst %/,%,$(dir $(abspath $(NETLIST)))))

.PHONY: equivalence test-equivalence

# The synthesis stages guide the search, so synthesis must be current
equivalence: $(OUT)/synth/$(TOP).v
	@$(EQCHECK) $(NETLIST) $(EQCHECK_DIR)/$(EQCHECK_RUN)

# Invert the driver of one output and expect the check to find that output different
# Also hold one clock gate copy open and expect the copy to be refused before the checker runs.
BAD_OUTPUT ?= die0_valid
test-equivalence: $(OUT)/synth/$(TOP).v
	@mkdir -p $(EQCHECK_DIR)/changed
	@python3 tests/cases/open_gate_copy.py $(NETLIST) $(EQCHECK_DIR)/changed/$(TOP).open.v
	@if $(EQCHECK) $(EQCHECK_DIR)/changed/$(TOP).open.v $(EQCHECK_DIR)/open > $(EQCHECK_DIR)/open.log 2>&1; then \
	  echo "test-equivalence: FAIL, the open clock gate copy was accepted"; exit 1; fi
	@grep "differ at ENA" $(EQCHECK_DIR)/open.log \
	  || { tail -n 5 $(EQCHECK_DIR)/open.log; echo "test-equivalence: FAIL, the open copy was not found"; exit 1; }
	@echo "test-equivalence: the open clock gate copy was refused, as expected"
	@python3 tests/cases/change_one_gate.py --port $(BAD_OUTPUT) $(NETLIST) $(EQCHECK_DIR)/changed/$(TOP).v
	@$(EQCHECK) $(EQCHECK_DIR)/changed/$(TOP).v $(EQCHECK_DIR)/bad different $(BAD_OUTPUT)

# Equivalence of the ECO netlist with the patched RTL
# The ECO rewires the base's netlist, so the base's synthesis stages guide the search, against a reference of the
# patched RTL.
.PHONY: eco-equivalence
eco-equivalence: $(OUT)/synth/$(TOP).v eco-sources eco-layout
	@TOP=$(TOP) SYNTH_DIR=$(OUT)/synth RTL_FILES="$(abspath $(ECO_RTL_FILES))" EQ_THREADS=$(EQCHECK_THREADS) \
	  EQ_WALL_S=$(EQCHECK_WALL_S) bash tools/eqcheck.sh $(ECO_OUT)/final/$(TOP).v $(ECO_OUT)/eqcheck/final
