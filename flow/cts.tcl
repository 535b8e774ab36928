# ==========================================================================
# cts.tcl  Clock trunks, leaf trees and post-tree repair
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
# Macro row and tap sites
# --------------------------------------------------------------------------

set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend sram_boxes [$inst getBBox] }
}
set sram_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $sram_boxes]
set core [$block getCoreArea]
set row_dbu  [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_ly [[lindex $sram_boxes 0] yMin]
set macro_uy [[lindex $sram_boxes 0] yMax]
set row_centre [expr {($macro_ly + $macro_uy) / 2}]

# Site k lies west of macro k: the west zone, the five channels, the east
# zone. Each has a tap just outside the halo in the north and south band.
set site_x [list [expr {([$core xMin] + [[lindex $sram_boxes 0] xMin]) / 2}]]
foreach left [lrange $sram_boxes 0 end-1] right [lrange $sram_boxes 1 end] {
    lappend site_x [expr {([$left xMax] + [$right xMin]) / 2}]
}
lappend site_x [expr {([[lindex $sram_boxes end] xMax] + [$core xMax]) / 2}]

set halo_y_dbu [ord::microns_to_dbu $macro_halo_y]
set tap_y [dict create \
    north [expr {$macro_uy + $halo_y_dbu + $row_dbu}] \
    south [expr {$macro_ly - $halo_y_dbu - 2 * $row_dbu}]]

# --------------------------------------------------------------------------
# Trunk plan
# --------------------------------------------------------------------------

# Sites that each clock may use, in spines of one driver each. rx_clk runs
# the whole row in two spines, so that neither driver sees more than about
# 0.7 pF of met5 and rib wire. tx_clk serves the reframing read side and
# the east zone only.
set trunks {
    rx_clk {{0 1 2 3} {4 5 6}}
    tx_clk {{4 5 6}}
}
set root_cell  sky130_fd_sc_hd__clkbuf_16
set tap_cell   sky130_fd_sc_hd__clkbuf_8
set leaf_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

proc place_at {inst x y} {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] $y
    $inst setPlacementStatus PLACED
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# --------------------------------------------------------------------------
# Trunks of rx_clk and tx_clk
# --------------------------------------------------------------------------

set tap_nets {}
set trunk_insts {}
set trunk_nets {}
dict for {clock spines} $trunks {
    set port_net [[$block findBTerm $clock] getNet]
    $port_net setSigType CLOCK
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $row_dbu * $row_dbu}]
    set root_x [expr {[$pin_box xMin] < [$core xMin] ? [$core xMin] + 4 * $row_dbu : [$core xMax] - 4 * $row_dbu}]
    set allowed [concat {*}$spines]

    # Every sink goes to the nearest allowed site in its own band.
    set sinks [dict create]
    foreach iterm [$port_net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set band [expr {$y >= $row_centre ? "north" : "south"}]
        set best ""
        foreach site $allowed {
            set distance [expr {abs($x - [lindex $site_x $site])}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $site] }
        }
        dict lappend sinks "[lindex $best 1] $band" $iterm
    }

    set spine_index 0
    foreach spine $spines {
        set spine_net [clock_net "${clock}_spine$spine_index"]
        set root [odb::dbInst_create $block [$db findMaster $root_cell] "${clock}_root$spine_index"]
        [$root findITerm A] connect $port_net
        [$root findITerm X] connect $spine_net
        place_at $root $root_x [expr {$pin_y + ($spine_index % 2 ? $row_dbu : -$row_dbu)}]
        lappend trunk_insts $root
        lappend trunk_nets $spine_net

        foreach site $spine {
            foreach band {north south} {
                if {![dict exists $sinks "$site $band"]} continue
                set tap_net [clock_net "${clock}_tap${site}_$band"]
                set tap [odb::dbInst_create $block [$db findMaster $tap_cell] "${clock}_tap${site}_${band}_buffer"]
                [$tap findITerm A] connect $spine_net
                [$tap findITerm X] connect $tap_net
                place_at $tap [lindex $site_x $site] [dict get $tap_y $band]
                foreach iterm [dict get $sinks "$site $band"] {
                    $iterm disconnect
                    $iterm connect $tap_net
                }
                lappend trunk_insts $tap
                lappend tap_nets $tap_net
                utl::info FLW 601 [format "%s tap %d %s: %d sinks." $clock $site $band \
                    [llength [dict get $sinks "$site $band"]]]
            }
        }
        incr spine_index
    }
    lappend trunk_nets $port_net
}
global_connect

# --------------------------------------------------------------------------
# Leaf trees
# --------------------------------------------------------------------------

# Nets behind a clock gate get a tree only when listed. A gate with a few
# registers drives them itself at its largest size instead. Eight flops
# on one sdlclkp_4 already gave 174 ps of clock-pin slew at tt, so only
# gates of four or fewer do. ring_clk is small enough for one tool-built
# tree from its north pin.
set small_gate_sinks 4
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set gated_nets {}
set small_gates 0
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    $net setSigType CLOCK
    if {[llength [$net getITerms]] - 1 <= $small_gate_sinks} {
        $inst swapMaster [$db findMaster $gate_cell]
        incr small_gates
    } else {
        lappend gated_nets [$net getName]
    }
}
utl::info FLW 605 "$small_gates clock gates drive their registers directly."
set ring_net [[$block findBTerm ring_clk] getNet]
$ring_net setSigType CLOCK
set tree_nets [concat [lmap net $tap_nets {$net getName}] $gated_nets [list [$ring_net getName]]]

# Leaf clusters of 20 to 25 flops on a clkbuf_8 reached 167 ps of clock-pin
# slew at tt against 150, so clusters are kept to 12 within 40 um.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $leaf_cells -root_buf sky130_fd_sc_hd__clkbuf_8 \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 40
global_connect

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

set_propagated_clock [all_clocks]
apply_padding
detailed_placement

# --------------------------------------------------------------------------
# Latency balancing
# --------------------------------------------------------------------------

# The tool balances each listed net alone, so gated branches, small taps and
# the SRAM clock pins land up to 2 ns apart. Delay buffers are inserted from
# the leaves upwards, each on the highest branch that is early as a whole.
# The trunks are timed on their global routes, since the placement estimate
# takes every clock wire as met3.
set ::clock_tree_built 1
set slow_corner  ss_100C_1v60
set delay_cell   sky130_fd_sc_hd__clkbuf_2
set delay_step   0.25
set balance_tolerance 0.08
set delay_count  0

source $::env(RPTR_ROOT)/flow/clock_balance.tcl

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.00
global_route -allow_congestion -critical_nets_percentage 0
estimate_parasitics -global_routing
foreach clocks {rx_clk tx_clk ring_clk} {
    utl::info FLW 602 "$clocks latency before balancing: [latency_spread $clocks]."
    for {set pass 1} {$pass <= 3} {incr pass} {
        global_route -start_incremental
        balance_clock $clocks
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
    }
    utl::info FLW 603 "$clocks latency after balancing: [latency_spread $clocks]."
}
utl::info FLW 604 "$delay_count clock delay buffers inserted."
global_connect

set_dont_touch [get_cells [lmap inst $trunk_insts {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
apply_padding
detailed_placement
foreach inst $trunk_insts { $inst setPlacementStatus FIRM }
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
