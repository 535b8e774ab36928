# ==========================================================================
# final.tcl  Fill, final database and extracted timing of rptr
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_BUILD)/8_7_eco_slew2.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Clock wires
# --------------------------------------------------------------------------

# The frozen clock wires are attached again, and each must still match the
# wire that the clock-route stage left, with every cell on it in the same
# place, orientation and size.
source $::env(RPTR_ROOT)/flow/clock_freeze.tcl
restore_database
lassign [clock_net_classes] upper leaves
file mkdir $::env(FLOW_BUILD)/reports
set channel [open $::env(FLOW_BUILD)/reports/final.clock_wires.txt w]
puts $channel [join [wire_signatures $upper] "\n"]
close $channel
set channel [open $::env(FLOW_BUILD)/reports/clock_final.wires.txt]
set routed [split [string trim [read $channel]] "\n"]
close $channel
set final [wire_signatures $upper]
set changed 0
foreach line $final {
    if {[lsearch -exact $routed $line] < 0} { incr changed }
}
set shapes_routed [tcl::mathop::+ {*}[lmap line $routed {lindex $line 1}]]
set shapes_final [tcl::mathop::+ {*}[lmap line $final {lindex $line 1}]]
utl::info FLW 901 "Clock wires above the leaves: $shapes_routed shapes after the clock route, $shapes_final now, $changed of [llength $final] nets changed in wire or cells."
if {$changed || [llength $final] != [llength $routed]} {
    utl::error FLW 902 "Frozen clock wires or their cells changed after the clock route."
}

# --------------------------------------------------------------------------
# Filler cells
# --------------------------------------------------------------------------

# Plain fill only, since decap cells placed after routing can break spacing
# to the wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

# The router's patches are lost in extraction, so the views are written
# first.
mark_stage final
write_db $::env(FLOW_BUILD)/6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
write_verilog $::env(FLOW_BUILD)/6_final.v

# --------------------------------------------------------------------------
# Routing layers by net kind
# --------------------------------------------------------------------------

# A clock net above the leaf level feeds only clock buffers. Signals must
# stay on met1 to met4 and those clock nets on met4 and met5.
proc trunk_net {net} {
    if {[$net getSigType] ne "CLOCK"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

set signal_top   [[[ord::get_db_tech] findLayer $signal_layer_top] getRoutingLevel]
set trunk_bottom [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
set trunks 0
set lengths [dict create trunk_low 0.0 trunk_high 0.0 signal_high 0.0]
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set trunk [trunk_net $net]
    incr trunks $trunk
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set level [[$shape cget -layer] getRoutingLevel]
            set length [ord::dbu_to_microns [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]]
            if {$trunk} {
                set kind [expr {$level < $trunk_bottom ? "trunk_low" : "trunk_high"}]
            } elseif {[$net getSigType] ne "CLOCK" && $level > $signal_top} {
                set kind signal_high
            } else {
                continue
            }
            dict set lengths $kind [expr {[dict get $lengths $kind] + $length}]
        }
    }
}
file mkdir $::env(FLOW_BUILD)/reports
set layers [open $::env(FLOW_BUILD)/reports/final.layers.txt w]
puts $layers [format "%-44s %10d" "clock nets above the leaf level" $trunks]
puts $layers [format "%-44s %10.1f um" "  their wire on met4 and met5" [dict get $lengths trunk_high]]
puts $layers [format "%-44s %10.1f um" "  their wire below met4 (pin access)" [dict get $lengths trunk_low]]
puts $layers [format "%-44s %10.1f um" "signal wire above $signal_layer_top" [dict get $lengths signal_high]]
close $layers

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/6_final.spef
read_spef $::env(FLOW_BUILD)/6_final.spef
set report $::env(FLOW_BUILD)/reports/final

report_checks -path_delay max -scenes ss_100C_1v60 -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $report.setup.txt
report_checks -path_delay min -scenes ff_n40C_1v95 -group_path_count 10 -digits 3 > $report.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt
report_clock_skew -setup > $report.skew.txt
report_clock_skew -hold >> $report.skew.txt

sta::redirect_file_begin $report.summary.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
sta::redirect_file_end
