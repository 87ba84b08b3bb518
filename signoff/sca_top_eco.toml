# Iguana-SCA top sign-off configuration, release 1.3
include = ["signoff/sca_top.limits.toml", "signoff/sca_top.sources.toml"]
design = "designs/sca_top_eco.json"

[files]
synth = "build/sca_top_eco/synth.v"
def = "build/sca_top_eco/6_final.def"
gds = "build/sca_top_eco/6_final.gds"

# Release 1.2's routed top
# It is built from release 1.2's commit in a worktree (make eco-base). The
# change rewires spare gates in metal alone, so every cell stays, and the
# router may use every signal layer. The supply layers above it stay.
[frozen]
start = "build/release-1.2/build/sca_top/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.3 changes the interrupt by rewiring one spare gate of release 1.2's routed top, so the cells, their places, the clock tree, the abstract and the supply grid above M7 stay"

# ECO size, derived in the specification
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

[[goal]]
figure = "power_mw"
max = 192.0

# Slack of release 1.2, less what the fix's wires may cost
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0876

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.2624

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 3.5575

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 4.2709

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0095

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0313

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0095

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.0313

# Sign-off's own mean clock arrival, recorded only
# The clock report holds the arrival that the port budgets count from. The
# difference between the two is studied in run 052.
[[goal]]
figure = "clock_arrival_core_clk_func_SS_ns"

[[goal]]
figure = "clock_arrival_fab_clk_func_SS_ns"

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
