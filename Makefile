# Iguana-SCA implementation

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

all: tile-place

# Speed grade
# GRADE=1200 takes every target below to the 1,200 MHz grade's levels, with
# the settings of flow/grade_1200.mk.
GRADE ?=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

include tools/tools.mk
include flow/tile.mk
-include flow/top.mk
include flow/scan.mk
include flow/eco.mk

# Integration checks
ci:
	bash scripts/ci_checks.sh

.PHONY: all ci clean
clean: tile-clean

# Layout pictures of the routed levels
# The top's signal wiring and clock trees fill the spine, so its picture shows
# the cells, the macros and the clock trunk's wires alone.
PICTURE_DIR ?= doc/images
PICTURE_SUFFIX ?=
PICTURE_ENV = QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=480
pictures: tile-route top-route
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_ENV) PICTURE_DEF=$(TILE_BUILD)/6_final.def PICTURE_PNG=$(PICTURE_DIR)/sca_tile$(PICTURE_SUFFIX).png \
		openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl
	$(PICTURE_ENV) PICTURE_DEF=$(TOP_BUILD)/6_final.def PICTURE_PNG=$(PICTURE_DIR)/sca_top$(PICTURE_SUFFIX).png \
		PICTURE_NETS="$$(awk '$$2 == "$(TOP_TRUNK_RULE)" {print $$1}' $(TOP_BUILD)/6_final_trunk.txt | sort -u)" \
		MACRO_LEFS="$(TOP_SRAM_LEF) $(TOP_TILE_LEF)" \
		openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl

# A change on the routed top, around the used spares, with the changed nets' wires alone
# ECO_PICTURE_AREA gives the window in microns.
ECO_PICTURE_AREA ?= 82 108 102 134
eco-picture: $(ECO_BUILD)/6_final.odb
	mkdir -p $(PICTURE_DIR)
	$(PICTURE_ENV) PICTURE_DEF=$(ECO_BUILD)/6_final.def PICTURE_PNG=$(PICTURE_DIR)/sca_top_eco.png \
		PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_NETS="$$(cat $(ECO_BUILD)/eco_nets.txt)" \
		MACRO_LEFS="$(TOP_SRAM_LEF) $(TOP_TILE_LEF)" \
		openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl

.PHONY: pictures eco-picture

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

# Hand-off views
# The constraints in the package must stand alone, so one that reads another
# file stops the target. The scan chains are those traced from each level's
# routed netlist.
HANDOFF ?= build/handoff
handoff: tile-route tile-views tile-sdc top-gds top-views $(TILE_BUILD)/scan_chains_traced.txt $(TOP_BUILD)/scan_chains_traced.txt
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sca_tile $(HANDOFF)/sca_top
	cp $(TILE_BUILD)/6_final.gds $(HANDOFF)/sca_tile/sca_tile.gds
	cp $(TILE_BUILD)/6_final.v $(HANDOFF)/sca_tile/sca_tile.v
	cp $(TILE_BUILD)/6_final.spef $(HANDOFF)/sca_tile/sca_tile.spef
	cp $(TILE_BUILD)/clones.txt $(HANDOFF)/sca_tile/sca_tile_clones.txt
	cp $(TILE_BUILD)/scan_chains_traced.txt $(HANDOFF)/sca_tile/sca_tile_chains.txt
	cp $(TILE_BUILD)/views/*.lef $(TILE_BUILD)/views/*.lib $(TILE_BUILD)/views/*.sdc $(HANDOFF)/sca_tile/
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/sca_top/sca_top.gds
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/sca_top/sca_top.v
	cp $(TOP_BUILD)/6_final.spef $(HANDOFF)/sca_top/sca_top.spef
	cp $(TOP_BUILD)/scan_chains_traced.txt $(HANDOFF)/sca_top/sca_top_chains.txt
	cp $(TOP_VIEWS_DIR)/*.lef $(TOP_VIEWS_DIR)/*.lib $(TOP_VIEWS_DIR)/*.sdc $(HANDOFF)/sca_top/
	! grep -H -E '^[[:space:]]*(source|read_[a-z]+|include)[[:space:]]' $(HANDOFF)/*/*.sdc
	ls -l $(HANDOFF)/sca_tile $(HANDOFF)/sca_top
	$(if $(GRADE),,$(MAKE) --no-print-directory GRADE=1200 handoff)

.PHONY: handoff

# Release 1.5's netlists and layouts, by digest
# The 1,200 MHz grade shares the flow, so the 1,066 MHz levels' synthesis
# netlists, final DEF and GDS are compared with the digest that release 1.5's
# build wrote (make release-digest). GDS records are compared without dates.
RELEASE_DIGEST = flow/release-1.5.sha256
RELEASE_DIGEST_ARGS = --digest $(RELEASE_DIGEST) --tile-build $(TILE_BUILD) --top-build $(TOP_BUILD)
release-digest: tile-route top-gds
	python3 flow/release_digest.py write $(RELEASE_DIGEST_ARGS) --release "release 1.5"

release-digest-check: tile-route top-gds
	@python3 flow/release_digest.py check $(RELEASE_DIGEST_ARGS) --release "release 1.5"

# The digest check on altered copies: a changed DEF, netlist and GDS must fail
# it, and a GDS whose date alone changed must pass.
release-digest-faults: tile-route top-gds
	@python3 tests/digest/digest_faults.py $(RELEASE_DIGEST_ARGS) --build build/digest_faults

.PHONY: release-digest release-digest-check release-digest-faults

# Whole sign-off of release 1.6, from the RTL to GDS
# Release 1.5's levels and the 1,200 MHz grade's are built and judged in one
# command. Every own check of each grade is made, and the four sign-off runs,
# and the target fails at the end if any of them failed. Each tile is judged
# before its top, because the top's run takes the tile's verdict. The clock
# agreement check reads the parasitics that the top's run extracted, so it
# comes after it. The runs hold the release bars, so that nothing may stand
# open. The RTL-only checks (xcheck, settings-watch), release 1.1's floorplan
# and the digest concern the 1,066 MHz levels and are not repeated for the
# grade.
OWN_CHECKS = tile-final-check tile-release-check top-final-check top-spare-check top-trunk-spacing xcheck flat-timing \
	"scan-shift SCAN_STAGE=6_final" scan-trace-faults top-eqcheck settings-watch release-digest-check release-digest-faults
GRADE_1200 = $(MAKE) --no-print-directory GRADE=1200
OWN_CHECKS_1200 = tile-eqcheck tile-final-check top-eqcheck top-final-check top-spare-check top-trunk-spacing flat-timing \
	"scan-shift SCAN_STAGE=6_final" scan-trace-faults
SIGNOFF_FLAGS = --release

# The grade's own checks, sign-off runs and clock agreement, as one recipe
# that adds each failure to the shell variable failed
signoff_1200 = for check in $(OWN_CHECKS_1200); do $(GRADE_1200) $$check || failed="$$failed $$check-1200"; done; \
	signoff run signoff/sca_tile_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sca_tile_1200"; \
	signoff run signoff/sca_top_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sca_top_1200"; \
	$(GRADE_1200) clock-agreement || failed="$$failed clock-agreement-1200"

signoff: handoff release-1.1-floorplan
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	signoff run signoff/sca_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sca_tile"; \
	signoff run signoff/sca_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sca_top"; \
	$(MAKE) --no-print-directory clock-agreement || failed="$$failed clock-agreement"; \
	$(signoff_1200); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every own check passed and all four runs ended"

.PHONY: signoff

# The 1,200 MHz grade alone
build-1200:
	$(GRADE_1200) tile-route tile-views tile-sdc top-gds top-views

signoff-1200: build-1200
	@failed=""; \
	$(signoff_1200); \
	if [ -n "$$failed" ]; then echo "signoff-1200: failed:$$failed"; exit 1; fi; \
	echo "signoff-1200: every own check passed and both runs ended"

.PHONY: build-1200 signoff-1200

# Watch of the settings' loads up the spine
# The settings north of level 0 may change only behind the start that reaches
# their level. The registers power up at random values, so that a load without
# a start shows as a change, which a value that only repeats the level below
# would hide at the ports.
WATCH_BUILD = build/watch
WATCH_RUNS = registers workload
settings-watch:
	mkdir -p $(WATCH_BUILD)
	{ grep -v '_tb\.sv$$' tb/sca_top.f; echo tests/watch/sca_top_settings_watch.sv; echo tb/sca_top_tb.sv; } > $(WATCH_BUILD)/files.f
	@failed=""; for run in $(WATCH_RUNS); do \
		echo "settings watch: +test=$$run"; \
		$(call run_sim,$(WATCH_BUILD)/files.f,sca_top_tb +test=$$run --two-state=random:1 --two-state-module sca_top,$(WATCH_BUILD)/$$run.log) > /dev/null; \
		grep -h -E '^(BENCH|WATCH) ' $(WATCH_BUILD)/$$run.log; \
		grep -q '^BENCH PASS' $(WATCH_BUILD)/$$run.log && grep -q '^WATCH PASS' $(WATCH_BUILD)/$$run.log || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "settings watch: failed:$$failed"; exit 1; fi

.PHONY: settings-watch
