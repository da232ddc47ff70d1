# Mullein-MCS sign-off limits

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 85,000 cells
cells = 170000

# Static drop is linear in current, so 3% at 1.25 times virus power is 2.4% at virus power.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7 only
[routing]
top_layer = "M7"

# SRAM power at full rate
[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram_256x64 = 2.0 }

[timing]
max_delay_ns = 0.69

# Core clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.68965
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Register clock
[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Descriptor stream
[[timing.port]]
name = ["desc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# Die ports
[[timing.port]]
name = ["die*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# Test pins
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the power-virus run
[[goal]]
figure = "bench_meshlets_per_lane_cycle"
min = 0.5

# Worst group latency beyond 16 cycles plus its culling time
[[goal]]
figure = "bench_max_latency_excess_cycles"
max = 0

# Outline fixed at RTL freeze: 4:1 at 62% starting utilization of the frozen netlist (432 x 108 um)
[[goal]]
figure = "die_area_um2"
max = 46656
