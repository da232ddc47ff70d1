# Mullein-MCS release 1.4 sign-off configuration: the 1.5 GHz grade of release 1.3

include = ["signoff/mcs.limits.toml", "signoff/bumps.toml"]
design = "$fast/design.json"
patience = 3

# Build folders of the grade and of the patched sources it lays out, changed by -D fast=FOLDER and -D eco=FOLDER
# together with make's GRADE_BUILD and ECO_BUILD. The grade's design description gives clk_core a period and target
# of 666.67 ps, which the constraint check holds the grade's SDC to.
[vars]
fast = "build/fast"
eco = "build/eco"

[files]
synth = "$fast/synth/mcs_top.v"
def = "$fast/final/mcs_top.def"
gds = "$fast/final/mcs_top.gds"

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

# Drop scaled to the grade's SRAM power
# The locked SRAM power figures are full-rate figures at 1.45 GHz, while the virus runs at 1.5 GHz. The drop of the
# worse rail is therefore also taken times 689.65 / 666.67, an upper bound, and held under the drop limit.
[[goal]]
figure = "ir_drop_scaled_pct"
value = "ir_drop_pct * 1.0345"
max = 2.4
