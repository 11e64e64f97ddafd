# ===========================================================================
# mcr_tile_common.sdc   Tile constraints shared by both modes
# ===========================================================================
# Units are ps and fF. The mode file sets mcr_mode to func or shift.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period [expr {$mcr_mode eq "func" ? 1000 : 10000}]
set ring_period 10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# scan_en is 0 in the functional mode and 1 in the shift mode, so that each
# mode times only its own paths. The layout flow sets MCR_SCAN_EN_FREE to
# leave it free, so that the shift paths between flops get hold repair too.
if {![info exists ::env(MCR_SCAN_EN_FREE)]} {
    set_case_analysis [expr {$mcr_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Core ports
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set link_inputs [get_ports {link_valid link_head link_tail link_vc[*] link_flit[*]}]
set_input_delay {*}$core_clock -max 700 $link_inputs
set_input_delay {*}$core_clock -min 50  $link_inputs

set link_outputs [get_ports {link_credit[*]}]
set_output_delay {*}$core_clock -max 750 $link_outputs
set_output_delay {*}$core_clock -min 0   $link_outputs

# The grant comes from the column slice across the block.
set grant_inputs [get_ports {credit_grant_valid credit_grant_vc[*]}]
set_input_delay {*}$core_clock -max 700 $grant_inputs
set_input_delay {*}$core_clock -min 50  $grant_inputs

set core_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$core_clock -max 550 $core_inputs
set_input_delay {*}$core_clock -min 50  $core_inputs

set core_outputs [get_ports {branch_valid branch_head branch_tail branch_poison
                             branch_data[*] credit_request_*}]
set_output_delay {*}$core_clock -max 550 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# The column store's pins face the central channel. Its write data and
# enables come from the switch input registers through the column's merge
# in the channel, and its read select, tags and load condition from the
# slice's registers in the north channel, over the tile row. The load
# condition also carries col_ready from its block pin (550 ps there), so it
# reaches the tile late and only drives the output register's clock gate:
# 1000 - 30 - 750 = 220 ps inside the tile. An empty store passes fifo_in
# to the output register, 1000 - 30 - 550 = 420 ps inside.
set fifo_data_inputs [get_ports {fifo_in[*] fifo_write[*]}]
set_input_delay {*}$core_clock -max 550 $fifo_data_inputs
set_input_delay {*}$core_clock -min 50  $fifo_data_inputs

set fifo_select_inputs [get_ports {fifo_read[*] fifo_empty}]
set_input_delay {*}$core_clock -max 450 $fifo_select_inputs
set_input_delay {*}$core_clock -min 50  $fifo_select_inputs

set fifo_tag_inputs [get_ports {fifo_tag_write[*] fifo_tag_in[*]}]
set_input_delay {*}$core_clock -max 500 $fifo_tag_inputs
set_input_delay {*}$core_clock -min 50  $fifo_tag_inputs

set_input_delay {*}$core_clock -max 750 [get_ports fifo_load]
set_input_delay {*}$core_clock -min 50  [get_ports fifo_load]

# The output register drives the column bus pins on the block's north edge,
# up to 190 um of M7 away for a lower tile, within the block's 550 ps
# budget, so the tile keeps 1000 - 30 - 750 = 220 ps from its registers.
set fifo_outputs [get_ports {fifo_out[*] fifo_tag_out[*]}]
set_output_delay {*}$core_clock -max 750 $fifo_outputs
set_output_delay {*}$core_clock -min 0   $fifo_outputs
set_load 20 $fifo_outputs

# ---------------------------------------------------------------------------
# Ring ports
# ---------------------------------------------------------------------------

set_input_delay {*}$ring_clock -max 550 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 50  [get_ports ring_rst_n]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay -clock ring_clk -max 4000 $ring_inputs
set_input_delay -clock ring_clk -min 50   $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -clock ring_clk -max 4000 $ring_outputs
set_output_delay -clock ring_clk -min 0    $ring_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Chains 0 to 11 shift on clk and chain 12 on ring_clk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                               scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set ring_scan_in  [get_ports {scan_in[12]}]
set ring_scan_out [get_ports {scan_out[12]}]

# Shift budgets in the shift mode; in the functional mode the core budget
# keeps every port under a delay, and the false paths below apply.
set scan_budget [expr {$mcr_mode eq "shift" ? 3000 : 550}]
set_input_delay  {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay  {*}$core_clock -min 50           $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0            $core_scan_out
set_input_delay  {*}$ring_clock -max $scan_budget $ring_scan_in
set_input_delay  {*}$ring_clock -min 50           $ring_scan_in
set_output_delay {*}$ring_clock -max $scan_budget $ring_scan_out
set_output_delay {*}$ring_clock -min 0            $ring_scan_out

if {$mcr_mode eq "func"} {
    # The scan inputs reach only the scan data pins, which scan_en at 0
    # deselects, so no functional path starts at them.
    set_false_path -from [get_ports {scan_in[*]}]

    # The scan outputs are read only while shifting, so the functional mode
    # has no capture at them.
    set_false_path -to [get_ports {scan_out[*]}]
}

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Ring commands reach the core through the
# ring node's synchronisers and held data, so the path delay is bounded at
# one core period and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Responses and acknowledges reach the ring side in the same way, bounded at
# one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
