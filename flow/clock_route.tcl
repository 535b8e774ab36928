# ==========================================================================
# clock_route.tcl  One routing pass of the clock nets above the leaves
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/$::env(CLOCK_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

source $::env(RPTR_ROOT)/flow/eco_common.tcl
source $::env(RPTR_ROOT)/flow/clock_freeze.tcl
lassign [restore_database] frozen held windows
utl::info FLW 660 "Restored $frozen frozen nets, $held held nets, $windows pin windows."

file mkdir $::env(FLOW_BUILD)/reports
set report $::env(FLOW_BUILD)/reports/$::env(CLOCK_PASS)

# The tree's non-default rules stop the maze router (GRT-0183).
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
lassign [clock_net_classes] upper leaves
set cleared {}

# --------------------------------------------------------------------------
# New sizes from the last sizing
# --------------------------------------------------------------------------

# A resized cell keeps its origin. The cells that no longer fit are
# legalized with every other cell locked and put clear of the straps
# again, and every clock net above the leaves on a resized cell is routed
# again.
if {[info exists ::env(CLOCK_SWAPS)] && $::env(CLOCK_SWAPS) ne ""} {
    set resized {}
    set channel [open $::env(FLOW_BUILD)/$::env(CLOCK_SWAPS)]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {$line eq ""} continue
        lassign $line name master
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $master]
        if {![string match *dlclkp* $master]} { $inst setDoNotTouch 1 }
        lappend resized $inst
    }
    close $channel
    # The resized cells are legalized first with every other cell locked,
    # then moved clear of the straps, where they can land on other cells,
    # which are then legalized around the fixed clock cells.
    set origins [dict create]
    foreach inst $resized {
        $inst setPlacementStatus PLACED
        dict set origins $inst [$inst getLocation]
    }
    set resized_ids [dict create {*}[concat {*}[lmap inst $resized {list [$inst getId] 1}]]]
    set others [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized_ids [$inst getId]]} { dict set others $inst 1 }
    }
    legalize_around $others
    lassign [clear_of_straps $resized [ord::microns_to_dbu 0.5]] under_straps moved longest
    foreach inst $resized { $inst setPlacementStatus FIRM }
    apply_padding
    detailed_placement
    check_placement -verbose
    set farthest 0
    dict for {inst location} $origins {
        lassign [$inst getLocation] x y
        set farthest [expr {max($farthest, abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]))}]
    }
    utl::info FLW 661 "[llength $resized] clock cells resized, $moved moved off the straps by up to [ord::dbu_to_microns $longest] um, [llength $under_straps] left under a strap; the farthest moved [ord::dbu_to_microns $farthest] um in all."
    set upper_ids [net_ids $upper]
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $upper_ids [$net getId]] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend cleared $net
            }
        }
    }
}

# --------------------------------------------------------------------------
# Antenna diodes
# --------------------------------------------------------------------------

# The clock nets are fixed after this stage, so their antenna misses are
# mended here, with a diode beside each violating pin and a new route.
if {$::env(CLOCK_PASS) ne "first"} {
    check_antennas -report_file $report.antenna.txt
    set upper_names [dict create {*}[concat {*}[lmap net $upper {list [$net getName] 1}]]]
    set placed [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed $inst 1 }
    }
    set diodes 0
    foreach violation [antenna_violations $report.antenna.txt] {
        lassign $violation net_name pin_name
        if {$pin_name eq "" || ![dict exists $upper_names $net_name]} continue
        set net [$block findNet $net_name]
        set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
        if {$inst eq "NULL"} continue
        add_antenna_diode $net $inst "ANTENNA_clock_$::env(CLOCK_PASS)_$diodes"
        lappend cleared $net
        incr diodes
    }
    if {$diodes} {
        global_connect
        legalize_around $placed
    }
    utl::info FLW 662 "$diodes antenna diodes added on clock nets."
}

# --------------------------------------------------------------------------
# Nets of this pass
# --------------------------------------------------------------------------

# A repair pass also takes the clock nets named in the last pass's
# violations, and routes them without the met1 keep-outs near their pins,
# since a pin of their own can sit against another net's pin.
set violating {}
set partners [dict create]
if {[info exists ::env(CLOCK_LAST_DRC)] && $::env(CLOCK_LAST_DRC) ne ""} {
    set upper_names [dict create {*}[concat {*}[lmap net $upper {list [$net getName] $net}]]]
    set channel [open $::env(FLOW_BUILD)/reports/$::env(CLOCK_LAST_DRC).violations.txt]
    foreach line [split [read $channel] "\n"] {
        set names {}
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {[dict exists $upper_names $name]} {
                lappend violating [dict get $upper_names $name]
                lappend names $name
            }
        }
        # Clock nets in one violation with each other
        foreach name $names {
            foreach other $names {
                if {$other ne $name} { dict set partners "$name $other" 1 }
            }
        }
    }
    close $channel
    # Nets that the last pass left to this one, whose violations with other
    # fixed wires the router would not report again. They are treated as
    # nets in a violation: no met1 keep-outs near their pins, and windows
    # of twice the reach.
    set channel [open $::env(FLOW_BUILD)/reports/$::env(CLOCK_LAST_DRC).deferred.txt]
    set carried {}
    foreach name [split [string trim [read $channel]] "\n"] {
        if {$name ne ""} { lappend carried [dict get $upper_names $name] }
    }
    close $channel
    set violating [concat $violating $carried]
} else {
    set carried {}
}
if {$::env(CLOCK_PASS) eq "first"} {
    set routed $upper
} else {
    # By name, so that a pass takes the same nets on every run, with the
    # nets that the last pass deferred first: in r23 a trunk net deferred
    # its neighbour, later in name order, through six passes.
    set carried_names [lsort -unique [lmap net $carried {$net getName}]]
    set names [lsort -unique [lmap net [concat $cleared $violating [off_layer_nets $upper 2.72]] {$net getName}]]
    set names [concat $carried_names [lmap name $names {expr {$name in $carried_names ? [continue] : $name}}]]
    set routed [lmap name $names {$block findNet $name}]
}
utl::info FLW 665 "[llength [lsort -unique $violating]] clock nets in the last pass's violations."

# Nets whose pin windows would overlap cannot be told apart by the
# blockages, so a repair pass takes only nets at least 3 um from the pins
# of the nets it has already taken, and leaves the rest to the next pass.
# Two clock nets in one violation with each other are taken together,
# since in r20 a short between a tap net and the frozen output net of the
# gate beside it stayed through six passes that took the tap net alone.
set deferred {}
if {$::env(CLOCK_PASS) ne "first" && [llength $routed]} {
    set bucket [ord::microns_to_dbu 10]
    set gap [ord::microns_to_dbu 3]
    set taken [dict create]
    set kept {}
    foreach net $routed {
        set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
        set clash 0
        foreach box $boxes {
            set column [expr {[$box xMin] / $bucket}]
            set row [expr {[$box yMin] / $bucket}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    if {![dict exists $taken "[expr {$column + $dx}] [expr {$row + $dy}]"]} continue
                    foreach other [dict get $taken "[expr {$column + $dx}] [expr {$row + $dy}]"] {
                        lassign $other x1 y1 x2 y2 other_name
                        if {[dict exists $partners "[$net getName] $other_name"]} continue
                        if {[$box xMin] < $x2 + $gap && [$box xMax] > $x1 - $gap && [$box yMin] < $y2 + $gap && [$box yMax] > $y1 - $gap} { set clash 1 }
                    }
                }
            }
        }
        if {$clash && [$net getWire] ne "NULL"} {
            lappend deferred [$net getName]
            continue
        }
        lappend kept $net
        foreach box $boxes {
            dict lappend taken "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
    }
    set routed $kept
    utl::info FLW 666 "[llength $deferred] clock nets left to the next pass, their windows beside those of this pass."
}
utl::info FLW 663 "[llength $routed] of [llength $upper] clock nets above the leaves to route."
set channel [open $report.deferred.txt w]
puts $channel [join $deferred "\n"]
close $channel
set channel [open $report.nets.txt w]
puts $channel [join [lmap net $routed {$net getName}] "\n"]
close $channel

if {[llength $routed]} {
    set routed_ids [net_ids $routed]
    foreach net $routed {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    freeze_nets [lmap net $upper {expr {[dict exists $routed_ids [$net getId]] ? [continue] : $net}}]
    hold_nets [lmap net [$block getNets] {expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && ![dict exists $routed_ids [$net getId]] ? $net : [continue]}}]

    # Global route on met4 and met5, with runs left lower lifted
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.20
    set_global_routing_layer_adjustment met3 0.10
    set_global_routing_layer_adjustment met4 0.00
    set_routing_layers -signal $signal_layer_bottom-met5 -clock met4-met5
    global_route -congestion_report_file $report.congestion.rpt -critical_nets_percentage 0 -verbose
    set lifted 0
    foreach net $routed { incr lifted [lift_guides $net] }

    # Lower layers only near the nets' own pins. A reach of 1.2 um leaves
    # room for the jog to a free met3 track and keeps the windows of
    # neighbouring clock cells apart in all but the densest groups, which
    # the next pass routes again on their own.
    set windows [pin_windows $routed 1.2 $violating]
    utl::info FLW 664 "$lifted guides lifted, $windows pin windows."
    # Violations left after 24 iterations stay put, and the next pass routes
    # their nets again.
    clear_special_access
    detailed_route -output_drc $report.drc.rpt -droute_end_iter 24 -verbose 1
    lassign [window_violations $report.drc.rpt $report.violations.txt] kept dropped
    utl::info FLW 667 "$kept violations kept, $dropped against pin windows only."
}

# Every cell on these nets is fixed in place from here on. The check of
# later legalizations would otherwise count a clock gate whose pin lies
# under its own frozen wire as a cell on a blocked layer (DPL-0010).
foreach net $upper {
    foreach iterm [$net getITerms] { [$iterm getInst] setPlacementStatus FIRM }
}

mark_stage clock_route
write_db $::env(FLOW_BUILD)/$::env(CLOCK_OUTPUT)
