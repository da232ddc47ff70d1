# Power-virus activity

VIRUS_DIR ?= $(OUT)/virus
VIRUS_NETLIST ?= $(OUT)/final/$(TOP).v
VIRUS_ACTIVITY := $(VIRUS_DIR)/$(TOP).saif
VIRUS_SEED ?= 1
VIRUS_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell

# Bench sources and the core clock from the design description, the project's unless another is given (the ECO's
# hand-off gives its patched copy, whose memory models lie beside its bench)
VIRUS_DESIGN ?= design.json
VIRUS_MODELS ?= tb/models
DESIGN_FIELD = $(shell python3 -c 'import json; d = json.load(open("$(VIRUS_DESIGN)")); print($(1))')
VIRUS_PERIOD_NS := $(call DESIGN_FIELD,d["clocks"][0]["period_ns"])
VIRUS_BENCH := $(call DESIGN_FIELD," ".join(f for f in d["files"] if f.endswith("_pkg.sv")) + " " + " ".join(d["bench"]["files"]))
VIRUS_TOP := $(call DESIGN_FIELD,d["bench"]["top"])

# The bench comes first so that the kit's timescale, which would round its clock, does not reach it
virus_files = $(abspath $(VIRUS_BENCH)) $(wildcard $(VIRUS_CELLS)/asap7sc7p5t_*_RVT_TT_*.v) \
  $(VIRUS_CELLS)/empty.v $(abspath $(wildcard $(VIRUS_MODELS)/*.sv)) $(1)

.PHONY: virus-activity test-virus-activity

# Run the virus test on the netlist, then again to the end of its window with activity, and judge the gates
virus-activity: $(VIRUS_ACTIVITY)

$(VIRUS_ACTIVITY): $(VIRUS_NETLIST) $(VIRUS_BENCH) $(wildcard $(VIRUS_MODELS)/*.sv) mk/virus.mk scripts/virus_gates.py scripts/saif_pins.py
	@mkdir -p $(VIRUS_DIR)
	@rm -f $@

# Map the LVT and SLVT cells onto the RVT models, the only cell models in the kit
	@echo "virus: preparing $(VIRUS_NETLIST)"
	@sed -E 's/(_ASAP7_75t)_(L|SL) /\1_R /g' $(VIRUS_NETLIST) > $(VIRUS_DIR)/netlist.v
	@printf '%s\n' $(call virus_files,$(VIRUS_DIR)/netlist.v) > $(VIRUS_DIR)/files.f

# Run the whole test for its verdict and its window
	@echo "virus: simulating the whole run, log in $(VIRUS_DIR)/run.log"
	@$(call SIMULATE,$(VIRUS_DIR)/files.f,$(VIRUS_TOP),$(VIRUS_SEED)) +test=virus +period_ns=$(VIRUS_PERIOD_NS) \
	  > $(VIRUS_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^(virus|FIGURE|BENCH)' $(VIRUS_DIR)/run.log; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(VIRUS_DIR)/run.log | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "virus: the run on the netlist failed (exit $$status)"; exit 1; \
	  fi
	@awk '/^FIGURE virus_start_ns/ { start = $$3 } /^FIGURE virus_end_ns/ { stop = $$3 } \
	  END { if (start == "" || stop == "") exit 1; printf "%d %d\n", start * 1000 + 0.5, stop * 1000 + 0.5 }' \
	  $(VIRUS_DIR)/run.log > $(VIRUS_DIR)/window.txt || { echo "virus: the run printed no window"; exit 1; }

# Run again to the end of the window, writing the activity inside it
	@echo "virus: simulating the window $$(cat $(VIRUS_DIR)/window.txt) ps, log in $(VIRUS_DIR)/window.log"
	@$(call SIMULATE_WINDOW,$(VIRUS_DIR)/files.f,$(VIRUS_TOP),$(VIRUS_SEED),$(VIRUS_DIR)/window.saif,$(VIRUS_TOP).dut,\
	  $$(cut -d' ' -f1 $(VIRUS_DIR)/window.txt),$$(cut -d' ' -f2 $(VIRUS_DIR)/window.txt),\
	  +test=virus +period_ns=$(VIRUS_PERIOD_NS)) > $(VIRUS_DIR)/window.log 2>&1 \
	  || { tail -n 20 $(VIRUS_DIR)/window.log; echo "virus: the window run failed"; exit 1; }

# Every clock gate must pass the clock in every cycle of the window
	@python3 scripts/virus_gates.py --netlist $(VIRUS_DIR)/netlist.v --activity $(VIRUS_DIR)/window.saif \
	  --scope $(VIRUS_TOP)/dut --period-ns $(VIRUS_PERIOD_NS)

# Give every cell pin its net's activity, since the simulator writes nets alone
	@python3 scripts/saif_pins.py --netlist $(VIRUS_NETLIST) --activity $(VIRUS_DIR)/window.saif --scope dut \
	  --output $(VIRUS_DIR)/pins.saif
	@mv $(VIRUS_DIR)/pins.saif $@
	@echo "virus: activity in $@"

# The throughput run leaves the gates to the units' activity, so the gate check must refuse its window
test-virus-activity: $(VIRUS_ACTIVITY)
	@mkdir -p $(VIRUS_DIR)/bad
	@start=$$(cut -d' ' -f1 $(VIRUS_DIR)/window.txt); \
	  echo "virus: simulating the throughput run from $$start ps for 400 ns, log in $(VIRUS_DIR)/bad/window.log"; \
	  $(call SIMULATE_WINDOW,$(VIRUS_DIR)/files.f,$(VIRUS_TOP),$(VIRUS_SEED),$(VIRUS_DIR)/bad/window.saif,$(VIRUS_TOP).dut,\
	    $$start,$$((start + 400000)),+test=throughput +period_ns=$(VIRUS_PERIOD_NS)) > $(VIRUS_DIR)/bad/window.log 2>&1 \
	  || { tail -n 20 $(VIRUS_DIR)/bad/window.log; echo "test-virus-activity: the throughput window did not run"; exit 1; }
	@if python3 scripts/virus_gates.py --netlist $(VIRUS_DIR)/netlist.v --activity $(VIRUS_DIR)/bad/window.saif \
	    --scope $(VIRUS_TOP)/dut --period-ns $(VIRUS_PERIOD_NS) > $(VIRUS_DIR)/bad/gates.log; then \
	  cat $(VIRUS_DIR)/bad/gates.log; echo "test-virus-activity: the check passed gates left to the units"; exit 1; \
	elif grep -q 'FAIL .* clock gates closed' $(VIRUS_DIR)/bad/gates.log; then \
	  grep 'FAIL' $(VIRUS_DIR)/bad/gates.log; echo "test-virus-activity: failed as expected"; \
	else \
	  cat $(VIRUS_DIR)/bad/gates.log; echo "test-virus-activity: not the expected failure"; exit 1; \
	fi

.PHONY: virus-queue-reads test-virus-queue-reads

# Share of the window's cycles in which each die's queue sends an entry
virus-queue-reads: $(VIRUS_ACTIVITY)
	@python3 scripts/queue_reads.py --activity $(VIRUS_DIR)/window.saif --scope $(VIRUS_TOP)/dut \
	  --period-ns $(VIRUS_PERIOD_NS)

# A die that is not ready through the whole window hides its transfers, so the script must refuse its figure
test-virus-queue-reads: $(VIRUS_ACTIVITY)
	@mkdir -p $(VIRUS_DIR)/ready-low
	@echo "virus: holding die2_ready low for half its high time in $(VIRUS_DIR)/ready-low/window.saif"
	@awk 'index($$0, "(die2_ready ") && match($$0, /\(T0 [0-9]+\)/) { \
	    low = substr($$0, RSTART + 4, RLENGTH - 5); \
	    if (!match($$0, /\(T1 [0-9]+\)/)) next; \
	    high = substr($$0, RSTART + 4, RLENGTH - 5); moved = int(high / 2); \
	    sub(/\(T0 [0-9]+\)/, "(T0 " (low + moved) ")"); sub(/\(T1 [0-9]+\)/, "(T1 " (high - moved) ")"); edits++ } \
	  { print } END { exit edits == 1 && moved > 0 ? 0 : 1 }' \
	  $(VIRUS_DIR)/window.saif > $(VIRUS_DIR)/ready-low/window.saif \
	  || { echo "test-virus-queue-reads: die2_ready not changed exactly once"; exit 1; }
	@if python3 scripts/queue_reads.py --activity $(VIRUS_DIR)/ready-low/window.saif --scope $(VIRUS_TOP)/dut \
	    --period-ns $(VIRUS_PERIOD_NS) > $(VIRUS_DIR)/ready-low/queue_reads.log; then \
	  cat $(VIRUS_DIR)/ready-low/queue_reads.log; echo "test-virus-queue-reads: the check passed a die not always ready"; exit 1; \
	elif grep -q '^FAIL die2: die2_ready ' $(VIRUS_DIR)/ready-low/queue_reads.log; then \
	  grep 'FAIL' $(VIRUS_DIR)/ready-low/queue_reads.log; echo "test-virus-queue-reads: failed as expected"; \
	else \
	  cat $(VIRUS_DIR)/ready-low/queue_reads.log; echo "test-virus-queue-reads: not the expected failure"; exit 1; \
	fi
