# ==========================================================================
# guides.tcl  Clock guides lifted to met4 and met5
# ==========================================================================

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
