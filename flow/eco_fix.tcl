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
read_corner_parasitics $::env(FIX_PARASITICS)

report_state $report.before.txt

# Cells as they stand before the edits
set before [cell_states]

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

legalize_changed_cells $before
set touched [clear_changed_wires $before]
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

finish_round $round $report $::env(FLOW_BUILD)/$::env(FIX_OUTPUT)
