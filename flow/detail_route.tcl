# ==========================================================================
# detail_route.tcl  Detailed route and antenna check of rptr
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/8_1_global_route.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The clock nets above the leaves are frozen, so every net that the router
# routes stays on met1 to met4.
source $::env(RPTR_ROOT)/flow/clock_freeze.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
clear_special_access

file mkdir $::env(FLOW_BUILD)/reports
set report $::env(FLOW_BUILD)/reports/route

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1

# Long routed nets can break the ratio again. They are only reported here,
# because a jumper would put a signal on met5 and a diode placed after
# routing would sit in another cell's padding.
check_antennas -report_file $report.antenna_detail.txt

mark_stage route
write_db $::env(FLOW_BUILD)/8_2_route.odb

# The first repair round reads this extraction. Extraction drops the
# router's patches from every attached wire, so it runs here, after the
# database is written; in r27 the round extracted its own input and kept
# the frozen clock wires without their patches (874 met3 areas under the
# minimum at sign-off).
source $::env(RPTR_ROOT)/flow/eco_common.tcl
restore_database
extract_corners route_after
