# ==========================================================================
# rules_report.tcl  Manufacturability rules of a placed or routed rptr
# ==========================================================================

# Rule values
set reserved_layer     met3
set pad_inputs         4
set pad_sites          1
set signal_layers      {met1 met2 met3 met4}
set trunk_layers       {met4 met5}
set start_utilization  0.45
set utilization_slack  0.005

# A trunk net reaches its cell pins through a via stack and a short jog on
# the lower layers. Lower-layer wire within one row height of a pin of the
# net counts as pin access, anything beyond it as routing.
set pin_reach_um 2.72
set gcell_um     6.9

set root  $::env(RPTR_ROOT)
set kit   $::env(PDK_ROOT)/sky130A/libs.ref
set sram  sky130_sram_1kbyte_1rw1r_32x256_8

# wire_patches reads the router's patches (RECT entries of a wire), which
# odb's path walk leaves out
source $root/flow/clock_freeze.tcl

read_db $::env(RULES_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }

set passed 0
set failed 0
proc judge {ok item detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-14s %s" $item $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-14s %s" $item $detail]
    }
}

# --------------------------------------------------------------------------
# Fault planting
# --------------------------------------------------------------------------

# With RULES_PLANT set, one fault is planted in a copy of the database and
# the copy is written to RULES_COPY. The report itself runs on that copy in
# a fresh session.

proc find_via {one other} {
    foreach via [$::tech getVias] {
        set pair [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {$pair eq [list $one $other] || $pair eq [list $other $one]} { return $via }
    }
    utl::error RPT 1 "No via between $one and $other."
}

proc rect {x1 y1 x2 y2} {
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    return $rect
}

# Draws a wire through the points, with a via where the layer changes
proc draw_wire {net points} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set layer ""
    foreach {layer_name x y} $points {
        if {$layer eq ""} {
            $encoder newPath [$::tech findLayer $layer_name] ROUTED
            $encoder addPoint $x $y
        } else {
            if {$layer_name ne $layer} { $encoder addTechVia [find_via $layer $layer_name] }
            if {[list $x $y] ne $last} { $encoder addPoint $x $y }
        }
        set layer $layer_name
        set last [list $x $y]
    }
    $encoder end
}

proc first_signal_net {} {
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 && [$net getWire] eq "NULL"} {
            return $net
        }
    }
    utl::error RPT 2 "No unrouted signal net to plant a wire on."
}

proc band_row_middle {} {
    set macro_low  [tcl::mathfunc::min {*}[lmap inst [$::block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : 1e12}}]]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $macro_low} { return [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]] }
    }
    utl::error RPT 3 "No row below the macros."
}

if {[info exists ::env(RULES_PLANT)]} {
    set fault $::env(RULES_PLANT)
    set core [$block getCoreArea]
    switch $fault {
        track {
            lassign [band_row_middle] x y
            draw_wire [first_signal_net] [list met3 [expr {$x + 20000}] $y met3 [expr {$x + 40000}] $y]
        }
        track_patch {
            # A met3 wire two tracks (1.36 um) below the reserved track at
            # the row middle, and a router patch from it up across the track
            lassign [band_row_middle] x y
            set low [expr {$y - 1360}]
            set encoder [odb::dbWireEncoder]
            $encoder begin [odb::dbWire_create [first_signal_net]]
            $encoder newPath [$tech findLayer met3] ROUTED
            $encoder addPoint [expr {$x + 20000}] $low
            $encoder addPoint [expr {$x + 40000}] $low
            $encoder addRect -140 -140 140 1500
            $encoder end
        }
        padding {
            # The right neighbour of a padded scan flop is moved up against it
            set done 0
            foreach inst [$block getInsts] {
                if {[$inst findITerm SCD] eq "NULL"} continue
                set inputs 0
                foreach mterm [[$inst getMaster] getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { incr inputs }
                }
                if {$inputs < $pad_inputs} continue
                set box [$inst getBBox]
                set neighbour ""
                foreach other [$block getInsts] {
                    set other_box [$other getBBox]
                    if {[$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax]} continue
                    if {$neighbour eq "" || [$other_box xMin] < [[$neighbour getBBox] xMin]} { set neighbour $other }
                }
                if {$neighbour eq "" || [[$neighbour getMaster] getType] ne "CORE"} continue
                $neighbour setPlacementStatus PLACED
                $neighbour setLocation [$box xMax] [[$neighbour getBBox] yMin]
                set done 1
                break
            }
            if {!$done} { utl::error RPT 4 "No padded scan flop with a movable neighbour." }
        }
        clock_bad -
        clock_good {
            # rx_clk gets a root buffer, so its port net is above the leaf
            # level, and that net gets a route.
            set port_net [[$block findBTerm rx_clk] getNet]
            set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
            set buffer [odb::dbInst_create $block $master planted_root_buffer]
            set leaf_net [odb::dbNet_create $block planted_rx_clk_leaf]
            foreach iterm [$port_net getITerms] { $iterm disconnect; $iterm connect $leaf_net }
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm X] connect $leaf_net
            set pin_box [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set x0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            $buffer setLocation [expr {$x0 + 100000}] [expr {$y - 1360}]
            $buffer setPlacementStatus PLACED
            if {$fault eq "clock_good"} {
                draw_wire $port_net [list met4 $x0 $y met5 [expr {$x0 + 100000}] $y met4 [expr {$x0 + 100000}] [expr {$y - 2000}]]
            } else {
                draw_wire $port_net [list met4 $x0 $y met4 [expr {$x0 + 20000}] $y met3 [expr {$x0 + 20000}] $y \
                    met2 [expr {$x0 + 20000}] $y met2 [expr {$x0 + 100000}] $y]
            }
        }
        signal_bad {
            lassign [band_row_middle] x y
            draw_wire [first_signal_net] [list met4 [expr {$x + 20000}] [expr {$y + 10000}] \
                met5 [expr {$x + 20000}] [expr {$y + 10000}] met5 [expr {$x + 60000}] [expr {$y + 10000}]]
        }
        signal_good {
            lassign [band_row_middle] x y
            draw_wire [first_signal_net] [list met2 [expr {$x + 20000}] [expr {$y + 10000}] \
                met2 [expr {$x + 20000}] [expr {$y + 30000}]]
        }
        utilization {
            # The outline grows by a tenth of the core width
            set die [$block getDieArea]
            set grow [expr {([$core xMax] - [$core xMin]) / 10}]
            $block setDieArea [rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
            $block setCoreArea [rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow}] [$core yMax]]
        }
        default { utl::error RPT 5 "Unknown fault $fault." }
    }
    write_db $::env(RULES_COPY)
    puts "planted $fault in $::env(RULES_COPY)"
    exit 0
}

puts "database $::env(RULES_ODB)"

# --------------------------------------------------------------------------
# Reserved met3 tracks
# --------------------------------------------------------------------------

# Band rows are the rows above and below the macro row. In each, the met3
# track nearest the row middle is reserved across the whole die width.
set layer [$tech findLayer $reserved_layer]
set macro_low  ""
set macro_high ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$macro_low eq "" || [$box yMin] < $macro_low}   { set macro_low [$box yMin] }
    if {$macro_high eq "" || [$box yMax] > $macro_high} { set macro_high [$box yMax] }
}

set grid [$block findTrackGrid $layer]
set tracks [expr {$grid eq "NULL" ? {} : [lsort -integer -unique [$grid getGridY]]}]
set reserved {}
set band_row_height ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$macro_low eq "" || ([$box yMax] > $macro_low && [$box yMin] < $macro_high)} continue
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set index [lsearch -sorted -integer -bisect $tracks $middle]
    set nearest {}
    foreach candidate [lrange $tracks [expr {max($index, 0)}] [expr {$index + 1}]] {
        if {$nearest eq "" || abs($candidate - $middle) < abs($nearest - $middle)} { set nearest $candidate }
    }
    if {$nearest ne ""} { lappend reserved $nearest }
    set band_row_height [expr {[$box yMax] - [$box yMin]}]
}
set reserved [lsort -integer -unique $reserved]

# A shape blocks a track when it comes closer than the minimum spacing to
# the wire that the track would carry.
set corridor [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set die [$block getDieArea]
set examined 0
set blocked_shapes 0
set blocked_tracks [dict create]
set blocked_kinds  [dict create]
set examples {}

proc check_box {kind x1 y1 x2 y2} {
    global reserved corridor die examined blocked_shapes blocked_tracks blocked_kinds examples
    incr examined
    if {$x2 <= [$die xMin] || $x1 >= [$die xMax]} return
    set index [lsearch -sorted -integer -bisect $reserved [expr {$y1 - $corridor}]]
    set hit 0
    foreach y [lrange $reserved [expr {max($index, 0)}] end] {
        if {$y - $corridor >= $y2} break
        if {$y + $corridor <= $y1} continue
        dict set blocked_tracks $y 1
        set hit 1
    }
    if {$hit} {
        incr blocked_shapes
        dict incr blocked_kinds $kind
        if {[llength $examples] < 3} {
            lappend examples [format "%s (%.2f %.2f)" $kind [um $x1] [um $y1]]
        }
    }
}

# Met3 boxes of a via placed at its origin
proc check_via {kind via x y} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $::layer} continue
        check_box $kind [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

proc via_of {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return $via
}

# Routing wires and vias, and the router's patches, which the later items
# read again from net_patches
set net_patches [dict create]
proc patches_of {name} {
    return [expr {[dict exists $::net_patches $name] ? [dict get $::net_patches $name] : {}}]
}
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set step  [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [via_of $shape]
                set via_box [$via getBBox]
                check_via wire $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}]
            } elseif {[$shape getTechLayer] eq $layer} {
                check_box wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    set patches [wire_patches $wire]
    if {[llength $patches]} { dict set net_patches [$net getName] $patches }
    foreach patch $patches {
        lassign $patch patch_layer x1 y1 x2 y2
        if {[$patch_layer getName] eq $reserved_layer} { check_box patch $x1 $y1 $x2 $y2 }
    }
}

# Power and other special wiring
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                check_via power $via $x $y
            } elseif {[$box getTechLayer] eq $layer} {
                check_box power [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                check_box pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Fill
foreach fill [$block getFills] {
    if {[$fill getTechLayer] ne $layer} continue
    set rect [$fill getRect]
    check_box fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Cells with met3 geometry count with their whole outline
set met3_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $met3_masters $name]} {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        }
        dict set met3_masters $name [expr {[llength [lsearch -all -inline [lmap box $boxes {$box getTechLayer}] $layer]] > 0}]
    }
    if {[dict get $met3_masters $name]} {
        set box [$inst getBBox]
        check_box cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

set period [expr {[llength $tracks] > 1 && $band_row_height ne "" ?
    round(double($band_row_height) / ([lindex $tracks 1] - [lindex $tracks 0])) : 0}]
set kinds [join [lmap {kind count} $blocked_kinds {set _ "$count $kind"}] ", "]
judge [expr {[llength $reserved] > 0 && $period == 4 && $blocked_shapes == 0}] tracks \
    [format "%d of %d %s shapes on %d of %d reserved tracks (one in %d)%s%s" $blocked_shapes $examined \
        $reserved_layer [dict size $blocked_tracks] [llength $reserved] $period \
        [expr {$kinds eq "" ? "" : ": $kinds"}] [expr {$examples eq "" ? "" : ", at [join $examples {, }]"}]]

# --------------------------------------------------------------------------
# Padding
# --------------------------------------------------------------------------

# Fill and decap cells carry no signal pin and stand in free sites, so they
# are no neighbours. Well taps are.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set master_kind [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set inputs 0
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { incr inputs }
        }
        if {[$master isBlock]} {
            set kind other
        } elseif {$inputs >= $pad_inputs} {
            set kind padded
        } elseif {$signals == 0 && [$master getType] ne "CORE_WELLTAP"} {
            set kind fill
        } else {
            set kind cell
        }
        dict set master_kind [$master getName] $kind
    }
}

set rows [dict create]
foreach inst [$block getInsts] {
    set kind [dict get $master_kind [[$inst getMaster] getName]]
    if {$kind in {fill other} || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $kind [$inst getName]]
}

set padded_count 0
set tight {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set last [expr {[llength $cells] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $cells $index] x1 x2 kind name
        if {$kind ne "padded"} continue
        incr padded_count
        if {($index > 0 && $x1 - [lindex $cells $index-1 1] < $pad_sites * $site_width) ||
            ($index < $last && [lindex $cells $index+1 0] - $x2 < $pad_sites * $site_width)} {
            lappend tight $name
        }
    }
}
judge [expr {$padded_count > 0 && [llength $tight] == 0}] padding \
    [format "%d cells with %d or more inputs, %d with a neighbour within %d site%s" $padded_count $pad_inputs \
        [llength $tight] $pad_sites [expr {[llength $tight] ? ": [join [lrange $tight 0 2] { }]" : ""}]]

# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------

# Register clock pins come from Liberty. A clock net is at the leaf level
# when it clocks a register or macro directly, as the global router counts
# it, so set_routing_layers -clock governs exactly the other clock nets.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_sdc $root/constraints/rptr_func.sdc

set pin_roles [dict create]
proc register_clock {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::pin_roles $key]} {
        set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
        dict set ::pin_roles $key [expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}]
    }
    return [dict get $::pin_roles $key]
}

proc sequential {master} {
    foreach mterm [$master getMTerms] {
        set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[$mterm getName]] 0]
        if {$lib_pin ne "" && [get_property $lib_pin is_register_clock]} { return 1 }
    }
    return 0
}

# Clocks pass through buffers, inverters and clock gates, and stop at
# every cell that holds a register clock pin.
set sequential_masters [dict create]
set clock_nets [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getName]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[register_clock $iterm]} { set leaf 1; continue }
        set master [[$iterm getInst] getMaster]
        if {![dict exists $sequential_masters [$master getName]]} {
            dict set sequential_masters [$master getName] [sequential $master]
        }
        if {[dict get $sequential_masters [$master getName]] || [$master isBlock]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    dict set clock_nets [$net getName] [list $net $leaf]
}

# --------------------------------------------------------------------------
# Clock nets above the leaf level
# --------------------------------------------------------------------------

set trunk_levels [lmap name $trunk_layers {[$tech findLayer $name] getRoutingLevel}]
set low_level [tcl::mathfunc::min {*}$trunk_levels]
set high_level [tcl::mathfunc::max {*}$trunk_levels]
set reach [expr {round($pin_reach_um * $dbu)}]

# Off-layer segments are sorted by cause: nets too short to leave the pin
# gcells, jogs within one gcell of a pin area, ends under a met4 strap where
# the via stack to met4 is blocked, and the rest.
set gcell [expr {round($gcell_um * $dbu)}]
set strap_columns {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met4"} continue
            if {[$sbox yMax] - [$sbox yMin] > [$sbox xMax] - [$sbox xMin]} {
                lappend strap_columns [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}

proc segment_cause {x1 y1 x2 y2 areas span} {
    if {$span <= 2 * $::gcell} { return short_net }
    foreach area $areas {
        lassign $area ax1 ay1 ax2 ay2
        if {$x1 >= $ax1 - $::gcell && $y1 >= $ay1 - $::gcell &&
            $x2 <= $ax2 + $::gcell && $y2 <= $ay2 + $::gcell} { return pin_gcell }
    }
    foreach column $::strap_columns {
        lassign $column cx1 cx2
        foreach x [list $x1 $x2] {
            if {$x >= $cx1 - $::gcell / 4 && $x <= $cx2 + $::gcell / 4} { return under_strap }
        }
    }
    return other
}

# Whether the box lies inside one of the pin neighbourhoods
proc inside_area {x1 y1 x2 y2 areas} {
    foreach area $areas {
        lassign $area ax1 ay1 ax2 ay2
        if {$x1 >= $ax1 && $y1 >= $ay1 && $x2 <= $ax2 && $y2 <= $ay2} { return 1 }
    }
    return 0
}

# Counts a segment or patch of a trunk net on the given routing level when it
# lies off the trunk layers beyond pin access; returns whether it counted
proc off_layer_shape {level x1 y1 x2 y2 areas span} {
    if {$level >= $::low_level && $level <= $::high_level} { return 0 }
    if {$level < $::low_level && [inside_area $x1 $y1 $x2 $y2 $areas]} { return 0 }
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    set cause [segment_cause $x1 $y1 $x2 $y2 $areas $span]
    dict incr ::cause_count $cause
    dict incr ::cause_length $cause $length
    incr ::off_segments
    incr ::off_length $length
    return 1
}

set cause_count  [dict create short_net 0 pin_gcell 0 under_strap 0 other 0]
set cause_length [dict create short_net 0 pin_gcell 0 under_strap 0 other 0]

set trunk_count 0
set trunk_routed 0
set off_segments 0
set off_patches 0
set off_length 0
set off_nets {}
dict for {name entry} $clock_nets {
    lassign $entry net leaf
    if {$leaf} continue
    incr trunk_count
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr trunk_routed

    # Pin neighbourhoods of the net
    set areas {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }

    set xs {}
    set ys {}
    foreach area $areas {
        lassign $area ax1 ay1 ax2 ay2
        lappend xs $ax1 $ax2
        lappend ys $ay1 $ay2
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) - 2 * $reach}]

    set bad 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set via [via_of $shape]
                set level [[$via getTopLayer] getRoutingLevel]
                if {$level > $high_level} { incr bad; incr off_segments }
                continue
            }
            if {[off_layer_shape [[$shape getTechLayer] getRoutingLevel] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $areas $span]} { incr bad }
        }
    }
    foreach patch [patches_of $name] {
        lassign $patch patch_layer x1 y1 x2 y2
        if {[off_layer_shape [$patch_layer getRoutingLevel] $x1 $y1 $x2 $y2 $areas $span]} {
            incr bad
            incr off_patches
        }
    }
    if {$bad} { lappend off_nets $name }
}

if {$trunk_count == 0} {
    judge 0 clock_layers "not routed, no clock net above the leaf level (no clock tree)"
} elseif {$trunk_routed == 0} {
    judge 0 clock_layers "not routed: $trunk_count clock nets above the leaf level carry no wire"
} else {
    judge [expr {$trunk_routed == $trunk_count && $off_segments == 0}] clock_layers \
        [format "%d of %d clock nets above the leaf level routed, %d segments (%.1f um, %d of them patches) off %s beyond pin access%s" \
            $trunk_routed $trunk_count $off_segments [um $off_length] $off_patches [join $trunk_layers " and "] \
            [expr {[llength $off_nets] ? ": [join [lrange $off_nets 0 2] { }]" : ""}]]
    puts [format "  causes: short nets %d (%.1f um), pin gcells %d (%.1f um), under met4 straps %d (%.1f um), other %d (%.1f um)" \
        {*}[concat {*}[lmap cause {short_net pin_gcell under_strap other} {
            list [dict get $cause_count $cause] [um [dict get $cause_length $cause]]
        }]]]
}

# --------------------------------------------------------------------------
# Signal layers
# --------------------------------------------------------------------------

# Every net that is neither supply nor a clock net above the leaf level
# counts as signal. Cell pins sit on li1, so an li1 to met1 via is pin
# access, while any li1 or met5 wire or a via to met5 is not.
set signal_levels [lmap name $signal_layers {[$tech findLayer $name] getRoutingLevel}]
set signal_low  [tcl::mathfunc::min {*}$signal_levels]
set signal_high [tcl::mathfunc::max {*}$signal_levels]

set signal_count 0
set signal_routed 0
set outside 0
set outside_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $clock_nets [$net getName]] && ![lindex [dict get $clock_nets [$net getName]] 1]} continue
    incr signal_count
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr signal_routed
    set bad 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set level [[[via_of $shape] getTopLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
                if {$level < $signal_low} { set level 0 }
            }
            if {$level == 0 || $level > $signal_high} { incr bad; incr outside }
        }
    }
    foreach patch [patches_of [$net getName]] {
        set level [[lindex $patch 0] getRoutingLevel]
        if {$level < $signal_low || $level > $signal_high} { incr bad; incr outside }
    }
    if {$bad} { lappend outside_nets [$net getName] }
}

if {$signal_routed == 0} {
    judge 0 signal_layers "not routed: $signal_count signal nets carry no wire"
} else {
    judge [expr {$outside == 0}] signal_layers \
        [format "%d of %d signal nets routed, %d shapes outside %s to %s%s" $signal_routed $signal_count $outside \
            [lindex $signal_layers 0] [lindex $signal_layers end] \
            [expr {[llength $outside_nets] ? ": [join [lrange $outside_nets 0 2] { }]" : ""}]]
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

# Cells, taps and macros over the core, as at the first floorplan. Fill
# and decap are left out, so the figure can only grow from the start.
set instance_area 0.0
foreach inst [$block getInsts] {
    if {[dict get $master_kind [[$inst getMaster] getName]] eq "fill"} continue
    set box [$inst getBBox]
    set instance_area [expr {$instance_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set core [$block getCoreArea]
set utilization [expr {$instance_area / ([um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]])}]
judge [expr {$utilization >= $start_utilization - $utilization_slack}] utilization \
    [format "%.2f%% of the core (cells, taps and macros), %.0f%% at the start" \
        [expr {100 * $utilization}] [expr {100 * $start_utilization}]]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
