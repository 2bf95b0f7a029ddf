# Tile of the Hermite gravity pipeline block: the specification's limits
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

# Outline that 58% utilization gives the tile's 3,220 um2 of cells at 1.5:1, with its core margin
[[goal]]
figure = "die_area_um2"
max = 5900
