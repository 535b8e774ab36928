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

file mkdir $::env(FLOW_BUILD)/reports
set report $::env(FLOW_BUILD)/reports/$round

# --------------------------------------------------------------------------
# Parasitics of the routed layout
# --------------------------------------------------------------------------

source $::env(RPTR_ROOT)/flow/eco_common.tcl
restore_database
lassign [clock_net_classes] upper leaves

# Extraction would drop the router's patches from every wire of this
# session, so the previous round's own extraction is read instead.
read_corner_parasitics $::env(FIX_PARASITICS)
freeze_nets $upper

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
utl::info FLW 813 "[restore_clock_cells $before $upper] clock cells restored after repair."
global_connect

# --------------------------------------------------------------------------
# Legalization and reroute of what changed
# --------------------------------------------------------------------------

legalize_changed_cells $before
set touched [clear_changed_wires $before]
utl::info FLW 812 "$touched routed nets cleared for rerouting."

# The last round routes every net anew but the frozen clock wires.
set upper_ids [net_ids $upper]
if {$::env(FIX_FULL)} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![dict exists $upper_ids [$net getId]] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
reroute

finish_round $round $report $::env(FLOW_BUILD)/$::env(FIX_OUTPUT)
