# ============================================================================
# Makefile           Builds, checks and signs off Brezice-MCR
# ============================================================================

.DEFAULT_GOAL := all
SHELL         := /bin/bash
ROOT          := $(abspath .)
SIGNOFF       := signoff
SIGNOFF_JOBS  ?= 8

include flow/tile/tile.mk
include flow/block/block.mk
include model/protocol/model.mk
include tools/checks.mk
include tools/equivalence.mk

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
.PHONY: all
all: tile-place tile-def

# ----------------------------------------------------------------------------
# Sign-off, partial runs with their own output folders
# ----------------------------------------------------------------------------
.PHONY: lock bench-tile mutants-tile early-tile bench-block mutants-block early-block

lock:
	$(SIGNOFF) lock

bench-tile:
	$(SIGNOFF) run signoff/mcr_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/mcr_tile.bench

mutants-tile:
	$(SIGNOFF) run signoff/mcr_tile.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mcr_tile.mutants

early-tile: $(TILE_BUILD)/placed.def
	$(SIGNOFF) run signoff/mcr_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_BUILD)/placed.def --out build/signoff/mcr_tile.early

# ----------------------------------------------------------------------------
# Project checks run with the sign-off
# ----------------------------------------------------------------------------
OWN_CHECKS := tile-scan-shift tile-vt-mix

.PHONY: own-checks
own-checks: $(OWN_CHECKS)

bench-block:
	$(SIGNOFF) run signoff/brezice_mcr.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/brezice_mcr.bench

mutants-block:
	$(SIGNOFF) run signoff/brezice_mcr.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/brezice_mcr.mutants

# The block's early run reads its synthesized netlist, since CI places only
# the tile.
early-block:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory $(BLOCK_NETLIST)
	$(SIGNOFF) run signoff/brezice_mcr.toml -j $(SIGNOFF_JOBS) --early $(BLOCK_NETLIST) --out build/signoff/brezice_mcr.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS := lock bench-tile mutants-tile bench-block mutants-block tile-ci early-tile early-block tile-equivalence tile-xcheck block-xcheck

.PHONY: ci
ci:
	bash scripts/ci.sh $(CI_STEPS)
