# ============================================================================
# eco.mk             Layout tool options of the block's timing ECO
# ============================================================================
# Options that only laypnr's repair_timing takes, kept here so that the ECO
# script holds OpenROAD's commands alone; block.mk passes them to it.

ECO_SETUP_OPTIONS = -sequence {size vt_swap swap}
ECO_HOLD_OPTIONS  = -hold_missed_only
ECO_NEAR_OPTIONS  = -few_cells
