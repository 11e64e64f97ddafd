# ============================================================================
# pre_cts.tcl        Clock tree roots of the block top
# ============================================================================

# The core clock's tree is built below the root buffer at the centre of the
# central channel, which placement put there and keeps. The tree builder
# starts from the clock sources, not from named nets, because with named
# nets it leaves every clock gate's output net without a tree.
set block [ord::get_db_block]
set loads [[[$block findBTerm clk] getNet] getITerms]
if {[llength $loads] != 1 || ![string match clk_root* [[[lindex $loads 0] getInst] getName]]} {
    utl::error FLW 610 "the clk pin does not drive the clock root buffer alone"
}
set root [[lindex $loads 0] getInst]
set root_net ""
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_net [[$iterm getNet] getName]
    }
}
if {$root_net eq ""} {
    utl::error FLW 611 "the clock root buffer drives no net"
}
utl::info FLW 612 "core clock tree below $root_net"
