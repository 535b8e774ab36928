# ==========================================================================
# eco_slew.tcl  Slew and capacitance repair on the routed rptr
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

set ::clock_tree_built 1
# Each round names its input, the parasitics of that input, and its output.
set round $::env(SLEW_ROUND)
load_stage $::env(FLOW_BUILD)/$::env(SLEW_INPUT)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

file mkdir $::env(FLOW_BUILD)/reports
set report $::env(FLOW_BUILD)/reports/$round

source $::env(RPTR_ROOT)/flow/eco_common.tcl
restore_database
lassign [clock_net_classes] upper leaves
read_corner_parasitics $::env(SLEW_PARASITICS)
freeze_nets $upper
report_state $report.before.txt

# --------------------------------------------------------------------------
# Nets over their limits on the extracted wires and antenna misses
# --------------------------------------------------------------------------

# The SRAM address and mask pins count with the limit that the SDC gives
# them, as in sign-off's macro pin list.
sta::redirect_file_begin $report.violators.txt
report_check_types -max_slew -max_capacitance -violators -digits 3
sta::redirect_file_end

set targets [dict create]
set file [open $report.violators.txt]
foreach line [split [read $file] "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    # Brackets are escaped in instance names but not in bus pins
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    set port [$block findBTerm $name]
    if {$pin ne ""} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } elseif {$port ne "NULL"} {
        # A port of the block, such as an output over its slew limit
        set net [$port getNet]
    } else {
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
        if {$iterm eq "NULL"} {
            utl::warn FLW 845 "Pin $name not found."
            continue
        }
        set net [$iterm getNet]
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    dict set targets [$net getName] $net
}
close $file
utl::info FLW 840 "[dict size $targets] signal nets over the slew or capacitance limit."

# The SRAM outputs may drive 0.02756 pF (Liberty). On r32's eco_hold
# database the extraction here gave u_deskew/u_sram_lane0/u_macro/dout1[0]
# 0.0285 pF, as sign-off did, yet the report above left the pin out, and
# the miss reached sign-off. Each SRAM output net is therefore also taken
# when its capacitance at either corner exceeds 90% of that limit.
set sram_output_limit [expr {0.9 * 0.02756e-12}]
set sram_nets 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} continue
        set cap 0.0
        foreach scene [sta::scenes] {
            set cap [expr {max($cap, [$net capacitance $scene max])}]
        }
        if {$cap <= $sram_output_limit} continue
        set db_net [sta::sta_to_db_net $net]
        if {![dict exists $targets [$db_net getName]]} {
            dict set targets [$db_net getName] $db_net
            incr sram_nets
        }
    }
}
utl::info FLW 847 "$sram_nets more SRAM output nets over 90% of their capacitance limit."

# Nets that the antenna passes of the last round could not mend carry a
# long run on one layer, which a diode a pass does not cover. They are
# split in the same way.
check_antennas -report_file $report.antenna_before.txt
set antenna_nets 0
foreach violation [antenna_violations $report.antenna_before.txt] {
    set net [$block findNet [lindex $violation 0]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $targets [$net getName]]} continue
    dict set targets [$net getName] $net
    incr antenna_nets
}
utl::info FLW 843 "$antenna_nets signal nets over the antenna ratio."

# --------------------------------------------------------------------------
# Diodes off, then buffering of those nets alone
# --------------------------------------------------------------------------

# Stacked antenna diodes, each on its own stub of wire, made most of the
# load on the nets over the slew limit. They are removed, the nets are
# split by repair on estimated wires, and the routed antenna passes below
# put back only the diodes that the new wires need. Every other net is
# dont_touch meanwhile, so repair changes nothing else.
set before [cell_states]
# Clock nets and cells are dont_touch from the tree stage on, so the leaf
# nets that no earlier round split are opened for the split and closed
# again with the new buffers, with the first round's limit. No later round
# repairs hold, so a split here moves clock arrivals that no repair sees.
set unsplit {}
foreach net $leaves {
    set names [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {[lsearch -glob $names leaf_split_*] < 0} { lappend unsplit $net }
}
foreach net $unsplit { $net setDoNotTouch 0 }
utl::info FLW 846 "[split_slow_leaves $unsplit 0.185] leaf nets driven through a new buffer."
lassign [clock_net_classes] upper leaves
foreach net $leaves {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[string match leaf_split_* [[$iterm getInst] getName]]} { [$iterm getInst] setDoNotTouch 1 }
    }
}

set removed 0
dict for {name net} $targets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *diode* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 841 "$removed diodes removed."

set held {}
foreach net [$block getNets] {
    if {[dict exists $targets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
}
# Runs of at most 70 um between buffers keep any gate under met1's
# side-area ratio of 400 even where the router lays a run along its
# estimate all on met1: 0.7 um2 of side a micron (0.35 um thick) over the
# library's smallest gate area, 0.126 um2, allows 72 um. The antenna
# passes' diodes do not mend such a run when the router joins them to it
# through met2, since met1 alone then carries the run to the gate.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 70
foreach net $held { $net setDoNotTouch 0 }

# Short nets that were routed long look clean on estimated wires, so the
# driver of every such net also takes the drive strength 4 of its cell, or
# 8 if it has 4 already. A register keeps its place and its clock wire,
# and an SRAM output its limit of 0.028 pF, so each drives a buf_8 beside
# its pin instead.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set resized 0
set added 0
dict for {name net} $targets {
    if {[$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst isDoNotTouch]} continue
        if {[$master isSequential] || [$master isBlock]} {
            set buffer [buffer_after $iterm $buffer_master ${round}_buffer_$added ${round}_net_$added]
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [$inst getLocation] x y }
            $buffer setLocation [expr {round($x)}] [expr {round($y)}]
            $buffer setPlacementStatus PLACED
            incr added
            continue
        }
        if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> stem size]} continue
        set wanted [expr {$size < 4 ? 4 : 8}]
        set stronger [[ord::get_db] findMaster ${stem}_$wanted]
        if {$stronger eq "NULL" || $wanted <= $size} continue
        $inst swapMaster $stronger
        incr resized
    }
}
utl::info FLW 844 "$resized drivers resized, $added buffers added after registers."
global_connect

# --------------------------------------------------------------------------
# Legalization and reroute of what changed
# --------------------------------------------------------------------------

legalize_changed_cells $before
set touched [clear_changed_wires $before]
utl::info FLW 842 "$touched more routed nets cleared for rerouting."

reroute

finish_round $round $report $::env(FLOW_BUILD)/$::env(SLEW_OUTPUT)
