# Mullein-MCS release 1.6 sign-off configuration: the die ports' valid in the cycle in which a core reset takes effect

include = ["signoff/mcs.limits.toml", "signoff/bumps.toml"]
design = "$reset/design.json"
patience = 3

# Build folders of this layout, of release 1.5 and of release 1.3's patched sources, changed by -D reset=FOLDER,
# -D fastb=FOLDER and -D eco=FOLDER together with make's RESET_BUILD, FASTB_BUILD and ECO_BUILD. The design
# description is that of the patched sources of this release with release 1.4's clock, whose clk_core period and
# target are 666.67 ps.
[vars]
reset = "build/reset-eco"
fastb = "build/fast-b"
eco = "build/eco"

[files]
synth = "$reset/synth/mcs_top.v"
def = "$reset/final/mcs_top.def"
gds = "$reset/final/mcs_top.gds"

# Start of the ECO: the final layout of release 1.5
# The ECO adds its gates and repeaters in place of fill cells, so every other cell keeps its master and place, and
# the clock tree keeps its cells, places and sinks.
[frozen]
start = "$fastb/final/mcs_top.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.6 replaces release 1.5 in the same parent, with cells added only in place of fill"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["$reset/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$reset/src/tb/models/fakeram_256x64.sv"]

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

# Drop scaled to the part's SRAM power
# The locked SRAM power figures are full-rate figures at 1.45 GHz, while the virus runs at 1.5 GHz. The drop of the
# worse rail is therefore also taken times 689.65 / 666.67, an upper bound, and held at release 1.4's figure.
[[goal]]
figure = "ir_drop_scaled_pct"
value = "ir_drop_pct * 1.0345"
max = 2.36

# Logic power on the virus at TT
# Sign-off charges every SRAM its Liberty power at the virus activity plus a fixed figure, the same for any layout of
# the part, so the layout moves only the rest. The goal is release 1.3's energy a cycle at 1.5 GHz.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 115.0

# Hold at every corner in both modes, with room for a parent's flat timing
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# Setup in func at SS, no less than release 1.4's
[[goal]]
figure = "setup_slack_ns"
min = 0.0041

# Targets of the ECO
# The ECO adds a NOR gate before each die's valid port buffer and the reset's root buffer and repeaters, removes,
# resizes and moves no cell, and reroutes only the nets whose pins it changed.
[[goal]]
figure = "cells_added"
max = 8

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
max = 17
