# ===========================================================================
# tile.mk            Tile synthesis and layout through placement
# ===========================================================================
# Included by the project Makefile, or run as make -f flow/tile/tile.mk.

TILE_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT    := $(abspath $(TILE_MK_DIR)/../..)

include $(TILE_ROOT)/tools/tools.mk

TILE_BUILD     ?= $(TILE_ROOT)/build/mcr_tile
TILE_FILE_LIST ?= $(TILE_ROOT)/design/mcr_tile.f
TILE_NETLIST   := $(TILE_BUILD)/netlist/mcr_tile.v
export TILE_NETLIST

TILE_RESULTS := $(TILE_BUILD)/results/asap7/mcr_tile/base
TILE_STAMPS  := $(TILE_BUILD)/stamps

# The platform sets its own list, so this one goes on the command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* HB*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* *_ASAP7_75t_R *_ASAP7_75t_SRAM

TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TILE_MK_DIR)/config.mk WORK_HOME=$(TILE_BUILD) FLOW_VARIANT=base \
    NUM_CORES=$(TOOL_THREADS) TILE_NETLIST=$(TILE_NETLIST) DONT_USE_CELLS='$(TILE_DONT_USE)'

# ---------------------------------------------------------------------------
# Inputs by stage
# ---------------------------------------------------------------------------

# Sources in the file list, relative to the project root.
TILE_SOURCES = $(addprefix $(TILE_ROOT)/,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' -e '/^\s*+/d' $(TILE_FILE_LIST) 2>/dev/null))

TILE_SYNTH_INPUTS = $(TILE_FILE_LIST) $(TILE_SOURCES) \
    $(wildcard $(TILE_ROOT)/constraints/mcr_tile_*.sdc) \
    $(TOOLS_DIR)/synth_tile.tcl $(TOOLS_DIR)/tools.mk

TILE_FLOORPLAN_INPUTS = $(TILE_MK_DIR)/config.mk $(TILE_MK_DIR)/floorplan.tcl \
    $(TILE_MK_DIR)/pins.tcl $(TILE_MK_DIR)/pdn.tcl $(TILE_MK_DIR)/band_blockage.tcl \
    $(TILE_MK_DIR)/scan_swap.tcl

TILE_PLACE_INPUTS = $(TILE_MK_DIR)/config.mk $(TILE_MK_DIR)/scan_stitch.tcl

TILE_CHECK_INPUTS = $(TILE_MK_DIR)/place_checks.tcl $(wildcard $(TILE_ROOT)/constraints/mcr_tile_*.sdc)

# A stamp holds the hash of its stage's inputs and changes only with them,
# so a stage runs again only when the content of an input has changed.
define tile_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@{ for file in $(1); do echo "$$file"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

.PHONY: tile-stamps-force
tile-stamps-force:

$(TILE_STAMPS)/synth.sha: tile-stamps-force
	$(call tile_stamp,$(TILE_SYNTH_INPUTS),$(TILE_SYNTH_CMD))

$(TILE_STAMPS)/floorplan.sha: tile-stamps-force
	$(call tile_stamp,$(TILE_FLOORPLAN_INPUTS),$(TILE_DONT_USE) $(LAYOUT_EXE))

$(TILE_STAMPS)/place.sha: tile-stamps-force
	$(call tile_stamp,$(TILE_PLACE_INPUTS),$(TILE_DONT_USE) $(LAYOUT_EXE))

$(TILE_STAMPS)/checks.sha: tile-stamps-force
	$(call tile_stamp,$(TILE_CHECK_INPUTS),$(LAYOUT_EXE))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

$(TILE_BUILD)/synth/mcr_tile.v: $(TILE_STAMPS)/synth.sha
	@mkdir -p $(@D)
	cd $(TILE_ROOT) && MCR_SCAN_EN_FREE=1 NUM_CORES=$(TOOL_THREADS) $(TILE_SYNTH_CMD) \
	    $(TILE_FILE_LIST) $(TILE_ROOT)/constraints/mcr_tile_func.sdc $(@D) \
	    > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log

# The netlist and its constraints are replaced only when their content
# changes, so that an unchanged synthesis leaves the layout as it is.
$(TILE_BUILD)/netlist/%: $(TILE_BUILD)/synth/mcr_tile.v
	@mkdir -p $(@D)
	@cmp -s $(TILE_BUILD)/synth/$* $@ || cp $(TILE_BUILD)/synth/$* $@

.PHONY: tile-synth
tile-synth: $(TILE_NETLIST)

# ---------------------------------------------------------------------------
# Floorplan, taps, grid and scan flops
# ---------------------------------------------------------------------------

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_NETLIST) $(TILE_BUILD)/netlist/mcr_tile.sdc $(TILE_STAMPS)/floorplan.sha
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_BUILD)/netlist/mcr_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan

.PHONY: tile-floorplan
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

# ---------------------------------------------------------------------------
# Placement, scan stitching and checks
# ---------------------------------------------------------------------------

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sha
	$(TILE_FLOW) do-place

# Each mode's constraints are read afresh on the placed tile; a name that
# matches nothing, an unconstrained endpoint, an illegal placement or an
# unconnected supply fails the check.
$(TILE_BUILD)/checks/%.rpt: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/checks.sha
	@mkdir -p $(@D)
	MCR_CHECK_MODE=$* MCR_CHECK_REPORT=$@.new $(TILE_FLOW) run \
	    RUN_SCRIPT=$(TILE_MK_DIR)/place_checks.tcl RUN_LOG_NAME_STEM=3_checks_$*
	mv $@.new $@

.PHONY: tile-place
tile-place: $(TILE_BUILD)/checks/func.rpt $(TILE_BUILD)/checks/shift.rpt
	@cat $^

# ---------------------------------------------------------------------------
# Placed DEF for the early sign-off, and the floorplan check
# ---------------------------------------------------------------------------

$(TILE_BUILD)/placed.def: $(TILE_RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@.new $(LAYOUT_CMD) $(TILE_MK_DIR)/write_def.tcl
	mv $@.new $@

.PHONY: tile-def
tile-def: $(TILE_BUILD)/placed.def

.PHONY: tile-check-floorplan
tile-check-floorplan: $(TILE_BUILD)/placed.def
	MCR_DEF=$< MCR_FLOW_CONFIG=$(TILE_MK_DIR)/config.mk \
	    openroad -no_splash -threads $(TOOL_THREADS) -exit $(TILE_ROOT)/scripts/check_floorplan.tcl

.PHONY: tile-ci
tile-ci: tile-place tile-def tile-check-floorplan

.PHONY: tile-clean
tile-clean:
	rm -rf $(TILE_BUILD)
