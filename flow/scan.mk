# Scan shift simulation

SCAN_BUILD = build/scan
SCAN_TIMEOUT ?= 900

# The placed netlists and chain lists are read as they stand, so these targets
# name no prerequisites and never start the place and route stages.
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	mkdir -p $(SCAN_BUILD)
	python3 flow/scan_shift.py --level tile --build $(SCAN_BUILD)/tile \
		--netlist $(TILE_BUILD)/3_place.v --chains $(TILE_BUILD)/scan_chains.txt \
		--libs "$(LIB_SS)" --simulator "$(SCAN_SIM)" --timeout $(SCAN_TIMEOUT) 2>&1 | tee $(SCAN_BUILD)/tile.log

scan-shift-top:
	mkdir -p $(SCAN_BUILD)
	python3 flow/scan_shift.py --level top --build $(SCAN_BUILD)/top \
		--netlist $(TOP_BUILD)/3_place.v --chains $(TOP_BUILD)/scan_chains.txt \
		--tile-netlist $(TILE_BUILD)/3_place.v --tile-chains $(TILE_BUILD)/scan_chains.txt \
		--libs "$(LIB_SS)" --simulator "$(SCAN_SIM)" --timeout $(SCAN_TIMEOUT) 2>&1 | tee $(SCAN_BUILD)/top.log

.PHONY: scan-shift scan-shift-tile scan-shift-top
