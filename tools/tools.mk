# Tool command lines

# Synthesis reads its constraints with the sign-off helper beside them
SYNTH = gatesyn $(CURDIR)/tools/synth.tcl

# Floorplan, power grid, scan and placement stages
PNR = laypnr -no_init -no_splash -threads 8 -exit

# Sign-off command
SIGNOFF = signoff run
