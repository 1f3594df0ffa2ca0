# Oxtongue-NTT sign-off limits, from the requirements

kind = "block"
kit = "asap7"

# about 50,000 instances are planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.5

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift runs both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# port budgets, functional mode
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# tile time: 4,800 cycles a phase at four lanes, scaling inversely with lanes
[[goal]]
figure = "tile_cycles_at_4_lanes"
value = "bench_tile_cycles * bench_lanes / 4"
max = 4800

# outline, fixed at RTL freeze from the 46% starting utilization:
# die 246.24 x 164.16 um, 1.5:1
[[goal]]
figure = "die_area_um2"
min = 40420
max = 40425

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.499
max = 1.501
