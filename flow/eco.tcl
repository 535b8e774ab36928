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
# Clock balance on extracted wires
# --------------------------------------------------------------------------

# The tree was balanced on placement estimates, and routing moves its
# arrivals by up to 0.3 ns. Its cells are sized again on the extracted
# wires, from the trunk inverters down, and keep their nets. Every wire is
# routed anew below, the clock nets too.
set gate_pattern *dlclkp*
set clock_levels [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(rx_clk|tx_clk|ring_clk)_(leaf|branch|tap|trunk)_[0-9]+$} [$inst getName] -> clock level]} {
        dict lappend clock_levels ${clock}_$level $inst
    } elseif {[string match $gate_pattern [[$inst getMaster] getName]]} {
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(rx_clk|tx_clk|ring_clk)_} [[$iterm getInst] getName] -> clock]} {
                dict lappend clock_levels ${clock}_branch $inst
            }
        }
    }
}
set clock_insts [concat {*}[dict values $clock_levels]]
foreach inst $clock_insts { $inst setDoNotTouch 0 }

set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set balance_steps [list \
    trunk  {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4} 0.60 \
    tap    [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 $delay_cells] 0.35 \
    branch [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 $delay_cells] 0.35 \
    branch [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 $delay_cells] 0.35 \
    leaf   [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 $delay_cells] 0.20 \
    leaf   [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 $delay_cells] 0.20 \
    leaf   [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 $delay_cells] 0.20]

# equalize_level estimates the wires after each trial size, which would
# replace the extracted parasitics here. The estimate is skipped while it
# runs, since a cell of another size keeps its wires.
rename estimate_parasitics estimate_parasitics_kept
proc estimate_parasitics {args} {}
foreach {level sizes slew_limit} $balance_steps {
    set groups {}
    foreach clock {rx_clk tx_clk ring_clk} {
        if {[dict exists $clock_levels ${clock}_$level]} { lappend groups [dict get $clock_levels ${clock}_$level] }
    }
    set changed [equalize_level $groups $sizes $gate_sizes $slew_limit arrival]
    utl::info FLW 802 "Level $level: $changed cells resized, rx_clk [latency_spread rx_clk], tx_clk [latency_spread tx_clk]."
}
rename estimate_parasitics ""
rename estimate_parasitics_kept estimate_parasitics

foreach inst $clock_insts {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Slew, capacitance and timing
# --------------------------------------------------------------------------

# The clock tree keeps its cells and nets, so hold is repaired on data paths only.
set hold_margin 0.03
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_connect
apply_padding
detailed_placement
lassign [clear_of_straps $clock_insts [ord::microns_to_dbu 0.5]] under_straps moved longest
utl::info FLW 803 "$moved clock cells moved off the met4 straps, by up to [ord::dbu_to_microns $longest] um, [llength $under_straps] left under a strap."
foreach inst $clock_insts {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} { $inst setPlacementStatus FIRM }
}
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

# Diodes may land on clock nets, which leave dont_touch for this step
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
foreach net $clock_nets { $net setDoNotTouch 0 }
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterations 3 -ratio_margin 30
foreach net $clock_nets { $net setDoNotTouch 1 }
global_connect
apply_padding
detailed_placement

route_guides $report.congestion

finish_round eco $report $::env(FLOW_BUILD)/8_3_eco.odb
