# ==========================================================================
# route.tcl  Global route, repair and antennas
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/7_2_clock.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

file mkdir $::env(FLOW_BUILD)/reports
set report $::env(FLOW_BUILD)/reports/route

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The clock nets above the leaves were routed in detail at the clock-route
# stage and stay frozen from here on. Signals and leaf nets take met1 to
# met4.
source $::env(RPTR_ROOT)/flow/clock_freeze.tcl
restore_database
lassign [clock_net_classes] upper leaves
freeze_nets $upper
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top

# Capacity held back per layer. The locator transfer crosses the macro row
# only in the channels, where met2 and met4 carry it beside the clock ribs,
# and 0.35 on met2 left overflow there once the ribs were restricted.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.00

# The tree's non-default rules made the 3D maze router stop with a heap
# underflow (GRT-0183), so the clock nets route with the default rule.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# The frozen clock nets take their own extraction from the clock-route
# stage, every other net the global route.
proc route_all {name} {
    global_route -congestion_report_file $::report.$name.rpt -critical_nets_percentage 0 -verbose
    estimate_parasitics -global_routing
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        read_spef -corner $corner -increment $::env(FLOW_BUILD)/reports/clock_final.$corner.spef
    }
}


route_all congestion

sta::redirect_file_begin $report.global.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
sta::redirect_file_end

# --------------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------------

# Repair may move a clock gate, whose wires are frozen, so any change to a
# cell on a clock net above the leaves is undone before legalization. Each
# legalization moves only the cells that changed since its snapshot, and
# keeps them off the frozen met1 shapes.
set before [cell_states]
set hold_margin 0.03
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
utl::info FLW 701 "[restore_clock_cells $before $upper] clock cells restored after repair."
legalize_beside_clock $before
route_all congestion_repair

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# Diodes only, because a jumper over a met4 segment lands on met5, which
# signals must not use; clock cells that the antenna repair moves are put
# back (antenna_diodes_beside_clock). Drivers whose nets took diodes are
# repaired here, where the load is added, with a wide slew margin.
utl::info FLW 703 "[antenna_diodes_beside_clock $before $upper 5] clock cells restored after the antenna diodes."

# After repair_antennas the global-route parasitics read as inconsistent
# (EST-0104) to repair_design, so it works on placement estimates here.
estimate_parasitics -placement
set before_slew [cell_states]
repair_design -slew_margin 50 -cap_margin 30
utl::info FLW 702 "[restore_clock_cells $before $upper] clock cells restored after antenna repair."
legalize_beside_clock $before_slew
global_route -congestion_report_file $report.congestion_antenna.rpt -critical_nets_percentage 0 -verbose
check_placement_frozen -verbose
check_antennas -report_file $report.antenna_global.txt

sta::redirect_file_begin $report.global_repaired.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
sta::redirect_file_end

# --------------------------------------------------------------------------
# Guides for detailed routing
# --------------------------------------------------------------------------

mark_stage global_route
write_guides $::env(FLOW_BUILD)/route.guide
write_db $::env(FLOW_BUILD)/8_1_global_route.odb
