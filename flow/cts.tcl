# ==========================================================================
# cts.tcl  Clock trees, their balancing and post-tree repair
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

load_stage $::env(FLOW_BUILD)/6_detail.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Only nets that clock no register directly take the clock layers, so the
# trunks and the upper levels of every leaf tree stay on met4 and met5.
set trunk_layer_bottom met4
set trunk_layer_top    met5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $trunk_layer_bottom-$trunk_layer_top

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# Every register and SRAM clock pin of a clock sits at the same depth. A
# clock gate takes its clock at the branch level and drives leaf buffers,
# never registers. rx_clk and tx_clk add taps and trunk inverters above the
# branches, and ring_clk's root drives its branches itself.
set gate_pattern  *dlclkp*
set gate_cell     sky130_fd_sc_hd__sdlclkp_4
set root_cell     sky130_fd_sc_hd__clkbuf_16
set branch_cell   sky130_fd_sc_hd__clkbuf_16
set leaf_cell     sky130_fd_sc_hd__clkbuf_8
set leaf_sinks    12
set leaf_span     [ord::microns_to_dbu 60]
set branch_leaves 8
set branch_span   [ord::microns_to_dbu 150]
set gate_leaves   2
set gate_span     [ord::microns_to_dbu 75]
set clock_cells   [dict create]
set clock_levels  [dict create]
source $::env(RPTR_ROOT)/flow/clock_tree.tcl

set upper_levels [list sky130_fd_sc_hd__clkbuf_16 10 [ord::microns_to_dbu 300] tap]
set trunk_cell  sky130_fd_sc_hd__clkinv_16
set trunk_loads 8
set core [$block getCoreArea]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_insts {}
foreach {clock levels} [list rx_clk $upper_levels tx_clk $upper_levels ring_clk {}] {
    set bterm [$block findBTerm $clock]
    set port_net [$bterm getNet]
    $port_net setSigType CLOCK
    set root_net [odb::dbNet_create $block ${clock}_root_net]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    # A root that feeds trunk inverters inverts too, so the taps get the
    # port's edge
    set master [expr {[llength $levels] ? $trunk_cell : $root_cell}]
    set root [odb::dbInst_create $block [$db findMaster $master] ${clock}_root]
    [$root findITerm A] connect $port_net
    [$root findITerm [expr {[llength $levels] ? "Y" : "X"}]] connect $root_net

    # The root sits just inside the core beside the pin
    lassign [item_centre [lindex [$bterm getBPins] 0]] pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin] + 4 * $row_dbu), [$core xMax] - 4 * $row_dbu)}]
    set y [expr {min(max($pin_y, [$core yMin] + 2 * $row_dbu), [$core yMax] - 2 * $row_dbu) / $row_dbu * $row_dbu}]
    place_centred $root $x $y

    set upper [build_clock_tree $clock $root_net $levels]
    if {[llength $levels]} { lappend upper {*}[build_trunk $clock $root_net $trunk_cell $trunk_loads] }
    lappend trunk_insts $root {*}$upper
}
global_connect
utl::info FLW 605 "Clock tree cells: $clock_cells."

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

set_propagated_clock [all_clocks]
apply_padding
detailed_placement

# --------------------------------------------------------------------------
# Latency balancing
# --------------------------------------------------------------------------

# Cells of one level are sized down where they come early, from the taps to
# the leaves, so that every level ends as close to its latest cell as the
# sizes allow. Clock wires are estimated on met5, where all but the leaf
# nets are routed.
set ::clock_tree_built 1
set_wire_rc -clock -layer met5
estimate_parasitics -placement
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set gate_sizes   {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set leaf_sizes   [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 $delay_cells]
set branch_sizes [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 $delay_cells]
set tap_sizes    [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 $delay_cells]

# Leaves first take sizes of equal delay, which fixes the loads above them.
# The upper levels are then matched on arrival from the top, and the leaves
# last, three times, since their sizes move the branch delays a little.
set trunk_sizes  {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
set balance_steps [list \
    trunk  $trunk_sizes  0.60 arrival \
    leaf   $leaf_sizes   0.20 delay \
    tap    $tap_sizes    0.35 arrival \
    branch $branch_sizes 0.35 arrival \
    branch $branch_sizes 0.35 arrival \
    leaf   $leaf_sizes   0.20 arrival \
    leaf   $leaf_sizes   0.20 arrival \
    leaf   $leaf_sizes   0.20 arrival]
foreach clock {rx_clk tx_clk ring_clk} {
    utl::info FLW 602 "$clock latency before balancing: [latency_spread $clock]."
}
foreach {level sizes slew_limit mode} $balance_steps {
    set groups {}
    foreach clock {rx_clk tx_clk ring_clk} {
        if {[dict exists $clock_levels ${clock}_$level]} { lappend groups [dict get $clock_levels ${clock}_$level] }
    }
    set changed [equalize_level $groups $sizes $gate_sizes $slew_limit $mode]
    utl::info FLW 606 "Level $level by $mode: $changed cells resized."
}
foreach clock {rx_clk tx_clk ring_clk} {
    utl::info FLW 603 "$clock latency after balancing: [latency_spread $clock]."
}
global_connect

# No later step resizes, moves or adds a cell on a clock net. Clock gates
# stay free, since repair must buffer their enable nets, which a gate that
# is dont_touch refuses (ODB-1211).
set clock_insts {}
foreach inst [lsort -unique [concat $trunk_insts {*}[dict values $clock_levels]]] {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} { lappend clock_insts $inst }
}
foreach inst $clock_insts { $inst setDoNotTouch 1 }
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { $net setDoNotTouch 1 }
}
apply_padding
detailed_placement

# Clock cells of every level stand clear of the met4 straps, so that free
# met4 tracks lie above them. The other cells are then legalized around
# them.
set clock_cells_all [lsort -unique [concat $trunk_insts {*}[dict values $clock_levels]]]
lassign [clear_of_straps $clock_cells_all [ord::microns_to_dbu 0.5]] under_straps moved longest
utl::info FLW 608 "$moved clock cells moved off the met4 straps, by up to [ord::dbu_to_microns $longest] um, [llength $under_straps] of [llength $clock_cells_all] left under a strap."
foreach inst $clock_insts { $inst setPlacementStatus FIRM }
detailed_placement
write_db $::env(FLOW_BUILD)/7_1_tree.odb

# --------------------------------------------------------------------------
# Port budgets against the built tree
# --------------------------------------------------------------------------

read_sdc $::env(RPTR_ROOT)/constraints/rptr_func.sdc

# scan_en and test_mode stay free for repair as before, but now count from
# each clock's mean arrival like every other port. Against the ideal edge
# their hold would fail by the whole insertion delay.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach clock {rx_clk tx_clk ring_clk} {
    unset_input_delay -clock $clock [get_ports {scan_en test_mode}]
    set_input_delay 0.0 {*}[at_mean_arrival $clock] -add_delay [get_ports {scan_en test_mode}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

set hold_margin 0.03
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_connect

apply_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $::env(FLOW_BUILD)/reports
set report $::env(FLOW_BUILD)/reports/cts

report_clock_skew -setup -scenes ss_100C_1v60 > $report.skew.txt
report_clock_skew -hold -scenes ff_n40C_1v95 >> $report.skew.txt
report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 10 -digits 3 > $report.setup.txt
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 10 -digits 3 > $report.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt

sta::redirect_file_begin $report.summary.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
sta::redirect_file_end

mark_stage cts
write_db $::env(FLOW_BUILD)/7_cts.odb
