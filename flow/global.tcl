# ==========================================================================
# global.tcl  Scan stitching, port buffers and global placement
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

load_stage $::env(FLOW_BUILD)/4_scan.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top

# --------------------------------------------------------------------------
# SRAM pin registers
# --------------------------------------------------------------------------

# The cell that drives each SRAM input and the cell that takes each read
# output are set just outside the halo, level with the pin, and held there
# while the placer arranges the rest around them. A read word then crosses
# the band inside its capture flop's full cycle, not in the half cycle
# after the falling edge, and the address pins see short, fast edges.
proc pin_partner {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set partners {}
    foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        if {[$iterm isOutputSignal] != [$other isOutputSignal]} { lappend partners [$other getInst] }
    }
    if {[llength $partners] != 1} { return "" }
    set inst [lindex $partners 0]
    if {[string match *conb* [[$inst getMaster] getName]]} { return "" }
    return $inst
}

set row_dbu  [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_dbu [list [ord::microns_to_dbu $macro_halo_x] [ord::microns_to_dbu $macro_halo_y]]
set pinned {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $macro_master} continue
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [string match clk* [[$iterm getMTerm] getName]]} continue
        set partner [pin_partner $iterm]
        if {$partner eq "" || $partner in $pinned} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$partner getMaster] getWidth]
        if {[$pin yMin] <= [$box yMin]} {
            set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - [lindex $halo_dbu 1] - $row_dbu}]]
        } elseif {[$pin yMax] >= [$box yMax]} {
            set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + [lindex $halo_dbu 1]}]]
        } elseif {[$pin xMin] <= [$box xMin]} {
            set location [list [expr {[$box xMin] - [lindex $halo_dbu 0] - $width}] $y]
        } else {
            set location [list [expr {[$box xMax] + [lindex $halo_dbu 0]}] $y]
        }
        $partner setLocation {*}$location
        $partner setPlacementStatus FIRM
        lappend pinned $partner
    }
}
utl::info FLW 411 "[llength $pinned] SRAM pin registers and gates set beside their pins."

# --------------------------------------------------------------------------
# Rough placement for the chain order
# --------------------------------------------------------------------------

global_placement -skip_nesterov_place -density $place_density

# --------------------------------------------------------------------------
# Scan stitching
# --------------------------------------------------------------------------

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
}

proc flop_output {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Removes an unloaded net with its buffer and tie cells, back to the
# first net that still has other loads.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {__(buf|conb)_} [[$inst getMaster] getName]]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ni [list NULL $net]} return
        }
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_driver $input }
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        utl::error FLW 401 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
    }
    dict lappend flops $clock $inst
}

# A flop whose data comes straight from another domain's flop is the first
# stage of a synchronizer, and a chain must not end there.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[$driver findITerm SCD] eq "NULL"} continue
        if {[clock_port [$driver findITerm CLK]] ne $domain} { return 1 }
    }
    return 0
}

set strip [ord::microns_to_dbu $scan_strip]
set chain_lengths {}
dict for {clock ports} $scan_chains {
    if {![dict exists $flops $clock]} {
        utl::error FLW 402 "No scan flops on $clock."
    }

    # Slices of equal count from west to east, one a chain
    set by_x [lsort -integer -index 0 [lmap inst [dict get $flops $clock] {
        list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst
    }]]
    set count [llength $by_x]
    set chains [llength $ports]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set slice [lrange $by_x [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

        # Serpentine through strips from the north edge down
        set keyed {}
        foreach item $slice {
            lassign $item x y inst
            set band [expr {-($y / $strip)}]
            lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
        }
        set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [first_stage [lindex $order $last] $clock]} { incr last -1 }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set port [lindex $ports $chain]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set in_net [$scan_in getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
            $scan_in connect $in_net
        }
        set previous $in_net
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [flop_output $inst]
        }

        # scan_out is tied low in the RTL until this point. The old net keeps
        # the port's name, and the netlist writer would join it to the port
        # again as a second driver, so its tie logic goes with it.
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tie_net ne "NULL"} { remove_dead_driver $tie_net }
        lappend chain_lengths $clock $port [llength $order]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
        }
    }
    if {$loads == 0} { odb::dbInst_destroy $inst }
}

foreach {clock port length} $chain_lengths {
    utl::info FLW 403 [format "Chain %d on %-8s %5d flops." $port $clock $length]
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Case analysis hides scan_en and test_mode from buffer_ports.
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name "${port}_input" -net_name "${port}_buffered"
}
global_connect

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

# Timing-driven placement keeps the buffers of its own repair, which need
# their supplies joined afterwards.
global_placement -timing_driven -density $place_density
global_connect
foreach inst $pinned { $inst setPlacementStatus PLACED }
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Stage checks
# --------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne ""} {
    utl::error FLW 404 "Unconstrained endpoints: [string trim $unconstrained]"
}

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set sram_boxes {}
foreach {name orient gap} $macro_row {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        utl::error FLW 405 "Macro $name is not fixed."
    }
    if {[$inst getOrient] ne $orient} {
        utl::error FLW 406 "Macro $name is [$inst getOrient], not $orient."
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        utl::error FLW 407 "Macro $name lies outside the die."
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 408 "Macro $name is off the manufacturing grid."
    }
    foreach other $sram_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            utl::error FLW 409 "Macro $name overlaps another macro."
        }
    }
    lappend sram_boxes $box
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            utl::error FLW 410 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected."
        }
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

report_worst_slack -max
report_tns -max
report_design_area

mark_stage global
write_db $::env(FLOW_BUILD)/5_global.odb
