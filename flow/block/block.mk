# ============================================================================
# block.mk           Block top synthesis and layout through global placement
# ============================================================================
# Included by the project Makefile, or run as make -f flow/block/block.mk.

BLOCK_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BLOCK_ROOT    := $(abspath $(BLOCK_MK_DIR)/../..)

include $(BLOCK_ROOT)/tools/tools.mk
include $(BLOCK_ROOT)/tools/block_repair.mk

# The layout repeats exactly only at a fixed thread count. The layout of
# record, runs P60 and P61, used 6; the earlier block runs used 6 to 10.
BLOCK_THREADS   ?= 6
BLOCK_BUILD     ?= $(BLOCK_ROOT)/build/brezice_mcr
BLOCK_FILE_LIST ?= $(BLOCK_ROOT)/design/brezice_mcr.f
BLOCK_SDC       ?= $(BLOCK_ROOT)/constraints/brezice_mcr_func.sdc
BLOCK_NETLIST   := $(BLOCK_BUILD)/netlist/brezice_mcr.v
BLOCK_SYNTH_CMD  = $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth_block.tcl

# Views of the placed tile
TILE_VIEWS      ?= $(BLOCK_ROOT)/build/mcr_tile/views
TILE_LEF        ?= $(TILE_VIEWS)/mcr_tile.lef
TILE_SLOW_LIB   ?= $(TILE_VIEWS)/mcr_tile_slow.lib
TILE_FAST_LIB   ?= $(TILE_VIEWS)/mcr_tile_fast.lib

BLOCK_RESULTS := $(BLOCK_BUILD)/results/asap7/brezice_mcr/base
BLOCK_REPORTS := $(BLOCK_BUILD)/reports/asap7/brezice_mcr/base
BLOCK_STAMPS  := $(BLOCK_BUILD)/stamps

# The platform sets its own list, so this one goes on the command line.
# Flops stay LVT, so the floorplan's repair may not swap them to SLVT.
BLOCK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* HB*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL *_ASAP7_75t_R *_ASAP7_75t_SRAM

BLOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(BLOCK_MK_DIR)/config.mk WORK_HOME=$(BLOCK_BUILD) FLOW_VARIANT=base \
    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(BLOCK_THREADS) \
    SYNTH_NETLIST_FILES=$(BLOCK_NETLIST) VERILOG_FILES=$(BLOCK_NETLIST) \
    SDC_FILE=$(BLOCK_SDC) TILE_LEF=$(TILE_LEF) \
    TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
    DONT_USE_CELLS='$(BLOCK_DONT_USE)'

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------

BLOCK_SOURCES = $(addprefix $(BLOCK_ROOT)/,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' -e '/^\s*+/d' $(BLOCK_FILE_LIST) 2>/dev/null))

BLOCK_SYNTH_INPUTS = $(BLOCK_FILE_LIST) $(BLOCK_SOURCES) $(BLOCK_SDC) \
    $(wildcard $(BLOCK_ROOT)/constraints/brezice_mcr_*.sdc) \
    $(TOOLS_DIR)/synth_block.tcl $(TILE_SLOW_LIB)

BLOCK_FLOORPLAN_INPUTS = $(BLOCK_MK_DIR)/config.mk $(BLOCK_MK_DIR)/floorplan.tcl \
    $(BLOCK_MK_DIR)/pdn.tcl $(BLOCK_MK_DIR)/layers.tcl $(BLOCK_MK_DIR)/scan_swap.tcl \
    $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)

BLOCK_PLACE_INPUTS = $(BLOCK_MK_DIR)/config.mk $(BLOCK_MK_DIR)/placement.tcl \
    $(BLOCK_MK_DIR)/pins.tcl $(BLOCK_MK_DIR)/scan_stitch.tcl $(BLOCK_MK_DIR)/parasitics.tcl \
    $(TOOLS_DIR)/block_repair.mk

# A stamp holds the hash of its stage's inputs and changes only with them,
# so a stage runs again only when the content of an input has changed.
define block_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@{ for file in $(1); do echo "$$file"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

.PHONY: block-stamps-force
block-stamps-force:

$(BLOCK_STAMPS)/synth.sha: block-stamps-force
	$(call block_stamp,$(BLOCK_SYNTH_INPUTS),$(BLOCK_SYNTH_CMD))

$(BLOCK_STAMPS)/floorplan.sha: block-stamps-force
	$(call block_stamp,$(BLOCK_FLOORPLAN_INPUTS),$(BLOCK_DONT_USE) $(LAYOUT_EXE))

$(BLOCK_STAMPS)/place.sha: block-stamps-force
	$(call block_stamp,$(BLOCK_PLACE_INPUTS),$(BLOCK_DONT_USE) $(LAYOUT_EXE) $(SCAN_CHAIN_LENGTH))

# ----------------------------------------------------------------------------
# Synthesis, tile as a black box
# ----------------------------------------------------------------------------

# The netlist is replaced only when its content changes. The tile views
# are made by the tile's flow.
$(BLOCK_NETLIST): $(BLOCK_STAMPS)/synth.sha $(TILE_SLOW_LIB)
	@mkdir -p $(BLOCK_BUILD)/synth $(@D)
	cd $(BLOCK_ROOT) && MCR_SCAN_EN_FREE=1 NUM_CORES=$(BLOCK_THREADS) $(BLOCK_SYNTH_CMD) \
	    $(BLOCK_FILE_LIST) $(BLOCK_SDC) $(BLOCK_BUILD)/synth $(TILE_SLOW_LIB) \
	    > $(BLOCK_BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(BLOCK_BUILD)/synth/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(BLOCK_BUILD)/synth/synth.log
	@if cmp -s $(BLOCK_BUILD)/synth/brezice_mcr.v $@; then touch -r $@ $(BLOCK_STAMPS)/synth.sha; \
	 else cp $(BLOCK_BUILD)/synth/brezice_mcr.v $@; cp $(BLOCK_BUILD)/synth/brezice_mcr.sdc $(@D)/brezice_mcr.sdc; fi

.PHONY: block-synth
block-synth: $(BLOCK_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan, pins, taps and grid
# ----------------------------------------------------------------------------

$(BLOCK_RESULTS)/2_floorplan.odb: $(BLOCK_NETLIST) $(BLOCK_STAMPS)/floorplan.sha \
    $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB)
	@mkdir -p $(BLOCK_RESULTS)
	cp $(BLOCK_NETLIST) $(BLOCK_RESULTS)/1_2_yosys.v
	cp $(BLOCK_BUILD)/netlist/brezice_mcr.sdc $(BLOCK_RESULTS)/1_2_yosys.sdc
	$(BLOCK_FLOW) do-1_synth do-floorplan

.PHONY: block-floorplan
block-floorplan: $(BLOCK_RESULTS)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Global placement and its checks
# ----------------------------------------------------------------------------

$(BLOCK_RESULTS)/3_3_place_gp.odb: $(BLOCK_RESULTS)/2_floorplan.odb $(BLOCK_STAMPS)/place.sha
	$(BLOCK_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# A constraint that matches nothing, an unconstrained endpoint, an illegal
# or misplaced tile, a cell outside the channels or an unconnected supply
# fails the check.
$(BLOCK_BUILD)/checks/%.rpt: $(BLOCK_RESULTS)/3_3_place_gp.odb $(BLOCK_MK_DIR)/place_checks.tcl $(BLOCK_ROOT)/constraints/brezice_mcr_%.sdc
	@mkdir -p $(@D)
	MCR_CHECK_MODE=$* MCR_CHECK_REPORT=$@.new $(BLOCK_FLOW) run \
	    RUN_SCRIPT=$(BLOCK_MK_DIR)/place_checks.tcl RUN_LOG_NAME_STEM=3_checks_$*
	mv $@.new $@

.PHONY: block-place
block-place: $(BLOCK_BUILD)/checks/func.rpt $(BLOCK_BUILD)/checks/shift.rpt
	@cat $^

# ----------------------------------------------------------------------------
# Global route of the placed top, for congestion
# ----------------------------------------------------------------------------

BLOCK_PICTURES := $(BLOCK_BUILD)/pictures
BLOCK_LEFS      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TILE_LEF)

$(BLOCK_RESULTS)/congestion_gp.def: $(BLOCK_RESULTS)/3_3_place_gp.odb $(BLOCK_MK_DIR)/congestion.tcl \
    $(BLOCK_MK_DIR)/layers.tcl $(BLOCK_MK_DIR)/release_regions.tcl
	$(BLOCK_FLOW) run RUN_SCRIPT=$(BLOCK_MK_DIR)/congestion.tcl RUN_LOG_NAME_STEM=3_congestion
	@grep -E "GRT-90(11|12|38)|GRT-0018" $(BLOCK_BUILD)/logs/asap7/brezice_mcr/base/3_congestion.log | tail -n 4
	@head -n 4 $(BLOCK_REPORTS)/congestion_gp_timing.rpt

# The placement picture is drawn by the open tools from the DEF. The
# congestion map is drawn from the router's report of its congested gcell
# edges, since the open router takes far longer on this placement.
$(BLOCK_PICTURES)/placement.png: $(BLOCK_RESULTS)/congestion_gp.def $(BLOCK_MK_DIR)/pictures.tcl
	@mkdir -p $(@D)
	@rm -f $@
	LEF_FILES="$(BLOCK_LEFS)" DEF_FILE=$< PNG_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    timeout 900 openroad -no_splash -threads $(BLOCK_THREADS) -exit $(BLOCK_MK_DIR)/pictures.tcl \
	    > $(@D)/placement.log 2>&1 || { tail -n 20 $(@D)/placement.log; exit 1; }
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

$(BLOCK_PICTURES)/congestion.png: $(BLOCK_RESULTS)/congestion_gp.def $(BLOCK_MK_DIR)/congestion_map.py
	@mkdir -p $(@D)
	python3 $(BLOCK_MK_DIR)/congestion_map.py $(BLOCK_REPORTS)/congestion_gp.rpt $< $(TILE_LEF) $@

.PHONY: block-congestion
block-congestion: $(BLOCK_PICTURES)/placement.png $(BLOCK_PICTURES)/congestion.png

# ----------------------------------------------------------------------------
# Legalisation, clock tree and repair at both corners
# ----------------------------------------------------------------------------

BLOCK_CTS_INPUTS = $(BLOCK_MK_DIR)/config.mk $(BLOCK_MK_DIR)/pre_cts.tcl \
    $(BLOCK_MK_DIR)/post_cts.tcl $(BLOCK_MK_DIR)/parasitics.tcl \
    $(BLOCK_MK_DIR)/release_regions.tcl $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/block_repair.mk \
    $(wildcard $(BLOCK_ROOT)/constraints/brezice_mcr_*.sdc)

$(BLOCK_STAMPS)/cts.sha: block-stamps-force
	$(call block_stamp,$(BLOCK_CTS_INPUTS),$(BLOCK_DONT_USE) $(LAYOUT_EXE))

$(BLOCK_RESULTS)/4_cts.odb: $(BLOCK_RESULTS)/3_3_place_gp.odb $(BLOCK_STAMPS)/cts.sha
	$(BLOCK_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

.PHONY: block-cts
block-cts: $(BLOCK_RESULTS)/4_cts.odb

# ----------------------------------------------------------------------------
# Global route, judged before detailed routing
# ----------------------------------------------------------------------------

BLOCK_GRT_INPUTS = $(BLOCK_MK_DIR)/config.mk $(BLOCK_MK_DIR)/layers.tcl $(BLOCK_MK_DIR)/parasitics.tcl

# The flow's repair after global route is left out. On the routed top it
# read the detours around the central channel as long wires, added 128,125
# buffers and left an overflow of 7.2 million (run P9). Timing is repaired
# after the tree and, where still short, by ECO on the routed layout. The
# route is taken on to detailed routing with its overflow, which the run
# records list.
BLOCK_GRT_SETTINGS = SKIP_INCREMENTAL_REPAIR=1 \
    GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion'

$(BLOCK_STAMPS)/grt.sha: block-stamps-force
	$(call block_stamp,$(BLOCK_GRT_INPUTS),$(BLOCK_DONT_USE) $(LAYOUT_EXE) $(BLOCK_GRT_SETTINGS))

$(BLOCK_RESULTS)/5_1_grt.odb: $(BLOCK_RESULTS)/4_cts.odb $(BLOCK_STAMPS)/grt.sha
	$(BLOCK_FLOW) $(BLOCK_GRT_SETTINGS) do-5_1_grt

.PHONY: block-grt
block-grt: $(BLOCK_RESULTS)/5_1_grt.odb

# ----------------------------------------------------------------------------
# Detailed route and filler cells
# ----------------------------------------------------------------------------

$(BLOCK_STAMPS)/route.sha: block-stamps-force
	$(call block_stamp,$(BLOCK_MK_DIR)/config.mk,$(LAYOUT_EXE))

$(BLOCK_RESULTS)/5_route.odb: $(BLOCK_RESULTS)/5_1_grt.odb $(BLOCK_STAMPS)/route.sha
	$(BLOCK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: block-route
block-route: $(BLOCK_RESULTS)/5_route.odb

# ----------------------------------------------------------------------------
# Final report, DEF, netlist, parasitics and the GDS with the tiles merged
# ----------------------------------------------------------------------------

BLOCK_FINAL := $(BLOCK_BUILD)/final
BLOCK_TILE_GDS ?= $(BLOCK_ROOT)/build/mcr_tile/final/mcr_tile.gds

# The ECO takes the place of the flow's metal fill step, which the block
# does not use, so the final report reads its database as 6_1_fill. It
# repairs setup in the functional mode and hold in both modes at the margins
# below, in ps. At a setup margin of 10 ps the block's sign-off run B2 still
# missed by 9.8 ps, 17 ps below the flow's own figure, so the margin holds
# that gap and more.
include $(BLOCK_ROOT)/tools/eco.mk
BLOCK_ECO_SETTINGS = ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=10 ECO_NEAR_MARGIN=8 \
    ECO_SETUP_OPTIONS='$(ECO_SETUP_OPTIONS)' ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)' \
    ECO_NEAR_OPTIONS='$(ECO_NEAR_OPTIONS)'

$(BLOCK_STAMPS)/eco.sha: block-stamps-force
	$(call block_stamp,$(BLOCK_MK_DIR)/config.mk $(BLOCK_MK_DIR)/eco.tcl $(BLOCK_MK_DIR)/extract.tcl $(BLOCK_SDC) $(TOOLS_DIR)/block_repair.mk,$(LAYOUT_EXE) $(BLOCK_ECO_SETTINGS))

$(BLOCK_RESULTS)/6_1_eco.odb: $(BLOCK_RESULTS)/5_route.odb $(BLOCK_STAMPS)/eco.sha
	$(BLOCK_FLOW) $(BLOCK_ECO_SETTINGS) run RUN_SCRIPT=$(BLOCK_MK_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_1_eco

# The routed repair then takes the ECO's result through rounds of repair,
# routing and extraction, gives late loads at the end of long detours chains
# of their own, and repairs again (routed_repair.tcl), with the commands of
# tools/eco.mk. It times the tiles at the slow corner by the view written
# with the tile's derates, whose setup arcs carry them as flat timing does.
TILE_DERATED_LIB ?= $(TILE_VIEWS)/mcr_tile_slow_derated.lib

BLOCK_ROUTED_REPAIR_SETTINGS = BLOCK_ROUTED_REPAIR='$(BLOCK_ROUTED_REPAIR)' \
    BLOCK_ROUTED_REPAIR_MORE='$(BLOCK_ROUTED_REPAIR_MORE)'

$(BLOCK_STAMPS)/routed_repair.sha: block-stamps-force
	$(call block_stamp,$(BLOCK_MK_DIR)/config.mk $(BLOCK_MK_DIR)/routed_repair.tcl $(BLOCK_MK_DIR)/extract.tcl $(BLOCK_SDC) $(TILE_DERATED_LIB),$(LAYOUT_EXE) $(BLOCK_ROUTED_REPAIR) $(BLOCK_ROUTED_REPAIR_MORE))

$(BLOCK_RESULTS)/6_1_fill.odb: $(BLOCK_RESULTS)/6_1_eco.odb $(BLOCK_STAMPS)/routed_repair.sha
	$(BLOCK_FLOW) TILE_SLOW_LIB=$(TILE_DERATED_LIB) $(BLOCK_ROUTED_REPAIR_SETTINGS) run \
	    RUN_SCRIPT=$(BLOCK_MK_DIR)/routed_repair.tcl RUN_LOG_NAME_STEM=6_1_repair

.PHONY: block-eco
block-eco: $(BLOCK_RESULTS)/6_1_fill.odb

$(BLOCK_STAMPS)/finish.sha: block-stamps-force
	$(call block_stamp,$(BLOCK_MK_DIR)/config.mk $(BLOCK_MK_DIR)/final_layers.tcl,$(LAYOUT_EXE))

$(BLOCK_RESULTS)/6_final.def: $(BLOCK_RESULTS)/6_1_fill.odb $(BLOCK_STAMPS)/finish.sha $(BLOCK_TILE_GDS)
	$(BLOCK_FLOW) do-6_final.sdc do-6_report
	$(BLOCK_FLOW) do-gds

$(BLOCK_FINAL)/brezice_mcr.def: $(BLOCK_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

# Without header dates, so that the same layout always gives the same file.
$(BLOCK_FINAL)/brezice_mcr.gds: $(BLOCK_RESULTS)/6_final.def $(BLOCK_MK_DIR)/gds_nodates.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(BLOCK_MK_DIR)/gds_nodates.py $(BLOCK_RESULTS)/6_final.gds $@.new
	mv $@.new $@

$(BLOCK_FINAL)/brezice_mcr.v: $(BLOCK_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(BLOCK_RESULTS)/6_final.v $@

$(BLOCK_FINAL)/brezice_mcr.sdc: $(BLOCK_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $(BLOCK_RESULTS)/6_final.sdc $@

.PHONY: block-final
block-final: $(BLOCK_FINAL)/brezice_mcr.def $(BLOCK_FINAL)/brezice_mcr.gds $(BLOCK_FINAL)/brezice_mcr.v \
    $(BLOCK_FINAL)/brezice_mcr.sdc

# ----------------------------------------------------------------------------
# Views of the routed block for hand-off
# ----------------------------------------------------------------------------

BLOCK_VIEWS        := $(BLOCK_BUILD)/views
BLOCK_VIEW_LOGS     = $(BLOCK_VIEWS)/logs
BLOCK_VIEW_CORNERS := slow typical fast
TILE_TYPICAL_LIB   ?= $(TILE_VIEWS)/mcr_tile_typical.lib

# The views are timed in the shift mode's constraints with scan_en free,
# which keep every functional and scan arc. The driving cells are left out,
# because the model would count them into every arc from the clock port,
# and so are the derates, which the chip applies again. The functional
# constraints are made the same way for the session's slack of that mode.
BLOCK_VIEW_SDCS = $(BLOCK_VIEWS)/brezice_mcr_views.sdc $(BLOCK_VIEWS)/brezice_mcr_views_func.sdc

$(BLOCK_VIEWS)/brezice_mcr_views.sdc:      BLOCK_VIEW_MODE = shift
$(BLOCK_VIEWS)/brezice_mcr_views_func.sdc: BLOCK_VIEW_MODE = func

$(BLOCK_VIEW_SDCS): $(wildcard $(BLOCK_ROOT)/constraints/brezice_mcr_*.sdc)
	@mkdir -p $(@D)
	sed -e '/^source \[file join/d' $(BLOCK_ROOT)/constraints/brezice_mcr_$(BLOCK_VIEW_MODE).sdc > $@.new
	grep -v '^set_driving_cell\|^set_timing_derate' $(BLOCK_ROOT)/constraints/brezice_mcr_common.sdc >> $@.new
	@! grep -n 'set_driving_cell\|set_timing_derate\|^source \[file join' $@.new
	mv $@.new $@

# Each corner's view is written in a session with that corner alone. The
# session keeps its log beside the views, so that a view written elsewhere
# (BLOCK_VIEWS on the command line) leaves the layout's folders untouched.
$(BLOCK_VIEWS)/brezice_mcr_%.lib: $(BLOCK_RESULTS)/6_final.def $(BLOCK_VIEW_SDCS) $(BLOCK_MK_DIR)/write_views.tcl
	@mkdir -p $(BLOCK_VIEW_LOGS)
	@rm -f $@
	MCR_VIEW_CORNER=$* MCR_VIEW_DIR=$(@D) MCR_VIEW_SDC=$(BLOCK_VIEWS)/brezice_mcr_views.sdc \
	    MCR_VIEW_FUNC_SDC=$(BLOCK_VIEWS)/brezice_mcr_views_func.sdc \
	    MCR_VIEW_TILE_TYPICAL_LIB=$(TILE_TYPICAL_LIB) $(BLOCK_FLOW) run \
	    LOG_DIR=$(BLOCK_VIEW_LOGS) REPORTS_DIR=$(BLOCK_VIEW_LOGS) OBJECTS_DIR=$(BLOCK_VIEW_LOGS) \
	    RUN_SCRIPT=$(BLOCK_MK_DIR)/write_views.tcl RUN_LOG_NAME_STEM=7_views_$*
	@test -s $@ || { echo "views: $@ was not written"; exit 1; }
	@grep '^views: ' $(BLOCK_VIEW_LOGS)/7_views_$*.log

# The flow's corners are slow and fast, so the tile's typical view reaches
# the typical session by a variable of its own.
$(BLOCK_VIEWS)/brezice_mcr_typical.lib: $(TILE_TYPICAL_LIB)

$(BLOCK_VIEWS)/brezice_mcr.lef: $(BLOCK_VIEWS)/brezice_mcr_slow.lib

.PHONY: block-views
block-views: $(BLOCK_VIEWS)/brezice_mcr.lef $(foreach corner,$(BLOCK_VIEW_CORNERS),$(BLOCK_VIEWS)/brezice_mcr_$(corner).lib)

# ----------------------------------------------------------------------------
# Layout picture of the routed block
# ----------------------------------------------------------------------------

# At 0.7 um a pixel the picture stays under 300 kB.
$(BLOCK_PICTURES)/brezice_mcr.png: $(BLOCK_FINAL)/brezice_mcr.def $(BLOCK_ROOT)/scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PNG_RESOLUTION=0.7 PNG_FILE=$(@D)/brezice_mcr.new.png DEF_FILE=$< \
	    LEF_FILES='$(BLOCK_LEFS)' \
	    openroad -no_init -no_splash -threads $(BLOCK_THREADS) -exit $(BLOCK_ROOT)/scripts/layout_picture.tcl
	@test $$(stat -c %s $(@D)/brezice_mcr.new.png) -lt 300000 || { echo "picture: $@ would be 300 kB or more"; exit 1; }
	mv $(@D)/brezice_mcr.new.png $@

# The floorplan picture shows the tiles, the top's cells by unit and the
# pins by group, without straps or wires.
$(BLOCK_PICTURES)/floorplan.png: $(BLOCK_FINAL)/brezice_mcr.def $(TILE_LEF) $(BLOCK_ROOT)/scripts/floorplan_picture.py
	@mkdir -p $(@D)
	python3 $(BLOCK_ROOT)/scripts/floorplan_picture.py $< $(TILE_LEF) $@

.PHONY: block-picture
block-picture: $(BLOCK_PICTURES)/brezice_mcr.png $(BLOCK_PICTURES)/floorplan.png

# ----------------------------------------------------------------------------
# Placed DEF for the early sign-off
# ----------------------------------------------------------------------------

$(BLOCK_BUILD)/placed.def: $(BLOCK_RESULTS)/3_3_place_gp.odb
	ODB_FILE=$< DEF_FILE=$@.new $(LAYOUT_EXE) -no_splash -threads $(BLOCK_THREADS) \
	    -exit $(BLOCK_MK_DIR)/write_def.tcl
	mv $@.new $@

.PHONY: block-def
block-def: $(BLOCK_BUILD)/placed.def

.PHONY: block-ci
block-ci: block-place block-def

.PHONY: block-clean
block-clean:
	rm -rf $(BLOCK_BUILD)
