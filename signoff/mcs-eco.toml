# Mullein-MCS release 1.3 sign-off configuration

include = ["signoff/mcs.limits.toml", "signoff/bumps.toml"]
design = "$eco/src/design.json"
patience = 3

# Build folders of the ECO and of the base it starts from, changed by -D eco=FOLDER and -D base=FOLDER together
# with make's ECO_BUILD and BUILD
[vars]
eco = "build/eco"
base = "build/mcs"

[files]
synth = "$eco/synth/mcs_top.v"
def = "$eco/final/mcs_top.def"
gds = "$eco/final/mcs_top.gds"

# Start of the ECO: the final layout of the release 1.2 base
# The ECO rewires spare cells that the base placed, so every cell keeps its master and place and only metal and
# vias change. The clock tree keeps its cells, places and sinks, since the holding register is a spare flop that
# the base already clocked from clk_core.
[frozen]
start = "$base/final/mcs_top.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["$eco/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$eco/src/tb/models/fakeram_256x64.sv"]

# Power-virus workload
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Fixed and unused ports
[[allow]]
what = "constant_output"
names = ["die0_data[59]", "die0_data[60]", "die0_data[61]", "die0_data[62]", "die0_data[63]", "die1_data[59]", "die1_data[60]", "die1_data[61]", "die1_data[62]", "die1_data[63]", "die2_data[59]", "die2_data[60]", "die2_data[61]", "die2_data[62]", "die2_data[63]", "die3_data[59]", "die3_data[60]", "die3_data[61]", "die3_data[62]", "die3_data[63]"]
reason = "bits 63 to 59 of the die port entry are zero by the interface's entry format, kept for a wider entry later"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words on word addresses, so the two low address bits are not decoded"

# Clock-domain crossings
# The STATUS[1] holding register (u_csr.has_draw_held) takes the input stage's flag on clk_core, the clock of
# both its source and the read-data register it feeds, so it adds no crossing.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_csr.acknowledge"]
reason = "request and acknowledge levels of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_address*", "u_reg_bridge.request_write*", "u_reg_bridge.request_wdata*", "u_csr.read_data*"]
reason = "holding registers, loaded only while their side of the handshake is idle and stable while the handshake crosses"

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"

# Targets of the ECO
# A metal-only change adds, removes, resizes and moves no cell. The nets rerouted are exactly those whose pins the
# ECO changed: the spares' tie nets, the new nets and the base nets that gained a load or lost the register's D.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
