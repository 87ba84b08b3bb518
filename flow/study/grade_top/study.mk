# Top speed grade study

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/tile.mk
include flow/top.mk

.DEFAULT_GOAL := grade-study

GRADE_BUILD ?= build/study_grade_top
GRADE_DIR = flow/study/grade_top
GRADE_SIGNOFF ?= /var/cache/iguana/rel15_build/signoff
GRADE_SWAP_ROUNDS ?= 4

# Swap targets in ps of setup slack
# The top alone keeps a few ps at the new period, so its swap takes the cones
# below the release's goal of +65 ps for the top. Flat timing swaps the cones
# that fail.
GRADE_TOP_SWAP_TARGET ?= 65
GRADE_FLAT_SWAP_TARGET ?= 0

# Ends of the top alone listed up to this setup slack in ps, so that every
# class shows its worst path although none fails
GRADE_TOP_NEAR ?= 250

# Released layout and sign-off's extraction of it
# Sign-off writes one SPEF and names it for each corner, so the SS and FF
# files hold the same wires. The files are read where they lie and named as
# no prerequisite that tile.mk or top.mk could remake.
GRADE_TOP_NETLIST = $(TOP_BUILD)/6_final.v
GRADE_TILE_NETLIST = $(TILE_BUILD)/6_final.v
GRADE_TILE_VIEWS = $(TILE_BUILD)/views
top_spef = $(GRADE_SIGNOFF)/sca_top/parasitics/$(1).spef
tile_spef = $(GRADE_SIGNOFF)/sca_tile/parasitics/$(1).spef

# Constraints of each period
GRADE_SDC_0937 = $(TOP_SDC)
GRADE_SDC_0833 = constraints/sca_top_1200.sdc

# Run one timing session
# The run's name gives the level, corner and period: LEVEL_CORNER_PERIOD.
run_grade = @echo "grade: $(1)"; mkdir -p $(GRADE_BUILD); \
	export GRADE_LEVEL=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) \
		SDC=$(GRADE_SDC_$(word 3,$(subst _, ,$(1)))) GRADE_OUT=$(GRADE_BUILD)/$(1) \
		LIB_$(word 2,$(subst _, ,$(1)))="$(LIB_$(word 2,$(subst _, ,$(1))))" TOP_SRAM_LIB=$(TOP_SRAM_LIB) \
		TOP_NETLIST=$(GRADE_TOP_NETLIST) TOP_SPEF=$(call top_spef,$(word 2,$(subst _, ,$(1)))) \
		TILE_NETLIST=$(GRADE_TILE_NETLIST) TILE_SPEF=$(call tile_spef,$(word 2,$(subst _, ,$(1)))) \
		TILE_VIEWS=$(GRADE_TILE_VIEWS) $(2); \
	sta -no_splash -exit -threads $(THREADS) $(GRADE_DIR)/timing.tcl > $(GRADE_BUILD)/$(1).log 2>&1; \
	grep -E '^(grade:|Error)' $(GRADE_BUILD)/$(1).log; \
	grep -q '^grade: $(1): done' $(GRADE_BUILD)/$(1).log || { echo "grade: $(1) did not finish"; rm -f $(GRADE_BUILD)/$(1).txt; exit 1; }

GRADE_INPUTS = $(GRADE_DIR)/timing.tcl $(GRADE_SDC_0937) $(GRADE_SDC_0833)

# Time the top alone on the tile's views
# The slow session at the new period swaps its failing cones to SLVT, and the
# fast one times hold again on that swap list.
$(GRADE_BUILD)/top_SS_0937.txt: $(GRADE_INPUTS)
	$(call run_grade,top_SS_0937)

$(GRADE_BUILD)/top_SS_0833.txt: $(GRADE_INPUTS)
	$(call run_grade,top_SS_0833,GRADE_NEAR=$(GRADE_TOP_NEAR) GRADE_SWAP_ROUNDS=$(GRADE_SWAP_ROUNDS) \
		GRADE_SWAP_TARGET=$(GRADE_TOP_SWAP_TARGET))

$(GRADE_BUILD)/top_FF_0833.txt: $(GRADE_INPUTS) $(GRADE_BUILD)/top_SS_0833.txt
	$(call run_grade,top_FF_0833,GRADE_SWAP_FILE=$(GRADE_BUILD)/top_SS_0833.swaps.tsv)

# Time the top flat with its eight tiles
# The flat sessions take several GB each, so each waits for the one before.
$(GRADE_BUILD)/flat_SS_0937.txt: $(GRADE_INPUTS) | $(GRADE_BUILD)/top_FF_0833.txt
	$(call run_grade,flat_SS_0937)

$(GRADE_BUILD)/flat_SS_0833.txt: $(GRADE_INPUTS) | $(GRADE_BUILD)/flat_SS_0937.txt
	$(call run_grade,flat_SS_0833,GRADE_CLOCKS=1 GRADE_SWAP_ROUNDS=$(GRADE_SWAP_ROUNDS) GRADE_SWAP_TARGET=$(GRADE_FLAT_SWAP_TARGET))

$(GRADE_BUILD)/flat_FF_0833.txt: $(GRADE_INPUTS) $(GRADE_BUILD)/flat_SS_0833.txt
	$(call run_grade,flat_FF_0833,GRADE_CLOCKS=1 GRADE_SWAP_FILE=$(GRADE_BUILD)/flat_SS_0833.swaps.tsv)

GRADE_RUNS = top_SS_0937 top_SS_0833 top_FF_0833 flat_SS_0937 flat_SS_0833 flat_FF_0833

# Write the tables
$(GRADE_BUILD)/summary.txt: $(foreach run,$(GRADE_RUNS),$(GRADE_BUILD)/$(run).txt) $(GRADE_DIR)/summary.py
	@echo "grade: summary"
	@python3 $(GRADE_DIR)/summary.py --build $(GRADE_BUILD) --runs $(GRADE_RUNS) \
		--top-netlist $(GRADE_TOP_NETLIST) --tile-netlist $(GRADE_TILE_NETLIST) > $@.tmp
	@mv $@.tmp $@
	@cat $@

grade-study: $(GRADE_BUILD)/summary.txt

.PHONY: grade-study
