# ==========================================================================
# eco_fix.tcl  Repair round that reroutes only what changed
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
# Each round names its input, the parasitics of that input, and its output.
set round $::env(FIX_ROUND)
load_stage $::env(FLOW_BUILD)/$::env(FIX_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock met4-met5

file mkdir $::env(FLOW_BUILD)/reports
set report $::env(FLOW_BUILD)/reports/$round

# --------------------------------------------------------------------------
# Parasitics of the routed layout
# --------------------------------------------------------------------------

source $::env(RPTR_ROOT)/flow/eco_common.tcl

# Extraction would drop the router's patches from every wire of this
# session, so the previous round's own extraction is read instead.
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $::env(FLOW_BUILD)/reports/$::env(FIX_PARASITICS).$corner.spef
}

report_state $report.before.txt

# Cells as they stand before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# --------------------------------------------------------------------------
# Slew, capacitance and hold
# --------------------------------------------------------------------------

# Nets that carry many antenna diodes are buffered, with the same margins
# as a fresh repair. The last round takes the wider hold margin, which is
# kept against the sign-off's own extraction.
set hold_margin $::env(FIX_HOLD_MARGIN)
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_connect

# --------------------------------------------------------------------------
# Legalization and reroute of what changed
# --------------------------------------------------------------------------

# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
apply_padding
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
utl::info FLW 812 "$touched routed nets cleared for rerouting."

# The last round routes every net anew, trunks and signals apart as at
# global route.
if {$::env(FIX_FULL)} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    route_guides $report.congestion
} else {
    reroute signal {}
}

# The router needs met5 in its range for the trunks, as in detail_route.tcl.
set_routing_layers -signal $signal_layer_bottom-met5 -clock met4-met5
detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
fix_routed_antennas $report
utl::info FLW 821 "[llength [met5_signal_nets]] signal nets with met5 shapes."

# Extraction drops the router's patches, so the database is written first.
mark_stage $round
write_db $::env(FLOW_BUILD)/$::env(FIX_OUTPUT)

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

extract_corners ${round}_after
report_state $report.after.txt
