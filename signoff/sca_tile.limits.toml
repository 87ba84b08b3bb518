# Iguana-SCA tile, the hardened partition placed eight times in the top.
# Figures from the specification's targets.
kind = "block"
kit = "asap7"

# Planned size 26,000 cells; the ceiling is twice that.
cells = 52000

[limits]
# The 2.5% static drop is shared between the levels: 1.0% inside the tile.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: the core sized for 62% utilization of the frozen tile's cells (65.88 x 131.76 um).
[[goal]]
figure = "die_area_um2"
max = 8700
