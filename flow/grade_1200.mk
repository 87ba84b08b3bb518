# 1,200 MHz grade settings

# Levels and constraints
# The grade's levels are built in folders of their own from constraints of
# their own, so that no stage of the 1,066 MHz levels sees a changed input.
TILE_BUILD ?= build/sca_tile_1200
TILE_SDC = constraints/sca_tile_1200.sdc
TOP_BUILD ?= build/sca_top_1200
TOP_SDC = constraints/sca_top_1200.sdc
TOP_SOURCES = signoff/sca_top_1200.sources.toml
FLAT_BUILD ?= build/flat_1200
TOP_CLOCK_DIR ?= $(TOP_BUILD)/clock
SCAN_BUILD = build/scan_1200
SCAN_FAULTS_BUILD ?= build/scan_faults_1200
TOP_SIGNOFF_OUT = build/signoff/sca_top_1200
TILE_SIGNOFF_OUT = build/signoff/sca_tile_1200

# Placement
# Timing-driven placement aims at 5% of the period.
export PLACE_WNS_TARGET = -42
export TOP_WNS_TARGET = -42

# Top repair margin
export TOP_SETUP_MARGIN = 70

# Own target checks
# The grade's floorplan is its own, so the routed top keeps the macro places of
# its own floorplan.
TOP_REFERENCE_DEF = $(TOP_BUILD)/2_1_floorplan.def
TOP_TARGET_ARGS = --targets flow/top/targets_1200.toml
TOP_HOLD_BUFFER_LIMIT = 900
HANDOFF = build/handoff_1200

# Fabric clock
# The tree builder gives the grade's fab_clk registers the four levels that
# the reference arrivals count, so no delay stage goes in.
export TOP_FAB_STAGE = 0

# Pictures
PICTURE_SUFFIX = _1200

# Slews on the routed top
# Slews and loads are repaired again on the extracted wires in the hold stage.
export TOP_HOLD_SLEW_REPAIR = 1

# Register sinks past the clone stage
# Setup repair in the tile's clock tree stage rebuilt cones of logic on the
# grade's netlist and put 20 and 18 sinks on two PE product registers. With
# TILE_CLONE_FANOUT_KEPT at 1 setup repair rebuilds no cones and copies no
# gates, and may still buffer the registers' nets.
export TILE_CLONE_FANOUT_KEPT = 1

# Clock trees of the top
# Delay chains put the interface port registers of core_clk where the
# references have them at SS and FF; the specification derives the chain on
# the final tile's views. The clock nets into the tiles route without the
# tree's non-default rule, which took one track too many at a tile's clock
# pin in three of six trial layouts.
export TOP_PORT_CLOCK_DELAY = core_clk {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
export TOP_CTS_NDR = half
