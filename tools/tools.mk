# Tool command lines

# Threads of synthesis and of every layout stage, pinned so that runs repeat exactly
# The frozen releases' digests hold at eight; a grade pins its own count in its settings.
export FLOW_THREADS ?= 8

# Synthesis reads its constraints with the sign-off helper beside them
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH = gatesyn $(CURDIR)/$(SYNTH_SCRIPT)

# Floorplan, power grid, scan and placement stages
PNR = laypnr -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Sign-off command
SIGNOFF = signoff run

# Four-state simulator, called with a file list, a top and a seed
SIMULATE = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify -f $(1) --top $(2) --seed $(3)

# Commands of the place-and-route tool that the flow scripts call by name
export PNR_HOOKS = $(CURDIR)/tools/hooks.tcl
export PNR_EFFORT ?= normal
