# Tile extraction study

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/tile.mk
include flow/top.mk

.DEFAULT_GOAL := extraction-study

EXTRACTION_BUILD ?= build/tile_extraction
EXTRACTION_DIR = flow/study/tile_extraction
EXTRACTION_SIDES = router openroad
EXTRACTION_CORNERS = SS TT FF
EXTRACTION_RUNS = func_SS func_FF shift_SS shift_FF

# The routed tile's files are read where they lie and never named as
# prerequisites of a rule that tile.mk can make, so that no target here can
# redo a stage of the tile.
TILE_ODB = $(abspath $(TILE_BUILD))/6_final.odb

# Extract the routed tile as the top is extracted
# flow/top/extract.tcl reads RESULTS/EXTRACT_STAGE.def and writes the SPEF beside
# it. The tile holds no macro, so the top's macro abstracts are left empty.
$(EXTRACTION_BUILD)/openroad.spef: $(TILE_BUILD)/6_final.def flow/top/extract.tcl $(RC_TCL) $(TOP_RCX_RULES)
	@echo "extraction: OpenROAD on $(TILE_BUILD)/6_final.def"
	@mkdir -p $(EXTRACTION_BUILD)/openroad
	@ln -sf $(abspath $(TILE_BUILD))/6_final.def $(EXTRACTION_BUILD)/openroad/6_final.def
	@rm -f $(EXTRACTION_BUILD)/openroad/6_final.spef
	@export RESULTS=$(EXTRACTION_BUILD)/openroad EXTRACT_STAGE=6_final TOP_SRAM_LEF= TOP_TILE_LEF=; \
		openroad -exit -no_splash -threads $(THREADS) flow/top/extract.tcl > $(EXTRACTION_BUILD)/openroad/extract.log 2>&1; \
		grep -E '^(extract:|\[ERROR|Error)' $(EXTRACTION_BUILD)/openroad/extract.log; \
		grep -q '^extract: done' $(EXTRACTION_BUILD)/openroad/extract.log
	@mv $(EXTRACTION_BUILD)/openroad/6_final.spef $@

# Lay out each side as a results folder of its own
# The view and timing scripts read RESULTS/6_final.odb and RESULTS/6_final.spef,
# so each side links the tile's database and its own SPEF there.
$(EXTRACTION_BUILD)/router/6_final.spef: $(TILE_BUILD)/6_final.spef
	@mkdir -p $(@D)
	@ln -sf $(TILE_ODB) $(@D)/6_final.odb
	@ln -sf $(abspath $<) $@

$(EXTRACTION_BUILD)/openroad/6_final.spef: $(EXTRACTION_BUILD)/openroad.spef
	@mkdir -p $(@D)
	@ln -sf $(TILE_ODB) $(@D)/6_final.odb
	@ln -sf ../openroad.spef $@

# Compare the two extractions net by net
$(EXTRACTION_BUILD)/wires.txt: $(TILE_BUILD)/6_final.spef $(EXTRACTION_BUILD)/openroad.spef $(EXTRACTION_DIR)/compare_wires.py
	@echo "extraction: comparing the wires"
	@python3 $(EXTRACTION_DIR)/compare_wires.py --def $(TILE_BUILD)/6_final.def \
		--router $(TILE_BUILD)/6_final.spef --openroad $(EXTRACTION_BUILD)/openroad.spef \
		--nets $(EXTRACTION_BUILD)/wires.tsv > $@.tmp
	@mv $@.tmp $@
	@cat $@

# Write one corner's timing view from one side's SPEF
# The tile's own view script is run as tile.mk runs it, one corner a session.
define view_rule
$(EXTRACTION_BUILD)/$(1)/views/$(TILE_TOP)_$(2).lib: $(EXTRACTION_BUILD)/$(1)/6_final.spef $(TILE_SDC) flow/tile/views.tcl
	@echo "extraction: $(1) view $(2)"
	@mkdir -p $$(@D)
	@export RESULTS=$(EXTRACTION_BUILD)/$(1) TOP=$(TILE_TOP) SDC=$(TILE_SDC) VIEW=lib CORNER=$(2) \
		CORNER_LIBS="$(LIB_$(2))" SCA_VIEWS=1; \
		$$(call run_pnr,flow/tile/views.tcl,$(EXTRACTION_BUILD)/$(1)/views/lib_$(2).log)
endef
$(foreach side,$(EXTRACTION_SIDES),$(foreach corner,$(EXTRACTION_CORNERS),$(eval $(call view_rule,$(side),$(corner)))))

EXTRACTION_VIEWS = $(foreach side,$(EXTRACTION_SIDES),$(foreach corner,$(EXTRACTION_CORNERS),\
	$(EXTRACTION_BUILD)/$(side)/views/$(TILE_TOP)_$(corner).lib))

# Compare the port arcs of the two sets of views
# The router's set is first checked against the tile's own views, which it
# must repeat byte for byte.
$(EXTRACTION_BUILD)/arcs.txt: $(EXTRACTION_VIEWS) $(EXTRACTION_DIR)/compare_arcs.py
	@echo "extraction: comparing the port arcs"
	@for corner in $(EXTRACTION_CORNERS); do \
		view=$(TILE_TOP)_$$corner.lib; \
		if cmp -s $(EXTRACTION_BUILD)/router/views/$$view $(TILE_BUILD)/views/$$view; then \
			echo "extraction: router/views/$$view equals $(TILE_BUILD)/views/$$view"; \
		else echo "extraction: router/views/$$view differs from $(TILE_BUILD)/views/$$view"; exit 1; fi; \
	done
	@python3 $(EXTRACTION_DIR)/compare_arcs.py --corners $(EXTRACTION_CORNERS) \
		--router $(EXTRACTION_BUILD)/router/views --openroad $(EXTRACTION_BUILD)/openroad/views \
		--arcs $(EXTRACTION_BUILD)/arcs.tsv > $@.tmp
	@mv $@.tmp $@
	@cat $@

# Time the tile alone in one mode and corner on one side's SPEF
# SCA_VIEWS=0 keeps the clock port's driving cell, as in the tile's own timing.
define timing_rule
$(EXTRACTION_BUILD)/timing/$(1)_$(2)_$(3).txt: $(EXTRACTION_BUILD)/$(1)/6_final.spef $(TILE_SDC) $(EXTRACTION_DIR)/timing.tcl
	@echo "extraction: $(1) timing $(2) $(3)"
	@mkdir -p $$(@D)
	@export RESULTS=$(EXTRACTION_BUILD)/$(1) SDC=$(TILE_SDC) SCA_MODE=$(2) SCA_VIEWS=0 CORNER_LIBS="$(LIB_$(3))" \
		TIMING_OUT=$(EXTRACTION_BUILD)/timing/$(1)_$(2)_$(3); \
		$$(call run_pnr,$(EXTRACTION_DIR)/timing.tcl,$(EXTRACTION_BUILD)/timing/$(1)_$(2)_$(3).log)
endef
$(foreach side,$(EXTRACTION_SIDES),$(foreach run,$(EXTRACTION_RUNS),\
	$(eval $(call timing_rule,$(side),$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run)))))))

# Time both corners in one session, as the tile's finishing stage does
# The port budgets then count from a reference pin chosen over both corners.
$(EXTRACTION_BUILD)/timing/%_corners.txt: $(EXTRACTION_BUILD)/%/6_final.spef $(TILE_SDC) $(EXTRACTION_DIR)/corners.tcl
	@echo "extraction: $* timing at both corners"
	@mkdir -p $(@D)
	@export RESULTS=$(EXTRACTION_BUILD)/$* SDC=$(TILE_SDC) SCA_MODE=func SCA_VIEWS=0 \
		TIMING_OUT=$(EXTRACTION_BUILD)/timing/$*_corners; \
		$(call run_pnr,$(EXTRACTION_DIR)/corners.tcl,$(EXTRACTION_BUILD)/timing/$*_corners.log)

EXTRACTION_TIMING = $(foreach side,$(EXTRACTION_SIDES),$(EXTRACTION_BUILD)/timing/$(side)_corners.txt \
	$(foreach run,$(EXTRACTION_RUNS),$(EXTRACTION_BUILD)/timing/$(side)_$(run).txt))

# Compare the slack of the two sides
$(EXTRACTION_BUILD)/timing.txt: $(EXTRACTION_TIMING) $(EXTRACTION_DIR)/compare_timing.py
	@echo "extraction: comparing the slack"
	@python3 $(EXTRACTION_DIR)/compare_timing.py --runs $(EXTRACTION_RUNS) --timing $(EXTRACTION_BUILD)/timing \
		--finish $(TILE_BUILD)/6_final_report.txt > $@.tmp
	@mv $@.tmp $@
	@cat $@

extraction-study: $(EXTRACTION_BUILD)/wires.txt $(EXTRACTION_BUILD)/arcs.txt $(EXTRACTION_BUILD)/timing.txt

.PHONY: extraction-study
