# ==========================================================================
# eco.tcl  Repair round on the routed rptr database
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/8_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

file mkdir $::env(FLOW_BUILD)/reports
set report $::env(FLOW_BUILD)/reports/eco

# --------------------------------------------------------------------------
# Parasitics of the routed layout
# --------------------------------------------------------------------------

source $::env(RPTR_ROOT)/flow/eco_common.tcl
restore_database
lassign [clock_net_classes] upper leaves

# The route stage's extraction of this database; an extraction here would
# drop the router's patches from the clock wires, which this round keeps.
read_corner_parasitics route_after

report_state $report.before.txt

# Frozen from here on: the routers keep the clock wires, and legalization
# keeps the cells that move off their met1 shapes
freeze_nets $upper

# --------------------------------------------------------------------------
# Slew, capacitance and timing
# --------------------------------------------------------------------------

# The clock tree keeps its cells and wires, so hold is repaired on data
# paths only.
set before [cell_states]

# A cell under a frozen met1 shape has no access to its pins. In r29 the
# clock route's met1 wire from tx_clk_tap_14 to its antenna diode ran over
# the pins of u_encoder0/_2092_, and the route stage kept four shorts there
# to its last iteration. Such cells leave the snapshot, so that the round's
# legalization moves them off the shapes.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_under [dict create]
foreach rect [frozen_met1_rects] {
    lassign $rect x1 y1 x2 y2
    for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
        dict lappend rows_under $row $rect
    }
}
set freed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if {![dict exists $rows_under $row]} continue
    foreach rect [dict get $rows_under $row] {
        lassign $rect x1 y1 x2 y2
        if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
            dict unset before [$inst getName]
            incr freed
            break
        }
    }
}
utl::info FLW 807 "$freed cells under frozen met1 shapes free to move."
# Clock nets and cells are dont_touch from the tree stage on, so the leaf
# nets are opened for the split and closed again with the new buffers. The
# limit keeps 0.035 ns below the 0.22 ns that holds 150 ps at tt, for the
# change that this round's reroute makes to the other leaf wires: on r28's
# routed database, leaves under 0.22 ns before the round reached 0.253 ns
# after it. The hold rounds that follow see the new clock arrivals.
foreach net $leaves { $net setDoNotTouch 0 }
utl::info FLW 806 "[split_slow_leaves $leaves 0.185] leaf nets driven through a new buffer."
lassign [clock_net_classes] upper leaves
foreach net $leaves {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[string match leaf_split_* [[$iterm getInst] getName]]} { [$iterm getInst] setDoNotTouch 1 }
    }
}

set hold_margin 0.03
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
utl::info FLW 803 "[restore_clock_cells $before $upper] clock cells restored after repair."
legalize_changed_cells $before

# --------------------------------------------------------------------------
# Route again
# --------------------------------------------------------------------------

# Patching the routed wires left non-orthogonal jogs that the detailed
# router refuses (DRT-1010), so every wire but the frozen clock wires is
# routed anew.
set upper_ids [net_ids $upper]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $upper_ids [$net getId]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
global_route -congestion_report_file $report.congestion_first.rpt -critical_nets_percentage 0 -verbose

# Diodes on the new global route, with clock cells that the antenna repair
# moves put back (antenna_diodes_beside_clock)
utl::info FLW 804 "[antenna_diodes_beside_clock $before $upper 3] clock cells restored after the antenna diodes."
global_route -congestion_report_file $report.congestion.rpt -critical_nets_percentage 0 -verbose

finish_round eco $report $::env(FLOW_BUILD)/8_3_eco.odb
