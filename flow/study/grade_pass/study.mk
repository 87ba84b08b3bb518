# First pass of the 1,200 MHz grade by path class

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include flow/grade_1200.mk
include tools/tools.mk
include flow/tile.mk
include flow/top.mk

.DEFAULT_GOAL := grade-pass

GRADE_BUILD ?= build/study_grade_pass
GRADE_DIR = flow/study/grade_pass

# Ends listed up to this setup slack in ps, so that every class shows its
# worst path. Flat timing lists fewer, because the tiles' own classes come from
# the tile alone.
GRADE_NEAR ?= 250
GRADE_FLAT_NEAR ?= 50

# Hold ends listed up to this slack in ps at FF, none in flat timing
GRADE_HOLD_NEAR ?= 20

# Free memory in GB that a flat session waits for
# A flat session takes about 6 GB, and sign-off runs beside it swing by 10 GB
# within a minute, so 16 GB must stay free over three samples a minute apart.
GRADE_FLAT_MEMORY ?= 16

# Wires of the routed levels
# signoff reads sign-off's extraction of each level and flow the SPEF that the
# layout flow wrote. GRADE_TOP_SPEF names one file for the top at both
# corners, for use while sign-off's is not written yet.
GRADE_WIRES ?= signoff
GRADE_TOP_SPEF ?=
tile_spef = $(if $(filter flow,$(GRADE_WIRES)),$(TILE_BUILD)/6_final.spef,$(TILE_SIGNOFF_OUT)/parasitics/$(1).spef)
top_spef = $(or $(GRADE_TOP_SPEF),$(if $(filter flow,$(GRADE_WIRES)),$(TOP_BUILD)/6_final.spef,$(TOP_SIGNOFF_OUT)/parasitics/$(1).spef))
ROUTE_BUILD = $(GRADE_BUILD)/$(GRADE_WIRES)

# The layouts are read where they lie and never named as prerequisites, so
# that no rule of tile.mk or top.mk can remake a stage of them.
TILE_NETLIST_FINAL = $(TILE_BUILD)/6_final.v
TOP_NETLIST_FINAL = $(TOP_BUILD)/6_final.v

# Refuse a missing input or a SPEF written in the last two minutes
need_files = for file in $(1); do \
		if [ ! -s $$file ]; then echo "grade: no $$file"; exit 1; fi; \
		if [ $$(( $$(date +%s) - $$(stat -c %Y $$file) )) -lt 120 ]; then echo "grade: $$file is still being written"; exit 1; fi; \
	done

# Wait for free memory before a flat session
free_memory = free -g | awk '/^Mem:/ {print $$7}'
wait_memory = samples=0; while [ $$samples -lt 3 ]; do \
		free=$$($(free_memory)); \
		if [ $$free -ge $(GRADE_FLAT_MEMORY) ]; then samples=$$((samples + 1)); \
		else samples=0; echo "grade: $(1): $$free GB free, waiting for $(GRADE_FLAT_MEMORY)"; fi; \
		[ $$samples -ge 3 ] || sleep 60; \
	done

# Run one session and insist on its closing line
# The tool can stop at a script error with exit status 0, so the closing
# line of the script is what counts.
run_session = start=$$(date +%s); \
	$(1) -no_splash -exit -threads $(THREADS) $(GRADE_DIR)/$(2) 2>&1 | tee $(3).log | { grep --line-buffered -E '^(grade:|Error|\[ERROR)' || true; }; \
	grep -q '^grade: $(notdir $(3)): done' $(3).log || { echo "grade: $(notdir $(3)) did not finish"; exit 1; }; \
	echo "grade: $(notdir $(3)) took $$(( $$(date +%s) - start )) s"

GRADE_ENV = export GRADE_DIR=$(GRADE_DIR) TILE_VIEWS=$(TILE_BUILD)/views TOP_SRAM_LIB=$(TOP_SRAM_LIB) \
	TOP_SRAM_LEF=$(TOP_SRAM_LEF)

# Placement estimates, one session a level and corner
# OpenROAD reads the tile's placed DEF. The router reads the top from its own
# database, because with ideal clocks OpenROAD takes 605 ps off the capture
# edge at a tile pin for the tile view's clock tree arcs at SS, where the router
# and the flow's placement take the tile's own tree as ideal. check_top_SS
# keeps OpenROAD's reading of the top for comparison.
PLACE_RUNS = place_tile_SS place_tile_FF place_top_SS place_top_FF
PLACE_CHECKS = check_top_SS
place_level = $(word 2,$(subst _, ,$(1)))
place_corner = $(word 3,$(subst _, ,$(1)))
place_sdc = $(if $(filter tile,$(1)),$(TILE_SDC),$(TOP_SDC))
place_layout = $(if $(filter place_top_%,$(1)),$(TOP_BUILD)/3_place.odb,$(if $(filter tile,$(call place_level,$(1))),$(TILE_BUILD),$(TOP_BUILD))/3_place.def)
place_tool = $(if $(filter place_top_%,$(1)),$(PNR_TOOL),openroad)

$(GRADE_BUILD)/place/%.txt: $(GRADE_DIR)/place.tcl $(GRADE_DIR)/paths.tcl $(TILE_SDC) $(TOP_SDC)
	@echo "grade: $*"
	@mkdir -p $(@D)
	@$(call need_files,$(call place_layout,$*))
	@$(GRADE_ENV) GRADE_LEVEL=$(call place_level,$*) CORNER=$(call place_corner,$*) GRADE_OUT=$(@D)/$* \
		GRADE_NEAR=$(GRADE_NEAR) GRADE_HOLD_NEAR=$(GRADE_HOLD_NEAR) PLACE_LAYOUT=$(call place_layout,$*) \
		SDC=$(call place_sdc,$(call place_level,$*)) LIB_$(call place_corner,$*)="$(LIB_$(call place_corner,$*))"; \
		$(call run_session,$(call place_tool,$*),place.tcl,$(@D)/$*)

# Routed timing, one session a level, mode and corner
# The run's name gives them: LEVEL_MODE_CORNER.
ROUTE_RUNS = tile_func_SS tile_func_FF tile_shift_SS top_func_SS top_func_FF flat_func_SS flat_func_FF
route_level = $(word 1,$(subst _, ,$(1)))
route_mode = $(word 2,$(subst _, ,$(1)))
route_corner = $(word 3,$(subst _, ,$(1)))
route_spefs = $(if $(filter top,$(1)),,$(call tile_spef,$(2))) $(if $(filter tile,$(1)),,$(call top_spef,$(2)))

$(ROUTE_BUILD)/%.txt: $(GRADE_DIR)/route.tcl $(GRADE_DIR)/paths.tcl $(TILE_SDC) $(TOP_SDC)
	@echo "grade: $*"
	@mkdir -p $(@D)
	@$(call need_files,$(TILE_NETLIST_FINAL) $(TOP_NETLIST_FINAL) $(call route_spefs,$(call route_level,$*),$(call route_corner,$*)))
	@$(if $(filter flat,$(call route_level,$*)),$(call wait_memory,$*);)
	@$(GRADE_ENV) GRADE_LEVEL=$(call route_level,$*) SCA_MODE=$(call route_mode,$*) CORNER=$(call route_corner,$*) \
		GRADE_OUT=$(@D)/$* GRADE_NEAR=$(if $(filter flat,$(call route_level,$*)),$(GRADE_FLAT_NEAR),$(GRADE_NEAR)) \
		GRADE_HOLD_NEAR=$(if $(filter flat,$(call route_level,$*)),0,$(GRADE_HOLD_NEAR)) \
		SDC=$(if $(filter tile,$(call route_level,$*)),$(TILE_SDC),$(TOP_SDC)) \
		LIB_$(call route_corner,$*)="$(LIB_$(call route_corner,$*))" \
		TILE_NETLIST=$(TILE_NETLIST_FINAL) TOP_NETLIST=$(TOP_NETLIST_FINAL) \
		TILE_SPEF=$(call tile_spef,$(call route_corner,$*)) TOP_SPEF=$(call top_spef,$(call route_corner,$*)); \
		$(call run_session,sta,route.tcl,$(@D)/$*)

# Flat sessions take about 6 GB each, so each waits for the one before.
$(ROUTE_BUILD)/flat_func_FF.txt: | $(ROUTE_BUILD)/flat_func_SS.txt

# Tables
# The clock runs are the tile and the top alone, which report before the flat
# sessions end.
CLOCK_RUNS = tile_func_SS tile_func_FF top_func_SS top_func_FF
SUMMARY_INPUTS = $(GRADE_DIR)/summary.py $(GRADE_DIR)/classes.py

define summary_rule
$(1): $(foreach run,$(PLACE_RUNS) $(PLACE_CHECKS),$(GRADE_BUILD)/place/$(run).txt) $(foreach run,$(2),$(ROUTE_BUILD)/$(run).txt) $(SUMMARY_INPUTS)
	@echo "grade: summary $$@"
	@python3 $(GRADE_DIR)/summary.py --build $(GRADE_BUILD) --wires $(GRADE_WIRES) --runs $(2) \
		--tile-build $(TILE_BUILD) --top-build $(TOP_BUILD) --tile-signoff $(TILE_SIGNOFF_OUT) \
		--top-signoff $(TOP_SIGNOFF_OUT) > $$@.tmp
	@mv $$@.tmp $$@
	@cat $$@
endef
SUMMARY = $(GRADE_BUILD)/summary$(if $(filter flow,$(GRADE_WIRES)),_flow).txt
$(eval $(call summary_rule,$(SUMMARY),$(ROUTE_RUNS)))
$(eval $(call summary_rule,$(GRADE_BUILD)/clocks_$(GRADE_WIRES).txt,$(CLOCK_RUNS)))

grade-pass: $(SUMMARY)
grade-place: $(foreach run,$(PLACE_RUNS) $(PLACE_CHECKS),$(GRADE_BUILD)/place/$(run).txt)
grade-clocks: $(GRADE_BUILD)/clocks_$(GRADE_WIRES).txt

.PHONY: grade-pass grade-place grade-clocks
