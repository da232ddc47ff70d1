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
# The patch shifts the numbers of the reference's cells, so the base's synthesis stages misguide the search: 37,628
# points stayed undecided and the run ended in exit 2. The patched RTL's stages guide it instead. A spare flop put to
# use keeps its spare name, so the ladder row of each register that a spare holds is pointed at that flop, found by
# the register's last name in the ECO's record of used spares.
ECO_SPARE_REGISTERS ?= u_csr.has_draw_held
ECO_EQCHECK = TOP=$(TOP) SYNTH_DIR=$(ECO_OUT)/synth EQ_THREADS=$(EQCHECK_THREADS) EQ_WALL_S=$(EQCHECK_WALL_S) \
  EQ_PAIRS="$$pairs" bash tools/eqcheck.sh
ECO_PAIRS = pairs=""; \
  for register in $(ECO_SPARE_REGISTERS); do \
    flop=$$(awk -F, -v use="$${register\#\#*.}" '$$2 ~ /^S?DF/ && $$5 == use {print $$1}' \
      $(ECO_OUT)/final/spares_used.csv); \
    [ $$(echo $$flop | wc -w) -eq 1 ] || { echo "eco-equivalence: no single spare flop holds $$register"; exit 1; }; \
    pairs="$$pairs $$register=$$flop"; \
  done

.PHONY: eco-equivalence test-eco-equivalence
eco-equivalence: eco-synth eco-layout
	@$(ECO_PAIRS); RTL_FILES="$(abspath $(ECO_RTL_FILES))" $(ECO_EQCHECK) $(ECO_OUT)/final/$(TOP).v \
	  $(ECO_OUT)/eqcheck/final

# Expect the ECO netlist to differ from the unpatched RTL at the ID revision
ECO_BAD_OUTPUT ?= reg_rdata[8]
test-eco-equivalence: eco-synth eco-layout
	@$(ECO_PAIRS); RTL_FILES="$(abspath $(RTL_FILES))" $(ECO_EQCHECK) $(ECO_OUT)/final/$(TOP).v \
	  $(ECO_OUT)/eqcheck/unpatched different '$(ECO_BAD_OUTPUT)'

# Equivalence of release 1.6's netlist with its patched RTL
# The netlist is release 1.5's with the ECO's gates added, so release 1.5's synthesis stages guide the search. The
# patched RTL's own stages name the reference's cells alike but pair none of the netlist's registers: that run ended
# undecided (exit 2) after 887 s, where release 1.5's stages gave a proof in 45 s.
RESET_EQCHECK = TOP=$(TOP) SYNTH_DIR=$(FASTB_OUT)/synth EQ_THREADS=$(EQCHECK_THREADS) EQ_WALL_S=$(EQCHECK_WALL_S) \
  bash tools/eqcheck.sh
.PHONY: reset-eco-equivalence test-reset-eco-equivalence
reset-eco-equivalence: reset-eco-sources
	@RTL_FILES="$(abspath $(RESET_RTL_FILES))" $(RESET_EQCHECK) $(RESET_OUT)/final/$(TOP).v $(RESET_OUT)/eqcheck/final

# Invert the driver of one die's valid in a copy of release 1.6's netlist and expect the check to find that output
# different. Release 1.3's RTL, which lacks the mend, differs from the netlist only in the cycle in which a core
# reset takes effect, and that comparison ended undecided (exit 2) after 14 minutes, so it is no bad input here.
RESET_BAD_OUTPUT ?= die2_valid
test-reset-eco-equivalence: reset-eco-sources
	@mkdir -p $(RESET_OUT)/eqcheck/changed
	@python3 tests/cases/change_one_gate.py --port $(RESET_BAD_OUTPUT) $(RESET_OUT)/final/$(TOP).v \
	  $(RESET_OUT)/eqcheck/changed/$(TOP).v
	@RTL_FILES="$(abspath $(RESET_RTL_FILES))" $(RESET_EQCHECK) $(RESET_OUT)/eqcheck/changed/$(TOP).v \
	  $(RESET_OUT)/eqcheck/bad different '$(RESET_BAD_OUTPUT)'
