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
BAD_OUTPUT ?= die0_valid
test-equivalence: $(OUT)/synth/$(TOP).v
	@mkdir -p $(EQCHECK_DIR)/changed
	@python3 tests/cases/change_one_gate.py --port $(BAD_OUTPUT) $(NETLIST) $(EQCHECK_DIR)/changed/$(TOP).v
	@$(EQCHECK) $(EQCHECK_DIR)/changed/$(TOP).v $(EQCHECK_DIR)/bad different $(BAD_OUTPUT)
