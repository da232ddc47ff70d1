# Mullein-MCS flow settings after placement

# Kit
export FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))

# Clock tree
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_MAX_SINK_SLEW = 60
export CTS_NDR = half
export CTS_MACRO_BUFFER = BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export CLOCK_TRUNK_Y = 56
export CLOCK_TAP_OFFSET = 10
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_TAP_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_GATE_MIN_GROUP = 48
export CLOCK_GATE_MAX_GROUP = 192
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_STEP = 19
export CLOCK_BALANCE_ROUNDS = 8
export CLOCK_BALANCE_TOLERANCE = 7
export HOLD_SLACK_MARGIN = 5
export HOLD_BUFFER_PERCENT = 20

# Routing
# Share of each layer's tracks that global routing leaves to detailed routing, rounded down to whole tracks on each
# gcell edge. M2 to M4 hold the cells' and macros' pin access. M5 to M7 carry only through wires and their vias, and
# 0.05 leaves one of the 9 to 12 tracks of each gcell edge there (0.15 left two).
export ROUTE_ADJUSTMENT = M2-M4 0.25 M5-M7 0.05
export DETAILED_ROUTE_END_ITERATION = 64

# Routed timing repair
export ECO_ROUNDS = 3
export SCAN_ENABLE_SLEW_MARGIN = 10
export LATE_REGISTER_MARGIN = 10
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL

# Fill and GDS
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY = fakeram.*
