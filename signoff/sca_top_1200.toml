# Iguana-SCA top sign-off configuration, 1,200 MHz grade
include = ["signoff/sca_top_1200.limits.toml", "signoff/sca_top_1200.sources.toml"]
design = "designs/sca_top_1200.json"

# The top's build folder, which a trial may name with -D top_build=DIR
[vars]
top_build = "build/sca_top_1200"

[files]
synth = "$top_build/synth.v"
def = "$top_build/6_final.def"
gds = "$top_build/6_final.gds"

# Release 1.6 targets at 1,200 MHz, derived in the specification
[[goal]]
figure = "power_mw"
max = 213.0

[[goal]]
figure = "cell_area_um2"
max = 8110

[[goal]]
figure = "placed_cells"
max = 47600

[[goal]]
figure = "synth_cells"
max = 37000

# Setup slack that a fix on the spare cells may spend
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.065

# Sign-off's own mean clock arrival, on release 1.5's trunk and references
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"
max = 0.5460

[[goal]]
figure = "clock_arrival_fab_clk_func_SS_ns"
max = 0.2107

[[mode]]
name = "func"
sdc = ["constraints/sca_top_1200.sdc"]
vars = { SCA_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sca_top_1200.sdc"]
vars = { SCA_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "sca_tile"
lef = "build/sca_tile_1200/views/sca_tile.lef"
gds = "build/sca_tile_1200/6_final.gds"
lib = { slow = "build/sca_tile_1200/views/sca_tile_SS.lib", typical = "build/sca_tile_1200/views/sca_tile_TT.lib", fast = "build/sca_tile_1200/views/sca_tile_FF.lib" }

# Crossings between fab_clk and core_clk
# The handshakes cross through two-flop synchronizers. The settings and the
# layer's results are held while they cross and are taken only after the
# handshake that follows them has passed its synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_request", "u_regs.done_acknowledge", "u_ctrl.start_acknowledge", "u_ctrl.done_request",
    "u_loader.load_error"]
reason = "four-phase start and done handshakes and the sticky LOAD_ERROR flag, each through sca_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.accumulate", "u_regs.relu", "u_regs.taps", "u_regs.wstart", "u_regs.astart", "u_regs.scale"]
gated_by = ["u_ctrl.u_start_sync.q"]
reason = "settings are held while BUSY and copied into the shadow registers only after the start request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.layer_cycles", "u_ctrl.mac_count", "u_ctrl.step_count", "u_ctrl.format_error", "u_ctrl.overflow"]
gated_by = ["u_regs.u_done_sync.q"]
reason = "results are held from the done request on and read into STATUS and the counters only after it has passed its synchronizer"

# Reset pins
# Each pin enters one two-flop synchronizer in each clock domain. Shift mode
# only shifts the chains and is not searched for crossings.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized into both domains by sca_sync"

# AHB inputs left unread
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the registers are word-aligned, so HADDR[1:0] is not decoded, and SEQ and NONSEQ transfers are taken alike, so only HTRANS[1] is read"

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
