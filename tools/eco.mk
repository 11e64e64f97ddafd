# ============================================================================
# eco.mk             Layout tool options of the block's timing ECO
# ============================================================================
# Options that only laypnr's repair_timing takes, kept here so that the ECO
# script holds OpenROAD's commands alone; block.mk passes them to it.

ECO_SETUP_OPTIONS = -sequence {size vt_swap swap}
ECO_HOLD_OPTIONS  = -hold_missed_only
ECO_NEAR_OPTIONS  = -few_cells

# laypnr's repair of the routed top after the ECO (flow/block/routed_repair.tcl):
# rounds of repair_timing on extracted wires, each routed and extracted again
# and kept only where it gained, with a 10 ps setup margin, since its
# extraction read the ECO's result 9.5 ps worse than sign-off and its own
# result 2.4 ps better. No slew repair, which on P60b buffered thousands of
# long wires. -all_gains routes a round for any gain. The second call, after
# the chains, takes six rounds. The rules file is named by [set ...], since a
# dollar sign would not pass the flow's make.
BLOCK_ROUTED_REPAIR = repair_routed_timing -setup_margin 10 -hold_margin 5 \
    -skip_design -all_gains -extract_args [list -ext_model_file [set ::env(RCX_RULES)]]
BLOCK_ROUTED_REPAIR_MORE = repair_routed_timing -rounds 6 -setup_margin 10 -hold_margin 5 \
    -skip_design -all_gains -extract_args [list -ext_model_file [set ::env(RCX_RULES)]]
