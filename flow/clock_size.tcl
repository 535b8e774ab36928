# ==========================================================================
# clock_size.tcl  Tree sizing on the routed clock wires
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/$::env(CLOCK_INPUT)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

source $::env(RPTR_ROOT)/flow/eco_common.tcl
source $::env(RPTR_ROOT)/flow/clock_freeze.tcl
restore_database
lassign [clock_net_classes] upper leaves

# The signatures that the final stage compares are taken before the
# extraction below, which drops the router's patches from the wires in this
# session (the database is not written here).
set signatures [wire_signatures $upper]

file mkdir $::env(FLOW_BUILD)/reports
set round $::env(CLOCK_ROUND)
set report $::env(FLOW_BUILD)/reports/clock_$round

# --------------------------------------------------------------------------
# Extraction with the sign-off's rules
# --------------------------------------------------------------------------

# The leaf nets are routed later with the signals, so they keep the
# placement estimate here. A trial that routed them alone for the estimate
# stopped in extraction on a short to a pin (ODB-0390).
estimate_parasitics -placement
foreach {corner rules} [list ss_100C_1v60 $rcx_rules.max.calibre ff_n40C_1v95 $rcx_rules.min.calibre] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(FLOW_BUILD)/reports/clock_$round.$corner.spef
}
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner -increment $::env(FLOW_BUILD)/reports/clock_$round.$corner.spef
}

proc level_report {file title} {
    set lines [lmap clock {rx_clk tx_clk ring_clk} {format "%-8s %s" $clock [latency_spread $clock]}]
    set channel [open $file a]
    puts $channel "$title"
    foreach line $lines { puts $channel "  $line" }
    close $channel
}
file delete $report.latency.txt
level_report $report.latency.txt "Latency at ss_100C_1v60 on the routed clock wires, before sizing"

# --------------------------------------------------------------------------
# Sizing
# --------------------------------------------------------------------------

# The same steps as at the tree stage, by arrival from the trunk down, with
# the extracted wires kept while trial sizes are timed. The new masters are
# written out and put in by the next routing pass, which routes the nets
# on the changed cells again.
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
set masters [dict create {*}[concat {*}[lmap inst $clock_insts {list [$inst getName] [[$inst getMaster] getName]}]]]
foreach inst $clock_insts { $inst setDoNotTouch 0 }

set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set gate_sizes   {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set trunk_sizes  {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
set tap_sizes    [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 $delay_cells]
set branch_sizes [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 $delay_cells]
set leaf_sizes   [concat sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 $delay_cells]
# The taps may drive the branch buffers with slews of up to 0.45 ns, so
# that a tap ahead of ungated branches can take a slower cell and match the
# taps ahead of clock gates. Gate CLK pins keep 0.35 ns, which holds them
# within the 150 ps clock-pin limit at tt_025C_1v80.
set balance_steps [list \
    trunk  $trunk_sizes  0.60 "" \
    tap    $tap_sizes    0.45 0.35 \
    branch $branch_sizes 0.35 "" \
    branch $branch_sizes 0.35 "" \
    leaf   $leaf_sizes   0.20 "" \
    leaf   $leaf_sizes   0.20 "" \
    leaf   $leaf_sizes   0.20 ""]

set swaps {}
if {$::env(CLOCK_SIZE_APPLY)} {
    rename estimate_parasitics estimate_parasitics_kept
    proc estimate_parasitics {args} {}
    foreach {level sizes slew_limit pin_limit} $balance_steps {
        set groups {}
        foreach clock {rx_clk tx_clk ring_clk} {
            if {[dict exists $clock_levels ${clock}_$level]} { lappend groups [dict get $clock_levels ${clock}_$level] }
        }
        set changed [equalize_level $groups $sizes $gate_sizes $slew_limit arrival $pin_limit]
        utl::info FLW 652 "Level $level: $changed cells resized, rx_clk [latency_spread rx_clk], tx_clk [latency_spread tx_clk]."
    }
    rename estimate_parasitics ""
    rename estimate_parasitics_kept estimate_parasitics
    level_report $report.latency.txt "After sizing, on the same wires"
    foreach inst $clock_insts {
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $masters [$inst getName]]} { lappend swaps [list [$inst getName] $master] }
    }
}
set channel [open $::env(FLOW_BUILD)/$::env(CLOCK_SWAPS) w]
foreach swap $swaps { puts $channel $swap }
close $channel
utl::info FLW 653 "[llength $swaps] clock cells to resize."

# --------------------------------------------------------------------------
# Reports of the routed clock nets
# --------------------------------------------------------------------------

set off [off_layer_nets $upper 2.72]
utl::info FLW 654 "[llength $off] clock nets above the leaves with wire off met4 and met5 beyond pin access."
set channel [open $report.wires.txt w]
puts $channel [join $signatures "\n"]
close $channel
