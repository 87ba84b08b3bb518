# Iguana-SCA implementation

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

all: tile-place

include tools/tools.mk
include flow/tile.mk
-include flow/top.mk

# Integration checks
ci:
	bash scripts/ci_checks.sh

.PHONY: all ci clean
clean: tile-clean
