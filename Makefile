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
include model/cycle/cycle.mk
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

# The block bench's arbitration runs over seeds 1 to 24, with the bench that
# bench-block built (scripts/bench_sweep.py). Not part of CI: it takes about
# four minutes on 14 cores.
.PHONY: bench-sweep
bench-sweep:
	test -x build/signoff/brezice_mcr.bench/bench/obj/bench || $(MAKE) --no-print-directory bench-block || \
	    test -x build/signoff/brezice_mcr.bench/bench/obj/bench
	python3 scripts/bench_sweep.py --bench build/signoff/brezice_mcr.bench/bench/obj/bench \
	    --jobs $(SIGNOFF_JOBS) --out build/bench_sweep

# Directed cases of the arbitration and branch queue faults
# (scripts/bench_faults.py): the virus traffic with the reset route tables
# from every common start up to 23 cycles after the senders hold their
# credits, with both kinds of sender, on VCs 2 and 3, 3 and 0, and 0 and 1,
# a three-flit packet under trickled credit and under a slow column, a hot
# spot whose credit returns slow down, a column stopped while a deferred
# port's credit comes back, and a VC beside one whose credit or grants are
# withheld. They run on the benches that bench-block and bench-tile build,
# which are rebuilt when a source is newer, on a tile bench at each
# BRANCH_DEPTH of $(FAULT_DEPTHS), and on a block bench whose tiles are at
# BRANCH_DEPTH $(FAULT_BLOCK_DEPTH). The sign-off bench may not override the
# parameter, so each depth bench is built from a copy of the tile's top with
# that default. Not part of CI.
FAULT_DEPTHS        ?= 5 6 7
FAULT_BLOCK_DEPTH   ?= 5
FAULT_JOBS          ?= 4
BLOCK_BENCH_EXE     := build/signoff/brezice_mcr.bench/bench/obj/bench
TILE_BENCH_EXE      := build/signoff/mcr_tile.bench/bench/obj/bench
DEPTH_BENCH_EXES    := $(foreach depth,$(FAULT_DEPTHS),build/bench_depth$(depth)/obj/bench)
BLOCK_DEPTH_EXE     := build/bench_block_depth$(FAULT_BLOCK_DEPTH)/obj/bench
BLOCK_BENCH_SOURCES := design.json $(wildcard rtl/*/*.v) model/mcr_model_pkg.sv tb/block/brezice_mcr_tb.sv
TILE_BENCH_SOURCES  := designs/mcr_tile.json $(wildcard rtl/common/*.v rtl/tile/*.v) model/mcr_model_pkg.sv \
                       $(wildcard tb/tile/*.sv) tb/common/icg_cell_model.v

.PHONY: bench-faults
bench-faults: $(BLOCK_BENCH_EXE) $(TILE_BENCH_EXE) $(DEPTH_BENCH_EXES) $(BLOCK_DEPTH_EXE)
	python3 scripts/bench_faults.py --block-bench $(BLOCK_BENCH_EXE) --tile-bench $(TILE_BENCH_EXE) \
	    $(foreach depth,$(FAULT_DEPTHS),--depth-bench $(depth)=build/bench_depth$(depth)/obj/bench) \
	    --block-depth-bench $(FAULT_BLOCK_DEPTH)=$(BLOCK_DEPTH_EXE) --jobs $(FAULT_JOBS) --out build/bench_faults

# A sign-off run that fails, at the lock or in one of its twelve runs, still
# leaves the bench, which is all that is used here
$(BLOCK_BENCH_EXE): $(BLOCK_BENCH_SOURCES)
	rm -f $@
	$(MAKE) --no-print-directory bench-block SIGNOFF_JOBS=$(FAULT_JOBS) || test -x $@

$(TILE_BENCH_EXE): $(TILE_BENCH_SOURCES)
	rm -f $@
	$(MAKE) --no-print-directory bench-tile SIGNOFF_JOBS=$(FAULT_JOBS) || test -x $@

# Depth bench: folder, design file, bench top, include folders, depth and
# optimization. The copy of the tile's top takes the place of the original
# in the file list, and the grep stops a build whose sed matched nothing.
define depth_bench
	mkdir -p $(1)
	sed -E 's/(parameter BRANCH_DEPTH *= *)[0-9]+/\1$(5)/' rtl/tile/mcr_tile.v > $(1)/mcr_tile.v
	grep -q -E 'parameter BRANCH_DEPTH = $(5)\b' $(1)/mcr_tile.v
	files=$$(python3 -c "import json; d = json.load(open('$(2)')); \
	    print(' '.join(d['files'] + d['bench']['files']).replace('rtl/tile/mcr_tile.v', '$(1)/mcr_tile.v'))"); \
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj --cc --main --exe \
	    --prefix Vbench --top-module $(3) -o bench --x-initial unique --x-assign unique \
	    --output-groups 4 --output-split-cfuncs 1000 -Imodel $(4) \
	    tb/common/icg_cell_model.v $$files \
	    > $(1)/verilate.log 2>&1 || { tail -20 $(1)/verilate.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(FAULT_JOBS) OPT_FAST=$(6) OPT_GLOBAL=$(6) OBJCACHE= \
	    > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
endef

build/bench_depth%/obj/bench: $(TILE_BENCH_SOURCES)
	$(call depth_bench,build/bench_depth$*,designs/mcr_tile.json,mcr_tile_tb,-Itb/tile -Irtl/common -Irtl/tile,$*,-O1)

# The block bench is compiled without optimization. Its largest file, the
# bench's own coroutines, was still compiling after 16 minutes at -O1, and
# the whole bench builds in about 4 at -O0, where its four runs take about
# a minute.
build/bench_block_depth%/obj/bench: $(BLOCK_BENCH_SOURCES)
	$(call depth_bench,build/bench_block_depth$*,design.json,brezice_mcr_tb,-Itb/block -Irtl/common -Irtl/tile -Irtl/top,$*,-O0)

# Line and branch coverage of each level's bench, run in CI from RTL freeze
.PHONY: coverage-tile coverage-block
coverage-tile:
	$(SIGNOFF) run signoff/mcr_tile.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/mcr_tile.coverage

coverage-block:
	$(SIGNOFF) run signoff/brezice_mcr.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/brezice_mcr.coverage

mutants-block:
	$(SIGNOFF) run signoff/brezice_mcr.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/brezice_mcr.mutants

# The block's early run reads its synthesized netlist, since CI places only
# the tile.
early-block:
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory $(BLOCK_NETLIST)
	$(SIGNOFF) run signoff/brezice_mcr.toml -j $(SIGNOFF_JOBS) --early $(BLOCK_NETLIST) --out build/signoff/brezice_mcr.early

# ----------------------------------------------------------------------------
# Whole sign-off of both levels, outside CI
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS from the committed files, signed off with
# the release bars, and held to the project's own checks. The tile's
# sign-off runs in the background beside the block's layout and views,
# since a parallel make would also run the flow's own steps side by side.
# Every step runs even when an earlier one fails, and any failure, or a
# check that cannot run, fails the target. The layouts use the thread
# counts of the recorded runs (TOOL_THREADS, BLOCK_THREADS); the sign-off's
# own count changes its time only. A release compares its figures with
# runs/signoff.csv,
# so the record is renewed by a run of its own (--record) before it. RUN
# names the run in the drop report and maps (make signoff RUN=R2); it
# defaults to the commit that was built.
SIGNOFF_TILE_JOBS  ?= 6
SIGNOFF_BLOCK_JOBS ?= 12
SIGNOFF_FLAGS      ?= --release
SIGNOFF_CHECK_LOGS := build/checks/logs

SIGNOFF_OWN_CHECKS := tile-scan-shift block-scan-shift tile-xcheck block-xcheck tile-vt-mix block-vt-mix \
    tile-clock-gating block-clock-gating block-flat-timing block-ir-placements tile-m6-share

.PHONY: signoff signoff-tile signoff-block
signoff:
	@mkdir -p $(SIGNOFF_CHECK_LOGS); status=0; \
	$(MAKE) --no-print-directory tile-final tile-views || exit 1; \
	{ $(MAKE) --no-print-directory signoff-tile > $(SIGNOFF_CHECK_LOGS)/signoff-tile.log 2>&1; \
	  echo $$? > $(SIGNOFF_CHECK_LOGS)/signoff-tile.status; } & \
	$(MAKE) --no-print-directory block-final block-views || status=1; \
	wait; cat $(SIGNOFF_CHECK_LOGS)/signoff-tile.log; \
	test "$$(cat $(SIGNOFF_CHECK_LOGS)/signoff-tile.status)" = 0 || status=1; \
	$(MAKE) --no-print-directory signoff-block || status=1; \
	LOG_DIR=$(SIGNOFF_CHECK_LOGS) bash scripts/ci.sh "block-flat-timing" "block-scan-shift tile-scan-shift" \
	    "$(filter-out block-flat-timing block-scan-shift tile-scan-shift,$(SIGNOFF_OWN_CHECKS))" || status=1; \
	exit $$status

signoff-tile:
	$(SIGNOFF) run signoff/mcr_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_FLAGS)

signoff-block:
	$(SIGNOFF) run signoff/brezice_mcr.toml -j $(SIGNOFF_BLOCK_JOBS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Hand-off views of both levels, built, not committed
# ----------------------------------------------------------------------------

include flow/handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Coverage joined at RTL freeze. The steps run in three lanes side by side,
# with thread counts that together fill the machine's 15 cores: the block
# mutants, the steps that build the tile, and the rest. Steps that read the
# tile's layout share one lane.
CI_MUTANT_LANE := SIGNOFF_JOBS=6 mutants-block
CI_FLOW_LANE   := SIGNOFF_JOBS=4 TOOL_THREADS=4 BLOCK_THREADS=4 tile-ci early-tile tile-equivalence early-block
CI_CHECK_LANE  := SIGNOFF_JOBS=5 lock bench-tile bench-block coverage-tile coverage-block mutants-tile tile-xcheck block-xcheck

.PHONY: ci
ci:
	bash scripts/ci.sh "$(CI_MUTANT_LANE)" "$(CI_FLOW_LANE)" "$(CI_CHECK_LANE)"
