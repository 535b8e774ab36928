# ==========================================================================
# patch_clearance.tcl  Other nets beside the patches of frozen clock wires
# ==========================================================================

# Reads a flow database, attaches the frozen clock wires again and lists
# every shape of another net that lies on, or closer than the layer's
# minimum spacing (the technology LEF's), to a shape of a clock net above
# the leaves: to a router's patch (RECT entry) of that net, and for a net
# that is not such a clock net, to any of its shapes. A shape that meets a
# patch is also what a router pass would miss if the frozen copy of the net
# left its patches out. Gaps are measured corner to corner; wide-metal and
# end-of-line rules are not applied. Diagnostic only: the sign-off's routing
# and DRC checks judge the layout.
#
#   openroad -exit -no_init -no_splash scripts/patch_clearance.tcl
#   with PATCH_ODB, RPTR_ROOT, FLOW_HOME, PDK_ROOT, RPTR_VIEWS, FLOW_CORES set
# Prints one line for each pair and PASS or FAIL, and exits 1 on FAIL.

source $::env(RPTR_ROOT)/flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(PATCH_ODB)
source $::env(RPTR_ROOT)/flow/clock_freeze.tcl
restore_database
lassign [clock_net_classes] upper leaves
set upper_ids [net_ids $upper]
set tech [ord::get_db_tech]

set spacing [dict create]
foreach name {met1 met2 met3 met4 met5} {
    dict set spacing $name [[$tech findLayer $name] getSpacing]
}

# Shapes of a net's wire as {kind layer x1 y1 x2 y2}: segments and the
# routing-layer boxes of vias as seg, the router's patches as patch
proc net_boxes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set boxes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                lappend boxes [list seg [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend boxes [list seg [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    foreach patch [wire_patches $wire] {
        lassign $patch layer x1 y1 x2 y2
        lappend boxes [list patch [$layer getName] $x1 $y1 $x2 $y2]
    }
    return $boxes
}

# Clock shapes in buckets of 2 um
set bucket [ord::microns_to_dbu 2]
set grid [dict create]
set patches 0
foreach net $upper {
    foreach box [net_boxes $net] {
        lassign $box kind layer x1 y1 x2 y2
        if {$kind eq "patch"} { incr patches }
        for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
            for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
                dict lappend grid "$layer $bx $by" [list $kind [$net getName] $x1 $y1 $x2 $y2]
            }
        }
    }
}
puts "clock nets above the leaves: [llength $upper], patches: $patches"

set found 0
set near_patch 0
set seen [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set own [dict exists $upper_ids [$net getId]]
    foreach box [net_boxes $net] {
        lassign $box kind layer x1 y1 x2 y2
        if {![dict exists $spacing $layer]} continue
        set space [dict get $spacing $layer]
        for {set bx [expr {($x1 - $space) / $bucket}]} {$bx <= ($x2 + $space) / $bucket} {incr bx} {
            for {set by [expr {($y1 - $space) / $bucket}]} {$by <= ($y2 + $space) / $bucket} {incr by} {
                if {![dict exists $grid "$layer $bx $by"]} continue
                foreach other [dict get $grid "$layer $bx $by"] {
                    lassign $other okind oname ox1 oy1 ox2 oy2
                    if {$oname eq [$net getName] || ($own && $okind ne "patch")} continue
                    set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
                    set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
                    if {$dx * $dx + $dy * $dy >= $space * $space} continue
                    set key [list [$net getName] $oname $layer $ox1 $oy1 $ox2 $oy2]
                    if {[dict exists $seen $key]} continue
                    dict set seen $key 1
                    incr found
                    if {$okind eq "patch"} { incr near_patch }
                    puts [format "%-5s %s beside %s on %s, gap %.3f um (spacing %.3f), clock shape (%.3f, %.3f) - (%.3f, %.3f) um" \
                        $okind [$net getName] $oname $layer [ord::dbu_to_microns [expr {round(sqrt($dx * $dx + $dy * $dy))}]] \
                        [ord::dbu_to_microns $space] [ord::dbu_to_microns $ox1] [ord::dbu_to_microns $oy1] \
                        [ord::dbu_to_microns $ox2] [ord::dbu_to_microns $oy2]]
                }
            }
        }
    }
}
if {$found} {
    puts "FAIL  patch_clearance        $found shapes under the spacing of a clock shape, $near_patch of them beside a patch"
    exit 1
}
puts "PASS  patch_clearance        no shape under the spacing of a clock shape"
