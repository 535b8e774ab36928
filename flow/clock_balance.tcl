# ==========================================================================
# clock_balance.tcl  Latency balancing of the clock trees
# ==========================================================================

# Delay buffers are inserted from the leaves upwards, each on the highest
# branch that is early as a whole. Arrivals are taken at the slow corner.

proc clock_input {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] in {A CLK}} { return $pin }
    }
    return ""
}

# Arrival at the slow corner in ns of every sink of the named clocks,
# registers and macros, midway between early and late.
proc sink_arrivals {clocks} {
    set arrivals [dict create]
    set found [::clock_arrival::latencies {}]
    foreach clock $clocks {
        if {![dict exists $found $clock]} continue
        dict for {pin corners} [dict get $found $clock] {
            dict set arrivals $pin [expr {[dict get $corners $::slow_corner] * 1e9}]
        }
    }
    return $arrivals
}

# Tree above every sink: for each branch pin its net, depth and sinks.
proc clock_branches {sinks} {
    set branches [dict create]
    foreach sink $sinks {
        set pin $sink
        set path {}
        while 1 {
            set net [$pin net]
            lappend path $pin $net
            set driver [lindex [sta::net_driver_pins $net] 0]
            if {$driver eq "" || [$driver instance] eq [sta::top_instance]} break
            set pin [clock_input [$driver instance]]
            if {$pin eq ""} break
        }
        set depth [expr {[llength $path] / 2}]
        foreach {pin net} $path {
            dict set branches $pin net $net
            dict set branches $pin depth $depth
            dict lappend branches $pin sinks $sink
            incr depth -1
        }
    }
    return $branches
}

proc balance_clock {clocks} {
    global delay_cell delay_step balance_tolerance delay_count
    set arrivals [sink_arrivals $clocks]
    set branches [clock_branches [dict keys $arrivals]]
    set deepest 0
    dict for {pin branch} $branches { set deepest [expr {max($deepest, [dict get $branch depth])}] }

    for {set depth $deepest} {$depth >= 1} {incr depth -1} {
        set nets [dict create]
        dict for {pin branch} $branches {
            if {[dict get $branch depth] != $depth} continue
            set times [lmap sink [lsort -unique [dict get $branch sinks]] {dict get $arrivals $sink}]
            dict lappend nets [dict get $branch net] [list $pin [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
        set inserted 0
        dict for {net loads} $nets {
            set latest [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
            foreach load $loads {
                lassign $load pin mean
                set count [expr {int(($latest - $mean) / $delay_step)}]
                if {$latest - $mean < $balance_tolerance} continue
                if {$count == 0} { set count 1 }
                for {set i 0} {$i < $count} {incr i} {
                    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                        -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
                    incr delay_count
                    incr inserted
                }
            }
        }
        if {$inserted} { set arrivals [sink_arrivals $clocks] }
    }
}

proc latency_spread {clocks} {
    set arrivals [sink_arrivals $clocks]
    set times [dict values $arrivals]
    return [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
