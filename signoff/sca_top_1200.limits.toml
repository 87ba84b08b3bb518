# Iguana-SCA top, 1,200 MHz grade (LPDDR5X-9600 controller clock): spine of
# SRAMs and feeders, eight sca_tile_1200 tiles, ports on the south edge.
# Figures from the specification's targets; only the core clock's functional
# period differs from sca_top's.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 14,000 cells; the ceiling is twice that,
# and synthesis is held to 1.5 times the ceiling.
cells = 28000

[limits]
# The 2.5% static drop is shared between the levels: 1.5% in the top's grid.
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# 1,200 MHz: at least the 1,200 MHz that LPDDR5X-9600 gives (9,600 MT/s over eight).
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Fiber load stream, on core_clk
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]

# Result stream, on core_clk
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]

# AHB-Lite control and its interrupt, on fab_clk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]

# Drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Outline: two rows of four sca_tile_1200 tiles, 5 um channels, the spine and
# the south band, with at most 10% more area than the 1,066 MHz top
# (190.73 x 557.82 um) for the faster clock.
[[goal]]
figure = "die_area_um2"
max = 115000

# Peak rate: one effectual multiply-accumulate per PE per cycle (64 with 8 PEs in 8 tiles).
[[goal]]
figure = "peak_macs_per_pe"
value = "bench_peak_macs_per_cycle / bench_pe_count"
min = 1.0
