# ===========================================================================
# tools.mk           Tool commands and the flow variables naming them
# ===========================================================================

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

# The layout repeats exactly only at a fixed thread count. The tile's run S8
# used 10 and gave the figures of S7, which used 6.
TOOL_THREADS ?= 10

SYNTHESIS_EXE   = gatesyn
LAYOUT_EXE      = /usr/local/bin/laypnr
SIMULATOR_EXE   = poppy
EQUIVALENCE_EXE = eqcheck

TILE_SYNTH_CMD  = $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth_tile.tcl
LAYOUT_CMD      = $(LAYOUT_EXE) -no_splash -threads $(TOOL_THREADS) -exit

# ---------------------------------------------------------------------------
# Layout flow
# ---------------------------------------------------------------------------

TILE_NETLIST ?= $(abspath $(TOOLS_DIR)/../build/mcr_tile/netlist/mcr_tile.v)
export TILE_NETLIST

export OPENROAD_EXE        = $(LAYOUT_EXE)

# The tree builder spends skew on setup unless -max_skew bounds it. A flow
# sets CLOCK_SKEW_TARGET in ps and CLOCK_TREE_BUFFERS, and passes this as
# CTS_ARGS.
LAYOUT_CTS_ARGS = -max_skew $(CLOCK_SKEW_TARGET) -buf_list {$(CLOCK_TREE_BUFFERS)}
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export NUM_CORES           = $(TOOL_THREADS)

endif
