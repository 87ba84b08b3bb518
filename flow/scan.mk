# Scan shift simulation

SCAN_BUILD = build/scan
SCAN_TIMEOUT ?= 900

# The netlists of one stage (3_place or 6_final) and the chain lists are read as
# they stand, so these targets name no prerequisites and never start the place
# and route stages.
SCAN_STAGE ?= 3_place
TILE_SCAN_CHAINS = $(TILE_BUILD)/$(if $(filter 6_final,$(SCAN_STAGE)),scan_chains_final.txt,scan_chains.txt)

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	mkdir -p $(SCAN_BUILD)
	python3 flow/scan_shift.py --level tile --build $(SCAN_BUILD)/$(SCAN_STAGE)/tile \
		--netlist $(TILE_BUILD)/$(SCAN_STAGE).v --chains $(TILE_SCAN_CHAINS) \
		--libs "$(LIB_SS)" --simulator "$(SCAN_SIM)" --timeout $(SCAN_TIMEOUT) 2>&1 | tee $(SCAN_BUILD)/$(SCAN_STAGE)-tile.log

scan-shift-top:
	mkdir -p $(SCAN_BUILD)
	python3 flow/scan_shift.py --level top --build $(SCAN_BUILD)/$(SCAN_STAGE)/top \
		--netlist $(TOP_BUILD)/$(SCAN_STAGE).v --chains $(TOP_BUILD)/scan_chains.txt \
		--tile-netlist $(TILE_BUILD)/$(SCAN_STAGE).v --tile-chains $(TILE_SCAN_CHAINS) \
		--libs "$(LIB_SS)" --simulator "$(SCAN_SIM)" --timeout $(SCAN_TIMEOUT) 2>&1 | tee $(SCAN_BUILD)/$(SCAN_STAGE)-top.log

.PHONY: scan-shift scan-shift-tile scan-shift-top
