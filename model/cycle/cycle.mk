# ===========================================================================
# cycle.mk           Cycle model of the top's switch
# ===========================================================================

CYCLE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Figures of the arbitration for the block bench's traffic, held to the
# targets of the top microarchitecture, section 3.7, and to the pass
# figures of the bench's fault cases
.PHONY: cycle-model
cycle-model:
	python3 $(CYCLE_DIR)/switch_cycle.py --check
