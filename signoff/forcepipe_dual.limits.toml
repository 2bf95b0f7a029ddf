# Top of the dual-lane derivative: the specification's limits
kind = "block"
kit = "asap7"

# Estimated 16,000 cells of the top's own logic; the ceiling is twice that
cells = 32000

[limits]
# Share of the 3% static drop per rail; the tile takes 0.75%
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

# Static drop is judged at the slow corner of the specification
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Environment of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Host stream; host_ready takes the result port's output budget
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.50]

# Result port; res_ready takes the host stream's input budget
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Kernel rate, cycles per interaction per lane
[[goal]]
figure = "bench_lane_cycles_per_interaction"
max = 48

# Kernel rate of the block: two lanes in eight tiles, 16 interactions per 48 cycles
[[goal]]
figure = "bench_block_interactions_per_48_cycles"
min = 16

# Outline of eight two-lane tiles of about 126.4 x 84.2 um in two rows of four on the 0.432 um
# grid with channels of at most 12 um, and the spine between the rows, at 2:1: 541.1 x 270.5 um
[[goal]]
figure = "die_area_um2"
max = 150000
