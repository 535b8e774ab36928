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

    set moved 0
    foreach net $trunk_nets { incr moved [lift_guides $net] }
    utl::info FLW 702 "$moved trunk guides moved to met4 and met5."
}

# The global router still runs a trunk on met1 to met3 where its pins share
# a row of gcells (up to 1 mm of met3 on one trunk net), in spite of the
# clock range. Each such run of more than one gcell is moved to met5 if it
# is horizontal and to met4 if it is vertical. The pin gcells keep their
# guides and get met4 and met5 above them, so the via stacks still connect.
proc lift_guides {net} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set gcell [lindex [[$block getGCellGrid] getGridX] 1]
    set bottom [[$tech findLayer met4] getRoutingLevel]
    set layer_h [$tech findLayer met5]
    set layer_v [$tech findLayer met4]

    set kept {}
    set moved {}
    set stacks [dict create]
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getRoutingLevel] >= $bottom} {
            lappend kept [list $layer [$guide getViaLayer] $coords [$guide isConnectedToTerm]]
        } elseif {[$box dx] <= $gcell && [$box dy] <= $gcell} {
            lappend kept [list $layer [$guide getViaLayer] $coords [$guide isConnectedToTerm]]
            set level [$layer getRoutingLevel]
            if {![dict exists $stacks $coords] || [dict get $stacks $coords] > $level} { dict set stacks $coords $level }
        } else {
            set target [expr {[$layer getDirection] eq "HORIZONTAL" ? $layer_h : $layer_v}]
            lappend moved [list $target $target $coords 0]
        }
    }
    if {[llength $moved] == 0} { return 0 }

    # A guide connects to the one above it through its via layer
    dict for {coords level} $stacks {
        for {set step [expr {max($level, 1)}]} {$step < [$layer_h getRoutingLevel]} {incr step} {
            lappend kept [list [$tech findRoutingLayer $step] [$tech findRoutingLayer [expr {$step + 1}]] $coords 0]
        }
        lappend kept [list $layer_h $layer_h $coords 0]
    }
    $net clearGuides
    foreach item [concat $kept $moved] {
        lassign $item layer via_layer coords term
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$coords] 0]
        if {$term} { $guide setIsConnectedToTerm 1 }
    }
    return [llength $moved]
}
