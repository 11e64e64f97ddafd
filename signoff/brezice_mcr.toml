# ============================================================================
# brezice_mcr.toml   Sign-off configuration of the block top
# ============================================================================
include = "signoff/brezice_mcr.limits.toml"
design  = "design.json"

[files]
synth = "build/brezice_mcr/netlist/brezice_mcr.v"
def   = "build/brezice_mcr/final/brezice_mcr.def"
gds   = "build/brezice_mcr/final/brezice_mcr.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/brezice_mcr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brezice_mcr_shift.sdc"]

# ----------------------------------------------------------------------------
# The hardened tile
# ----------------------------------------------------------------------------
[[macro]]
name = "mcr_tile"
lef  = "build/mcr_tile/views/mcr_tile.lef"
gds  = "build/mcr_tile/final/mcr_tile.gds"
lib  = { slow = "build/mcr_tile/views/mcr_tile_slow.lib", typical = "build/mcr_tile/views/mcr_tile_typical.lib", fast = "build/mcr_tile/views/mcr_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched after the first global placement, and the tiles' chains are wired through"

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronised once in its own domain"

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------
# The bench loads the route tables with ring_clk faster than its period, so
# the power window is the traffic phase, with both clocks at their periods.
[power]
workload = "test=virus,seed=1"
mode     = "func"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
