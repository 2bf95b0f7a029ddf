# Two-lane tile of the dual-lane derivative: the specification's limits
kind = "block"
kit = "asap7"

# Estimated 28,000 cells at two lanes; the ceiling is twice that
cells = 56000

[limits]
# Share of the 3% static drop per rail; the top takes 2.25%
ir_drop_pct = 0.75

# Static drop is judged at the slow corner of the specification
[power]
corner = "SS"

[routing]
# Tiles use M1 to M6 only; the top routes M7 over them
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Outline that 58% utilization gives the two-lane tile's cells at 1.5:1 with its core margin,
# derived as for the one-lane tile from 5,281 um2 after synthesis: about 126.4 x 84.2 um
[[goal]]
figure = "die_area_um2"
max = 10900
