# Mullein-MCS flow settings of the 1.5 GHz grade
# Read after the base's settings, stage by stage as there; a setting here replaces the base's for the grade alone.

# Threads of every stage, pinned: seven, so that CI runs the grade beside the base's eight on fifteen cores
export FLOW_THREADS = 7

# Core clock period of the grade's constraints, for the clock check
export CORE_PERIOD_PS = 666.67

# Placement
# The held limits go to the median place of the product registers that launch the limit stage, and the rest of the
# design is placed again around them while they stay fixed, so that the stage's logic gathers between the two.
export HELD_DRAW_TO = launch
export HELD_PLACE_AGAIN = 1
