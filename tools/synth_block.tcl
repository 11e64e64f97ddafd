# ===========================================================================
# synth_block.tcl    Block top synthesis script for gatesyn
# ===========================================================================
# gatesyn tools/synth_block.tcl FILE_LIST SDC OUT_DIR [TILE_LIB]

lassign $argv file_list sdc_file out_dir tile_lib
file mkdir $out_dir

set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 3}]
set_thread_count $thread_count

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Slow corner, LVT and SLVT logic. Flops and clock gates come from the LVT
# sequential library alone. The tile's view comes last.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set libraries [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]
if {$tile_lib ne ""} {
    lappend libraries $tile_lib
}
read_liberty $libraries

read_lef [list \
    $platform_dir/lef/asap7_tech_1x_201209.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the flow
# can swap for an SDFH. Scan flops come in only by that swap.
set_dont_use [list \
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* \
    *xp*_ASAP7_75t_* HB*_ASAP7_75t_* \
    *_ASAP7_75t_R *_ASAP7_75t_SRAM]

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

proc read_file_list {path} {
    set channel [open $path]
    set words {}
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {//.*$|#.*$} $line {}]]
        if {$line ne ""} { lappend words {*}$line }
    }
    close $channel
    return $words
}

set sources {}
set include_dirs {}
foreach word [read_file_list $file_list] {
    if {[regexp {^\+incdir\+(.*)$} $word -> dir]} {
        lappend include_dirs {*}[split [string trimright $dir +] +]
    } else {
        lappend sources $word
    }
}
set include_args [concat {*}[lmap dir $include_dirs { list -include $dir }]]

# The tile is a hardened block: only its ports are read.
read_rtl -top brezice_mcr -language 1364-2005 -blackbox mcr_tile \
    {*}$include_args {*}$sources

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that sign-off and the equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders, and every cell is then grouped
# into its module, so that the flat netlist names each cell by its module's
# path. The floorplan finds the top's units by these names.
set_keep_hierarchy -all -across

# The merge stages keep their borders, so that the placement can hold each
# over its tile column in the central channel.
set_keep_hierarchy mcr_merge_stage

read_sdc -read_dir /opt/signoff $sdc_file

# The instantiated clock gates stay, also where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_L}]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -effort high
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist -flat -paths $out_dir/brezice_mcr.v

# The copy of the constraints stands alone: files that it sources from its
# own folder are written into it.
proc inline_sdc {path} {
    set channel [open $path]
    set text {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            append text [inline_sdc [file join [file dirname $path] $name]]
        } else {
            append text $line \n
        }
    }
    close $channel
    return $text
}
set channel [open $out_dir/brezice_mcr.sdc w]
puts -nonewline $channel [inline_sdc $sdc_file]
close $channel
