# ==========================================================================
# model_check.tcl  Port timing of the routed rptr at one corner
# ==========================================================================

set corner $::env(MODEL_CORNER)
set_thread_count $::env(FLOW_CORES)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(MODEL_SRAM_LIB)
read_db $::env(MODEL_ODB)
read_spef $::env(MODEL_SPEF)
read_sdc $::env(MODEL_SDC)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Bare port timing
# --------------------------------------------------------------------------

# The figures are taken as the chip will read the model: propagated clocks
# from the port, no derate, no uncertainty, no port delay or load. Every
# port is then timed against one clock at a time with a delay of zero.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
unset_timing_derate
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set_load 0 [all_outputs]

set csv [open $::env(MODEL_CSV) w]
puts $csv "corner,port,direction,figure,clock,edge,value,load"
proc row {port direction figure {clock ""} {edge ""} {value ""} {load ""}} {
    puts $::csv [join [list $::corner $port $direction $figure $clock $edge $value $load] ,]
}

proc ns {seconds} { return [format %.5f [expr {$seconds * 1e9}]] }

# --------------------------------------------------------------------------
# Clock ports
# --------------------------------------------------------------------------

sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set latency_report [split [sta::redirect_string_end] \n]

set clock_ports {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [$clock sources] { lappend clock_ports [get_full_name $source] $name }
    set start [lsearch -exact $latency_report "Clock $name"]
    foreach edge {rise fall} {
        set header [lsearch -exact -start [expr {max($start, 0)}] $latency_report "$edge -> $edge"]
        set minimum ""
        foreach line [lrange $latency_report $header end] {
            if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> minimum maximum]} break
        }
        if {$start < 0 || $header < 0 || $minimum eq ""} {
            utl::error FLW 962 "No $edge latency of $name in the clock report."
        }
        foreach source [$clock sources] {
            row [get_full_name $source] input clock_min $name $edge $minimum
            row [get_full_name $source] input clock_max $name $edge $maximum
        }
    }
}

# --------------------------------------------------------------------------
# Input and output ports
# --------------------------------------------------------------------------

# Setup is the latest data arrival less the earliest capture clock plus the
# register's setup time, and hold the latest capture clock less the
# earliest data plus the hold time, both from the path slack. A recovery
# check under a max-delay exception has no such slack, so its figure is
# built from the same three parts.
proc input_figures {port clock edge} {
    set period [expr {[$clock period] * 1e9}]
    set found {}
    set ends [find_timing_paths -${edge}_from [get_ports $port] -to $clock -path_delay min_max \
        -group_path_count 1000 -endpoint_path_count 1]
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        set maximum [expr {[$end min_max] eq "max"}]
        if {[$end is_path_delay]} {
            set arrival [ns [$end data_arrival_time]]
            set clock_delay [ns [$end target_clk_delay]]
            set margin [ns [$end margin]]
            set value [expr {$maximum ? $arrival - $clock_delay + $margin : $clock_delay - $arrival + $margin}]
        } elseif {[$end is_check] && [[$end target_clk_edge] transition] eq "^"} {
            set slack [ns [$end slack]]
            set value [expr {$maximum ? $period - $slack : -$slack}]
        } else {
            set value unsupported
        }
        set figure [expr {$maximum ? "setup" : "hold"}]
        if {[dict exists $found $figure]} {
            set known [dict get $found $figure]
            if {$known eq "unsupported" || ($value ne "unsupported" && $value <= $known)} continue
        }
        dict set found $figure $value
    }
    return $found
}

# Clock-to-output is the latest arrival at the port after the launching
# edge, with the port's own net as its load.
proc output_figure {port clock edge} {
    set latest ""
    foreach end [find_timing_paths -from $clock -${edge}_to [get_ports $port] -path_delay max -group_path_count 1] {
        if {[$end is_unconstrained] || [[$end target_clk_edge] transition] ne "^"} continue
        set arrival [ns [$end data_arrival_time]]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    return $latest
}

proc net_load {port} {
    set net [[$::block findBTerm $port] getNet]
    sta::redirect_string_begin
    report_net -digits 6 [$net getName]
    set report [sta::redirect_string_end]
    # A pin whose rise and fall capacitance differ gives a range, and the
    # model takes its upper end.
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?\n} $report -> load - upper]} {
        utl::error FLW 961 "No capacitance for the net of $port."
    }
    return [expr {$upper eq "" ? $load : $upper}]
}

# Supply pins stand in the model without timing.
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        row [$bterm getName] supply supply
    } else {
        lappend signal_ports [$bterm getName]
    }
}

foreach port [lsort $signal_ports] {
    set direction [string tolower [[$block findBTerm $port] getIoType]]
    row $port $direction capacitance "" "" [net_load $port]
    if {[dict exists $clock_ports $port]} continue

    set constant [sta::pin_case_logic_value [sta::find_pin $port]]
    if {$constant in {0 1}} {
        row $port $direction static "" "" $constant
        continue
    }

    set timed 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                set_input_delay 0 -clock $clock [get_ports $port]
                dict for {figure value} [input_figures $port $clock $edge] {
                    row $port input $figure $name $edge $value
                    incr timed
                }
                unset_input_delay -clock $clock [get_ports $port]
            } else {
                set_output_delay 0 -clock $clock [get_ports $port]
                set value [output_figure $port $clock $edge]
                if {$value ne ""} {
                    row $port output clock_to_output $name $edge $value [net_load $port]
                    incr timed
                }
                unset_output_delay -clock $clock [get_ports $port]
            }
        }
    }
    if {!$timed} { row $port $direction untimed }
}
close $csv
