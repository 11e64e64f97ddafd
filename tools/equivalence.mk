# ===========================================================================
# equivalence.mk     Placed tile netlist proved against the RTL
# ===========================================================================

ifndef EQUIVALENCE_MK_INCLUDED
EQUIVALENCE_MK_INCLUDED := 1

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/checks.mk

EQ_BUILD       = $(CHECK_BUILD)/eqcheck
EQ_FAULT_BUILD = $(CHECK_BUILD)/eqcheck_fault
EQ_JOB         = $(CHECKS_MK_DIR)/eqcheck_tile.yaml.in
EQ_WALL_S     ?= 900

# The CI flow ends at placement, after scan stitching.
EQ_PLACED_DB  ?= $(TILE_RESULTS)/3_place.odb

TILE_EQ_SOURCES = $(addprefix $(CHECK_ROOT)/,$(shell sed -e 's://.*$$::' -e '/^\s*$$/d' $(TILE_FILE_LIST) 2>/dev/null))

# ---------------------------------------------------------------------------
# Inputs, one folder below the run folder
# ---------------------------------------------------------------------------

# Netlist copy without the scan outputs and without cells that have no
# signal pin.
$(EQ_BUILD)/in/mcr_tile_placed.v: $(EQ_PLACED_DB) $(CHECK_ROOT)/scripts/write_netlist.tcl
	@mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$@.new REMOVE_PORTS='scan_out*' \
	    $(LAYOUT_CMD) $(CHECK_ROOT)/scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || \
	    { tail -n 20 $(@D)/write_netlist.log; exit 1; }
	mv $@.new $@

# Reference from the RTL, scan outputs taken off as well.
$(EQ_BUILD)/in/mcr_tile_ref.v: $(TILE_FILE_LIST) $(TILE_EQ_SOURCES) $(CHECK_LIBERTY)
	@mkdir -p $(@D)
	cd $(CHECK_ROOT) && $(SYNTHESIS_EXE) ref --top mcr_tile $(addprefix --lib ,$(CHECK_LIBERTY)) \
	    --remove-port scan_out --threads $(CHECK_THREADS) --findings $(@D)/ref_findings.txt \
	    -o $@ $(patsubst $(CHECK_ROOT)/%,%,$(TILE_EQ_SOURCES)) > $(@D)/ref.log 2>&1 || \
	    { tail -n 20 $(@D)/ref.log; exit 1; }
	@! grep -q '^stop' $(@D)/ref_findings.txt || { grep '^stop' $(@D)/ref_findings.txt; exit 1; }

# $(call eq_job,NETLIST,JOB): library paths are resolved, since the
# checker refuses a path through a symbolic link.
define eq_job
	@libraries=""; for lib in $(CHECK_LIBERTY); do \
	    real=$$(realpath -e $$lib) || { echo "eqcheck: no library $$lib"; exit 1; }; \
	    libraries="$${libraries:+$$libraries, }$$real"; \
	done; \
	sed -e 's|@NETLIST@|$(1)|' -e "s|@LIBERTY@|$$libraries|" -e 's|@THREADS@|$(CHECK_THREADS)|' \
	    -e 's|@WALL@|$(EQ_WALL_S)|' $(EQ_JOB) > $(2)
endef

# $(call eq_run,FOLDER): runs the job in the folder's real path and keeps
# the exit status. Exit 0 is equivalent, 1 not equivalent, 2 no answer.
define eq_run
	cd "$$(realpath -e $(1))" && rm -f report.json eqcheck.log && \
	    $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > $(1)/eqcheck.status
	@grep -E 'Verdict|Found difference for|diagnosis: suspect' $(1)/eqcheck.out | head -n 8 | cut -c 1-400
endef

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

.PHONY: tile-equivalence
tile-equivalence: $(EQ_BUILD)/in/mcr_tile_placed.v $(EQ_BUILD)/in/mcr_tile_ref.v $(EQ_JOB)
	$(call eq_job,mcr_tile_placed.v,$(EQ_BUILD)/job.yaml)
	$(call eq_run,$(EQ_BUILD))
	@test "$$(cat $(EQ_BUILD)/eqcheck.status)" = 0 || \
	    { echo "EQCHECK FAIL: exit $$(cat $(EQ_BUILD)/eqcheck.status), see $(EQ_BUILD)/eqcheck.out"; exit 1; }
	@echo "EQCHECK PASS: placed tile netlist equals the RTL with scan_en at 0"

# ---------------------------------------------------------------------------
# Bad input: one XOR gate of a copy of the netlist becomes an XNOR
# ---------------------------------------------------------------------------

$(EQ_FAULT_BUILD)/in/mcr_tile_fault.v: $(EQ_BUILD)/in/mcr_tile_placed.v
	@mkdir -p $(@D)
	awk '!done && /^ XOR2x2_ASAP7_75t_L / { sub(/XOR2x2_ASAP7_75t_L/, "XNOR2x2_ASAP7_75t_L"); done = 1; \
	    print "changed:" $$0 > "/dev/stderr" } { print } END { exit !done }' $< > $@.new
	mv $@.new $@

.PHONY: tile-equivalence-fault
tile-equivalence-fault: $(EQ_FAULT_BUILD)/in/mcr_tile_fault.v $(EQ_BUILD)/in/mcr_tile_ref.v $(EQ_JOB)
	cp $(EQ_BUILD)/in/mcr_tile_ref.v $(EQ_BUILD)/in/mcr_tile_ref.v.boxes $(EQ_FAULT_BUILD)/in/
	$(call eq_job,mcr_tile_fault.v,$(EQ_FAULT_BUILD)/job.yaml)
	$(call eq_run,$(EQ_FAULT_BUILD))
	@test "$$(cat $(EQ_FAULT_BUILD)/eqcheck.status)" = 1 || \
	    { echo "EQCHECK: the bad netlist was not reported not equivalent (exit $$(cat $(EQ_FAULT_BUILD)/eqcheck.status))"; exit 1; }
	@echo "EQCHECK: the bad netlist is not equivalent, as it must be"

endif
