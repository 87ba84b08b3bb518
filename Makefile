# Iguana-SCA implementation

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

all: tile-place

include tools/tools.mk
include flow/tile.mk
-include flow/top.mk
include flow/scan.mk

# Integration checks
ci:
	bash scripts/ci_checks.sh

.PHONY: all ci clean
clean: tile-clean

# Layout pictures of the routed levels
PICTURE_ENV = QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=480
pictures: tile-route top-route
	mkdir -p doc/images
	$(PICTURE_ENV) PICTURE_DEF=$(TILE_BUILD)/6_final.def PICTURE_PNG=doc/images/sca_tile.png \
		openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl
	$(PICTURE_ENV) PICTURE_DEF=$(TOP_BUILD)/6_final.def PICTURE_PNG=doc/images/sca_top.png \
		MACRO_LEFS="$(TOP_SRAM_LEF) $(TOP_TILE_LEF)" \
		openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl

.PHONY: pictures

# Unknown control outputs after reset, four-state
XCHECK_BUILD = build/xcheck
xcheck: xcheck-tile xcheck-top

xcheck-%:
	mkdir -p $(XCHECK_BUILD)
	grep -v '_tb\.sv$$' tb/sca_$*.f > $(XCHECK_BUILD)/$*.f
	echo tests/xcheck/sca_$*_xcheck.sv >> $(XCHECK_BUILD)/$*.f
	$(call run_sim,$(XCHECK_BUILD)/$*.f,sca_$*_xcheck,$(XCHECK_BUILD)/$*.log)
	grep -q 'XCHECK PASS sca_$*' $(XCHECK_BUILD)/$*.log

.PHONY: xcheck

# Whole sign-off of both levels, from the RTL to GDS
# The tile is judged first, because the top's run takes the tile's verdict.
signoff: tile-route tile-views top-gds xcheck scan-shift
	signoff run signoff/sca_tile.toml -j $(THREADS)
	signoff run signoff/sca_top.toml -j $(THREADS)

.PHONY: signoff
