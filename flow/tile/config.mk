# ===========================================================================
# config.mk          Layout flow settings of the tile
# ===========================================================================

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR   := $(abspath $(TILE_FLOW_DIR)/../..)

include $(PROJECT_DIR)/tools/tools.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export DESIGN_NAME     = mcr_tile
export DESIGN_NICKNAME = mcr_tile
export PLATFORM        = asap7

export VERILOG_FILES = $(TILE_NETLIST)
export SDC_FILE      = $(PROJECT_DIR)/constraints/mcr_tile_func.sdc

# The flow times the functional mode with scan_en free, so that the shift
# paths between flops are repaired for hold as well.
export MCR_SCAN_EN_FREE = 1

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# outline.tcl derives a square outline from the synthesized cell area at
# this starting utilization and margin, rounded to a whole multiple of
# eight rows (2.16 um), and gives the floorplan its DIE_AREA and CORE_AREA.
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN       = 1.08

export PRE_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(TILE_FLOW_DIR)/band_blockage.tcl

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# M6 carries the tile's supply straps and, between them, the top's column
# buses over the whole tile: a signal blockage there (band_blockage.tcl)
# keeps the tile's signals on M2 to M5.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Wire estimates
# ---------------------------------------------------------------------------

export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/parasitics.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree is built to the skew target in ps, against a limit of 80, from
# LVT buffers.
CLOCK_SKEW_TARGET  = 60
CLOCK_TREE_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS    = $(LAYOUT_CTS_ARGS)

export PRE_CTS_TCL            = $(TILE_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/post_cts.tcl
export MCR_TILE_SDC           = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Margins in ps. Hold inside the tile reads a few ps worse in flat timing
# of the block than alone, which the hold margin covers.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 8

# ---------------------------------------------------------------------------
# ECO on the routed tile
# ---------------------------------------------------------------------------

# Margins in ps on extracted wires, below which the ECO repairs.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 5
