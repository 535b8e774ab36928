# ==========================================================================
# clock_levels.tcl  Clock latency, slew and load by tree level
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl
source $::env(RPTR_ROOT)/flow/clock_tree.tcl

load_stage $::env(LEVELS_ODB)
set block [ord::get_db_block]
set corner ss_100C_1v60
set_propagated_clock [all_clocks]
if {[info exists ::env(LEVELS_SPEF)] && $::env(LEVELS_SPEF) ne ""} {
    read_spef -corner $corner $::env(LEVELS_SPEF)
    set source "extracted ($::env(LEVELS_SPEF))"
} elseif {[info exists ::env(LEVELS_GLOBAL)] && $::env(LEVELS_GLOBAL)} {
    set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock met4-met5
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.20
    set_global_routing_layer_adjustment met3 0.10
    set_global_routing_layer_adjustment met4 0.00
    global_route -critical_nets_percentage 0
    estimate_parasitics -global_routing
    set source "global route, clock nets on met4 and met5"
} else {
    set_wire_rc -clock -layer met5
    estimate_parasitics -placement
    set source "placement estimate, clock wires on met5"
}
puts "rise arrivals at $corner, 5% derates, $source"

# Level of a clock cell from its name
proc cell_level {inst} {
    set name [$inst getName]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} { return branch }
    if {[string match leaf_split_* $name]} { return split }
    foreach level {root trunk spine tap branch leaf} {
        if {[string match *_${level}* $name]} { return $level }
    }
    return other
}

# Arrival of the edge that follows the port's rising edge, falling behind
# an odd number of inverters
proc pin_arrival {pin odd} { get_property [get_pins $pin] [expr {$odd ? "arrival_max_fall" : "arrival_max_rise"}] }
proc pin_slew {pin}        { get_property [get_pins $pin] slew_max }

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------

foreach clock {rx_clk tx_clk ring_clk} {
    set spread [latency_spread $clock]

    # Tree walk from the root
    set queue [list [list [[$block findInst ${clock}_root] findITerm A] 0]]
    set levels [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] iterm odd
        set queue [lrange $queue 1 end]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set out ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal] && [[$candidate getMTerm] getSigType] eq "SIGNAL" && [$candidate getNet] ne "NULL"} {
                set out $candidate
            }
        }
        set is_buffer [expr {[string match *clkbuf* [$master getName]] || [string match *clkdlybuf* [$master getName]] || [string match *clkinv* [$master getName]] || [string match *dlclkp* [$master getName]]}]
        set in_name [$inst getName]/[[$iterm getMTerm] getName]
        if {[string match *diode* [$master getName]]} continue
        if {!$is_buffer || $out eq "" || [[$iterm getMTerm] getName] ni {A CLK}} {
            dict lappend levels sink [list [pin_arrival $in_name $odd] [pin_slew $in_name] $in_name]
            continue
        }
        set level [cell_level $inst]
        set out_name [$inst getName]/[[$out getMTerm] getName]
        set out_odd [expr {[string match *clkinv* [$master getName]] ? 1 - $odd : $odd}]
        set net [$out getNet]
        set text ""
        sta::with_output_to_variable text [list report_net -corner $::corner -digits 4 [get_full_name [get_nets -of_objects [get_pins $out_name]]]]
        if {![regexp {Total capacitance:\s*([0-9.]+)} $text -> wire]} { set wire -1 }
        dict lappend levels $level [list [pin_arrival $in_name $odd] [pin_slew $in_name] $in_name [pin_arrival $out_name $out_odd] $wire [$master getName]]
        foreach load_iterm [$net getITerms] {
            if {![$load_iterm isOutputSignal]} { lappend queue [list $load_iterm $out_odd] }
        }
    }
    puts "\n$clock latency $spread"
    puts [format "%-7s %5s  %-15s  %-15s  %-13s  %s" level cells "input arrival" "stage delay" "input slew" "net cap pF"]
    foreach level {root trunk spine tap branch leaf split sink} {
        if {![dict exists $levels $level]} continue
        set rows [dict get $levels $level]
        set arrivals [lmap row $rows {lindex $row 0}]
        set slews [lmap row $rows {lindex $row 1}]
        if {$level eq "sink"} {
            puts [format "%-7s %5d  %6.3f - %6.3f  %-15s  %5.3f - %5.3f" $level [llength $rows] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] "" [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
            continue
        }
        set delays [lmap row $rows {expr {[lindex $row 3] - [lindex $row 0]}}]
        set caps [lmap row $rows {lindex $row 4}]
        puts [format "%-7s %5d  %6.3f - %6.3f  %5.3f - %5.3f    %5.3f - %5.3f  %5.3f - %5.3f" $level [llength $rows] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
            [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] \
            [tcl::mathfunc::min {*}$caps] [tcl::mathfunc::max {*}$caps]]
    }

    # Earliest and latest sink, stage by stage
    set sinks [lsort -real -index 0 [dict get $levels sink]]
    foreach {label row} [list earliest [lindex $sinks 0] latest [lindex $sinks end]] {
        set pin [get_pins [lindex $row 2]]
        set path {}
        set odd 0
        while 1 {
            lappend path [format "%s %.3f" [get_full_name $pin] [pin_arrival [get_full_name $pin] $odd]]
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {$driver eq ""} break
            set inst [get_cells -of_objects $driver]
            set input [get_pins -quiet -of_objects $inst -filter "direction==input && (lib_pin_name==A || lib_pin_name==CLK)"]
            if {$input eq ""} break
            if {[string match *clkinv* [get_property [get_lib_cells -of_objects $inst] name]]} { set odd [expr {1 - $odd}] }
            set pin $input
        }
        puts "$label sink: [join [lreverse $path] { -> }]"
    }

    # Output arrival range of each level
    foreach level {root trunk tap branch leaf} {
        if {![dict exists $levels $level]} continue
        set outs [lmap row [dict get $levels $level] {lindex $row 3}]
        puts [format "%-7s output arrival %6.3f - %6.3f" $level [tcl::mathfunc::min {*}$outs] [tcl::mathfunc::max {*}$outs]]
    }
}
