# 1,200 MHz grade study of the released tile

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/tile.mk

.DEFAULT_GOAL := grade-study

GRADE_BUILD ?= build/study_grade_tile
GRADE_DIR = flow/study/grade_tile
GRADE_SDC = constraints/sca_tile_1200.sdc
RELEASE_SDC = constraints/sca_tile.sdc
SIGNOFF_PARASITICS ?= /var/cache/iguana/rel15_build/signoff/sca_tile/parasitics

# The routed tile is read where it lies and never named as a prerequisite of a
# rule that tile.mk can make, so that no target here can redo a stage of it.
GRADE_NETLIST = $(TILE_BUILD)/6_final.v
GRADE_SCRIPTS = $(GRADE_DIR)/common.tcl flow/common/read_design.tcl

# Run one timer session and insist on its closing line
# The timer can stop at a script error with exit status 0, so the closing
# line of the script is what counts.
run_sta = sta -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2) | { grep --line-buffered -E '^(flow:|Error)' || true; }; \
	grep -q '^flow: $(3)' $(2)

GRADE_ENV = export STUDY_DIR=$(GRADE_DIR) TILE_TOP=$(TILE_TOP) TILE_NETLIST=$(GRADE_NETLIST)

# Setup at SS, the port paths, the clock and the SLVT steps
$(GRADE_BUILD)/ss/checks.txt: $(GRADE_SDC) $(GRADE_DIR)/setup.tcl $(GRADE_SCRIPTS)
	@echo "grade: setup at SS on $(SIGNOFF_PARASITICS)/SS.spef"
	@mkdir -p $(@D)
	@$(GRADE_ENV) STUDY_OUT=$(@D) SDC=$(GRADE_SDC) SCA_MODE=func CORNER_LIBS="$(LIB_SS)" \
		TILE_SPEF=$(SIGNOFF_PARASITICS)/SS.spef; \
		$(call run_sta,$(GRADE_DIR)/setup.tcl,$(@D)/setup.log,setup study done)

$(GRADE_BUILD)/ss/swaps.tsv: $(GRADE_BUILD)/ss/checks.txt

# Hold at FF before and after the same swaps
$(GRADE_BUILD)/ff/hold_checks.txt: $(GRADE_BUILD)/ss/swaps.tsv $(GRADE_SDC) $(GRADE_DIR)/hold.tcl $(GRADE_SCRIPTS)
	@echo "grade: hold at FF on $(SIGNOFF_PARASITICS)/FF.spef"
	@mkdir -p $(@D)
	@$(GRADE_ENV) STUDY_OUT=$(@D) SDC=$(GRADE_SDC) SCA_MODE=func CORNER_LIBS="$(LIB_FF)" \
		TILE_SPEF=$(SIGNOFF_PARASITICS)/FF.spef SWAPS=$(GRADE_BUILD)/ss/swaps.tsv; \
		$(call run_sta,$(GRADE_DIR)/hold.tcl,$(@D)/hold.log,hold study done)

# Shift at SS, the router's own wires, and the released period as a check of the method
define check_rule
$(GRADE_BUILD)/checks/$(1).txt: $(3) $(GRADE_DIR)/check.tcl $(GRADE_SCRIPTS)
	@echo "grade: check $(1)"
	@mkdir -p $$(@D)
	@$(GRADE_ENV) STUDY_OUT=$$(@D) SDC=$(3) SCA_MODE=$(2) CORNER_LIBS="$(LIB_SS)" TILE_SPEF=$(4) \
		CHECK_OUT=$$@.tmp; \
		$$(call run_sta,$(GRADE_DIR)/check.tcl,$$(@D)/$(1).log,figures in)
	@mv $$@.tmp $$@
endef
$(eval $(call check_rule,shift_SS,shift,$(GRADE_SDC),$(SIGNOFF_PARASITICS)/SS.spef))
$(eval $(call check_rule,router_SS,func,$(GRADE_SDC),$(TILE_BUILD)/6_final.spef))
$(eval $(call check_rule,release_SS,func,$(RELEASE_SDC),$(SIGNOFF_PARASITICS)/SS.spef))

GRADE_CHECKS = $(foreach run,shift_SS router_SS release_SS,$(GRADE_BUILD)/checks/$(run).txt)

# Gather the tables
$(GRADE_BUILD)/summary.txt: $(GRADE_BUILD)/ss/checks.txt $(GRADE_BUILD)/ff/hold_checks.txt $(GRADE_CHECKS) $(GRADE_DIR)/summary.py
	@echo "grade: summary"
	@python3 $(GRADE_DIR)/summary.py --build $(GRADE_BUILD) --netlist $(GRADE_NETLIST) \
		--spef $(SIGNOFF_PARASITICS) --router-spef $(TILE_BUILD)/6_final.spef --sdc $(GRADE_SDC) > $@.tmp
	@mv $@.tmp $@
	@cat $@

grade-study: $(GRADE_BUILD)/summary.txt

.PHONY: grade-study
