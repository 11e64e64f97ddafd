# ============================================================================
# scan_swap.tcl      Swaps the top's flops for scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Same drive strength and QN output, with SE and SI added
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 401 "no scan_en net"
}

# The tiles bring their own chains and are left as they are.
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || ![$master isSequential]} {
        continue
    }
    set name [$master getName]
    if {[string match ICG* $name]} {
        continue
    }
    if {![dict exists $scan_twins $name]} {
        lappend others "[$inst getName] ($name)"
        continue
    }

    # The scan flop keeps the instance name, so that it still pairs with
    # the RTL.
    set twin [$db findMaster [dict get $scan_twins $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $others]} {
    utl::error FLW 402 "[llength $others] flops have no scan twin: [lrange $others 0 9]"
}
utl::info FLW 403 "$swapped flops swapped for scan flops"
