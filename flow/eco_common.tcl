# ==========================================================================
# eco_common.tcl  Extraction and reports of repair rounds
# ==========================================================================

# Maximum RC for the slow corner and minimum RC for the fast one, from the
# kit's OpenRCX rules, with the kit's via resistances.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X

proc read_corner_parasitics {name} {
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        read_spef -corner $corner $::env(FLOW_BUILD)/reports/$name.$corner.spef
    }
}

proc extract_corners {name} {
    foreach {corner rules} [list ss_100C_1v60 $::rcx_rules.max.calibre ff_n40C_1v95 $::rcx_rules.min.calibre] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(FLOW_BUILD)/reports/$name.$corner.spef
    }
    read_corner_parasitics $name
}

source $::env(RPTR_ROOT)/flow/clock_tree.tcl

proc report_state {file} {
    # The latency report reads into a variable, which cannot run inside a
    # redirection to a file
    set latencies [lmap clock {rx_clk tx_clk} {list $clock [latency_spread $clock]}]
    sta::redirect_file_begin $file
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach item $latencies { puts "[lindex $item 0] latency at the slow corner: [lindex $item 1]" }
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
}

# Signal nets with wire or vias on met5, counted after each round. Clock
# nets are left out.
proc met5_signal_nets {} {
    set top [[[ord::get_db_tech] findLayer met5] getRoutingLevel]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bad 0
        $paths begin $wire
        while {!$bad && [$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set level [[$via getTopLayer] getRoutingLevel]
                } else {
                    set level [[$shape getTechLayer] getRoutingLevel]
                }
                if {$level >= $top} { set bad 1; break }
            }
        }
        if {$bad} { lappend found $net }
    }
    return $found
}

# Nets whose wires were removed are routed again by a plain global route,
# which skips every routed net and so routes them as on an empty grid. The
# incremental router detoured such nets around congestion instead (3.1 mm
# of guides for a net of 0.2 mm). The clock nets above the leaves are
# frozen by then, so every net routed here takes the signal layers.
source $::env(RPTR_ROOT)/flow/guides.tcl
source $::env(RPTR_ROOT)/flow/clock_freeze.tcl

proc reroute {} {
    set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top -clock $::signal_layer_bottom-$::signal_layer_top
    global_route -allow_congestion
}

# Detailed route of every unrouted net around the frozen clock wires,
# which also keep met5 to themselves
proc route_detail {report} {
    set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top -clock $::signal_layer_bottom-$::signal_layer_top
    clear_special_access
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}

# Unchanged cells are locked, so only new and resized cells move, and
# those keep off the frozen met1 clock shapes.
proc legalize_changed_cells {before} {
    legalize_beside_clock $before
    check_placement_frozen -verbose
}

# Wires of every net on a new or changed cell, returning how many
proc clear_changed_wires {before} {
    set touched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
    return $touched
}

# A diode on the net at the origin of the violating pin's cell, with the
# net's wire removed for the new route
proc add_antenna_diode {net inst name} {
    set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] $name]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm DIODE] connect $net
    $net setDoNotTouch $kept
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    return $diode
}

# Legalization that moves only the placed cells outside the dict fixed
proc legalize_around {fixed} {
    dict for {inst flag} $fixed { $inst setPlacementStatus LOCKED }
    apply_padding
    detailed_placement
    dict for {inst flag} $fixed { $inst setPlacementStatus PLACED }
}

# Net and pin of each violation in an antenna report. The pin is empty
# where the report names none before the violation.
proc antenna_violations {report} {
    set violations {}
    set net ""
    set pin ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $net ne ""} { lappend violations [list $net $pin] }
    }
    close $file
    return $violations
}

# Antenna misses on the routed wires get a diode beside each violating pin,
# and their nets are routed again, at most three times. Diodes placed at global
# route miss nets that the detailed router lengthened or that a repair
# round made anew.
proc fix_routed_antennas {report} {
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 3} {incr pass} {
        check_antennas -report_file $report.antenna_$pass.txt
        set targets [dict create]
        foreach violation [antenna_violations $report.antenna_$pass.txt] {
            lassign $violation net pin
            if {$pin ne ""} { dict set targets "$net $pin" [list $net $pin] }
        }
        utl::info FLW 830 "Pass $pass: [dict size $targets] violating pins on routed nets."
        if {[dict size $targets] == 0} return

        set before [cell_states]
        set count 0
        foreach kind {clock signal} {
            set group [dict filter $targets script {key target} {
                set net [$block findNet [lindex $target 0]]
                expr {($net ne "NULL" && [$net getSigType] eq "CLOCK") == ($kind eq "clock")}
            }]
            if {[dict size $group] == 0} continue
            dict for {key target} $group {
                lassign $target net_name pin_name
                set net [$block findNet $net_name]
                set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
                set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin_name]]}]
                if {$net eq "NULL" || $iterm eq "NULL"} {
                    utl::warn FLW 831 "Antenna target $net_name $pin_name not found."
                    continue
                }
                add_antenna_diode $net [$iterm getInst] "ANTENNA_[file tail $report]_${pass}_$count"
                incr count
            }
            legalize_beside_clock $before
            reroute
        }
        route_detail $report.antenna_$pass.drc.rpt
        utl::info FLW 832 "Pass $pass: $count diodes added."
    }
    check_antennas -report_file $report.antenna.txt
}

# A buffer between the driver pin and every other pin of its net, unplaced
proc buffer_after {driver master name net_name} {
    set block [ord::get_db_block]
    set net [$driver getNet]
    set load_net [odb::dbNet_create $block $net_name]
    set buffer [odb::dbInst_create $block $master $name]
    foreach load [$net getITerms] {
        if {$load eq $driver} continue
        $load disconnect
        $load connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    return $buffer
}

# Leaf nets whose routed wire leaves a clock pin over the limit at
# ss_100C_1v60 get a clkbuf_16 beside their leaf cell, which then drives
# that buffer alone. The leaf cell keeps its size and place, since its input
# wire is frozen. The limit of 0.22 ns keeps the pin within 150 ps at
# tt_025C_1v80, because a clock buffer's output slew at ss is 1.48 to 1.63
# times that at tt for the same load in the Liberty tables. Returns the
# count of nets split.
proc split_slow_leaves {leaves {limit 0.22}} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set count [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] leaf_split_*]]
    set split 0
    foreach net $leaves {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [string match leaf_split_* [[$driver getInst] getName]]} continue
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {[max_load_slew $pin] <= $limit} continue

        set buffer [buffer_after $driver $master leaf_split_$count leaf_split_net_$count]
        [[$buffer findITerm X] getNet] setSigType CLOCK
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr count
        incr split
    }
    global_connect
    return $split
}

# Detailed route and antenna repair, then the round's database and reports
proc finish_round {round report output} {
    route_detail $report.drc.rpt
    fix_routed_antennas $report
    utl::info FLW 821 "[llength [met5_signal_nets]] signal nets with met5 shapes."

    # Extraction drops the router's patches, so the database is written
    # first, with the clock wires still frozen. They are attached again for
    # the extraction.
    mark_stage $round
    write_db $output
    restore_database

    extract_corners ${round}_after
    report_state $report.after.txt
}
