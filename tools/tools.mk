# Tool command lines

# Synthesis reads its constraints with the sign-off helper beside them
SYNTH = gatesyn $(CURDIR)/tools/synth.tcl

# Floorplan, power grid, scan and placement stages
PNR = laypnr -no_init -no_splash -threads 8 -exit

# Sign-off command
SIGNOFF = signoff run

# Four-state simulator, called with a file list, a top and a seed
SIMULATE = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify -f $(1) --top $(2) --seed $(3)

# Commands of the place-and-route tool that the flow scripts call by name
export PNR_HOOKS = $(CURDIR)/tools/hooks.tcl
export PNR_EFFORT ?= normal
