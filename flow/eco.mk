# Functional ECO on the routed top
# A change is made by putting its RTL and testbench patches in eco/ and naming
# the registers whose next state it changes in ECO_REGISTERS. The stages then
# run on the routed top of the present release, which this checkout builds in
# TOP_BUILD. No change is open: eco/ holds no patch, and the stages refuse to
# start without one. Release 1.3's change is rebuilt from its own commit.

ECO_BUILD ?= build/sca_top_eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# Patched sources
# The RTL and the testbench are copied as they stand and the patches in eco/
# are applied to the copy, so that rtl/ and tb/ stay frozen.
eco-sources: $(ECO_SOURCES)/stamp

$(ECO_BUILD)/sig/sources: FORCE
	@mkdir -p $(@D)
	@{ for file in $(ECO_PATCHES) $(sort $(shell find rtl tb -type f)); do echo "$$file"; cat "$$file"; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco sources: inputs changed"; fi

$(ECO_SOURCES)/stamp: $(ECO_BUILD)/sig/sources
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/, so no change is open"; exit 1; }
	@echo "eco: patched sources"
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	@sed -E 's#^(rtl|tb)/#$(ECO_SOURCES)/\1/#' tb/sca_top.f > $(ECO_SOURCES)/sca_top.f
	@touch $@

.PHONY: eco-sources

# Synthesis of the patched RTL
# The settings are the release's own, so that the changed register's cone is the only
# difference that matters. The netlist is the reference for the cone copy and
# for equivalence.
ECO_RTL = $(patsubst %,$(ECO_SOURCES)/%,$(TOP_RTL))

eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/files.f: $(ECO_SOURCES)/stamp
	@printf '%s\n' $(abspath $(ECO_RTL)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The netlist follows the patched RTL's content alone, so that a change of the
# testbench's patch leaves the layout as it stands.
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/sig/synth | $(ECO_BUILD)/files.f $(TOP_TILE_LIB) $(TOP_TILE_LEF)
	@echo "eco: synthesis"
	@mkdir -p $(ECO_BUILD)/synth
	@export SYNTH_TOP=$(TOP_TOP) SYNTH_FILELIST=$(abspath $(ECO_BUILD)/files.f) \
		SYNTH_SDC=$(abspath $(TOP_SDC)) SYNTH_SDC_DIR=/opt/signoff SCA_MODE=func \
		SYNTH_LIBS="$(LIB_SS) $(abspath $(TOP_TILE_LIB)) $(TOP_SRAM_LIB)" \
		SYNTH_LEFS="$(TECH_LEF) $(SC_LEFS) $(abspath $(TOP_TILE_LEF)) $(TOP_SRAM_LEF)" \
		SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(TOP_CLOCK_GATE) \
		SYNTH_CLOCK_GATE_MIN_BITS=$(TOP_CLOCK_GATE_MIN_BITS) SYNTH_CLOCK_GATE_MAX_BITS=$(TOP_CLOCK_GATE_MAX_BITS) \
		SYNTH_CLOCK_GATE_EXCEPT="$(TOP_UNGATED_REGISTERS)" \
		SYNTH_OUT=$(abspath $@).tmp SYNTH_REPORTS=$(abspath $(ECO_BUILD))/synth; \
		$(call run_synth,$(ECO_BUILD)/synth/synth.log)
	@mv $@.tmp $@

.PHONY: eco-synth

# Start database
# The change starts from the present release's routed top, built by this
# checkout's own flow, so that the tile and the views that sign-off takes are
# the ones that the top was laid out on.
ECO_BASE = $(TOP_BUILD)
ECO_START = $(ECO_BASE)/6_final.odb

eco-base: $(ECO_BUILD)/base.ok

$(ECO_BUILD)/base.ok: $(ECO_START)
	@mkdir -p $(@D)
	@touch $@

.PHONY: eco-base

# Stages on the routed top
# The spares mode rewires the routed top's spare gates and changes metal alone.
# The cells mode copies the new cone as new cells and places them.
ECO_REGISTERS ?=
ECO_MODE ?= spares
ECO_SPARE_GATES ?= 2
export ECO_MIN_ROUTING_LAYER ?= $(TOP_MIN_ROUTING_LAYER)
export ECO_MAX_ROUTING_LAYER ?= $(TOP_MAX_ROUTING_LAYER)
ECO_FLOW_ENV = export RESULTS=$(ECO_BUILD) TOP=$(TOP_TOP) SDC=$(TOP_SDC) SCA_MODE=func;
ECO_PLACE_SCRIPT = $(if $(filter spares,$(ECO_MODE)),flow/eco/rewire.tcl,flow/eco/patch.tcl)

define eco_signature
$(ECO_BUILD)/sig/$(1): FORCE
	@mkdir -p $$(@D)
	@{ echo '$(strip $(3))'; for file in $(2); do echo "$$$$file"; cat "$$$$file"; done; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

$(eval $(call eco_signature,synth,$(ECO_RTL) $(TOP_SDC) $(TOP_TILE_LIB) tools/synth.tcl,$(TOOL_VERSIONS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(TOP_CLOCK_GATE) \
	$(TOP_CLOCK_GATE_MIN_BITS) $(TOP_CLOCK_GATE_MAX_BITS) $(TOP_UNGATED_REGISTERS)))
$(ECO_BUILD)/sig/synth: | $(ECO_BUILD)/files.f
$(eval $(call eco_signature,patch,flow/eco/cone_patch.py flow/eco/spare_map.py,$(ECO_REGISTERS) $(ECO_MODE) $(ECO_SPARE_GATES)))
$(eval $(call eco_signature,place,$(ECO_PLACE_SCRIPT) flow/eco/read_top.tcl flow/common/read_design.tcl flow/common/corners.tcl,$(TOP_SETTINGS_TEXT) $(TOP_ROUTING_ADJUSTMENT) $(TOP_CLOCK_WIRE_LAYER) $(TOP_MIN_CLOCK_LAYER) $(ECO_MIN_ROUTING_LAYER) $(ECO_MAX_ROUTING_LAYER)))
$(eval $(call eco_signature,route,flow/eco/route.tcl flow/eco/read_top.tcl,$(TOOL_VERSIONS) $(ECO_MIN_ROUTING_LAYER) $(ECO_MAX_ROUTING_LAYER)))
$(eval $(call eco_signature,finish,flow/top/finish.tcl flow/common/read_design.tcl flow/common/corners.tcl,$(TOOL_VERSIONS) $(TOP_FILL_CELLS)))
.PHONY: eco-patch eco-place eco-route eco-gds eco-views

# Patch from the two netlists
eco-patch: $(ECO_BUILD)/patch.tcl

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/synth.v $(ECO_BUILD)/sig/patch $(ECO_BUILD)/base.ok
	@echo "eco: patch, $(ECO_MODE) mode"
	@test -n "$(ECO_REGISTERS)" || { echo "eco: no changed register is named in ECO_REGISTERS"; exit 1; }
	@python3 $(if $(filter spares,$(ECO_MODE)),flow/eco/spare_map.py --def $(ECO_BASE)/6_final.def \
		--gates $(ECO_SPARE_GATES),flow/eco/cone_patch.py) --reference $(ECO_BUILD)/synth.v --netlist $(ECO_BASE)/6_final.v \
		--lib "$(LIB_SS) $(abspath $(TOP_TILE_LIB)) $(TOP_SRAM_LIB)" $(addprefix --register ,$(ECO_REGISTERS)) \
		--tcl $@.tmp --report $(ECO_BUILD)/patch.txt
	@mv $@.tmp $@

# Patch applied and globally routed
eco-place: $(ECO_BUILD)/5_1_grt.odb

$(ECO_BUILD)/5_1_grt.odb: $(ECO_BUILD)/patch.tcl $(ECO_START) $(ECO_BUILD)/sig/place
	@echo "eco: patch and global routes"
	@$(ECO_FLOW_ENV) export ECO_START=$(ECO_START) ECO_PATCH_TCL=$(ECO_BUILD)/patch.tcl; \
		$(call run_pnr,$(ECO_PLACE_SCRIPT),$(ECO_BUILD)/5_1_grt.log)

# Detailed routing, fill and the final reports
eco-route: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef

$(ECO_BUILD)/5_2_route.odb: $(ECO_BUILD)/5_1_grt.odb $(ECO_BUILD)/sig/route
	@echo "eco: routing"
	@$(ECO_FLOW_ENV) $(call run_pnr,flow/eco/route.tcl,$(ECO_BUILD)/5_2_route.log)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/5_2_route.odb $(ECO_BUILD)/sig/finish
	@echo "eco: fill and final checks"
	@cp $(ECO_BASE)/scan_chains.txt $(ECO_BASE)/3_place.settings $(ECO_BUILD)/
	@$(ECO_FLOW_ENV) $(call run_pnr,flow/top/finish.tcl,$(ECO_BUILD)/6_final.log)

# Extraction of the changed top with OpenROAD, and the timing on its wires
$(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb flow/top/extract.tcl flow/top/final_timing.tcl
	@echo "eco: extraction"
	@$(ECO_FLOW_ENV) openroad -exit -no_splash -threads $(THREADS) flow/top/extract.tcl > $(ECO_BUILD)/6_extract.log 2>&1; \
		grep -E '^(extract:|\[ERROR|Error)' $(ECO_BUILD)/6_extract.log; grep -q '^extract: done' $(ECO_BUILD)/6_extract.log
	@$(ECO_FLOW_ENV) $(call run_pnr,flow/top/final_timing.tcl,$(ECO_BUILD)/6_timing.log)

# GDS of the changed top, on the macros' library of the release
eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(TOP_BUILD)/macros.gds
	@echo "eco: GDS"
	@klayout -zz -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEFS) $(TOP_SRAM_LEF) $(abspath $(TOP_TILE_LEF))" \
		-rd gds_files=$(TOP_BUILD)/macros.gds -rd def_file=$(ECO_BUILD)/6_final.def -rd top_name=$(TOP_TOP) -rd gds_file=$@ \
		-r flow/common/gds_merge.py 2>&1 | tee $(ECO_BUILD)/6_gds.log | { grep --line-buffered -E '^(flow:|gds_merge:|ERROR)' || true; }

# Abstract, timing views and constraints of the changed top
ECO_VIEWS_DIR = $(ECO_BUILD)/views
ECO_VIEW_INPUTS = $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef flow/top/views.tcl $(TOP_SDC)
eco-views: $(ECO_VIEWS_DIR)/$(TOP_TOP).lef $(foreach corner,SS TT FF,$(ECO_VIEWS_DIR)/$(TOP_TOP)_$(corner).lib) \
	$(foreach mode,func shift,$(ECO_VIEWS_DIR)/$(TOP_TOP)_$(mode).sdc)

$(ECO_VIEWS_DIR)/$(TOP_TOP).lef: $(ECO_VIEW_INPUTS)
	@echo "eco: abstract"
	@mkdir -p $(@D)
	@$(ECO_FLOW_ENV) export VIEW=lef; $(call run_pnr,flow/top/views.tcl,$(ECO_VIEWS_DIR)/lef.log)

$(ECO_VIEWS_DIR)/$(TOP_TOP)_%.lib: $(ECO_VIEW_INPUTS)
	@echo "eco: timing view $*"
	@mkdir -p $(@D)
	@$(ECO_FLOW_ENV) export VIEW=lib CORNER=$* CORNER_LIBS="$(LIB_$*)" TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) SCA_VIEWS=1; \
		$(call run_pnr,flow/top/views.tcl,$(ECO_VIEWS_DIR)/lib_$*.log)

$(ECO_VIEWS_DIR)/$(TOP_TOP)_%.sdc: $(ECO_VIEW_INPUTS)
	@echo "eco: constraints $*"
	@mkdir -p $(@D)
	@$(ECO_FLOW_ENV) export VIEW=sdc SCA_MODE=$*; $(call run_pnr,flow/top/views.tcl,$(ECO_VIEWS_DIR)/sdc_$*.log)

.PHONY: eco-flat-timing eco-clock-report eco-final-check eco-spare-check eco-scan-shift eco-xcheck eco-checks

# Flat timing of the changed top with its tiles, one session for each mode and corner
ECO_FLAT_DIR = $(ECO_BUILD)/flat
ECO_TIMING_ENV = $(ECO_FLOW_ENV) export TILE_NETLIST=$(TILE_BUILD)/6_final.v TILE_SPEF=$(TILE_BUILD)/6_final.spef \
	TOP_NETLIST=$(ECO_BUILD)/6_final.v TOP_SPEF=$(ECO_BUILD)/6_final.spef;
ECO_TIMING_INPUTS = $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(TILE_BUILD)/6_final.odb $(TOP_SDC)

eco-flat-timing: $(foreach run,$(FLAT_RUNS),$(ECO_FLAT_DIR)/$(run).txt)
	@cat $^

$(ECO_FLAT_DIR)/%.txt: $(ECO_TIMING_INPUTS) flow/top/flat.tcl
	@echo "eco: flat timing $*"
	@mkdir -p $(@D)
	@$(ECO_TIMING_ENV) export SCA_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) FLAT_DIR=$(ECO_FLAT_DIR); \
		sta -no_splash -exit -threads $(THREADS) flow/top/flat.tcl > $(ECO_FLAT_DIR)/$*.log 2>&1; \
		grep -E '^(flat:|Error)' $(ECO_FLAT_DIR)/$*.log; \
		grep -q '^flat: $* done' $(ECO_FLAT_DIR)/$*.log || { rm -f $@; exit 1; }

# Clock report and own target check of the changed top
ECO_CLOCK_DIR = $(ECO_BUILD)/clock

eco-clock-report: $(foreach corner,$(TOP_CLOCK_CORNERS),$(ECO_CLOCK_DIR)/$(corner).txt)
	@cat $^

$(ECO_CLOCK_DIR)/%.txt: $(ECO_TIMING_INPUTS) flow/top/clock_report.tcl
	@echo "eco: clock report $*"
	@mkdir -p $(@D)
	@$(ECO_TIMING_ENV) export CORNER=$* CLOCK_DIR=$(ECO_CLOCK_DIR) CLOCK_SLEW_LIMIT=$(TOP_CLOCK_SLEW_LIMIT); \
		sta -no_splash -exit -threads $(THREADS) flow/top/clock_report.tcl > $(ECO_CLOCK_DIR)/$*.log 2>&1; \
		grep -E '^(clock:|Error)' $(ECO_CLOCK_DIR)/$*.log; \
		grep -q '^clock: $* done' $(ECO_CLOCK_DIR)/$*.log || { rm -f $@; exit 1; }

eco-final-check: $(ECO_BUILD)/6_final.odb $(foreach corner,$(TOP_CLOCK_CORNERS),$(ECO_CLOCK_DIR)/$(corner).txt) \
	$(RELEASE_1_1_DEF)
	@echo "eco: target check, routed"
	@python3 flow/check_top_targets.py --stage final --def $(ECO_BUILD)/6_final.def --netlist $(ECO_BUILD)/6_final.v \
		--clocks $(ECO_CLOCK_DIR) --settings $(ECO_BUILD)/3_place.settings --lef $(TOP_TILE_LEF) --lef $(TOP_SRAM_LEF) \
		--reference $(RELEASE_1_1_DEF) --gates $$(awk '$$1 == "clock_gates" {print $$2}' $(ECO_BUILD)/synth/synth_summary.txt) \
		--hold-buffers $(TOP_HOLD_BUFFER_LIMIT)

# Spare cells of the changed top
# The used spares must be wired as the patch records, and every other one must
# stay tied and dont_touch.
eco-spare-check: $(ECO_BUILD)/6_final.odb
	@echo "eco: spare cells"
	@python3 flow/check_spares.py --def $(ECO_BUILD)/6_final.def --netlist $(ECO_BUILD)/6_final.v \
		--chains $(ECO_BUILD)/scan_chains.txt --pitch $(TOP_SPARE_PITCH) --reach $(TOP_SPARE_REACH) \
		--south-band $(TOP_SOUTH_BAND) --gates "$(TOP_SPARE_GATES)" --tie $(TOP_SPARE_TIE) --flop $(TOP_SPARE_FLOP) \
		--tie-pins $(TOP_SPARE_TIE_PINS) $(foreach lef,$(SC_LEFS),--lef $(lef)) \
		$(if $(filter spares,$(ECO_MODE)),--used $(ECO_BUILD)/patch.txt --dont-touch $(ECO_BUILD)/eco_spares.txt)

# Scan shift of the changed top's final netlist with the routed tiles
eco-scan-shift: $(ECO_BUILD)/6_final.odb
	mkdir -p $(SCAN_BUILD)
	python3 flow/scan_shift.py --level top --build $(SCAN_BUILD)/eco/top \
		--netlist $(ECO_BUILD)/6_final.v --chains $(ECO_BUILD)/scan_chains.txt \
		--tile-netlist $(TILE_BUILD)/6_final.v --tile-chains $(TILE_BUILD)/scan_chains_final.txt \
		--libs "$(LIB_SS)" --simulator "$(SCAN_SIM)" --timeout $(SCAN_TIMEOUT) 2>&1 | tee $(SCAN_BUILD)/eco-top.log

# Unknown control outputs after reset, on the patched RTL
eco-xcheck: $(ECO_SOURCES)/stamp
	mkdir -p $(XCHECK_BUILD)
	grep -v '_tb\.sv$$' $(ECO_SOURCES)/sca_top.f > $(XCHECK_BUILD)/eco.f
	echo tests/xcheck/sca_top_xcheck.sv >> $(XCHECK_BUILD)/eco.f
	$(call run_sim,$(XCHECK_BUILD)/eco.f,sca_top_xcheck,$(XCHECK_BUILD)/eco.log)
	grep -q 'XCHECK PASS sca_top' $(XCHECK_BUILD)/eco.log

# The change's directed runs must fail on the present release's RTL and pass on
# the patched RTL. ECO_RUNS names them, and sign-off's bench allows twelve runs
# in all.
ECO_RUNS ?=
ECO_BASE_RELEASE ?= 1.4
eco-run-check: $(ECO_SOURCES)/stamp
	@test -n "$(ECO_RUNS)" || { echo "eco: no directed run is named in ECO_RUNS"; exit 1; }
	rm -rf $(ECO_BUILD)/run
	mkdir -p $(ECO_BUILD)/run
	sed -E 's#^$(ECO_SOURCES)/rtl/#rtl/#' $(ECO_SOURCES)/sca_top.f > $(ECO_BUILD)/run/release.f
	@for run in $(ECO_RUNS); do \
		echo "eco: +test=$$run on release $(ECO_BASE_RELEASE)'s RTL"; \
		$(call run_sim,$(ECO_BUILD)/run/release.f,sca_top_tb +test=$$run,$(ECO_BUILD)/run/release_$$run.log) > /dev/null; \
		grep -h '^BENCH' $(ECO_BUILD)/run/release_$$run.log; \
		grep -q 'BENCH FAIL' $(ECO_BUILD)/run/release_$$run.log || exit 1; \
		! grep -q 'BENCH PASS' $(ECO_BUILD)/run/release_$$run.log || exit 1; \
		echo "eco: +test=$$run on the patched RTL"; \
		$(call run_sim,$(ECO_SOURCES)/sca_top.f,sca_top_tb +test=$$run,$(ECO_BUILD)/run/patched_$$run.log) > /dev/null; \
		grep -h '^BENCH' $(ECO_BUILD)/run/patched_$$run.log; \
		grep -q 'BENCH PASS' $(ECO_BUILD)/run/patched_$$run.log || exit 1; \
		! grep -q 'BENCH FAIL' $(ECO_BUILD)/run/patched_$$run.log || exit 1; \
	done
	@echo "eco: $(ECO_RUNS) fail on release $(ECO_BASE_RELEASE)'s RTL and pass on the patched RTL"

.PHONY: eco-run-check

# Own checks of the changed top
eco-checks: eco-final-check eco-spare-check eco-eqcheck eco-flat-timing eco-scan-shift eco-xcheck eco-run-check

# Equivalence of the changed top's routed netlist with the patched RTL
# The tiles and SRAMs are compared at their pins, as black boxes.
eco-eqcheck: $(ECO_BUILD)/equiv/passed

$(ECO_BUILD)/equiv/passed: $(ECO_BUILD)/6_final.odb
	@echo "eco: equivalence"
	@rm -f $@
	@export EQ_TOP=$(TOP_TOP) EQ_FILELIST=$(abspath $(ECO_BUILD)/files.f) EQ_NETLIST=$(abspath $(ECO_BUILD))/6_final.v \
		EQ_STAGES=$(abspath $(ECO_BUILD))/synth/stages \
		EQ_LIBS="$(LIB_SS) $(abspath $(TOP_TILE_LIB)) $(TOP_SRAM_LIB)" EQ_CLOCKS="core_clk fab_clk" \
		EQ_SCAN_ENABLE=scan_en EQ_SCAN_OUT=scan_out; \
		$(call run_equiv,$(abspath $(ECO_BUILD))/equiv)
	@touch $@

.PHONY: eco-eqcheck
