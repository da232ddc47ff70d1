# Release 1.4: scaled drop and the virus's lead per tile

GRADE_POWER_DIR := build/grade-power

.PHONY: fast-drop test-fast-drop fast-tiles

# Scaled drop of each rail
# Sign-off charges the SRAMs their power at 1.45 GHz while the virus runs at 1.5 GHz, so each rail's drop in the
# grade's sign-off run is taken times 689.65 / 666.67 and held under 2.4% of the supply.
FAST_DROP_RUN ?= build/signoff/mcs-fast
FAST_DROP_ARGS := --supply 0.7 --scale 1.0345 --limit 2.4

fast-drop:
	@python3 scripts/scaled_drop.py --run $(FAST_DROP_RUN) $(FAST_DROP_ARGS)

# One VDD point of the run, lowered to 17.5 mV below the supply, must fail the check at that point
FAST_DROP_BAD := $(GRADE_POWER_DIR)/bad-drop
FAST_DROP_BAD_LINE := 1000

test-fast-drop:
	@rm -rf $(FAST_DROP_BAD) && mkdir -p $(FAST_DROP_BAD)/ir
	@python3 tests/cases/lower_voltage_point.py --input $(FAST_DROP_RUN)/ir/VDD.voltage.csv \
	  --output $(FAST_DROP_BAD)/ir/VDD.voltage.csv --line $(FAST_DROP_BAD_LINE) --volts 0.6825 \
	  | tee $(FAST_DROP_BAD)/lower.log; test $${PIPESTATUS[0]} -eq 0
	@cp $(FAST_DROP_RUN)/ir/VSS.voltage.csv $(FAST_DROP_BAD)/ir/VSS.voltage.csv
	@instance=$$(sed -n 's/^lower_voltage_point: \([^ ]*\) at .*/\1/p' $(FAST_DROP_BAD)/lower.log); \
	  if python3 scripts/scaled_drop.py --run $(FAST_DROP_BAD) $(FAST_DROP_ARGS) > $(FAST_DROP_BAD)/check.log; then \
	    cat $(FAST_DROP_BAD)/check.log; echo "test-fast-drop: the check passed a lowered point"; exit 1; \
	  elif grep -q "^FAIL scaled_drop_VDD: .* 17.5 mV at .* on $$instance," $(FAST_DROP_BAD)/check.log \
	      && grep -q '^check_scaled_drop: FAIL' $(FAST_DROP_BAD)/check.log; then \
	    grep -E '^(FAIL|PASS) |^check_' $(FAST_DROP_BAD)/check.log; echo "test-fast-drop: failed as expected"; \
	  else \
	    cat $(FAST_DROP_BAD)/check.log; echo "test-fast-drop: not the expected failure"; exit 1; \
	  fi

# Virus against the other sustained runs, per tile
# Each run's power comes from a variant of the configuration whose power table names the run and a window over its
# longest steady phase, and the virus's from the whole sign-off run, or from a power run of its own where that run
# is missing or was made on another layout. A window runs from the first entry of one group at a die port to that of a later group. The times
# come from the bench run at the design description's period, because the register clock keeps its own period and
# a window in nanoseconds does not scale with the core clock.
TILES_CONFIG ?= $(GRADE_CONFIG)
TILES_DEFINES ?= fast=$(GRADE_BUILD) eco=$(ECO_BUILD)
TILES_LAYOUT ?= $(GRADE_BUILD)/final/$(TOP).def
TILES_VIRUS ?= build/signoff/mcs-fast
TILES_OUT ?= build/signoff/fast-power
TILES_WORK ?= $(GRADE_POWER_DIR)/fast
TILES_RUNS ?= random1 random2 stall fill throughput credits
TILES_NAME = $(basename $(notdir $(TILES_CONFIG)))
TILES_ARGS = --config $(TILES_CONFIG) $(addprefix --define ,$(TILES_DEFINES))

# Build the bench with a monitor of the group entries
# The grade's design description comes first, so that make fast-tiles runs alone once the grade's layout is built.
# Sign-off's power check simulates with Verilator, and the bench's stall and credits runs take other sequences
# in the project's simulator (other entry counts per die), so the windows come from a Verilator build as well.
$(TILES_WORK)/files.f $(TILES_WORK)/files.f.sha &: FORCE | fast-design
	@test -f $(TILES_LAYOUT) || { echo "fast-tiles: FAIL no layout in $(TILES_LAYOUT)"; exit 1; }
	@mkdir -p $(TILES_WORK)
	@python3 scripts/power_variants.py files $(TILES_ARGS) --monitor scripts/group_entries.sv \
	  --output $(TILES_WORK)/files.f

$(TILES_WORK)/bench/bench: $(TILES_WORK)/files.f $(TILES_WORK)/files.f.sha
	@echo "fast-tiles: building the bench, log in $(@D)/build.log"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 2 --Mdir $(@D) -o bench -f $< \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; echo "fast-tiles: the bench did not build"; exit 1; }

# Check one run's power, else measure it and check again: name, configuration, folder, the check's own arguments
tiles_check = python3 scripts/power_variants.py check $(TILES_ARGS) --layout $(TILES_LAYOUT) --run $(1) \
  --out $(2) $(3) > $(TILES_WORK)/$(1).check.log
define tiles_measure
{ $(call tiles_check,$(1),$(3),$(4)) || { cat $(TILES_WORK)/$(1).check.log; \
    echo "fast-tiles: measuring run $(1) in $(3), log in $(TILES_WORK)/$(1).signoff.log"; \
    $(SIGNOFF) $(2) --only power -j 2 --out $(3) $(addprefix -D ,$(TILES_DEFINES)) \
      > $(TILES_WORK)/$(1).signoff.log 2>&1; \
    tail -n 1 $(TILES_WORK)/$(1).signoff.log; \
    $(call tiles_check,$(1),$(3),$(4)) || { cat $(TILES_WORK)/$(1).check.log; exit 1; }; }; \
  cat $(TILES_WORK)/$(1).check.log; }
endef

fast-tiles: $(TILES_WORK)/bench/bench
	@virus=$(TILES_VIRUS); \
	  $(call tiles_check,virus,$$virus) || { cat $(TILES_WORK)/virus.check.log; virus=$(TILES_OUT)-virus; }; \
	  $(call tiles_measure,virus,$(TILES_CONFIG),$$virus); \
	  for run in $(TILES_RUNS); do \
	    echo "fast-tiles: simulating run $$run, log in $(TILES_WORK)/$$run.bench.log"; \
	    plusargs=$$(python3 scripts/power_variants.py plusargs $(TILES_ARGS) --run $$run) || { echo "$$plusargs"; exit 1; }; \
	    $(TILES_WORK)/bench/bench +verilator+seed+1 $$plusargs > $(TILES_WORK)/$$run.bench.log 2>&1; \
	    variant=$(TILES_WORK)/$(TILES_NAME)-$$run.toml; \
	    python3 scripts/power_variants.py variant $(TILES_ARGS) --run $$run --layout $(TILES_LAYOUT) \
	      --log $(TILES_WORK)/$$run.bench.log --output $$variant || exit 1; \
	    $(call tiles_measure,$$run,$$variant,$(TILES_OUT)-$$run,--log $(TILES_WORK)/$$run.bench.log --variant $$variant); \
	  done; \
	  python3 scripts/tile_power.py --def $(TILES_LAYOUT) --tile 54 --tile 27 --lead virus \
	    virus=$$virus/power/instances.tsv $(foreach run,$(TILES_RUNS),$(run)=$(TILES_OUT)-$(run)/power/instances.tsv); \
	  status=$$?; \
	  if [ $$status -eq 3 ]; then echo "fast-tiles: another run leads the virus in the tiles above"; \
	  elif [ $$status -ne 0 ]; then echo "fast-tiles: the tiles could not be compared"; exit 1; fi
