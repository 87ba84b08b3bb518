# Tool commands

THREADS ?= 4

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
# The 1,200 MHz grade synthesizes at high effort, which gave its tile 9% fewer
# cells than medium at the same estimated slack.
SYNTH_EFFORT ?= $(if $(filter 1200,$(GRADE)),high,medium)
SYNTH_LEAK_PRICE ?= 0.04
run_synth = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) 2>&1 | tee $(1) | { grep --line-buffered -E '^(synth:|ERROR|Note: \[FLOW-040\])' || true; }

# Place and route
PNR_TOOL = laypnr
run_pnr = $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(1) 2>&1 | tee $(2) | { grep --line-buffered -E '^(flow:|\[ERROR|Error)' || true; }

# Slew aim and skew bound of the clock tree, as laypnr's own options
# Without -max_skew the tree builder spends skew on data paths.
export PNR_CTS_ARGS = -max_slew $(CTS_MAX_SLEW) -max_skew $(CTS_MAX_SKEW)

# Equivalence
EQUIV_SCRIPT = tools/eqcheck_job.py
run_equiv = THREADS=$(THREADS) python3 $(EQUIV_SCRIPT) $(1)

# OpenROAD's version, for the top's extraction
OPENROAD_VERSION := $(shell openroad -version 2>&1 | head -n 1)

# Versions, hashed with every stage's inputs
TOOL_VERSIONS := $(shell { $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; eqcheck --version; } 2>&1 | grep -v generated-by | tr -d "'")

# Simulation
SIM_TOOL = poppy
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(THREADS) --build-threads $(THREADS) 2>&1 | tee $(3)

# Netlist simulation from X, four-state, for the scan shift check
# The cell models from Liberty carry no time unit, so one is set for them.
SCAN_SIM = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

# Setup repair's moves that add sinks to the nets that they read, left out
# after the tile's clone stage where TILE_CLONE_FANOUT_KEPT is 1: laypnr's
# rebuilding of cones and its copies of gates
export PNR_CLONE_KEEP_ARGS = -skip_remap -skip_gate_cloning

# Slew aim and skew bound of the top's clock trees, as laypnr's own options,
# and the tree levels that get a non-default rule where TOP_CTS_NDR names them
export TOP_PNR_CTS_ARGS = -max_slew $(TOP_CTS_MAX_SLEW) -max_skew $(TOP_CTS_MAX_SKEW)$(if $(TOP_CTS_NDR), -apply_ndr $(TOP_CTS_NDR))

# Repair settings of laypnr for the top's stages
# By default its repair also sharpens the edges of every net into or over a
# hardened block against crosstalk, which no limit asks for. At the top's global
# route that took 22,245 buffers into the spine, which then overflowed. At
# placement, with timing-driven placement keeping none of its own buffers,
# repair put in 13,218 buffers with it and 4,389 without. It is off from
# placement on.
export TOP_PNR_REPAIR_SETTINGS = set_signoff_parts -noise_cures 0

# Keep the top's port buffers through laypnr's repairs
# Its repairs otherwise take out buffers that do not pay for themselves. With a
# hold margin of 15 ps the one on fab_rst_n went, and sign-off found the port
# on two synchronizer flops with nothing between.
export TOP_PNR_PORT_SETTINGS = set_opt_config -keep_port_buffers 1

# Let laypnr's repair_design buffer scan_en too
# It leaves the nets of ports under case analysis alone, and scan_en reached a
# tile's pin with a 295 ps edge against its 288 ps limit.
export TOP_PNR_REPAIR_DESIGN_ARGS = -case_ports

# Layer range of the top's clock trunk nets, as laypnr's own command
# OpenROAD's set_routing_layers gives one range to every clock net, and the
# trunk runs on M6 and M7 while the trees keep M4 to M7. laypnr's
# set_net_routing gives named nets a range of their own, which its global and
# detailed routers keep to outside the ways into pins.
export TOP_PNR_NET_LAYERS = set_net_routing -layers

# Hold repair of the router that pads no end that already meets the margin
# By default its hold repair keeps slack in hand at every end near the margin.
# On release 1.4's routed top that put 30 to 40 ps past the 5 ps margin at
# most repaired ends, with 2,663 cells where the ends needed about 700.
export TOP_PNR_HOLD_ARGS = -hold_missed_only

# Detailed routing of the router that routes named nets first
# They give way last and keep clear of their neighbours. The clock trunk's
# nets are routed so, and then routed again where they lost their rule.
export TOP_PNR_ROUTE_FIRST = -first_nets
