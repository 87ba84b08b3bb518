# Iguana-SCA tile sign-off configuration, 1,200 MHz grade
include = "signoff/sca_tile_1200.limits.toml"
design = "designs/sca_tile_1200.json"

[files]
synth = "build/sca_tile_1200/1_synth.v"
def = "build/sca_tile_1200/6_final.def"
gds = "build/sca_tile_1200/6_final.gds"

# Release 1.6 targets at 1,200 MHz, derived in the specification
[[goal]]
figure = "power_mw"
max = 17.5

[[goal]]
figure = "cell_area_um2"
max = 5260

[[goal]]
figure = "placed_cells"
max = 35100

[[goal]]
figure = "synth_cells"
max = 29300

[[mode]]
name = "func"
sdc = ["constraints/sca_tile_1200.sdc"]
vars = { SCA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sca_tile_1200.sdc"]
vars = { SCA_MODE = "shift" }

# Scan chains are swapped in after the floorplan and stitched after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets of the tile: 55% of the period outside, from the top's slice
# flops over the spine (derived in constraints/sca_tile_1200.sdc)
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"
