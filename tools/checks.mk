# ===========================================================================
# checks.mk          Reset, scan shift and Vt checks of the project
# ===========================================================================

ifndef CHECKS_MK_INCLUDED
CHECKS_MK_INCLUDED := 1

CHECKS_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECK_ROOT    := $(abspath $(CHECKS_MK_DIR)/..)

include $(CHECKS_MK_DIR)/tools.mk

ifndef TILE_RESULTS
$(error checks.mk needs the tile flow's variables: include flow/tile/tile.mk first)
endif

CHECK_BUILD   ?= $(CHECK_ROOT)/build/checks
CHECK_THREADS ?= $(TOOL_THREADS)
PYTHON        ?= python3

# ---------------------------------------------------------------------------
# Cell libraries, slow corner, both flavours the tile uses
# ---------------------------------------------------------------------------

CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY = \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
    $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $(CHECK_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz

# ---------------------------------------------------------------------------
# Simulator
# ---------------------------------------------------------------------------

CHECK_SIM = $(SIMULATOR_EXE) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1

# $(call sim_verdict,LOG,WORD): the run passes only with exit status 0, a
# WORD PASS line and no WORD FAIL line.
define sim_verdict
	@grep -E '^$(2) ' $(1) | tail -n 20
	@test "$$(cat $(1).status)" = 0 || { echo "$(2): simulator exit status $$(cat $(1).status)"; exit 1; }
	@! grep -q '^$(2) FAIL' $(1) || exit 1
	@grep -q '^$(2) PASS' $(1) || { echo "$(2): no PASS line in $(1)"; exit 1; }
endef

# $(call sim_fault_verdict,LOG,WORD): a run on a bad input must fail.
define sim_fault_verdict
	@grep -E '^$(2) ' $(1) | tail -n 20
	@if test "$$(cat $(1).status)" != 0 && grep -q '^$(2) FAIL' $(1); then \
	    echo "$(2): the bad input fails, as it must"; \
	else \
	    echo "$(2): the bad input was not caught"; exit 1; \
	fi
endef

# ---------------------------------------------------------------------------
# Four-state reset runs on the RTL
# ---------------------------------------------------------------------------

XCHECK_BUILD      = $(CHECK_BUILD)/xcheck
XCHECK_ICG_MODEL  = $(CHECK_ROOT)/tb/common/icg_cell_model.v
TILE_XCHECK_LIST  = $(CHECK_ROOT)/design/mcr_tile.f
BLOCK_XCHECK_LIST = $(CHECK_ROOT)/design/brezice_mcr.f

# $(call xcheck_run,FILE_LIST,BENCH,TOP,LOG)
define xcheck_run
	@mkdir -p $(dir $(4))
	@test -f $(1) || { echo "XCHECK FAIL: no file list $(1)"; exit 1; }
	cd $(CHECK_ROOT) && $(CHECK_SIM) -f $(1) $(XCHECK_ICG_MODEL) $(2) --top $(3) > $(4) 2>&1; \
	    echo $$? > $(4).status
endef

.PHONY: tile-xcheck block-xcheck
tile-xcheck:
	$(call xcheck_run,$(TILE_XCHECK_LIST),tb/xcheck/mcr_tile_xcheck_tb.sv,mcr_tile_xcheck_tb,$(XCHECK_BUILD)/tile.log)
	$(call sim_verdict,$(XCHECK_BUILD)/tile.log,XCHECK)

block-xcheck:
	$(call xcheck_run,$(BLOCK_XCHECK_LIST),tb/xcheck/brezice_mcr_xcheck_tb.sv,brezice_mcr_xcheck_tb,$(XCHECK_BUILD)/block.log)
	$(call sim_verdict,$(XCHECK_BUILD)/block.log,XCHECK)

# Bad input: a copy of the RTL in which the owed credit counters lose their
# reset, so that link_credit stays unknown after reset.
XCHECK_FAULT_DIR  = $(XCHECK_BUILD)/fault
XCHECK_FAULT_FILE = rtl/tile/mcr_buffer_control.v
XCHECK_FAULT_LINE = owed\[vc\] <= 2'd3;

$(XCHECK_FAULT_DIR)/%.f: $(CHECK_ROOT)/design/%.f $(CHECK_ROOT)/$(XCHECK_FAULT_FILE)
	@mkdir -p $(XCHECK_FAULT_DIR)/$(dir $(XCHECK_FAULT_FILE))
	@test "$$(grep -c "$(XCHECK_FAULT_LINE)" $(CHECK_ROOT)/$(XCHECK_FAULT_FILE))" = 1 || \
	    { echo "xcheck fault: the reset line is not in $(XCHECK_FAULT_FILE) exactly once"; exit 1; }
	sed "/$(XCHECK_FAULT_LINE)/d" $(CHECK_ROOT)/$(XCHECK_FAULT_FILE) > $(XCHECK_FAULT_DIR)/$(XCHECK_FAULT_FILE)
	@grep -q "^$(XCHECK_FAULT_FILE)$$" $< || { echo "xcheck fault: $(XCHECK_FAULT_FILE) is not in $<"; exit 1; }
	sed "s:^$(XCHECK_FAULT_FILE)$$:$(XCHECK_FAULT_DIR)/$(XCHECK_FAULT_FILE):" $< > $@

.PHONY: tile-xcheck-fault block-xcheck-fault
tile-xcheck-fault: $(XCHECK_FAULT_DIR)/mcr_tile.f
	$(call xcheck_run,$<,tb/xcheck/mcr_tile_xcheck_tb.sv,mcr_tile_xcheck_tb,$(XCHECK_FAULT_DIR)/tile.log)
	$(call sim_fault_verdict,$(XCHECK_FAULT_DIR)/tile.log,XCHECK)

block-xcheck-fault: $(XCHECK_FAULT_DIR)/brezice_mcr.f
	$(call xcheck_run,$<,tb/xcheck/brezice_mcr_xcheck_tb.sv,brezice_mcr_xcheck_tb,$(XCHECK_FAULT_DIR)/block.log)
	$(call sim_fault_verdict,$(XCHECK_FAULT_DIR)/block.log,XCHECK)

# ---------------------------------------------------------------------------
# Scan shift through the stitched tile netlist
# ---------------------------------------------------------------------------

SCAN_BUILD    = $(CHECK_BUILD)/scan
SCAN_NETLIST ?= $(TILE_BUILD)/final/mcr_tile.v
SCAN_REPORT  ?= $(TILE_BUILD)/reports/asap7/mcr_tile/base/scan_chains.rpt
SCAN_BENCH    = $(CHECK_ROOT)/tb/scan/mcr_tile_scan_tb.sv
SCAN_CELLS    = $(SCAN_BUILD)/asap7_cells.v

# Cell models from the Liberty functions. The clock gates have none that
# read_liberty takes, so the project's own model stands in for them.
$(SCAN_CELLS): $(CHECK_LIBERTY)
	@mkdir -p $(@D)/liberty
	for lib in $(CHECK_LIBERTY); do \
	    case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(@D)/liberty/$$(basename $$lib .gz); \
	done
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(CHECK_LIBERTY),read_liberty -ignore_miss_func $(@D)/liberty/$(notdir $(lib:.gz=));) write_verilog -noattr $@.new"
	@! grep -q '^module ICG' $@.new || { echo "scan cells: a clock gate model came from the Liberty"; exit 1; }
	rm -rf $(@D)/liberty
	mv $@.new $@

# $(call scan_run,NETLIST,LOG)
define scan_run
	@test -f $(SCAN_REPORT) || { echo "SCAN FAIL: no chain report $(SCAN_REPORT)"; exit 1; }
	$(PYTHON) $(CHECK_ROOT)/scripts/scan_shift.py chains --report $(SCAN_REPORT) --netlist $(1) \
	    --output $(SCAN_BUILD)/chains.f
	cd $(CHECK_ROOT) && $(CHECK_SIM) --timescale 1ns/1ps $(SCAN_CELLS) $(XCHECK_ICG_MODEL) $(1) $(SCAN_BENCH) \
	    --top mcr_tile_scan_tb -f $(SCAN_BUILD)/chains.f +seed=1 > $(2) 2>&1; echo $$? > $(2).status
endef

.PHONY: tile-scan-shift tile-scan-shift-fault
tile-scan-shift: $(SCAN_NETLIST) $(SCAN_CELLS)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_BUILD)/scan.log)
	$(call sim_verdict,$(SCAN_BUILD)/scan.log,SCAN)

# Bad input: chain 4 cut in the middle in a copy of the netlist.
$(SCAN_BUILD)/fault/mcr_tile_cut.v: $(SCAN_NETLIST)
	@mkdir -p $(@D)
	$(PYTHON) $(CHECK_ROOT)/scripts/scan_shift.py cut --report $(SCAN_REPORT) --netlist $< --chain 4 --output $@

tile-scan-shift-fault: $(SCAN_BUILD)/fault/mcr_tile_cut.v $(SCAN_CELLS)
	$(call scan_run,$<,$(SCAN_BUILD)/fault/scan.log)
	$(call sim_fault_verdict,$(SCAN_BUILD)/fault/scan.log,SCAN)

# ---------------------------------------------------------------------------
# Scan shift through the block's ports, top and tile netlists together
# ---------------------------------------------------------------------------

BLOCK_SCAN_BUILD    = $(CHECK_BUILD)/scan_block
BLOCK_SCAN_NETLIST ?= $(CHECK_ROOT)/build/brezice_mcr/final/brezice_mcr.v
BLOCK_SCAN_REPORT  ?= $(CHECK_ROOT)/build/brezice_mcr/reports/asap7/brezice_mcr/base/scan_chains.rpt
BLOCK_SCAN_BENCH    = $(CHECK_ROOT)/tb/scan/brezice_mcr_scan_tb.sv
BLOCK_SCAN_INPUTS   = $(BLOCK_SCAN_NETLIST) $(BLOCK_SCAN_REPORT) $(SCAN_NETLIST) $(SCAN_REPORT)

# The layout files are checked here rather than named as prerequisites, so
# that a missing one fails the check instead of starting a layout run.
define block_scan_inputs
	@for file in $(BLOCK_SCAN_INPUTS); do \
	    test -f $$file || { echo "SCAN FAIL: no $$file, build the tile and block layouts first"; exit 1; }; \
	done
endef

# $(call block_scan_run,BLOCK_NETLIST,TILE_NETLIST,DIR): the trace of both
# netlists writes the chain table, and the simulation runs whenever it does.
define block_scan_run
	@mkdir -p $(3)
	@rm -f $(3)/chains.f $(3)/chains.rpt $(3)/trace.log* $(3)/scan.log*
	$(PYTHON) $(CHECK_ROOT)/scripts/scan_shift.py block --block-report $(BLOCK_SCAN_REPORT) --block-netlist $(1) \
	    --tile-report $(SCAN_REPORT) --tile-netlist $(2) --cells $(SCAN_CELLS) $(XCHECK_ICG_MODEL) \
	    --table $(3)/chains.rpt --output $(3)/chains.f > $(3)/trace.log 2>&1; echo $$? > $(3)/trace.log.status
	@cat $(3)/trace.log
	@test -f $(3)/chains.f || { echo "SCAN FAIL: the trace of the netlists wrote no chain table"; exit 1; }
	cd $(CHECK_ROOT) && $(CHECK_SIM) --timescale 1ns/1ps $(SCAN_CELLS) $(XCHECK_ICG_MODEL) $(2) $(1) $(BLOCK_SCAN_BENCH) \
	    --top brezice_mcr_scan_tb -f $(3)/chains.f +seed=1 > $(3)/scan.log 2>&1; echo $$? > $(3)/scan.log.status
endef

.PHONY: block-scan-shift block-scan-shift-fault
block-scan-shift: $(SCAN_CELLS)
	$(block_scan_inputs)
	$(call block_scan_run,$(BLOCK_SCAN_NETLIST),$(SCAN_NETLIST),$(BLOCK_SCAN_BUILD))
	$(call sim_verdict,$(BLOCK_SCAN_BUILD)/scan.log,SCAN)
	@test "$$(cat $(BLOCK_SCAN_BUILD)/trace.log.status)" = 0 || { echo "SCAN FAIL: the trace of the netlists failed"; exit 1; }

# Bad input: top chain 110 cut in a copy of the block netlist and tile chain
# 4 in a copy of the tile netlist. Exactly bit 110 and bit 13t + 4 of each
# tile must fail, in the trace and in the simulation.
BLOCK_SCAN_FAULT_DIR    = $(BLOCK_SCAN_BUILD)/fault
BLOCK_SCAN_FAULT_CHAINS = 4 17 30 43 56 69 82 95 110

block-scan-shift-fault: $(SCAN_CELLS)
	$(block_scan_inputs)
	@mkdir -p $(BLOCK_SCAN_FAULT_DIR)
	$(PYTHON) $(CHECK_ROOT)/scripts/scan_shift.py cut --report $(BLOCK_SCAN_REPORT) --netlist $(BLOCK_SCAN_NETLIST) \
	    --chain 110 --output $(BLOCK_SCAN_FAULT_DIR)/brezice_mcr_cut.v
	$(PYTHON) $(CHECK_ROOT)/scripts/scan_shift.py cut --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) \
	    --chain 4 --output $(BLOCK_SCAN_FAULT_DIR)/mcr_tile_cut.v
	$(call block_scan_run,$(BLOCK_SCAN_FAULT_DIR)/brezice_mcr_cut.v,$(BLOCK_SCAN_FAULT_DIR)/mcr_tile_cut.v,$(BLOCK_SCAN_FAULT_DIR))
	$(call sim_fault_verdict,$(BLOCK_SCAN_FAULT_DIR)/scan.log,SCAN)
	@test "$$(cat $(BLOCK_SCAN_FAULT_DIR)/trace.log.status)" != 0 || { echo "SCAN: the trace did not find the cuts"; exit 1; }
	@failing="$$(sed -n 's/^SCAN FAIL chain \([0-9]*\):.*/\1/p' $(BLOCK_SCAN_FAULT_DIR)/scan.log | xargs)"; \
	if test "$$failing" = "$(BLOCK_SCAN_FAULT_CHAINS)"; then \
	    echo "SCAN: exactly the cut chains $$failing fail"; \
	else \
	    echo "SCAN: chains '$$failing' fail, expected $(BLOCK_SCAN_FAULT_CHAINS)"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Vt mix
# ---------------------------------------------------------------------------

VT_BUILD     = $(CHECK_BUILD)/vt
TILE_VT_DEF ?= $(TILE_BUILD)/final/mcr_tile.def

.PHONY: tile-vt-mix tile-vt-mix-fault
tile-vt-mix: $(TILE_VT_DEF)
	$(PYTHON) $(CHECK_ROOT)/scripts/vt_mix.py --limit 35 $(TILE_VT_DEF)

# Bad input: every second cell of a copy of the DEF becomes SLVT, flops
# and clock buffers among them.
$(VT_BUILD)/fault/mcr_tile.def: $(TILE_VT_DEF)
	@mkdir -p $(@D)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_L$$/ && (count++ % 2) { sub(/_ASAP7_75t_L$$/, "_ASAP7_75t_SL", $$3) } \
	    { print }' $< > $@

tile-vt-mix-fault: $(VT_BUILD)/fault/mcr_tile.def
	@if $(PYTHON) $(CHECK_ROOT)/scripts/vt_mix.py --limit 35 $<; then \
	    echo "VT MIX: the bad input was not caught"; exit 1; \
	else \
	    echo "VT MIX: the bad input fails, as it must"; \
	fi

# ---------------------------------------------------------------------------
# Block checks on the signed-off layouts of both levels
# ---------------------------------------------------------------------------

# Each level's sign-off run leaves its final netlist and extracted
# parasitics, which the block checks read.
SIGNOFF_TILE  ?= $(CHECK_ROOT)/build/signoff/mcr_tile
SIGNOFF_BLOCK ?= $(CHECK_ROOT)/build/signoff/brezice_mcr

FLAT_BUILD    = $(CHECK_BUILD)/flat
FLAT_LIBS     = $(foreach group,SEQ_LVT INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT SEQ_SLVT INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT,$(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(1)_nldm_*.lib*))
FLAT_CORNERS  = slow fast
FLAT_MODES    = func shift
FLAT_SKEW     = MCR_SKEW_BLOCK_PS=100 MCR_SKEW_TILE_PS=80

# $(call flat_run,MODE,CORNER,LIB_CORNER,SPEF_CORNER,REPORT,LIMITS)
define flat_run
	@mkdir -p $(dir $(5))
	MCR_MODE=$(1) MCR_CORNER=$(2) MCR_LIBERTY="$(call FLAT_LIBS,$(3))" \
	    MCR_TILE_NETLIST=$(SIGNOFF_TILE)/layout/final.v MCR_BLOCK_NETLIST=$(SIGNOFF_BLOCK)/layout/final.v \
	    MCR_TILE_SPEF=$(SIGNOFF_TILE)/parasitics/$(4).spef MCR_BLOCK_SPEF=$(SIGNOFF_BLOCK)/parasitics/$(4).spef \
	    MCR_SDC="$(CHECK_ROOT)/constraints/brezice_mcr_$(1).sdc $(CHECK_ROOT)/constraints/brezice_mcr_flat.sdc" MCR_REPORT=$(5) $(6) \
	    $(LAYOUT_EXE) -no_splash -threads $(CHECK_THREADS) -exit $(CHECK_ROOT)/scripts/flat_timing.tcl \
	    > $(5:.rpt=.log) 2>&1; echo $$? > $(5:.rpt=.log).status
	@grep -E '^(FLAT|  )' $(5:.rpt=.log) | tail -n 24
endef

.PHONY: block-flat-timing block-flat-timing-fault
block-flat-timing:
	$(call flat_run,func,slow,SS,SS,$(FLAT_BUILD)/func_slow.rpt,$(FLAT_SKEW))
	$(call flat_run,func,fast,FF,FF,$(FLAT_BUILD)/func_fast.rpt,$(FLAT_SKEW))
	$(call flat_run,shift,slow,SS,SS,$(FLAT_BUILD)/shift_slow.rpt,$(FLAT_SKEW))
	$(call flat_run,shift,fast,FF,FF,$(FLAT_BUILD)/shift_fast.rpt,$(FLAT_SKEW))
	@for run in func_slow func_fast shift_slow shift_fast; do \
	    log=$(FLAT_BUILD)/$$run.log; \
	    test "$$(cat $$log.status)" = 0 && grep -q '^FLAT PASS' $$log || { echo "flat timing: $$run fails"; failed=1; }; \
	done; test -z "$$failed"

# Bad input: a skew limit of 5 ps, which no clock tree of the block meets.
block-flat-timing-fault:
	$(call flat_run,func,slow,SS,SS,$(FLAT_BUILD)/fault/func_slow.rpt,MCR_SKEW_BLOCK_PS=5 MCR_SKEW_TILE_PS=5)
	@if test "$$(cat $(FLAT_BUILD)/fault/func_slow.log.status)" != 0 && grep -q '^FLAT FAIL' $(FLAT_BUILD)/fault/func_slow.log; then \
	    echo "FLAT: the bad input fails, as it must"; \
	else \
	    echo "FLAT: the bad input was not caught"; exit 1; \
	fi

# Drop at each tile placement and at the top, per rail: the block's run at
# the bumps plus the tile's own run at its pins, against 3% at 1.25 times the
# virus power (2.4% at the virus power, at which both runs solve).
IR_BUILD     = $(CHECK_BUILD)/ir
# The report and maps name the runs that made them: RUN for a release run
# of both levels (make signoff RUN=R2), else the commit that was built.
RUN          ?= $(or $(shell git -C $(CHECK_ROOT) rev-parse --short HEAD 2>/dev/null),unnamed)
IR_BLOCK_RUN ?= $(RUN)
IR_TILE_RUN  ?= $(RUN)
IR_INPUTS    = --block-ir $(SIGNOFF_BLOCK)/ir --tile-ir $(SIGNOFF_TILE)/ir \
               --def $(SIGNOFF_BLOCK)/layout/final.def --tile-lef $(TILE_BUILD)/views/mcr_tile.lef \
               --sources $(CHECK_ROOT)/signoff/brezice_mcr.toml --block-run '$(IR_BLOCK_RUN)' --tile-run '$(IR_TILE_RUN)'

.PHONY: block-ir-placements block-ir-placements-fault
block-ir-placements:
	$(PYTHON) $(CHECK_ROOT)/scripts/ir_placements.py $(IR_INPUTS) --out $(IR_BUILD)

# Bad input: a limit of 0.1% at 1.25 times the virus power, below any drop.
# The check must end on its over-limit verdict, not on a fault of its inputs.
block-ir-placements-fault:
	@mkdir -p $(IR_BUILD)/fault
	@$(PYTHON) $(CHECK_ROOT)/scripts/ir_placements.py $(IR_INPUTS) --out $(IR_BUILD)/fault --limit-pct 0.1 \
	    > $(IR_BUILD)/fault/ir.log 2>&1; echo $$? > $(IR_BUILD)/fault/ir.log.status
	@tail -n 1 $(IR_BUILD)/fault/ir.log
	@if test "$$(cat $(IR_BUILD)/fault/ir.log.status)" != 0 && grep -q '^IR FAIL [0-9]* of [0-9]* placements and rails over' $(IR_BUILD)/fault/ir.log; then \
	    echo "IR: the bad input fails, as it must"; \
	else \
	    echo "IR: the bad input was not caught"; exit 1; \
	fi

# Vt mix over the block: the top's cells and eight copies of the tile's
BLOCK_VT_DEF ?= $(CHECK_ROOT)/build/brezice_mcr/final/brezice_mcr.def

.PHONY: block-vt-mix block-vt-mix-fault
block-vt-mix: $(BLOCK_VT_DEF) $(TILE_VT_DEF)
	$(PYTHON) $(CHECK_ROOT)/scripts/vt_mix.py --limit 35 $(BLOCK_VT_DEF) $(TILE_VT_DEF)

$(VT_BUILD)/fault/brezice_mcr.def: $(BLOCK_VT_DEF)
	@mkdir -p $(@D)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_L$$/ && (count++ % 2) { sub(/_ASAP7_75t_L$$/, "_ASAP7_75t_SL", $$3) } \
	    { print }' $< > $@

block-vt-mix-fault: $(VT_BUILD)/fault/brezice_mcr.def $(VT_BUILD)/fault/mcr_tile.def
	@if $(PYTHON) $(CHECK_ROOT)/scripts/vt_mix.py --limit 35 $^; then \
	    echo "VT MIX: the bad input was not caught"; exit 1; \
	else \
	    echo "VT MIX: the bad input fails, as it must"; \
	fi

# ---------------------------------------------------------------------------
# Clock gating and full scan of the final netlists
# ---------------------------------------------------------------------------

GATING_BUILD          = $(CHECK_BUILD)/clock_gating
GATING_SCRIPT         = $(PYTHON) $(CHECK_ROOT)/scripts/clock_gating.py
TILE_GATING_NETLIST  ?= $(TILE_BUILD)/final/mcr_tile.v
BLOCK_GATING_NETLIST ?= $(CHECK_ROOT)/build/brezice_mcr/final/brezice_mcr.v
TILE_GATING_DOCS      = $(CHECK_ROOT)/doc/spec.rst $(CHECK_ROOT)/doc/tile.rst
BLOCK_GATING_DOCS     = $(CHECK_ROOT)/doc/spec.rst $(CHECK_ROOT)/doc/top.rst

# $(call gating_run,NETLIST,DOCS,PARTITION_NETLISTS,LOG): the netlists are
# tested here rather than named as prerequisites, so that a missing one fails
# the check instead of starting a layout run.
define gating_run
	@mkdir -p $(dir $(4))
	@for file in $(1) $(3); do \
	    test -f $$file || { echo "CLOCK GATING FAIL: no $$file, build the layouts first"; exit 1; }; \
	done
	$(GATING_SCRIPT) check --netlist $(1) $(addprefix --doc ,$(2)) $(addprefix --macro ,$(3)) \
	    > $(4) 2>&1; echo $$? > $(4).status
endef

# $(call gating_verdict,LOG)
define gating_verdict
	@cat $(1)
	@test "$$(cat $(1).status)" = 0 && grep -q '^CLOCK GATING PASS' $(1) || exit 1
endef

# $(call gating_fault_verdict,LOG,FAULT): the check must fail on the bad
# input, and with the fault that was put in.
define gating_fault_verdict
	@grep -E '^(  |CLOCK GATING)' $(1)
	@if test "$$(cat $(1).status)" != 0 && grep -q '^CLOCK GATING FAIL' $(1) && grep -Eq "$(2)" $(1); then \
	    echo "CLOCK GATING: the bad input fails, as it must"; \
	else \
	    echo "CLOCK GATING: the bad input was not caught"; exit 1; \
	fi
endef

.PHONY: tile-clock-gating tile-clock-gating-fault block-clock-gating block-clock-gating-fault
tile-clock-gating: $(TILE_GATING_DOCS)
	$(call gating_run,$(TILE_GATING_NETLIST),$(TILE_GATING_DOCS),,$(GATING_BUILD)/tile.log)
	$(call gating_verdict,$(GATING_BUILD)/tile.log)

block-clock-gating: $(BLOCK_GATING_DOCS)
	$(call gating_run,$(BLOCK_GATING_NETLIST),$(BLOCK_GATING_DOCS),$(TILE_GATING_NETLIST),$(GATING_BUILD)/block.log)
	$(call gating_verdict,$(GATING_BUILD)/block.log)

# Bad input: the gate of the last branch queue entry bypassed by a buffer in
# a copy of the tile netlist.
GATING_FAULT_GATE = u_branch_queue.g_entry[7].u_gate

tile-clock-gating-fault: $(TILE_GATING_DOCS)
	@test -f $(TILE_GATING_NETLIST) || { echo "CLOCK GATING FAIL: no $(TILE_GATING_NETLIST)"; exit 1; }
	@mkdir -p $(GATING_BUILD)/fault
	$(GATING_SCRIPT) bypass --netlist $(TILE_GATING_NETLIST) --gate '$(GATING_FAULT_GATE)' \
	    --output $(GATING_BUILD)/fault/mcr_tile_bypass.v
	$(call gating_run,$(GATING_BUILD)/fault/mcr_tile_bypass.v,$(TILE_GATING_DOCS),,$(GATING_BUILD)/fault/tile.log)
	$(call gating_fault_verdict,$(GATING_BUILD)/fault/tile.log,group 'Branch queue entry': [0-9]+ of its [0-9]+ flops are not behind)

# Bad input: a copy of the top's document whose table of gated groups gains
# the slice's offer registers, which load in every cycle without a gate.
GATING_FAULT_DOC = $(GATING_BUILD)/fault/top.rst

block-clock-gating-fault: $(BLOCK_GATING_DOCS)
	@mkdir -p $(GATING_BUILD)/fault
	$(GATING_SCRIPT) extra-group --doc $(CHECK_ROOT)/doc/top.rst --group 'Slice offer register' \
	    --registers '``u_switch.g_column[*].u_slice.o_*``' --gates 8 --enable 'Offer valid' --output $(GATING_FAULT_DOC)
	$(call gating_run,$(BLOCK_GATING_NETLIST),$(CHECK_ROOT)/doc/spec.rst $(GATING_FAULT_DOC),$(TILE_GATING_NETLIST),$(GATING_BUILD)/fault/block.log)
	$(call gating_fault_verdict,$(GATING_BUILD)/fault/block.log,group 'Slice offer register': [0-9]+ of its [0-9]+ flops are not behind)

# ---------------------------------------------------------------------------
# Share of the tile's M6 left to the top
# ---------------------------------------------------------------------------

M6_SHARE_LEF ?= $(TILE_BUILD)/views/mcr_tile.lef
M6_SHARE_DEF ?= $(TILE_BUILD)/final/mcr_tile.def
M6_BUILD      = $(CHECK_BUILD)/m6

.PHONY: tile-m6-share tile-m6-share-fault
tile-m6-share:
	$(PYTHON) $(CHECK_ROOT)/scripts/m6_share.py --lef $(M6_SHARE_LEF) --def $(M6_SHARE_DEF)

# Bad input: a copy of the abstract that obstructs M6 over the whole tile,
# which leaves the top no track.
tile-m6-share-fault:
	@mkdir -p $(M6_BUILD)/fault
	$(PYTHON) $(CHECK_ROOT)/scripts/m6_abstract.py $(M6_SHARE_LEF) $(M6_BUILD)/fault/mcr_tile.lef --band 0
	@if $(PYTHON) $(CHECK_ROOT)/scripts/m6_share.py --lef $(M6_BUILD)/fault/mcr_tile.lef --def $(M6_SHARE_DEF) \
	    | tee $(M6_BUILD)/fault/m6.log | grep -q '^M6 SHARE PASS'; then \
	    echo "M6 SHARE: the bad input was not caught"; exit 1; \
	elif grep -q '^M6 SHARE FAIL .* left to the top, against' $(M6_BUILD)/fault/m6.log; then \
	    echo "M6 SHARE: the bad input fails, as it must"; \
	else \
	    cat $(M6_BUILD)/fault/m6.log; echo "M6 SHARE: the bad input failed for another reason"; exit 1; \
	fi

endif
