# Tile implementation flow

TILE_BUILD ?= build/sca_tile
TILE_TOP = sca_tile
TILE_SDC ?= constraints/sca_tile.sdc
TILE_RTL = rtl/common/sca_pkg.sv rtl/common/sca_clkgate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_FILELIST ?= $(TILE_BUILD)/files.f

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB = $(PLATFORM_DIR)/lib/NLDM
ASAP7_VTS = L R SL
asap7_libs = $(foreach vt,LVT RVT SLVT, \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export LIB_SS = $(call asap7_libs,SS)
export LIB_TT = $(call asap7_libs,TT)
export LIB_FF = $(call asap7_libs,FF)
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Synthesis
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL*

# Floorplan
export CORE_UTIL = 62
export GROWTH_AFTER_SCAN = 1.05
export ASPECT_RATIO = 2.0
export CORE_MARGIN = 0.54
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export PIN_LAYER = M4

# Power grid
export POWER_PIN_LAYER = M6
export STRAP_PITCH = 5.4

# Scan
export SCAN_CHAINS = 16
export SCAN_MAX_LENGTH = 500
export SCAN_CLOCK = core_clk
export SCAN_SYNC_PATTERN = *.meta*

# Placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.68
export PLACE_WNS_TARGET ?= -47

# Register clones
# No register of the PE's multiply-accumulate pipeline or of the drain's
# pipeline may drive more than 16 sinks. The clock tree stage clones them.
export CLONE_PATTERNS = *.u_pe.u_product.* *.u_pe.sum* *.u_pe.clear_sum* *.u_pe.nan_flag* *.u_pe.overflow_flag* u_drain.*
export CLONE_FANOUT = 16
export CLONE_INVERTER = INVx2_ASAP7_75t_R
# Setup repair after the clone stage may buffer a cloned register's net, but
# two of its moves put new sinks on the nets that they read: rebuilding cones of
# logic and copying gates. With TILE_CLONE_FANOUT_KEPT at 1 setup repair makes
# neither (PNR_CLONE_KEEP_ARGS in the tool layer), so no register of either
# pipeline gains sinks past the clone stage.
export TILE_CLONE_FANOUT_KEPT ?= 0

# Clock tree
export SCAN_GATE_CELL = AND2x2_ASAP7_75t_R
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_LAYER = M4
export CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L

# Aim the tree at 70 ps of clock-pin slew at SS, far below Liberty's 320 ps, so
# that it stays under the 60 ps that sign-off allows at TT.
export CTS_MAX_SLEW = 70
export CTS_MAX_SKEW = 25

# Repair margins
# Hold keeps 10 ps, because flat timing at the top reads hold inside a block
# 4 to 6 ps worse than the block alone.
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10

# Routing and finishing
# Global routing holds 10% of each layer's tracks back for the detailed router.
# With 15% held back, the core sized for 62% left one vertical gcell edge one
# track over its reduced capacity, with free tracks still under it.
export ROUTING_ADJUSTMENT = 0.10
export FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
SC_GDS = $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

TILE_FLOW_ENV = export RESULTS=$(TILE_BUILD) TOP=$(TILE_TOP) SDC=$(TILE_SDC);

# Input signatures
# A stage is remade when the hash of its inputs changes. Dates are not trusted,
# because the checkout is laid anew while build/ is kept.
SETTINGS_TEXT = $(TOOL_VERSIONS) $(CORE_UTIL) $(GROWTH_AFTER_SCAN) $(ASPECT_RATIO) $(CORE_MARGIN) \
	$(TAP_CELL) $(TAP_DISTANCE) $(PIN_LAYER) $(POWER_PIN_LAYER) $(STRAP_PITCH) $(SCAN_CHAINS) \
	$(SCAN_MAX_LENGTH) $(SCAN_SYNC_PATTERN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) \
	$(CLONE_PATTERNS) $(CLONE_FANOUT)

define signature
$(TILE_BUILD)/sig/$(1): FORCE
	@mkdir -p $$(@D)
	@{ echo '$(strip $(3))'; for file in $(2); do echo "$$$$file"; cat "$$$$file"; done; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

TILE_SOURCES = $(if $(filter $(TILE_BUILD)/files.f,$(TILE_FILELIST)),$(TILE_RTL),$(TILE_FILELIST) $(shell cat $(TILE_FILELIST)))
TILE_SYNTH_INPUTS = $(TILE_SOURCES) $(TILE_SDC) tools/synth.tcl
$(eval $(call signature,synth,$(TILE_SYNTH_INPUTS),$(TOOL_VERSIONS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)))
$(eval $(call signature,floorplan,$(TILE_SDC) flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/scan.tcl flow/common/read_design.tcl flow/common/scan_swap.tcl,$(SETTINGS_TEXT)))
$(eval $(call signature,place,$(TILE_SDC) flow/tile/place.tcl flow/tile/report.tcl flow/common/read_design.tcl flow/common/scan_stitch.tcl,$(SETTINGS_TEXT)))
$(eval $(call signature,equiv,$(EQUIV_SCRIPT),$(TOOL_VERSIONS)))
LAYOUT_SCRIPTS = $(TILE_SDC) flow/common/read_design.tcl flow/common/corners.tcl
CTS_SETTINGS_TEXT = $(TOOL_VERSIONS) $(PNR_CTS_ARGS) $(SCAN_GATE_CELL) $(CLOCK_WIRE_LAYER) $(MIN_CLOCK_LAYER) \
	$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(CLONE_PATTERNS) $(CLONE_FANOUT) $(CLONE_INVERTER) \
	$(TILE_CLONE_FANOUT_KEPT) $(PNR_CLONE_KEEP_ARGS)
ROUTE_SETTINGS_TEXT = $(TOOL_VERSIONS) $(CLOCK_WIRE_LAYER) $(MIN_CLOCK_LAYER) $(ROUTING_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN) \
	$(TILE_CLONE_FANOUT_KEPT) $(PNR_CLONE_KEEP_ARGS)
$(eval $(call signature,cts,$(LAYOUT_SCRIPTS) flow/tile/cts.tcl flow/common/scan_gate.tcl flow/common/clone_registers.tcl,$(CTS_SETTINGS_TEXT)))
$(eval $(call signature,route,$(LAYOUT_SCRIPTS) flow/tile/route.tcl,$(ROUTE_SETTINGS_TEXT)))
$(eval $(call signature,finish,$(LAYOUT_SCRIPTS) flow/tile/finish.tcl,$(TOOL_VERSIONS) $(FILL_CELLS) $(RCX_RULES)))
$(eval $(call signature,gds,flow/common/gds_merge.py $(KLAYOUT_TECH),$(SC_GDS)))
$(eval $(call signature,views,$(TILE_SDC) flow/tile/views.tcl flow/common/read_design.tcl,$(TOOL_VERSIONS)))

.PHONY: tile-synth tile-floorplan tile-place tile-eqcheck tile-check tile-final-check tile-cts tile-route tile-views tile-sdc tile-clean FORCE

# Synthesis
tile-synth: $(TILE_BUILD)/1_synth.v

$(TILE_BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(TILE_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/sig/synth $(TILE_FILELIST)
	@echo "tile: synthesis"
	@mkdir -p $(TILE_BUILD)/synth
	@export SYNTH_TOP=$(TILE_TOP) SYNTH_FILELIST=$(abspath $(TILE_FILELIST)) \
		SYNTH_SDC=$(abspath $(TILE_SDC)) SYNTH_SDC_DIR=/opt/signoff \
		SYNTH_LIBS="$(LIB_SS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_OUT=$(abspath $@).tmp SYNTH_REPORTS=$(abspath $(TILE_BUILD))/synth; \
		$(call run_synth,$(TILE_BUILD)/synth/synth.log)
	@mv $@.tmp $@

# Floorplan, power grid and scan swap
tile-floorplan: $(TILE_BUILD)/2_3_scan.odb

$(TILE_BUILD)/2_1_floorplan.odb: $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/sig/floorplan
	@echo "tile: floorplan"
	@$(TILE_FLOW_ENV) $(call run_pnr,flow/tile/floorplan.tcl,$(TILE_BUILD)/2_1_floorplan.log)

$(TILE_BUILD)/2_2_pdn.odb: $(TILE_BUILD)/2_1_floorplan.odb
	@echo "tile: power grid"
	@$(TILE_FLOW_ENV) $(call run_pnr,flow/tile/pdn.tcl,$(TILE_BUILD)/2_2_pdn.log)

$(TILE_BUILD)/2_3_scan.odb: $(TILE_BUILD)/2_2_pdn.odb
	@echo "tile: scan flops"
	@$(TILE_FLOW_ENV) $(call run_pnr,flow/tile/scan.tcl,$(TILE_BUILD)/2_3_scan.log)

# Placement with scan chains
tile-place: $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_report.txt

$(TILE_BUILD)/3_place.odb: $(TILE_BUILD)/2_3_scan.odb $(TILE_BUILD)/sig/place
	@echo "tile: placement"
	@$(TILE_FLOW_ENV) $(call run_pnr,flow/tile/place.tcl,$(TILE_BUILD)/3_place.log)

$(TILE_BUILD)/3_report.txt: $(TILE_BUILD)/3_place.odb
	@echo "tile: reports"
	@$(TILE_FLOW_ENV) $(call run_pnr,flow/tile/report.tcl,$(TILE_BUILD)/3_report.log)

# Equivalence of the placed netlist with the RTL
tile-eqcheck: $(TILE_BUILD)/equiv/passed

$(TILE_BUILD)/equiv/passed: $(TILE_BUILD)/3_place.odb $(TILE_FILELIST) $(TILE_BUILD)/sig/equiv
	@echo "tile: equivalence"
	@rm -f $@
	@export EQ_TOP=$(TILE_TOP) EQ_FILELIST=$(abspath $(TILE_FILELIST)) EQ_NETLIST=$(abspath $(TILE_BUILD))/3_place.v \
		EQ_STAGES=$(abspath $(TILE_BUILD))/synth/stages EQ_LIBS="$(LIB_SS)" EQ_CLOCKS=core_clk \
		EQ_SCAN_ENABLE=scan_en EQ_SCAN_OUT=scan_out; \
		$(call run_equiv,$(abspath $(TILE_BUILD))/equiv)
	@touch $@

# Own target check
tile-check: $(TILE_BUILD)/3_report.txt
	@echo "tile: target check"
	@python3 flow/check_targets.py --def $(TILE_BUILD)/3_place.def \
		--chains $(TILE_BUILD)/scan_chains.txt --settings $(TILE_BUILD)/3_place.settings

# Own target check of the routed tile
tile-final-check: $(TILE_BUILD)/6_final.odb
	@echo "tile: target check, routed"
	@python3 flow/check_targets.py --stage final --def $(TILE_BUILD)/6_final.def \
		--chains $(TILE_BUILD)/scan_chains_final.txt --settings $(TILE_BUILD)/3_place.settings

# Clock tree with setup and hold repair
tile-cts: $(TILE_BUILD)/4_cts.odb

$(TILE_BUILD)/4_cts.odb: $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/sig/cts
	@echo "tile: clock tree"
	@$(TILE_FLOW_ENV) $(call run_pnr,flow/tile/cts.tcl,$(TILE_BUILD)/4_cts.log)

# Routing, fill and GDS
tile-route: $(TILE_BUILD)/6_final.gds

$(TILE_BUILD)/5_2_route.odb: $(TILE_BUILD)/4_cts.odb $(TILE_BUILD)/sig/route
	@echo "tile: routing"
	@$(TILE_FLOW_ENV) $(call run_pnr,flow/tile/route.tcl,$(TILE_BUILD)/5_route.log)

$(TILE_BUILD)/6_final.odb: $(TILE_BUILD)/5_2_route.odb $(TILE_BUILD)/sig/finish
	@echo "tile: fill and final checks"
	@$(TILE_FLOW_ENV) $(call run_pnr,flow/tile/finish.tcl,$(TILE_BUILD)/6_final.log)

$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/sig/gds
	@echo "tile: GDS"
	@klayout -zz -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEFS)" -rd gds_files="$(SC_GDS)" \
		-rd def_file=$(TILE_BUILD)/6_final.def -rd top_name=$(TILE_TOP) -rd gds_file=$@ \
		-r flow/common/gds_merge.py 2>&1 | tee $(TILE_BUILD)/6_gds.log | { grep --line-buffered -E '^(flow:|gds_merge:|ERROR)' || true; }

# Abstract and timing views of the routed tile, one session a corner
tile-views: $(TILE_BUILD)/views/$(TILE_TOP).lef $(foreach corner,SS TT FF,$(TILE_BUILD)/views/$(TILE_TOP)_$(corner).lib)

$(TILE_BUILD)/views/$(TILE_TOP).lef: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/sig/views
	@echo "tile: abstract"
	@mkdir -p $(@D)
	@$(TILE_FLOW_ENV) export VIEW=lef; $(call run_pnr,flow/tile/views.tcl,$(TILE_BUILD)/views/lef.log)

$(TILE_BUILD)/views/$(TILE_TOP)_%.lib: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/sig/views
	@echo "tile: timing view $*"
	@mkdir -p $(@D)
	@$(TILE_FLOW_ENV) export VIEW=lib CORNER=$* CORNER_LIBS="$(LIB_$*)" SCA_VIEWS=1; \
		$(call run_pnr,flow/tile/views.tcl,$(TILE_BUILD)/views/lib_$*.log)

# Constraints of each mode as timed on the routed tile
tile-sdc: $(foreach mode,func shift,$(TILE_BUILD)/views/$(TILE_TOP)_$(mode).sdc)

$(TILE_BUILD)/views/$(TILE_TOP)_%.sdc: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/sig/views
	@echo "tile: constraints $*"
	@mkdir -p $(@D)
	@$(TILE_FLOW_ENV) export VIEW=sdc SCA_MODE=$*; $(call run_pnr,flow/tile/views.tcl,$(TILE_BUILD)/views/sdc_$*.log)

tile-clean:
	rm -rf $(TILE_BUILD)
