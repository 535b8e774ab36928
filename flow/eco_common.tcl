# ==========================================================================
# eco_common.tcl  Extraction and reports of repair rounds
# ==========================================================================

# Maximum RC for the slow corner and minimum RC for the fast one, from the
# kit's OpenRCX rules, with the kit's via resistances.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X

proc extract_corners {name} {
    foreach {corner rules} [list ss_100C_1v60 $::rcx_rules.max.calibre ff_n40C_1v95 $::rcx_rules.min.calibre] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(FLOW_BUILD)/reports/$name.$corner.spef
    }
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        read_spef -corner $corner $::env(FLOW_BUILD)/reports/$name.$corner.spef
    }
}

source $::env(RPTR_ROOT)/flow/clock_tree.tcl

proc report_state {file} {
    sta::redirect_file_begin $file
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach clock {rx_clk tx_clk} { puts "$clock latency at the slow corner: [latency_spread $clock]" }
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
}

# Signal nets with wire or vias on met5, which the detailed router can
# still take off its guides. Clock nets above the leaves are left out.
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

# Routes such nets again on guides of met1 to met4, at most twice. The
# detailed router keeps met5 in its range for the trunks.
proc clear_met5_signals {report} {
    for {set pass 1} {$pass <= 2} {incr pass} {
        set nets [met5_signal_nets]
        utl::info FLW 820 "Pass $pass: [llength $nets] signal nets with met5 shapes."
        if {[llength $nets] == 0} return
        set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top -clock met4-met5
        global_route -start_incremental
        foreach net $nets { odb::dbWire_destroy [$net getWire] }
        global_route -end_incremental -allow_congestion
        set_routing_layers -signal $::signal_layer_bottom-met5 -clock met4-met5
        detailed_route -output_drc $report.met5_$pass.drc.rpt -droute_end_iter 64 -verbose 1
    }
    utl::info FLW 821 "[llength [met5_signal_nets]] signal nets keep met5 shapes."
}
