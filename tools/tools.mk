# ===========================================================================
# tools.mk           Tool commands and the flow variables naming them
# ===========================================================================

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

# The layout repeats exactly only at a fixed thread count; the recorded
# tile runs used 10.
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
