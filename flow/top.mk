# Top implementation flow

comma := ,

TOP_BUILD ?= build/sca_top
TOP_TOP = sca_top
TOP_SDC ?= constraints/sca_top.sdc
TOP_RTL = rtl/common/sca_pkg.sv $(filter-out rtl/common/sca_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/top/*.sv))
TOP_FILELIST ?= $(TOP_BUILD)/files.f

# Tile views
# The tile's abstract and slow view come from its own flow (tile-views). A
# stand-in of the same ports can be named with TOP_TILE_VIEWS=DIR while the tile
# is not placed yet.
TOP_TILE_VIEWS ?= $(TILE_BUILD)/views
export TOP_TILE_LEF = $(TOP_TILE_VIEWS)/sca_tile.lef
export TOP_TILE_LIB = $(TOP_TILE_VIEWS)/sca_tile_SS.lib
export TOP_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export TOP_SRAM_LIB = $(ASAP7_LIB)/fakeram_256x128.lib

# Clock gates inferred in synthesis
# The registers on the interface's port paths keep their hold muxes, so that
# the clock arrival that the port budgets count from stays as it was.
TOP_CLOCK_GATE = ICGx5_ASAP7_75t_R
TOP_CLOCK_GATE_MIN_BITS = 4
TOP_CLOCK_GATE_MAX_BITS = 16
TOP_UNGATED_REGISTERS = u_regs.ahb_hrdata u_regs.ahb_hreadyout u_regs.ahb_hresp u_regs.response u_regs.irq u_regs.irq_en \
	u_regs.scale u_regs.astart u_regs.wstart u_regs.taps u_regs.relu u_regs.accumulate u_regs.data_index u_regs.data_valid \
	u_regs.data_write u_regs.write_ignored u_regs.settings_error u_regs.overflow u_regs.format_error u_regs.done \
	u_regs.aborted u_regs.start_pending u_regs.busy \
	u_loader.write_data u_loader.words u_loader.dest u_loader.write_dest u_loader.first u_loader.write_valid \
	u_loader.load_error u_collector.m_axis_tdata u_collector.m_axis_tvalid u_collector.m_axis_tlast \
	u_collector.present u_collector.next_beat u_collector.last_accepted \
	u_ctrl.clear_count u_ctrl.load_open u_ctrl.clearing u_ctrl.clear_wait

# Floorplan
export TOP_SPINE_WIDTH = 50
export TOP_SPINE_GAP = 5
export TOP_LEVEL_CHANNEL = 5
export TOP_CHANNEL_LIMIT = 10
export TOP_SOUTH_BAND = 20
export TOP_MACRO_HALO = 1.0
export TOP_PIN_LAYER = M5
export TOP_TAP_CELL = TAPCELL_ASAP7_75t_L
export TOP_TAP_DISTANCE = 25

# Power grid
export TOP_BUMP_PITCH = 40
export TOP_BUMP_OFFSET = 5

# M5 supply straps, as in the tile
# The floorplan keeps the ports clear of them, so they are set here for both.
export TOP_M5_STRAP_WIDTH = 0.12
export TOP_M5_STRAP_SPACING = 0.072
export TOP_M5_STRAP_PITCH = 5.4
export TOP_M5_STRAP_OFFSET = 0.3

# Scan
export TOP_CORE_CHAINS = 24
export TOP_FAB_CHAINS = 2
export TOP_FIRST_CHAIN = 128
export TOP_SCAN_MAX_LENGTH = 500
export TOP_SYNC_PATTERN = *.meta*

# Spare cells, derived in the specification
export TOP_SPARE_PITCH = 40
export TOP_SPARE_TIE = TIELOx1_ASAP7_75t_R
export TOP_SPARE_TIE_PINS = 8
export TOP_SPARE_FLOP = SDFHx1_ASAP7_75t_R
export TOP_SPARE_GATES = INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x2_ASAP7_75t_R NOR2x2_ASAP7_75t_R \
	AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R

# Placement
# Repair keeps off the weakest drives, as synthesis does.
export TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*
export TOP_MIN_ROUTING_LAYER = M2
export TOP_MAX_ROUTING_LAYER = M7
export TOP_PLACE_DENSITY = 0.60
export TOP_PLACE_KEEP_RESIZE ?= 0
export TOP_LONG_NET = 60
export TOP_LONG_NET_FLOP = SDFHx4
export TOP_WNS_TARGET ?= -47

# Clock tree
export TOP_TILE_FAST_LIB = $(TOP_TILE_VIEWS)/sca_tile_FF.lib
export TOP_CLOCK_WIRE_LAYER = M5
export TOP_MIN_CLOCK_LAYER = M4
export TOP_CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export TOP_CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_GATE_TREE_BUFFERS = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
export TOP_GATE_TREE_SPAN = 25
# The trunk's buffers, layers, rule and longest run, derived in the specification
export TOP_CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TOP_TRUNK_LAYERS = M6-M7
export TOP_TRUNK_RULE = CLOCK_TRUNK
export TOP_TRUNK_SPACING = 0.288
export TOP_TRUNK_MAX_RUN = 110
TOP_TRUNK_WIDTH = 0.032
export TOP_TRUNK_ROUTE_ROUNDS = 3
export TOP_TRUNK_NET_PATTERN = ^(core|fab)_trunk_.*_net
# Buffer levels from the fabric clock's tap to its free registers, the delay stage included
export TOP_FAB_STAGE ?= 1
# Delay chains ahead of the interface port registers' leaf buffers, as a Tcl
# dictionary from clock to cells (none by default)
export TOP_PORT_CLOCK_DELAY ?=
export TOP_FAB_TREE_LEVELS = 4
export TOP_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export TOP_PORT_BUFFER = BUFx4_ASAP7_75t_R
export TOP_CTS_MAX_SLEW = 70
export TOP_CTS_MAX_SKEW = 25
export TOP_SETUP_MARGIN ?= 70
export TOP_SLEW_MARGIN = 10

# Hold repair on the routed top
# Hold is repaired once, on sign-off's extraction of the routed top, so the
# margin covers only the wires of the nets that the repair changes. The kit's
# delay cells are freed for it alone.
export TOP_HOLD_MARGIN = 5
export TOP_SHIFT_HOLD_MARGIN = 5
export TOP_HOLD_SLEW_REPAIR ?= 0
export TOP_HOLD_CELLS = */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R

# Trunk spacing check, in the routing stage and at sign-off
# It measures the trunk's own rule, which sign-off's routing check does not.
# The port nets carry no rule and are listed apart.
TOP_TRUNK_PORT_NETS = core_clk,fab_clk
export TOP_TRUNK_SPACING_ARGS = --lef $(TECH_LEF) $(foreach lef,$(SC_LEFS) $(TOP_TILE_LEF) $(TOP_SRAM_LEF),--lef $(lef)) \
	--rule $(TOP_TRUNK_RULE) --spacing $(TOP_TRUNK_SPACING) --layers $(TOP_TRUNK_LAYERS) --port-nets $(TOP_TRUNK_PORT_NETS)

# Routing and finishing
# Global routing holds no capacity back. The gcells on the SRAMs' pin edges,
# where the tiles' wires also cross the SRAMs on M6, fill to their last track,
# and with 0.15 held back 202 of their edges overflowed.
export TOP_ROUTING_ADJUSTMENT = 0
export TOP_FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
export TOP_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
TOP_TILE_GDS = $(TILE_BUILD)/6_final.gds
TOP_SOURCES ?= signoff/sca_top.sources.toml

TOP_FLOW_ENV = export RESULTS=$(TOP_BUILD) TOP=$(TOP_TOP) SDC=$(TOP_SDC) SCA_MODE=func;

# Input signatures
# As for the tile, a stage is remade when the hash of its inputs changes.
TOP_SETTINGS_TEXT = $(TOOL_VERSIONS) $(TOP_SPINE_WIDTH) $(TOP_SPINE_GAP) $(TOP_LEVEL_CHANNEL) $(TOP_SOUTH_BAND) \
	$(TOP_MACRO_HALO) $(TOP_PIN_LAYER) $(TOP_TAP_CELL) $(TOP_TAP_DISTANCE) $(TOP_BUMP_PITCH) $(TOP_BUMP_OFFSET) \
	$(TOP_M5_STRAP_WIDTH) $(TOP_M5_STRAP_SPACING) $(TOP_M5_STRAP_PITCH) $(TOP_M5_STRAP_OFFSET) \
	$(TOP_CORE_CHAINS) $(TOP_FAB_CHAINS) $(TOP_SCAN_MAX_LENGTH) $(TOP_SYNC_PATTERN) \
	$(TOP_DONT_USE) $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_PLACE_DENSITY) $(TOP_PLACE_KEEP_RESIZE) $(TOP_LONG_NET) $(TOP_LONG_NET_FLOP) $(TOP_PNR_REPAIR_SETTINGS) \
	$(TOP_SPARE_PITCH) $(TOP_SPARE_TIE) $(TOP_SPARE_TIE_PINS) $(TOP_SPARE_FLOP) $(TOP_SPARE_GATES)

define top_signature
$(TOP_BUILD)/sig/$(1): FORCE
	@mkdir -p $$(@D)
	@{ echo '$(strip $(3))'; for file in $(2); do echo "$$$$file"; cat "$$$$file"; done; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

TOP_VIEW_FILES = $(TOP_TILE_LEF) $(TOP_TILE_LIB)
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB) tools/synth.tcl \
	$(if $(filter $(TOP_BUILD)/files.f,$(TOP_FILELIST)),,$(TOP_FILELIST) $(shell cat $(TOP_FILELIST) 2>/dev/null))
TOP_FLOORPLAN_INPUTS = $(TOP_SDC) $(TOP_VIEW_FILES) flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/scan.tcl \
	flow/common/read_design.tcl flow/common/scan_swap.tcl
TOP_PLACE_INPUTS = $(TOP_SDC) flow/top/place.tcl flow/top/spares.tcl flow/top/report.tcl flow/common/read_design.tcl \
	flow/common/scan_stitch.tcl
TOP_SYNTH_TEXT = $(TOOL_VERSIONS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(TOP_CLOCK_GATE) \
	$(TOP_CLOCK_GATE_MIN_BITS) $(TOP_CLOCK_GATE_MAX_BITS) $(TOP_UNGATED_REGISTERS)
$(eval $(call top_signature,synth,$(TOP_SYNTH_INPUTS),$(TOP_SYNTH_TEXT)))
$(eval $(call top_signature,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_SETTINGS_TEXT)))
$(eval $(call top_signature,place,$(TOP_PLACE_INPUTS),$(TOP_SETTINGS_TEXT)))

TOP_CTS_INPUTS = $(TOP_SDC) $(TOP_TILE_FAST_LIB) flow/top/cts.tcl flow/top/trunk.tcl flow/top/spares.tcl flow/common/read_design.tcl \
	flow/common/corners.tcl flow/common/scan_stitch.tcl
TOP_CTS_TEXT = $(TOOL_VERSIONS) $(TOP_PNR_CTS_ARGS) $(TOP_CLOCK_WIRE_LAYER) $(TOP_MIN_CLOCK_LAYER) $(TOP_CTS_BUFFERS) \
	$(TOP_CTS_ROOT_BUFFER) $(TOP_GATE_TREE_BUFFERS) $(TOP_GATE_TREE_SPAN) $(TOP_CLOCK_TRUNK_BUFFER) $(TOP_TRUNK_LAYERS) \
	$(TOP_TRUNK_RULE) $(TOP_TRUNK_SPACING) $(TOP_TRUNK_MAX_RUN) $(TOP_TRUNK_NET_PATTERN) $(TOP_PNR_NET_LAYERS) $(TOP_FAB_TREE_LEVELS) $(TOP_FAB_STAGE) $(TOP_PORT_CLOCK_DELAY) $(TOP_SRAM_CLOCK_BUFFER) $(TOP_PORT_BUFFER) $(TOP_PNR_REPAIR_DESIGN_ARGS) $(TOP_SETUP_MARGIN) $(TOP_SLEW_MARGIN) $(TOP_DONT_USE) \
	$(TOP_PNR_PORT_SETTINGS) $(TOP_PNR_REPAIR_SETTINGS)
TOP_ROUTE_INPUTS = $(TOP_SDC) $(TOP_TILE_LEF) flow/top/route.tcl flow/top/trunk.tcl flow/top/trunk_spacing.py flow/common/read_design.tcl flow/common/corners.tcl
TOP_ROUTE_TEXT = $(TOOL_VERSIONS) $(TOP_SLEW_MARGIN) $(TOP_PNR_REPAIR_SETTINGS) $(TOP_PNR_PORT_SETTINGS) $(TOP_PNR_REPAIR_DESIGN_ARGS) $(TOP_PIN_LAYER) $(TOP_CLOCK_WIRE_LAYER) $(TOP_MIN_CLOCK_LAYER) $(TOP_ROUTING_ADJUSTMENT) \
	$(TOP_SETUP_MARGIN) $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) \
	$(TOP_TRUNK_LAYERS) $(TOP_TRUNK_NET_PATTERN) $(TOP_PNR_NET_LAYERS) $(TOP_PNR_ROUTE_FIRST) $(TOP_TRUNK_ROUTE_ROUNDS) $(TOP_TRUNK_SPACING_ARGS)
TOP_HOLD_INPUTS = $(TOP_SDC) flow/top/hold_eco.tcl flow/top/hold.tcl flow/top/trunk.tcl flow/common/read_design.tcl \
	flow/common/corners.tcl
TOP_HOLD_TEXT = $(TOOL_VERSIONS) $(TOP_HOLD_MARGIN) $(TOP_SHIFT_HOLD_MARGIN) $(TOP_HOLD_CELLS) $(TOP_PNR_HOLD_ARGS) $(TOP_SETUP_MARGIN) \
	$(TOP_HOLD_SLEW_REPAIR) $(TOP_SLEW_MARGIN) $(TOP_PNR_REPAIR_DESIGN_ARGS) \
	$(TOP_DONT_USE) $(TOP_PNR_REPAIR_SETTINGS) $(TOP_PNR_PORT_SETTINGS) $(TOP_CLOCK_WIRE_LAYER) $(TOP_MIN_CLOCK_LAYER) \
	$(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_ROUTING_ADJUSTMENT) $(TOP_TRUNK_LAYERS) $(TOP_TRUNK_NET_PATTERN) \
	$(TOP_PNR_NET_LAYERS)
TOP_FINISH_INPUTS = $(TOP_SDC) flow/top/finish.tcl flow/top/trunk_wires.py flow/common/read_design.tcl flow/common/corners.tcl
TOP_GDS_INPUTS = flow/common/gds_merge.py $(KLAYOUT_TECH) $(TOP_SRAM_LEF) $(TOP_TILE_GDS)
$(eval $(call top_signature,cts,$(TOP_CTS_INPUTS),$(TOP_CTS_TEXT)))
$(eval $(call top_signature,route,$(TOP_ROUTE_INPUTS),$(TOP_ROUTE_TEXT)))
$(eval $(call top_signature,hold,$(TOP_HOLD_INPUTS),$(TOP_HOLD_TEXT)))
$(eval $(call top_signature,finish,$(TOP_FINISH_INPUTS),$(TOOL_VERSIONS) $(TOP_FILL_CELLS)))
$(eval $(call top_signature,extract,flow/top/extract.tcl flow/top/final_timing.tcl $(TOP_RCX_RULES) $(RC_TCL) $(TOP_SDC),$(OPENROAD_VERSION)))
$(eval $(call top_signature,gds,$(TOP_GDS_INPUTS),$(SC_GDS)))

$(TOP_BUILD)/sig/synth $(TOP_BUILD)/sig/floorplan: | $(TOP_TILE_LIB) $(TOP_TILE_LEF)
$(TOP_BUILD)/sig/cts: | $(TOP_TILE_FAST_LIB)
$(TOP_BUILD)/sig/gds: | $(TOP_TILE_GDS)

.PHONY: top-synth top-floorplan top-place top-check top-cts top-route top-gds top-clean

# Synthesis
# sca_tile is a black box taken from its Liberty view, and the SRAM's view comes last.
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(TOP_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/sig/synth $(TOP_FILELIST) | $(TOP_TILE_LIB) $(TOP_TILE_LEF)
	@echo "top: synthesis"
	@mkdir -p $(TOP_BUILD)/synth
	@export SYNTH_TOP=$(TOP_TOP) SYNTH_FILELIST=$(abspath $(TOP_FILELIST)) \
		SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_SDC_DIR=/opt/signoff SCA_MODE=func \
		SYNTH_LIBS="$(LIB_SS) $(abspath $(TOP_TILE_LIB)) $(TOP_SRAM_LIB)" \
		SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS) $(abspath $(TOP_TILE_LEF)) $(TOP_SRAM_LEF)" \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(TOP_CLOCK_GATE) \
		SYNTH_CLOCK_GATE_MIN_BITS=$(TOP_CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(TOP_CLOCK_GATE_MAX_BITS) \
		SYNTH_CLOCK_GATE_EXCEPT="$(TOP_UNGATED_REGISTERS)" \
		SYNTH_OUT=$(abspath $@).tmp SYNTH_REPORTS=$(abspath $(TOP_BUILD))/synth; \
		$(call run_synth,$(TOP_BUILD)/synth/synth.log)
	@mv $@.tmp $@

# Floorplan, power grid and scan swap
top-floorplan: $(TOP_BUILD)/2_3_scan.odb

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_BUILD)/sig/floorplan
	@echo "top: floorplan"
	@$(TOP_FLOW_ENV) $(call run_pnr,flow/top/floorplan.tcl,$(TOP_BUILD)/2_1_floorplan.log)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb
	@echo "top: power grid"
	@$(TOP_FLOW_ENV) $(call run_pnr,flow/top/pdn.tcl,$(TOP_BUILD)/2_2_pdn.log)

$(TOP_BUILD)/2_3_scan.odb: $(TOP_BUILD)/2_2_pdn.odb
	@echo "top: scan flops"
	@$(TOP_FLOW_ENV) $(call run_pnr,flow/top/scan.tcl,$(TOP_BUILD)/2_3_scan.log)

# Floorplan as DEF, for the routed top's check of its macro places
$(TOP_BUILD)/2_1_floorplan.def: $(TOP_BUILD)/2_1_floorplan.odb
	@export STAGE_DB=$< STAGE_DEF=$@.tmp; $(call run_pnr,flow/common/write_def.tcl,$(TOP_BUILD)/2_1_write_def.log)
	@mv $@.tmp $@

# Placement with scan chains
top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_report.txt

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_3_scan.odb $(TOP_BUILD)/sig/place
	@echo "top: placement"
	@$(TOP_FLOW_ENV) $(call run_pnr,flow/top/place.tcl,$(TOP_BUILD)/3_place.log)

$(TOP_BUILD)/3_report.txt: $(TOP_BUILD)/3_place.odb
	@echo "top: reports"
	@$(TOP_FLOW_ENV) $(call run_pnr,flow/top/report.tcl,$(TOP_BUILD)/3_report.log)

# Own target check
top-check: $(TOP_BUILD)/3_report.txt
	@echo "top: target check"
	@python3 flow/check_top_targets.py $(TOP_TARGET_ARGS) --def $(TOP_BUILD)/3_place.def --chains $(TOP_BUILD)/scan_chains.txt \
		--settings $(TOP_BUILD)/3_place.settings --lef $(TOP_TILE_LEF) --lef $(TOP_SRAM_LEF)

# Clock trees with setup and hold repair
top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/sig/cts
	@echo "top: clock tree"
	@$(TOP_FLOW_ENV) $(call run_pnr,flow/top/cts.tcl,$(TOP_BUILD)/4_cts.log)

# Routing, fill and final checks
top-route: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/sig/route
	@echo "top: routing"
	@$(TOP_FLOW_ENV) $(call run_pnr,flow/top/route.tcl,$(TOP_BUILD)/5_route.log)

# Hold repair on sign-off's extraction of the routed top
$(TOP_BUILD)/5_2_route.spef: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/sig/extract
	@echo "top: extraction of the routed top"
	@$(TOP_FLOW_ENV) export EXTRACT_STAGE=5_2_route; openroad -exit -no_splash -threads $(THREADS) flow/top/extract.tcl \
		> $(TOP_BUILD)/5_2_extract.log 2>&1; \
		grep -E '^(extract:|\[ERROR|Error)' $(TOP_BUILD)/5_2_extract.log; grep -q '^extract: done' $(TOP_BUILD)/5_2_extract.log

$(TOP_BUILD)/5_3_hold.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef $(TOP_BUILD)/sig/hold
	@echo "top: hold repair"
	@$(TOP_FLOW_ENV) $(call run_pnr,flow/top/hold_eco.tcl,$(TOP_BUILD)/5_3_hold.log)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_3_hold.odb $(TOP_BUILD)/sig/finish
	@echo "top: fill and final checks"
	@$(TOP_FLOW_ENV) $(call run_pnr,flow/top/finish.tcl,$(TOP_BUILD)/6_final.log)
	@python3 flow/top/trunk_wires.py --def $(TOP_BUILD)/6_final.def --nets '$(TOP_TRUNK_NET_PATTERN)' \
		--rule $(TOP_TRUNK_RULE) --layers $(subst -,$(comma),$(TOP_TRUNK_LAYERS)) --width $(TOP_TRUNK_WIDTH) \
		--default-width 0.032 --out $(TOP_BUILD)/6_final_trunk.txt > /dev/null || { tail -n 20 $(TOP_BUILD)/6_final_trunk.txt; rm -f $@; exit 1; }
	@tail -n 1 $(TOP_BUILD)/6_final_trunk.txt

# Extraction with OpenROAD, and the timing on its wires
$(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/sig/extract
	@echo "top: extraction"
	@$(TOP_FLOW_ENV) openroad -exit -no_splash -threads $(THREADS) flow/top/extract.tcl > $(TOP_BUILD)/6_extract.log 2>&1; \
		grep -E '^(extract:|\[ERROR|Error)' $(TOP_BUILD)/6_extract.log; grep -q '^extract: done' $(TOP_BUILD)/6_extract.log
	@$(TOP_FLOW_ENV) $(call run_pnr,flow/top/final_timing.tcl,$(TOP_BUILD)/6_timing.log)
	@grep -q 'timing on the extracted wires' $(TOP_BUILD)/6_timing.log || { rm -f $@; exit 1; }

# GDS of the routed top
# The merge takes the cells, the tile and the SRAM from one library, because
# the tile's GDS holds its own copies of the kit's cells, which a second library
# would bring in again under new names. A cell with the same name as one read
# before is skipped. The platform ships no GDS of fakeram_256x128, and the merge
# refuses a cell without a layout, so a cell with the SRAM's outline on the
# boundary layer alone stands in for it and the SRAM stays a black box. The
# tile's GDS is taken as it stands, by its signature alone, so that no top
# target can remake it.
top-gds: $(TOP_BUILD)/6_final.gds $(TOP_SOURCES)

# Bump feed points for sign-off, committed beside the configuration
$(TOP_SOURCES): $(TOP_BUILD)/2_2_pdn.odb
	@{ echo "# Iguana-SCA top supply sources"; \
		echo "# Generated by flow/top/pdn.tcl through make top-gds from the bump pitch and offset. Do not edit."; \
		cat $(TOP_BUILD)/power_sources.toml; } > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; echo "top: $@ written"; fi

$(TOP_BUILD)/macros.gds: $(TOP_BUILD)/sig/gds
	@python3 -c 'import re, sys, klayout.db as db; \
		layout = db.Layout(); options = db.LoadLayoutOptions(); \
		options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell; \
		[layout.read(path, options) for path in sys.argv[3:]]; \
		width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(sys.argv[1]).read()).groups()); \
		cell = layout.create_cell("fakeram_256x128"); \
		cell.shapes(layout.layer(100, 0)).insert(db.DBox(0, 0, width, height)); layout.write(sys.argv[2])' \
		$(TOP_SRAM_LEF) $@ $(SC_GDS) $(TOP_TILE_GDS)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/macros.gds
	@echo "top: GDS"
	@klayout -zz -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(TOP_SRAM_LEF) $(abspath $(TOP_TILE_LEF))" \
		-rd gds_files=$(TOP_BUILD)/macros.gds -rd def_file=$(TOP_BUILD)/6_final.def -rd top_name=$(TOP_TOP) -rd gds_file=$@ \
		-r flow/common/gds_merge.py 2>&1 | tee $(TOP_BUILD)/6_gds.log | { grep --line-buffered -E '^(flow:|gds_merge:|ERROR)' || true; }

# Abstract, timing views and constraints of the routed top, one session each
TOP_VIEWS_DIR = $(TOP_BUILD)/views
top-views: $(TOP_VIEWS_DIR)/$(TOP_TOP).lef $(foreach corner,SS TT FF,$(TOP_VIEWS_DIR)/$(TOP_TOP)_$(corner).lib) \
	$(foreach mode,func shift,$(TOP_VIEWS_DIR)/$(TOP_TOP)_$(mode).sdc)
TOP_VIEW_INPUTS = $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef flow/top/views.tcl $(TOP_SDC)

$(TOP_VIEWS_DIR)/$(TOP_TOP).lef: $(TOP_VIEW_INPUTS)
	@echo "top: abstract"
	@mkdir -p $(@D)
	@$(TOP_FLOW_ENV) export VIEW=lef; $(call run_pnr,flow/top/views.tcl,$(TOP_VIEWS_DIR)/lef.log)

$(TOP_VIEWS_DIR)/$(TOP_TOP)_%.lib: $(TOP_VIEW_INPUTS)
	@echo "top: timing view $*"
	@mkdir -p $(@D)
	@$(TOP_FLOW_ENV) export VIEW=lib CORNER=$* CORNER_LIBS="$(LIB_$*)" TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) SCA_VIEWS=1; \
		$(call run_pnr,flow/top/views.tcl,$(TOP_VIEWS_DIR)/lib_$*.log)

$(TOP_VIEWS_DIR)/$(TOP_TOP)_%.sdc: $(TOP_VIEW_INPUTS)
	@echo "top: constraints $*"
	@mkdir -p $(@D)
	@$(TOP_FLOW_ENV) export VIEW=sdc SCA_MODE=$*; $(call run_pnr,flow/top/views.tcl,$(TOP_VIEWS_DIR)/sdc_$*.log)

.PHONY: top-views

# Flat timing of the top with its tiles, one session for each mode and corner
# The static timer reads the tile's wires into each copy by its instance path.
FLAT_BUILD ?= build/flat
FLAT_RUNS ?= func_SS func_FF shift_SS shift_FF
FLAT_INPUTS = $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef \
	flow/top/flat.tcl $(TOP_SDC)

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).txt)
	@cat $^

$(FLAT_BUILD)/%.txt: $(FLAT_INPUTS) | $(TOP_BUILD)/6_final.odb $(TILE_BUILD)/6_final.odb
	@echo "flat: timing $*"
	@mkdir -p $(@D)
	@$(TOP_FLOW_ENV) export SCA_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) FLAT_DIR=$(FLAT_BUILD) \
		TILE_NETLIST=$(TILE_BUILD)/6_final.v TILE_SPEF=$(TILE_BUILD)/6_final.spef \
		TOP_NETLIST=$(TOP_BUILD)/6_final.v TOP_SPEF=$(TOP_BUILD)/6_final.spef; \
		sta -no_splash -exit -threads $(THREADS) flow/top/flat.tcl > $(FLAT_BUILD)/$*.log 2>&1; \
		grep -E '^(flat:|Error)' $(FLAT_BUILD)/$*.log; \
		grep -q '^flat: $* done' $(FLAT_BUILD)/$*.log || { rm -f $@; exit 1; }

.PHONY: flat-timing

top-clean:
	rm -rf $(TOP_BUILD)

# Clock report and own target check of the routed top
# The report times the top flat, as flat-timing does, one session a corner. Its
# slew bar is the limits file's clock_slew_ps, or else sign-off's 60 ps for ASAP7.
TOP_CLOCK_DIR ?= $(TOP_BUILD)/clock
TOP_CLOCK_CORNERS = SS TT FF
TOP_CLOCK_SLEW_LIMIT = $(shell python3 -c 'import tomllib; \
	print(tomllib.load(open("signoff/sca_top.limits.toml", "rb")).get("limits", {}).get("clock_slew_ps", 60))')
TOP_CLOCK_INPUTS = $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef \
	flow/top/clock_report.tcl $(TOP_SDC)

top-clock-report: $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP_CLOCK_DIR)/$(corner).txt)
	@cat $^

$(TOP_CLOCK_DIR)/%.txt: $(TOP_CLOCK_INPUTS) | $(TOP_BUILD)/6_final.odb $(TILE_BUILD)/6_final.odb
	@echo "top: clock report $*"
	@mkdir -p $(@D)
	@$(TOP_FLOW_ENV) export CORNER=$* CLOCK_DIR=$(TOP_CLOCK_DIR) CLOCK_SLEW_LIMIT=$(TOP_CLOCK_SLEW_LIMIT) \
		TILE_NETLIST=$(TILE_BUILD)/6_final.v TILE_SPEF=$(TILE_BUILD)/6_final.spef \
		TOP_NETLIST=$(TOP_BUILD)/6_final.v TOP_SPEF=$(TOP_BUILD)/6_final.spef; \
		sta -no_splash -exit -threads $(THREADS) flow/top/clock_report.tcl > $(TOP_CLOCK_DIR)/$*.log 2>&1; \
		grep -E '^(clock:|Error)' $(TOP_CLOCK_DIR)/$*.log; \
		grep -q '^clock: $* done' $(TOP_CLOCK_DIR)/$*.log || { rm -f $@; exit 1; }

# Hold buffers by hop and by the mode whose repair made them
# HOLD_STAGE names the saved stage (5_1_grt or 6_final). Samples are timed at
# HOLD_CORNER on that stage's wires.
HOLD_STAGE ?= 6_final
HOLD_CORNER ?= FF
HOLD_CLASSES = $(TOP_BUILD)/hold_classes_$(HOLD_STAGE)_$(HOLD_CORNER)
top-hold-classes:
	@echo "top: hold buffers by class, $(HOLD_STAGE) at $(HOLD_CORNER)"
	@$(TOP_FLOW_ENV) export HOLD_STAGE=$(HOLD_STAGE) HOLD_CORNER=$(HOLD_CORNER) HOLD_OUT=$(HOLD_CLASSES).txt; \
		$(call run_pnr,flow/top/hold_classes.tcl,$(HOLD_CLASSES).log)
	@sed -n '1,/^$$/p' $(HOLD_CLASSES).txt

.PHONY: top-hold-classes

# Floorplan whose macro places the routed top keeps, and sign-off's folder
TOP_REFERENCE_DEF ?= $(RELEASE_1_1_DEF)
TOP_SIGNOFF_OUT ?= build/signoff/sca_top

TOP_FINAL_CHECK_ARGS = $(TOP_TARGET_ARGS) --stage final --def $(TOP_BUILD)/6_final.def --netlist $(TOP_BUILD)/6_final.v \
	--clocks $(TOP_CLOCK_DIR) --settings $(TOP_BUILD)/3_place.settings --lef $(TOP_TILE_LEF) --lef $(TOP_SRAM_LEF) \
	--reference $(TOP_REFERENCE_DEF) --gates $$(awk '$$1 == "clock_gates" {print $$2}' $(TOP_BUILD)/synth/synth_summary.txt) \
	--hold-buffers $(TOP_HOLD_BUFFER_LIMIT) --pending signoff/pending
top-final-check: $(TOP_BUILD)/6_final.odb $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP_CLOCK_DIR)/$(corner).txt) \
	$(TOP_REFERENCE_DEF) $(TOP_BUILD)/scan_chains_traced.txt
	@echo "top: target check, routed"
	@python3 flow/check_top_targets.py $(TOP_FINAL_CHECK_ARGS) --chains $(TOP_BUILD)/scan_chains_traced.txt

# Hold buffers, derived in the specification
TOP_HOLD_BUFFER_LIMIT ?= 900

# Scan chains of the routed top, traced from its netlist
# The list holds the top's own chains. The tiles' chains only pass through the
# top and are traced in the tile's netlist, so the list names them in comments.
# The netlist is taken as it stands, so that no layout stage is started here.
TOP_TRACE_LIBS = $(LIB_SS) $(TOP_TILE_LIB) $(TOP_SRAM_LIB)
$(TOP_BUILD)/scan_chains_traced.txt: $(TOP_BUILD)/6_final.v flow/scan_trace.py
	@echo "top: scan chains traced from the routed netlist"
	@python3 flow/scan_trace.py --netlist $< --libs "$(TOP_TRACE_LIBS)" --out $@

# Spare cells of the routed top
# The reach is the distance that the specification derives for a fix on the spares.
TOP_SPARE_REACH = 50
top-spare-check: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/scan_chains_traced.txt
	@echo "top: spare cells"
	@python3 flow/check_spares.py --def $(TOP_BUILD)/6_final.def --netlist $(TOP_BUILD)/6_final.v \
		--chains $(TOP_BUILD)/scan_chains_traced.txt --pitch $(TOP_SPARE_PITCH) --reach $(TOP_SPARE_REACH) \
		--south-band $(TOP_SOUTH_BAND) --gates "$(TOP_SPARE_GATES)" --tie $(TOP_SPARE_TIE) --flop $(TOP_SPARE_FLOP) \
		--tie-pins $(TOP_SPARE_TIE_PINS) $(foreach lef,$(SC_LEFS),--lef $(lef))

# Trunk spacing of the routed top
top-trunk-spacing: $(TOP_BUILD)/6_final.odb flow/top/trunk_spacing.py
	@echo "top: trunk spacing"
	@python3 flow/top/trunk_spacing.py --def $(TOP_BUILD)/6_final.def --nets '$(TOP_TRUNK_NET_PATTERN)' \
		$(TOP_TRUNK_SPACING_ARGS) --out $(TOP_BUILD)/6_final_trunk_spacing.txt > $(TOP_BUILD)/6_trunk_spacing.log \
		|| { grep '^FAIL' $(TOP_BUILD)/6_trunk_spacing.log | head -n 10; tail -n 1 $(TOP_BUILD)/6_trunk_spacing.log; exit 1; }
	@tail -n 1 $(TOP_BUILD)/6_final_trunk_spacing.txt

.PHONY: top-clock-report top-final-check top-spare-check top-trunk-spacing

# Release 1.1's floorplan for the frozen check
# The integrator holds release 1.1's ports, pins, pin order and outline. Its
# commit is built in a worktree of its own as far as the top's floorplan, and
# sign-off compares the routed top with that floorplan's DEF.
RELEASE_1_1_COMMIT = c9a15e8
RELEASE_1_1_TREE = build/release-1.1
RELEASE_1_1_DEF = $(RELEASE_1_1_TREE)/build/sca_top/2_1_floorplan.def

release-1.1-floorplan: $(RELEASE_1_1_DEF)

$(RELEASE_1_1_DEF):
	@echo "release 1.1: floorplan from $(RELEASE_1_1_COMMIT)"
	@test -d $(RELEASE_1_1_TREE) || git worktree add --detach $(RELEASE_1_1_TREE) $(RELEASE_1_1_COMMIT)
	@test "$$(git -C $(RELEASE_1_1_TREE) rev-parse --short=7 HEAD)" = $(RELEASE_1_1_COMMIT)
	@$(MAKE) -C $(RELEASE_1_1_TREE) --no-print-directory build/sca_top/2_1_floorplan.odb THREADS=$(THREADS)
	@export STAGE_DB=$(RELEASE_1_1_TREE)/build/sca_top/2_1_floorplan.odb STAGE_DEF=$@.tmp; \
		$(call run_pnr,flow/common/write_def.tcl,$(RELEASE_1_1_TREE)/write_def.log)
	@mv $@.tmp $@

.PHONY: release-1.1-floorplan

# Cells and power of the routed top by group and unit
# The power of each instance is sign-off's, at the workload, from its last run
# of the top (ANALYSIS_POWER).
ANALYSIS_POWER ?= $(TOP_SIGNOFF_OUT)/power/instances.tsv
ANALYSIS_OUT ?= build/analysis/sca_top.txt
top-analysis: $(TOP_BUILD)/6_final.odb
	@mkdir -p $(dir $(ANALYSIS_OUT))
	python3 flow/top/analysis.py --def $(TOP_BUILD)/6_final.def --netlist $(TOP_BUILD)/6_final.v --power $(ANALYSIS_POWER) \
		--lef $(TECH_LEF) $(foreach lef,$(SC_LEFS) $(TOP_SRAM_LEF) $(TOP_TILE_LEF),--lef $(lef)) --out $(ANALYSIS_OUT)

.PHONY: top-analysis

# Equivalence of the routed top's netlist with the RTL
# The tiles and SRAMs are compared at their pins, as black boxes.
top-eqcheck: $(TOP_BUILD)/equiv/passed

$(TOP_BUILD)/equiv/passed: $(TOP_BUILD)/6_final.odb
	@echo "top: equivalence"
	@rm -f $@
	@export EQ_TOP=$(TOP_TOP) EQ_FILELIST=$(abspath $(TOP_FILELIST)) EQ_NETLIST=$(abspath $(TOP_BUILD))/6_final.v \
		EQ_STAGES=$(abspath $(TOP_BUILD))/synth/stages \
		EQ_LIBS="$(LIB_SS) $(abspath $(TOP_TILE_LIB)) $(TOP_SRAM_LIB)" EQ_CLOCKS="core_clk fab_clk" \
		EQ_SCAN_ENABLE=scan_en EQ_SCAN_OUT=scan_out; \
		$(call run_equiv,$(abspath $(TOP_BUILD))/equiv)
	@touch $@

.PHONY: top-eqcheck

# Clock agreement between the flow's extraction and sign-off's
# Run after the top's sign-off run, whose parasitics it reads: one sta session
# at SS on each SPEF, on the tile's timing view as sign-off times it, and a
# comparison of the trunk nets' wire delay, the trunk's input slews and the mean
# arrival of each clock. A missing SPEF stops its session, and the check fails.
CLOCK_AGREE_DIR ?= $(TOP_BUILD)/agreement
CLOCK_AGREE_FLOW_SPEF ?= $(TOP_BUILD)/6_final.spef
CLOCK_AGREE_SIGNOFF_SPEF ?= $(TOP_SIGNOFF_OUT)/parasitics/$(CLOCK_AGREE_CORNER).spef
CLOCK_AGREE_NETLIST ?= $(TOP_BUILD)/6_final.v
TOP_TRUNK_NETS = core_clk core_trunk_*_net fab_clk fab_trunk_*_net
CLOCK_AGREE_CORNER ?= SS
CLOCK_AGREE_ENV = export SDC=$(TOP_SDC) SCA_MODE=func CORNER_LIBS="$(LIB_$(CLOCK_AGREE_CORNER))" \
	AGREE_TILE_LIB=$(TOP_TILE_VIEWS)/sca_tile_$(CLOCK_AGREE_CORNER).lib \
	TOP_NETLIST=$(CLOCK_AGREE_NETLIST) AGREE_TRUNK_NETS="$(TOP_TRUNK_NETS)";

clock-agreement:
	@echo "top: clock agreement between the flow's extraction and sign-off's"
	@rm -rf $(CLOCK_AGREE_DIR)
	@mkdir -p $(CLOCK_AGREE_DIR)/flow $(CLOCK_AGREE_DIR)/signoff
	@$(CLOCK_AGREE_ENV) for side in flow signoff; do \
		spef=$$([ $$side = flow ] && echo $(CLOCK_AGREE_FLOW_SPEF) || echo $(CLOCK_AGREE_SIGNOFF_SPEF)); \
		AGREE_SPEF=$$spef AGREE_OUT=$(CLOCK_AGREE_DIR)/$$side \
			sta -no_splash -exit -threads $(THREADS) flow/top/clock_agreement.tcl > $(CLOCK_AGREE_DIR)/$$side.log 2>&1; \
		grep -E '^(agreement:|Error)' $(CLOCK_AGREE_DIR)/$$side.log; \
		grep -q '^agreement: done' $(CLOCK_AGREE_DIR)/$$side.log || { echo "top: the session on $$spef did not end"; exit 1; }; \
	done
	@python3 flow/check_clock_agreement.py --flow $(CLOCK_AGREE_DIR)/flow --signoff $(CLOCK_AGREE_DIR)/signoff \
		--corner $(CLOCK_AGREE_CORNER) --report $(CLOCK_AGREE_DIR)/report.txt

.PHONY: clock-agreement

# The tile against release 1.3's, byte for byte
# Release 1.4 keeps release 1.3's tile. Its commit builds the tile in a worktree
# of its own, and each file that the top and the hand-off take from the tile
# must equal this checkout's. A GDS holds the time it was written, so GDS files
# are compared record by record with the dates left out (flow/gds_same.py).
RELEASE_1_3_COMMIT = 5360ab9
RELEASE_1_3_TREE = build/release-1.3
TILE_RELEASE_FILES = 6_final.def 6_final.gds 6_final.v 6_final.spef clones.txt views/sca_tile.lef \
	views/sca_tile_SS.lib views/sca_tile_TT.lib views/sca_tile_FF.lib views/sca_tile_func.sdc views/sca_tile_shift.sdc

tile-release-check: tile-route tile-views tile-sdc
	@test -d $(RELEASE_1_3_TREE) || git worktree add --detach $(RELEASE_1_3_TREE) $(RELEASE_1_3_COMMIT)
	@test "$$(git -C $(RELEASE_1_3_TREE) rev-parse --short=7 HEAD)" = $(RELEASE_1_3_COMMIT)
	@echo "release 1.3: tile from $(RELEASE_1_3_COMMIT)"
	@$(MAKE) -C $(RELEASE_1_3_TREE) --no-print-directory tile-route tile-views tile-sdc THREADS=$(THREADS) > $(RELEASE_1_3_TREE).log 2>&1 \
		|| { tail -n 20 $(RELEASE_1_3_TREE).log; exit 1; }
	@failed=0; for file in $(TILE_RELEASE_FILES); do \
		if [ $${file##*.} = gds ]; then same="python3 flow/gds_same.py"; else same="cmp -s"; fi; \
		if $$same $(RELEASE_1_3_TREE)/$(TILE_BUILD)/$$file $(TILE_BUILD)/$$file > /dev/null; then \
			echo "tile: $$file equals release 1.3's$$([ $${file##*.} = gds ] && echo ', dates left out')"; \
		else echo "tile: $$file differs from release 1.3's"; failed=1; fi; done; \
	[ $$failed = 0 ] && echo "tile: release 1.3's, byte for byte"

.PHONY: tile-release-check
