# Mullein-MCS flow settings of the 1.5 GHz grade after placement
# Read after the base's settings after placement; a setting here replaces the base's for the grade alone.

# Routed timing repair
# Registers whose data inputs end within 20 ps at SS take the SLVT twin before the routed repair, twice the base's
# margin, because the die queues' port registers end that close behind their shorter input budget.
export LATE_REGISTER_MARGIN = 20

# The routed repair aims 10 ps past zero, then every LVT and RVT cell on the paths that end within 15 ps at SS takes
# its SLVT twin, so that the die input and lane paths keep a few picoseconds over the spread between the flow's timing
# and sign-off's. At 25 ps the swaps broke hold.
export ECO_SETUP_MARGIN = 10
export ECO_SLVT_PATH_MARGIN = 15
