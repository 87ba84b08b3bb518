# Iguana-SCA top sign-off configuration
include = "signoff/sca_top.limits.toml"
design = "design.json"

[files]
synth = "build/sca_top/synth.v"
def = "build/sca_top/6_final.def"
gds = "build/sca_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sca_top.sdc"]
vars = { SCA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sca_top.sdc"]
vars = { SCA_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "sca_tile"
lef = "build/sca_tile/views/sca_tile.lef"
gds = "build/sca_tile/6_final.gds"
lib = { slow = "build/sca_tile/views/sca_tile_SS.lib", typical = "build/sca_tile/views/sca_tile_TT.lib", fast = "build/sca_tile/views/sca_tile_FF.lib" }

# Scan chains are swapped in after the floorplan and stitched after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Scan ports: no functional budget, half the shift period outside in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Functional budgets kept in shift mode too
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.25]
