# ============================================================================
# config.mk          Block flow settings for OpenROAD-flow-scripts
# ============================================================================

BLOCK_FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT    ?= $(abspath $(BLOCK_FLOW_DIR)/../..)

include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME      = brezice_mcr
export PLATFORM         = asap7
export WORK_HOME       ?= $(PROJECT_ROOT)/build/brezice_mcr

# ----------------------------------------------------------------------------
# Netlist, constraints and tile views
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/brezice_mcr.v
export VERILOG_FILES       ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/brezice_mcr_func.sdc

# The flow times the functional mode with scan_en free, so that the shift
# paths between flops are repaired for hold as well.
export MCR_SCAN_EN_FREE     = 1

TILE_VIEWS      ?= $(PROJECT_ROOT)/build/mcr_tile/views
TILE_LEF        ?= $(TILE_VIEWS)/mcr_tile.lef
TILE_SLOW_LIB   ?= $(TILE_VIEWS)/mcr_tile_slow.lib
TILE_FAST_LIB   ?= $(TILE_VIEWS)/mcr_tile_fast.lib

export ADDITIONAL_LEFS += $(TILE_LEF)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT first, so that flops and clock buffers are LVT
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)
export ADDITIONAL_LIBS += $(TILE_SLOW_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# floorplan.tcl sets DIE_AREA and CORE_AREA from the tile outline.
export PRE_FLOORPLAN_TCL   = $(BLOCK_FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(BLOCK_FLOW_DIR)/pdn.tcl

# Every flop of the top is swapped for its scan twin once the floorplan is
# made, so that placement sees the scan flops.
export POST_FLOORPLAN_TCL  = $(BLOCK_FLOW_DIR)/scan_swap.tcl

# pins.tcl places every pin, after the grid, so the flow's pin placer that
# follows finds nothing left to place.
export PRE_IO_PLACEMENT_TCL = $(BLOCK_FLOW_DIR)/pins.tcl

# Rows stop 0.432 um short of the tiles' east and west edges and one row
# short of their north edges, so that no cell abuts a tile.
export MACRO_ROWS_HALO_X   = 0.432
export MACRO_ROWS_HALO_Y   = 0.27

# The macro placer step finds the tiles fixed and only covers each with a
# soft blockage as wide as this halo. The platform's 10 um would close
# most of every channel to the global placer, so the halo is the row halo.
export MACRO_PLACE_HALO    = 0.432 0.27

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_FLOW_DIR)/placement.tcl

# The top's chains are stitched by location after the first global
# placement, at most SCAN_CHAIN_LENGTH flops a chain.
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAIN_LENGTH    ?= 600

# The unit regions are released before detailed placement.
export PRE_DETAIL_PLACE_TCL = $(BLOCK_FLOW_DIR)/release_regions.tcl

# placement.tcl fills each region's rows to 72% at the start.
export PLACE_DENSITY       = 0.76

# Every port gets a buffer at its pin, as sign-off asks of a block. The
# links then reach the tiles, and the credit returns and col_ready the
# column slices, through that buffer alone.
export DONT_BUFFER_PORTS   = 0
export BUFFER_PORTS_ARGS   = -buffer_cell BUFx2_ASAP7_75t_L
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN   = 1

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on M2 to M7, with M1 left to the cells' pins and rails. M8 and M9
# carry the supply only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(BLOCK_FLOW_DIR)/layers.tcl

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------

export LAYER_PARASITICS_FILE = $(BLOCK_FLOW_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built from the root buffer at the centre of the central
# channel to the top's registers and the eight tile clock pins, whose
# insertion delay the tile views give, to a skew target in ps against the
# block's limit of 100. Buffers are LVT.
CLOCK_SKEW_TARGET  = 50
CLOCK_TREE_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS    = $(LAYOUT_CTS_ARGS)

export PRE_CTS_TCL            = $(BLOCK_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_FLOW_DIR)/post_cts.tcl
export MCR_BLOCK_SDC          = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Margins in ps. Paths into a tile end on its registers, which flat timing
# of the block times a few ps worse than the tile view does.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ----------------------------------------------------------------------------
# Routing, fill and GDS
# ----------------------------------------------------------------------------

# The routed timing ECO times with OpenROAD's extraction, as sign-off does.
export MCR_EXTRACT_TCL     = $(BLOCK_FLOW_DIR)/extract.tcl

# The tiles' GDS is merged into the block's.
TILE_GDS              ?= $(PROJECT_ROOT)/build/mcr_tile/final/mcr_tile.gds
export ADDITIONAL_GDS  = $(TILE_GDS)

# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis in the final report.
export PRE_FINAL_REPORT_TCL = $(BLOCK_FLOW_DIR)/final_layers.tcl

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES            ?= 4
export SKIP_REPORT_METRICS   = 1
