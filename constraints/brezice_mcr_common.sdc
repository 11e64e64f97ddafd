# ===========================================================================
# brezice_mcr_common.sdc  Block constraints shared by both modes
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
} else {
    # Sign-off holds scan_en constant in each mode, so no setup path starts
    # at it. Left free and timed at the core's period, its wires to the tiles
    # were the layout's worst paths after the tree (-101.3 ps in run P59),
    # and the repair judged its reach by them.
    set_false_path -setup -from [get_ports scan_en]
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
# Links and column buses
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set link_inputs [get_ports {link_valid[*] link_head[*] link_tail[*] link_vc[*] link_flit[*]}]
set_input_delay {*}$core_clock -max 500 $link_inputs
set_input_delay {*}$core_clock -min 50  $link_inputs

set link_outputs [get_ports {link_credit[*]}]
set_output_delay {*}$core_clock -max 550 $link_outputs
set_output_delay {*}$core_clock -min 0   $link_outputs

set credit_inputs [get_ports {credit_valid[*] credit_port[*] credit_vc[*]}]
set_input_delay {*}$core_clock -max 400 $credit_inputs
set_input_delay {*}$core_clock -min 50  $credit_inputs

set column_inputs [get_ports {col_ready[*]}]
set_input_delay {*}$core_clock -max 550 $column_inputs
set_input_delay {*}$core_clock -min 50  $column_inputs

set column_outputs [get_ports {col_valid[*] col_head[*] col_tail[*] col_poison[*]
                               col_port[*] col_vc[*] col_data[*]}]
set_output_delay {*}$core_clock -max 550 $column_outputs
set_output_delay {*}$core_clock -min 0   $column_outputs

set_input_delay {*}$core_clock -max 500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 50  [get_ports scan_en]

# ---------------------------------------------------------------------------
# Ring
# ---------------------------------------------------------------------------

set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay -clock ring_clk -max 4000 $ring_inputs
set_input_delay -clock ring_clk -min 50   $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -clock ring_clk -max 4000 $ring_outputs
set_output_delay -clock ring_clk -min 0    $ring_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Both resets are asynchronous at the block pins and enter the top's reset
# synchronisers only. The delay to their first stage is bounded at one core
# period, and hold is not checked.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# No hold relation exists between an asynchronous reset pin and the clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Chain 12 of each tile (bits 12, 25 .. 103) and the top's chain on bit 127
# shift on ring_clk, all others on clk.
set ring_scan_bits {12 25 38 51 64 77 90 103 127}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 128} {incr bit} {
    if {$bit in $ring_scan_bits} {
        lappend ring_scan_in "scan_in\[$bit\]"
        lappend ring_scan_out "scan_out\[$bit\]"
    } else {
        lappend core_scan_in "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set ring_scan_in  [get_ports $ring_scan_in]
set ring_scan_out [get_ports $ring_scan_out]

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

# clk and ring_clk are asynchronous. The top's only crossing is the core
# flags that the ring agent reads through its synchronisers, so the path
# delay is bounded at one core period and hold is not checked. The ring
# handshakes cross inside the tiles and are bounded there.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
