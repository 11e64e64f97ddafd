# ============================================================================
# handoff.mk         Hand-off views of both levels for chip integration
# ============================================================================
# Included by the project Makefile after the tile, block and check includes.

HANDOFF           := build/handoff
HANDOFF_WORK      := build/handoff_work
HANDOFF_TILE_RUN  ?= S44
HANDOFF_BLOCK_RUN ?= S45
HANDOFF_SIGNOFF   ?= build/signoff
HANDOFF_IR        ?= $(IR_BUILD)
HANDOFF_SCRIPT     = $(PYTHON) scripts/handoff_manifest.py

# The layouts, views and sign-off outputs are named here and checked by the
# script, not made prerequisites. As prerequisites their rules would rebuild
# a layout whose inputs changed since the sign-off runs, and the hand-off
# must carry the layouts that those runs judged. A missing or stale file
# fails the target.
HANDOFF_TILE_SIGNOFF  = $(HANDOFF_SIGNOFF)/mcr_tile
HANDOFF_BLOCK_SIGNOFF = $(HANDOFF_SIGNOFF)/brezice_mcr
HANDOFF_JUDGED        = --judged $(HANDOFF_TILE_SIGNOFF)/report.json --judged $(HANDOFF_BLOCK_SIGNOFF)/report.json

# ----------------------------------------------------------------------------
# Tile, as the block reads and merges it
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-tile handoff-block handoff-fault
handoff-tile:
	$(HANDOFF_SCRIPT) collect --level mcr_tile --run $(HANDOFF_TILE_RUN) --out $(HANDOFF) \
	    --config signoff/mcr_tile.toml --signoff $(HANDOFF_TILE_SIGNOFF) $(HANDOFF_JUDGED) \
	    --final-step $(TILE_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/6_final.def \
	    --final-file mcr_tile.odb=$(TILE_RESULTS)/6_final.odb \
	    --final-file mcr_tile.v=$(TILE_RESULTS)/6_final.v \
	    --judged-file mcr_tile.gds=$(BLOCK_TILE_GDS) \
	    --judged-file mcr_tile.lef=$(TILE_LEF) \
	    --views-from $(TILE_RESULTS)/6_final.odb --views-from $(TILE_RESULTS)/6_final.spef \
	    --view mcr_tile_slow.lib=$(TILE_SLOW_LIB) \
	    --view mcr_tile_typical.lib=$(TILE_TYPICAL_LIB) \
	    --view mcr_tile_fast.lib=$(TILE_FAST_LIB) \
	    --copy mcr_tile_views.sdc=$(TILE_VIEWS)/mcr_tile_views.sdc

# ----------------------------------------------------------------------------
# Block, with the drop at each placement
# ----------------------------------------------------------------------------

# $(call handoff_block,VIEWS,IR_MAPS,OUT,MORE_ARGUMENTS)
handoff_block = $(HANDOFF_SCRIPT) collect --level brezice_mcr --run $(HANDOFF_BLOCK_RUN) --out $(3) \
    --config signoff/brezice_mcr.toml --signoff $(HANDOFF_BLOCK_SIGNOFF) $(HANDOFF_JUDGED) \
    --final-step $(BLOCK_RESULTS)/6_1_fill.odb $(BLOCK_RESULTS)/6_final.def \
    --final-file brezice_mcr.odb=$(BLOCK_RESULTS)/6_final.odb \
    --final-file brezice_mcr.v=$(BLOCK_RESULTS)/6_final.v \
    --judged-file brezice_mcr.gds=$(BLOCK_FINAL)/brezice_mcr.gds \
    --views-from $(BLOCK_RESULTS)/6_final.odb --views-from $(BLOCK_RESULTS)/6_final.spef \
    --view brezice_mcr.lef=$(1)/brezice_mcr.lef \
    $(foreach corner,$(BLOCK_VIEW_CORNERS),--view brezice_mcr_$(corner).lib=$(1)/brezice_mcr_$(corner).lib) \
    --copy brezice_mcr_views.sdc=$(1)/brezice_mcr_views.sdc \
    --ir-maps $(2) --drop-from $(HANDOFF_BLOCK_SIGNOFF) --drop-from $(HANDOFF_TILE_SIGNOFF) \
    --drop-runs $(HANDOFF_TILE_RUN) $(4)

handoff-block:
	$(call handoff_block,$(BLOCK_VIEWS),$(HANDOFF_IR),$(HANDOFF))

# ----------------------------------------------------------------------------
# Both levels and the manifest
# ----------------------------------------------------------------------------

handoff: handoff-tile handoff-block
	$(HANDOFF_SCRIPT) check --out $(HANDOFF) --levels mcr_tile brezice_mcr

# Bad input: a typical view older than the layout, an IR maps folder with
# nothing in it, and a sign-off record that gives the block's GDS another
# hash. Each of the three must fail the collection, which then copies nothing.
HANDOFF_FAULT     = $(HANDOFF_WORK)/fault
HANDOFF_FAULT_GDS = $(patsubst $(BLOCK_ROOT)/%,%,$(BLOCK_FINAL))/brezice_mcr.gds

handoff-fault:
	@rm -rf $(HANDOFF_FAULT)
	@mkdir -p $(HANDOFF_FAULT)/views $(HANDOFF_FAULT)/ir
	@for view in brezice_mcr.lef brezice_mcr_slow.lib brezice_mcr_fast.lib brezice_mcr_views.sdc; do \
	    ln -s $(abspath $(BLOCK_VIEWS))/$$view $(HANDOFF_FAULT)/views/$$view; \
	done
	@printf 'library (brezice_mcr_typical) {\n}\n' > $(HANDOFF_FAULT)/views/brezice_mcr_typical.lib
	@touch -d 2000-01-01 $(HANDOFF_FAULT)/views/brezice_mcr_typical.lib
	@printf '{"name": "fault", "verdict": "PASS", "inputs": {"%s": "%064d"}}\n' $(HANDOFF_FAULT_GDS) 0 \
	    > $(HANDOFF_FAULT)/report.json
	@$(call handoff_block,$(HANDOFF_FAULT)/views,$(HANDOFF_FAULT)/ir,$(HANDOFF_FAULT)/handoff,--judged $(HANDOFF_FAULT)/report.json) \
	    > $(HANDOFF_FAULT)/handoff.log 2>&1; echo $$? > $(HANDOFF_FAULT)/handoff.log.status
	@grep '^HANDOFF' $(HANDOFF_FAULT)/handoff.log
	@log=$(HANDOFF_FAULT)/handoff.log; \
	if test "$$(cat $$log.status)" != 0 \
	    && grep -q 'brezice_mcr_typical.lib is older than the layout' $$log \
	    && grep -q 'missing .*/fault/ir/\*.png' $$log \
	    && grep -q 'brezice_mcr.gds differs from the file that .*/fault/report.json judged' $$log \
	    && test ! -e $(HANDOFF_FAULT)/handoff; then \
	    echo "HANDOFF: the bad input fails, as it must"; \
	else \
	    echo "HANDOFF: the bad input was not caught"; exit 1; \
	fi
