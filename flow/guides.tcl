# ==========================================================================
# guides.tcl  Global route of clock trunks and signals apart
# ==========================================================================

# The global router lets signal nets onto met5 whenever the clock range
# reaches it. The clock nets above the leaves are therefore routed first
# on their own, and the rest afterwards on a grid that ends at met4. Each
# pass keeps the other's guides, since nets that are special are skipped.
proc route_guides {report} {
    set block [ord::get_db_block]
    set trunk_nets {}
    set queue [lmap port {rx_clk tx_clk ring_clk} {[$block findBTerm $port] getNet}]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
                set leaf 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
        $net setSigType CLOCK
        if {!$leaf} { lappend trunk_nets $net }
    }
    set trunk_names [dict create {*}[concat {*}[lmap net $trunk_nets {list [$net getName] 1}]]]

    set other_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && ![dict exists $trunk_names [$net getName]]} { lappend other_nets $net }
    }
    utl::info FLW 701 "[llength $trunk_nets] clock nets above the leaves, [llength $other_nets] other nets."

    foreach net $other_nets { $net setSpecial }
    set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top -clock met4-met5
    global_route -congestion_report_file $report.trunks.rpt -critical_nets_percentage 0 -verbose
    foreach net $other_nets { $net clearSpecial }

    foreach net $trunk_nets { $net setSpecial }
    set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top -clock $::signal_layer_bottom-$::signal_layer_top
    global_route -congestion_report_file $report.signals.rpt -critical_nets_percentage 0 -verbose
    foreach net $trunk_nets { $net clearSpecial }
}
