# Scan shift simulation

SCAN_BUILD ?= build/scan
SCAN_TIMEOUT ?= 900

# The netlists of one stage (3_place or 6_final) are read as they stand, so
# these targets never start the place and route stages. At 3_place the chains
# are the lists that placement wrote. At 6_final they are the lists traced from
# the routed netlists, which a later stage may stitch again.
SCAN_STAGE ?= 3_place
SCAN_FINAL = $(filter 6_final,$(SCAN_STAGE))
TILE_SCAN_CHAINS = $(TILE_BUILD)/$(if $(SCAN_FINAL),scan_chains_traced.txt,scan_chains.txt)
TOP_SCAN_CHAINS = $(TOP_BUILD)/$(if $(SCAN_FINAL),scan_chains_traced.txt,scan_chains.txt)

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(if $(SCAN_FINAL),$(TILE_SCAN_CHAINS))
	mkdir -p $(SCAN_BUILD)
	python3 flow/scan_shift.py --level tile --build $(SCAN_BUILD)/$(SCAN_STAGE)/tile \
		--netlist $(TILE_BUILD)/$(SCAN_STAGE).v --chains $(TILE_SCAN_CHAINS) \
		--libs "$(LIB_SS)" --simulator "$(SCAN_SIM)" --timeout $(SCAN_TIMEOUT) 2>&1 | tee $(SCAN_BUILD)/$(SCAN_STAGE)-tile.log

scan-shift-top: $(if $(SCAN_FINAL),$(TILE_SCAN_CHAINS) $(TOP_SCAN_CHAINS))
	mkdir -p $(SCAN_BUILD)
	python3 flow/scan_shift.py --level top --build $(SCAN_BUILD)/$(SCAN_STAGE)/top \
		--netlist $(TOP_BUILD)/$(SCAN_STAGE).v --chains $(TOP_SCAN_CHAINS) \
		--tile-netlist $(TILE_BUILD)/$(SCAN_STAGE).v --tile-chains $(TILE_SCAN_CHAINS) \
		--libs "$(LIB_SS)" --simulator "$(SCAN_SIM)" --timeout $(SCAN_TIMEOUT) 2>&1 | tee $(SCAN_BUILD)/$(SCAN_STAGE)-top.log

# Scan chains of the routed tile, traced from its netlist
$(TILE_BUILD)/scan_chains_traced.txt: $(TILE_BUILD)/6_final.v flow/scan_trace.py
	@echo "tile: scan chains traced from the routed netlist"
	@python3 flow/scan_trace.py --netlist $< --libs "$(LIB_SS)" --out $@

# Faults that the chain trace and the top's routed target check must catch
# Each level's netlist is copied with a link broken, forked, looped or shared by
# two chains, or with a buffer on a link made an OR gate, and the trace must fail
# on every copy. The top's target check must fail on its traced list with two
# flops of a chain swapped. Like scan-shift, it reads the routed files as they
# stand.
SCAN_FAULTS_BUILD ?= build/scan_faults
scan-trace-faults:
	python3 tests/scan/trace_faults.py --netlist $(TILE_BUILD)/6_final.v --libs "$(LIB_SS)" --build $(SCAN_FAULTS_BUILD)/tile
	python3 tests/scan/trace_faults.py --netlist $(TOP_BUILD)/6_final.v --libs "$(TOP_TRACE_LIBS)" --build $(SCAN_FAULTS_BUILD)/top \
		--check "python3 flow/check_top_targets.py $(TOP_FINAL_CHECK_ARGS) --chains {chains}"

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-trace-faults
