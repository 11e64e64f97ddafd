# ============================================================================
# mcr_tile.toml      Sign-off configuration of the tile
# ============================================================================
include = "signoff/mcr_tile.limits.toml"
design = "designs/mcr_tile.json"

[files]
synth = "build/mcr_tile/netlist/mcr_tile.v"
def   = "build/mcr_tile/final/mcr_tile.def"
gds   = "build/mcr_tile/final/mcr_tile.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mcr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcr_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the tile, from the specification's budget section
# ----------------------------------------------------------------------------
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5

[[timing.port]]
name     = "link_*"
modes    = ["func", "shift"]
input_ns = [0.05, 0.70]
output_ns = [0.0, 0.75]

[[timing.port]]
name     = "credit_grant_*"
modes    = ["func", "shift"]
input_ns = [0.05, 0.70]

[[timing.port]]
name      = "credit_request_*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "branch_*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name     = "fifo_in*"
modes    = ["func", "shift"]
input_ns = [0.05, 0.55]

[[timing.port]]
name     = "fifo_write*"
modes    = ["func", "shift"]
input_ns = [0.05, 0.55]

[[timing.port]]
name     = "fifo_read*"
modes    = ["func", "shift"]
input_ns = [0.05, 0.45]

[[timing.port]]
name     = "fifo_empty"
modes    = ["func", "shift"]
input_ns = [0.05, 0.45]

[[timing.port]]
name     = "fifo_tag_write*"
modes    = ["func", "shift"]
input_ns = [0.05, 0.50]

[[timing.port]]
name     = "fifo_tag_in*"
modes    = ["func", "shift"]
input_ns = [0.05, 0.50]

[[timing.port]]
name     = "fifo_load"
modes    = ["func", "shift"]
input_ns = [0.05, 0.75]

[[timing.port]]
name      = "fifo_out*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.75]
load_ff   = 20

[[timing.port]]
name      = "fifo_tag_out*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.75]
load_ff   = 20

[[timing.port]]
name     = "rst_n"
modes    = ["func", "shift"]
input_ns = [0.05, 0.55]

[[timing.port]]
name     = "ring_rst_n"
modes    = ["func", "shift"]
input_ns = [0.05, 0.55]

[[timing.port]]
name     = "ring_in_*"
modes    = ["func", "shift"]
input_ns = [0.05, 4.0]
against  = "pin"

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "shift"]
output_ns = [0.0, 4.0]
against   = "pin"

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.05, 3.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------
[power]
workload = "test=virus,seed=1"
mode     = "func"

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk, all in the ring node's handshake
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.ack_q", "u_ring_node.request_q"]
reason = "four-phase request and acknowledge of the ring node's handshake, each through mcr_sync2"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "the core domain's registered reset, read by the ring side as a level through mcr_sync2 to answer not ready"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.write_data_q", "u_ring_node.address_q", "u_ring_node.write_q"]
reason = "command held by the ring side while its request is high; the core takes it only after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.read_data_q"]
to     = ["u_ring_node.result_q"]
reason = "read value held by the core while its acknowledge is high; the ring side takes it only after the synchronised acknowledge"
