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
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* HB*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL *_ASAP7_75t_R *_ASAP7_75t_SRAM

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

TILE_SDC_FILES = $(wildcard $(TILE_ROOT)/constraints/mcr_tile_*.sdc)

TILE_FLOORPLAN_INPUTS = $(TILE_MK_DIR)/config.mk $(TILE_MK_DIR)/outline.tcl \
    $(TILE_MK_DIR)/floorplan.tcl $(TILE_MK_DIR)/pins.tcl $(TILE_MK_DIR)/pdn.tcl \
    $(TILE_MK_DIR)/band_blockage.tcl $(TILE_MK_DIR)/scan_swap.tcl $(TILE_MK_DIR)/parasitics.tcl

TILE_PLACE_INPUTS = $(TILE_MK_DIR)/config.mk $(TILE_MK_DIR)/scan_stitch.tcl \
    $(TILE_MK_DIR)/parasitics.tcl

TILE_CTS_INPUTS = $(TILE_MK_DIR)/config.mk $(TILE_MK_DIR)/parasitics.tcl \
    $(TILE_MK_DIR)/pre_cts.tcl $(TILE_MK_DIR)/post_cts.tcl $(TILE_MK_DIR)/scan_reorder.tcl \
    $(TOOLS_DIR)/tools.mk \
    $(TILE_SDC_FILES)

TILE_GRT_INPUTS = $(TILE_MK_DIR)/config.mk $(TILE_MK_DIR)/parasitics.tcl

TILE_ROUTE_INPUTS = $(TILE_MK_DIR)/config.mk $(TILE_MK_DIR)/parasitics.tcl

TILE_ECO_INPUTS = $(TILE_MK_DIR)/config.mk $(TILE_MK_DIR)/eco.tcl $(TILE_SDC_FILES)

TILE_FINISH_INPUTS = $(TILE_MK_DIR)/config.mk

TILE_VIEW_INPUTS = $(TILE_MK_DIR)/write_views.tcl $(TILE_MK_DIR)/check_views.tcl $(TILE_SDC_FILES)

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

$(TILE_STAMPS)/cts.sha: tile-stamps-force
	$(call tile_stamp,$(TILE_CTS_INPUTS),$(TILE_DONT_USE) $(LAYOUT_EXE))

$(TILE_STAMPS)/grt.sha: tile-stamps-force
	$(call tile_stamp,$(TILE_GRT_INPUTS),$(TILE_DONT_USE) $(LAYOUT_EXE))

$(TILE_STAMPS)/route.sha: tile-stamps-force
	$(call tile_stamp,$(TILE_ROUTE_INPUTS),$(LAYOUT_EXE))

$(TILE_STAMPS)/eco.sha: tile-stamps-force
	$(call tile_stamp,$(TILE_ECO_INPUTS),$(TILE_DONT_USE) $(LAYOUT_EXE))

$(TILE_STAMPS)/finish.sha: tile-stamps-force
	$(call tile_stamp,$(TILE_FINISH_INPUTS),$(LAYOUT_EXE))

$(TILE_STAMPS)/views.sha: tile-stamps-force
	$(call tile_stamp,$(TILE_VIEW_INPUTS),$(LAYOUT_EXE))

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

# ---------------------------------------------------------------------------
# Clock tree, scan order by leaf, and repair at both corners
# ---------------------------------------------------------------------------

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sha
	$(TILE_FLOW) do-cts

.PHONY: tile-cts
tile-cts: $(TILE_RESULTS)/4_cts.odb

# ---------------------------------------------------------------------------
# Global route, judged before detailed routing
# ---------------------------------------------------------------------------

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/grt.sha
	$(TILE_FLOW) do-5_1_grt

.PHONY: tile-grt
tile-grt: $(TILE_RESULTS)/5_1_grt.odb

# ---------------------------------------------------------------------------
# Detailed route and filler cells
# ---------------------------------------------------------------------------

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_STAMPS)/route.sha
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: tile-route
tile-route: $(TILE_RESULTS)/5_route.odb

# ---------------------------------------------------------------------------
# ECO on the routed tile
# ---------------------------------------------------------------------------

# The ECO takes the place of the flow's metal fill step, which the tile
# does not use, so the final report reads its database as 6_1_fill.
$(TILE_RESULTS)/6_1_fill.odb: $(TILE_RESULTS)/5_route.odb $(TILE_STAMPS)/eco.sha
	$(TILE_FLOW) run RUN_SCRIPT=$(TILE_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_1_eco

.PHONY: tile-eco
tile-eco: $(TILE_RESULTS)/6_1_fill.odb

# ---------------------------------------------------------------------------
# Final report, DEF, netlist, parasitics and GDS
# ---------------------------------------------------------------------------

TILE_FINAL := $(TILE_BUILD)/final

$(TILE_RESULTS)/6_final.def: $(TILE_RESULTS)/6_1_fill.odb $(TILE_STAMPS)/finish.sha
	$(TILE_FLOW) do-6_final.sdc do-6_report
	$(TILE_FLOW) do-gds

# The merged GDS carries pins as labelled shapes of their own datatype
# only. Each pin shape is drawn on its metal too, so that a wire of the
# top that ends on a pin meets drawn metal.
$(TILE_FINAL)/mcr_tile.gds: $(TILE_RESULTS)/6_final.def $(TILE_MK_DIR)/gds_pins.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(TILE_MK_DIR)/gds_pins.py $(TILE_RESULTS)/6_final.gds $@.new
	mv $@.new $@

$(TILE_FINAL)/mcr_tile.def: $(TILE_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(TILE_FINAL)/mcr_tile.v: $(TILE_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final.v $@

$(TILE_FINAL)/mcr_tile.sdc: $(TILE_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final.sdc $@

.PHONY: tile-final
tile-final: $(TILE_FINAL)/mcr_tile.def $(TILE_FINAL)/mcr_tile.gds $(TILE_FINAL)/mcr_tile.v \
    $(TILE_FINAL)/mcr_tile.sdc

# ---------------------------------------------------------------------------
# Abstract views for the block
# ---------------------------------------------------------------------------

TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNERS := slow fast typical

# The views are timed in the shift mode's constraints with scan_en free,
# which keep every functional and scan arc. The driving cells are left out,
# because the model would count them into every arc from the clock port,
# and so are the derates, which the chip applies again. The functional
# constraints are made the same way for the session's slack of that mode.
TILE_VIEW_SDCS = $(TILE_VIEWS)/mcr_tile_views.sdc $(TILE_VIEWS)/mcr_tile_views_func.sdc

$(TILE_VIEWS)/mcr_tile_views.sdc:      TILE_VIEW_MODE = shift
$(TILE_VIEWS)/mcr_tile_views_func.sdc: TILE_VIEW_MODE = func

$(TILE_VIEW_SDCS): $(TILE_SDC_FILES)
	@mkdir -p $(@D)
	sed -e '/^source \[file join/d' $(TILE_ROOT)/constraints/mcr_tile_$(TILE_VIEW_MODE).sdc > $@.new
	grep -v '^set_driving_cell\|^set_timing_derate' $(TILE_ROOT)/constraints/mcr_tile_common.sdc >> $@.new
	@! grep -n 'set_driving_cell\|set_timing_derate\|^source \[file join' $@.new
	mv $@.new $@

# Each corner's timing view is written in a session with that corner
# alone, because with several loaded every view takes the slow corner's
# clock to output. The LEF is written with the slow one.
$(TILE_VIEWS)/mcr_tile_%.lib: $(TILE_RESULTS)/6_final.def $(TILE_VIEW_SDCS) $(TILE_STAMPS)/views.sha
	MCR_VIEW_CORNER=$* MCR_VIEW_DIR=$(@D) MCR_VIEW_SDC=$(TILE_VIEWS)/mcr_tile_views.sdc \
	    MCR_VIEW_FUNC_SDC=$(TILE_VIEWS)/mcr_tile_views_func.sdc $(TILE_FLOW) run \
	    RUN_SCRIPT=$(TILE_MK_DIR)/write_views.tcl RUN_LOG_NAME_STEM=7_views_$*

$(TILE_VIEWS)/mcr_tile.lef: $(TILE_VIEWS)/mcr_tile_slow.lib

# The top's derate does not reach the setup and hold arcs of a view, so the
# views above leave out the derates on the tile's own paths behind its
# inputs, which flat timing counts. This slow view is written with the
# tile's derates, which change its check arcs alone, and the block's routed
# repair times the tiles by it.
TILE_DERATED_SDC := $(TILE_VIEWS)/mcr_tile_views_derated.sdc
TILE_DERATED_LIB := $(TILE_VIEWS)/mcr_tile_slow_derated.lib

$(TILE_DERATED_SDC): $(TILE_SDC_FILES)
	@mkdir -p $(@D)
	sed -e '/^source \[file join/d' $(TILE_ROOT)/constraints/mcr_tile_shift.sdc > $@.new
	grep -v '^set_driving_cell' $(TILE_ROOT)/constraints/mcr_tile_common.sdc >> $@.new
	@grep -q '^set_timing_derate -late  -cell_delay' $@.new
	@! grep -n 'set_driving_cell\|^source \[file join' $@.new
	mv $@.new $@

$(TILE_STAMPS)/derated_view.sha: tile-stamps-force
	$(call tile_stamp,$(TILE_MK_DIR)/write_derated_view.tcl $(TILE_SDC_FILES),$(LAYOUT_EXE))

$(TILE_DERATED_LIB): $(TILE_RESULTS)/6_final.def $(TILE_DERATED_SDC) $(TILE_STAMPS)/derated_view.sha
	MCR_VIEW_DIR=$(@D) MCR_VIEW_SDC=$(TILE_DERATED_SDC) $(TILE_FLOW) run \
	    RUN_SCRIPT=$(TILE_MK_DIR)/write_derated_view.tcl RUN_LOG_NAME_STEM=7_views_slow_derated

# The abstract must leave M6 open over the whole tile but for the supply
# straps, and the routed tile must have no signal on it.
TILE_CELL_LEFS = $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef

$(TILE_VIEWS)/check_views.rpt: $(TILE_VIEWS)/mcr_tile.lef $(TILE_FINAL)/mcr_tile.def $(TILE_MK_DIR)/check_views.tcl
	MCR_LEF=$(TILE_VIEWS)/mcr_tile.lef MCR_DEF=$(TILE_FINAL)/mcr_tile.def MCR_REPORT=$@.new \
	    MCR_CELL_LEFS='$(TILE_CELL_LEFS)' \
	    openroad -no_splash -threads $(TOOL_THREADS) -exit $(TILE_MK_DIR)/check_views.tcl
	mv $@.new $@
	@cat $@

.PHONY: tile-views
tile-views: $(TILE_VIEWS)/check_views.rpt $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/mcr_tile_$(corner).lib) \
    $(TILE_DERATED_LIB)

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

# At 0.25 um a pixel the picture stays well under 300 kB.
$(TILE_BUILD)/pictures/mcr_tile.png: $(TILE_FINAL)/mcr_tile.def $(TILE_ROOT)/scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PNG_RESOLUTION=0.25 PNG_FILE=$(@D)/mcr_tile.new.png DEF_FILE=$< \
	    LEF_FILES='$(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef $(TILE_CELL_LEFS)' \
	    openroad -no_init -no_splash -threads $(TOOL_THREADS) -exit $(TILE_ROOT)/scripts/layout_picture.tcl
	@test $$(stat -c %s $(@D)/mcr_tile.new.png) -lt 300000 || { echo "picture: $@ would be 300 kB or more"; exit 1; }
	mv $(@D)/mcr_tile.new.png $@

.PHONY: tile-picture
tile-picture: $(TILE_BUILD)/pictures/mcr_tile.png

.PHONY: tile-clean
tile-clean:
	rm -rf $(TILE_BUILD)
