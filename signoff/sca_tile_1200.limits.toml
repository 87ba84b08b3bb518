# Iguana-SCA tile, 1,200 MHz grade (LPDDR5X-9600 controller clock): the same
# tile hardened at the faster core clock and placed eight times in sca_top_1200.
# Figures from the specification's targets; only the core clock's functional
# period differs from sca_tile's.
kind = "block"
kit = "asap7"

# Planned size 26,000 cells; the ceiling is twice that, and synthesis is held
# to the ceiling itself.
cells = 52000

[limits]
size_ratio = 1.0
# The 2.5% static drop is shared between the levels: 1.0% inside the tile.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 1,200 MHz: at least the 1,200 MHz that LPDDR5X-9600 gives (9,600 MT/s over eight).
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline: the tile's cells at 62% utilization, with at most 10% more area
# than the 1,066 MHz tile (8,538.6 um2) for the faster clock.
[[goal]]
figure = "die_area_um2"
max = 9400
