# ==========================================================================
# eco.tcl  Repair round on the routed rptr database
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/8_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock met4-met5

file mkdir $::env(FLOW_BUILD)/reports
set report $::env(FLOW_BUILD)/reports/eco

# --------------------------------------------------------------------------
# Parasitics of the routed layout
# --------------------------------------------------------------------------

source $::env(RPTR_ROOT)/flow/eco_common.tcl
extract_corners eco_before

report_state $report.before.txt

# --------------------------------------------------------------------------
# Slew, capacitance and timing
# --------------------------------------------------------------------------

# The clock tree is left as built, so hold is repaired on data paths only.
set hold_margin 0.03
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_connect
apply_padding
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Route again
# --------------------------------------------------------------------------

# Patching the routed wires left non-orthogonal jogs that the detailed
# router refuses (DRT-1010), so every wire is routed anew.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -congestion_report_file $report.congestion.rpt -critical_nets_percentage 0 -verbose

repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterations 3 -ratio_margin 30
global_connect
apply_padding
detailed_placement

source $::env(RPTR_ROOT)/flow/guides.tcl
route_guides $report.congestion

# The router needs met5 in its range for the trunks, as in detail_route.tcl.
set_routing_layers -signal $signal_layer_bottom-met5 -clock met4-met5
detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
clear_met5_signals $report
fix_routed_antennas $report
clear_met5_signals $report.after_antennas

# Extraction drops the router's patches, so the database is written first.
mark_stage eco
write_db $::env(FLOW_BUILD)/8_3_eco.odb

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

extract_corners eco_after
report_state $report.after.txt
