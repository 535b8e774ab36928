# ==========================================================================
# clock_tree.tcl  Clock tree levels built by grouping
# ==========================================================================

proc item_centre {item} {
    set box [$item getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items (each {x y payload}) across the longer side until a group
# has at most max_count items and spans at most max_span dbu. Groups come
# out in whole multiples of max_count where the count decides.
proc split_groups {items max_count max_span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $max_count && max($width, $height) <= $max_span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {max(2, int(ceil(double([llength $items]) / $max_count)))}]
    set cut [expr {max(1, int(round(double([llength $items]) * ($groups / 2) / $groups)))}]
    return [concat [split_groups [lrange $sorted 0 $cut-1] $max_count $max_span] \
                   [split_groups [lrange $sorted $cut end] $max_count $max_span]]
}

proc group_centre {group} {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc place_centred {inst x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Moves the input pins of one level behind new buffers on net, one buffer
# at the centre of each group. Returns the new buffers.
proc group_level {net iterms master_name max_count max_span prefix} {
    global clock_cells clock_levels
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set items [lmap iterm $iterms {concat [item_centre $iterm] [list $iterm]}]
    if {[llength $items] == 0} { return {} }
    set buffers {}
    foreach group [split_groups $items $max_count $max_span] {
        dict incr clock_cells $prefix
        set name ${prefix}_[dict get $clock_cells $prefix]
        set inst [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        place_centred $inst {*}[group_centre $group]
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $out
        }
        lappend buffers $inst
        dict lappend clock_levels $prefix $inst
    }
    return $buffers
}

# A gate with more leaves than a branch takes is copied, one copy for each
# group of leaves, so that its registers keep the common depth. Every copy
# shares the gate's enable and test inputs.
proc split_gate {gate max_count max_span} {
    global clock_cells
    set block [ord::get_db_block]
    set gclk [[$gate findITerm GCLK] getNet]
    set items {}
    foreach iterm [$gclk getITerms] {
        if {![$iterm isOutputSignal]} { lappend items [concat [item_centre $iterm] [list $iterm]] }
    }
    set copies [list $gate]
    set index 0
    foreach group [split_groups $items $max_count $max_span] {
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin ne "GCLK" && [$iterm getNet] ne "NULL"} { [$copy findITerm $pin] connect [$iterm getNet] }
            }
            set net [odb::dbNet_create $block "[$gclk getName]_copy$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend copies $copy
            dict incr clock_cells gate_copy
        }
        place_centred $copy {*}[group_centre $group]
        incr index
    }
    return $copies
}

# Input pins on net other than its driver, split into clock gates and the rest
proc net_loads {net} {
    global gate_pattern
    set gates {}
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match $gate_pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend others $iterm
        }
    }
    return [list $gates $others]
}

# Whole tree of one clock below its root: leaves, then gates and branch
# buffers side by side, then the upper levels that are given.
proc build_clock_tree {clock root_net upper_levels} {
    global gate_cell leaf_cell branch_cell leaf_sinks leaf_span branch_leaves branch_span gate_leaves gate_span
    set db [ord::get_db]
    lassign [net_loads $root_net] gate_pins sinks
    set level2 {}
    foreach pin $gate_pins {
        set gate [$pin getInst]
        $gate swapMaster [$db findMaster $gate_cell]
        set gclk [[$gate findITerm GCLK] getNet]
        $gclk setSigType CLOCK
        group_level $gclk [lindex [net_loads $gclk] 1] $leaf_cell $leaf_sinks $leaf_span ${clock}_leaf
        foreach copy [split_gate $gate $gate_leaves $gate_span] {
            lappend level2 [$copy findITerm CLK]
            dict lappend ::clock_levels ${clock}_branch $copy
        }
    }
    set leaves [group_level $root_net $sinks $leaf_cell $leaf_sinks $leaf_span ${clock}_leaf]
    set branches [group_level $root_net [lmap leaf $leaves {$leaf findITerm A}] $branch_cell $branch_leaves $branch_span ${clock}_branch]
    set loads [concat $level2 [lmap branch $branches {$branch findITerm A}]]
    set upper {}
    foreach {cell max_count max_span prefix} $upper_levels {
        set level [group_level $root_net $loads $cell $max_count $max_span ${clock}_$prefix]
        set loads [lmap inst $level {$inst findITerm A}]
        lappend upper {*}$level
    }
    return $upper
}

# Resizes the cells of one level so that the arrivals at their outputs come
# as close to a common target as the sizes allow. Clock gates take gate
# sizes and buffers the level's buffer and delay cells. Each size is timed
# on the whole level at once, because a swapped cell keeps no wire
# estimate until the next estimate. Each group, one clock's cells, has a
# target of its own. Sizes that break the slew limit at their loads are
# skipped, and pin_limit, where given, holds at clock gate CLK pins.
proc equalize_level {groups buffer_sizes gate_sizes slew_limit {mode arrival} {pin_limit ""}} {
    global gate_pattern
    set db [ord::get_db]
    set cells [dict create]
    foreach inst [concat {*}$groups] {
        if {[string match $gate_pattern [[$inst getMaster] getName]]} {
            dict set cells $inst [list CLK GCLK $gate_sizes]
        } elseif {[[$inst getMaster] findMTerm Y] ne "NULL"} {
            dict set cells $inst [list A Y $buffer_sizes]
        } else {
            dict set cells $inst [list A X $buffer_sizes]
        }
    }
    set inputs [dict create]
    dict for {inst cell} $cells {
        dict set inputs $inst [get_property [get_pins [$inst getName]/[lindex $cell 0]] arrival_max_rise]
    }
    set trials [tcl::mathfunc::max [llength $buffer_sizes] [llength $gate_sizes]]
    set timing [dict create]
    for {set trial 0} {$trial < $trials} {incr trial} {
        dict for {inst cell} $cells {
            set sizes [lindex $cell 2]
            $inst swapMaster [$db findMaster [lindex $sizes [expr {min($trial, [llength $sizes] - 1)}]]]
        }
        estimate_parasitics -placement
        dict for {inst cell} $cells {
            lassign $cell in out sizes
            if {$trial >= [llength $sizes]} continue
            set name [$inst getName]
            set delay [expr {[get_property [get_pins $name/$out] arrival_max_rise] - [get_property [get_pins $name/$in] arrival_max_rise]}]
            set time [expr {$mode eq "delay" ? $delay : [dict get $inputs $inst] + $delay}]
            set slew [max_load_slew [get_pins $name/$out]]
            if {$pin_limit ne ""} {
                set slew [expr {max($slew, [max_load_slew [get_pins $name/$out] $gate_pattern] * $slew_limit / $pin_limit)}]
            }
            dict set timing $inst [lindex $sizes $trial] [list $time $slew]
        }
    }

    # A delay target is the median delay of the second size. An arrival
    # target is the one, among the fastest arrivals of the group, that
    # leaves the narrowest spread once every cell takes its best size.
    set changed 0
    foreach group $groups {
        if {$mode eq "delay"} {
            set times [lsort -real [lmap inst $group {
                lindex [dict get $timing $inst [lindex [dict get $cells $inst] 2 1]] 0
            }]]
            set candidates [list [lindex $times [expr {[llength $times] / 2}]]]
        } else {
            set candidates [lsort -unique -real [lmap inst $group {
                lindex [dict get $timing $inst [lindex [dict get $cells $inst] 2 0]] 0
            }]]
        }
        set best_spread ""
        foreach target $candidates {
            set choice [dict create]
            foreach inst $group {
                set sizes [lindex [dict get $cells $inst] 2]
                set best [lindex $sizes 0]
                set best_error [expr {abs($target - [lindex [dict get $timing $inst $best] 0])}]
                foreach size [lrange $sizes 1 end] {
                    lassign [dict get $timing $inst $size] arrival slew
                    if {$slew <= $slew_limit && abs($target - $arrival) < $best_error} {
                        set best $size
                        set best_error [expr {abs($target - $arrival)}]
                    }
                }
                dict set choice $inst $best
            }
            set times [lmap inst $group {lindex [dict get $timing $inst [dict get $choice $inst]] 0}]
            set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
            if {$mode eq "delay" || $best_spread eq "" || $spread < $best_spread} {
                set best_spread $spread
                set best_choice $choice
            }
        }
        dict for {inst size} $best_choice {
            $inst swapMaster [$db findMaster $size]
            if {$size ne [lindex [dict get $cells $inst] 2 0]} { incr changed }
        }
    }
    estimate_parasitics -placement
    return $changed
}

proc max_load_slew {pin {master_pattern *}} {
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $load direction] ne "input"} continue
        if {![string match $master_pattern [get_property [get_cells -of_objects $load] ref_name]]} continue
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    return $worst
}

# Rising-edge latency range and skew of a clock at the slow corner
proc latency_spread {clock} {
    set text ""
    sta::with_output_to_variable text [list report_clock_latency -clocks $clock -scenes ss_100C_1v60 -digits 3]
    set rise [lindex [split [string map [list "fall -> fall" \x01] $text] \x01] 0]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $rise -> low high] ||
        ![regexp -line {^\s*(-?[0-9.]+)\s+skew\s*$} $rise -> skew]} {
        utl::error FLW 607 "Latency report of $clock not read."
    }
    return "$low to $high ns, skew $skew ns"
}

# --------------------------------------------------------------------------
# Trunk and strap clearance
# --------------------------------------------------------------------------

# A y that keeps a cell of the given height out of the macro halos at x
proc clear_of_macros {x y height} {
    set halo [ord::microns_to_dbu 10]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x < [$box xMin] - $halo || $x > [$box xMax] + $halo} continue
        if {$y + $height <= [$box yMin] - $halo || $y >= [$box yMax] + $halo} continue
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - $halo - $height}]
        } else {
            set y [expr {[$box yMax] + $halo}]
        }
    }
    return $y
}

# The root beside the pin drives inverters at the middle of the span of
# its loads, and each inverter one run of loads in x order, at most
# max_count of them. The root's run thus ends at the middle.
proc build_trunk {clock root_net master_name max_count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set items [lsort -integer -index 0 [lmap iterm [lindex [net_loads $root_net] 1] {concat [item_centre $iterm] [list $iterm]}]]
    set count [expr {int(ceil(double([llength $items]) / $max_count))}]
    set xs [lmap item $items {lindex $item 0}]
    set middle_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set middle_y [clear_of_macros $middle_x [lindex [group_centre $items] 1] [$master getHeight]]
    set trunk {}
    for {set index 0} {$index < $count} {incr index} {
        set group [lrange $items [expr {$index * [llength $items] / $count}] [expr {($index + 1) * [llength $items] / $count - 1}]]
        dict incr ::clock_cells ${clock}_trunk
        set name ${clock}_trunk_[dict get $::clock_cells ${clock}_trunk]
        set inst [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        [$inst findITerm A] connect $root_net
        [$inst findITerm Y] connect $out
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $out
        }
        place_centred $inst [expr {int($middle_x + ($index - ($count - 1) / 2.0) * [$master getWidth])}] $middle_y
        lappend trunk $inst
        dict lappend ::clock_levels ${clock}_trunk $inst
    }
    return $trunk
}

# x ranges of the vertical met4 power straps, each with its y range
proc strap_spans {} {
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4"} continue
                if {[$wire getDY] > [$wire getDX]} {
                    lappend spans [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
                }
            }
        }
    }
    return $spans
}

# Moves each cell to the nearest site, by x and y distance together and at
# most reach_um away, where no met4 strap comes within margin of it and no
# fixed cell or other clock cell lies. The site may lie in the cell's own
# row segment or in a row segment above or below; a cell that changes rows
# takes the row's orientation. A cell with no such site within reach stays
# where it is. Returns the cells left under a strap, the cells moved and
# the longest move in dbu.
proc clear_of_straps {insts margin {reach_um 20.0}} {
    set reach [ord::microns_to_dbu $reach_um]
    set block [ord::get_db_block]
    set first_row [lindex [$block getRows] 0]
    set site [[$first_row getSite] getWidth]
    set origin [lindex [$first_row getOrigin] 0]
    set spans [strap_spans]
    # Row segments by their lower edge: {x_min x_max orientation}
    set row_segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set row_ys [lsort -integer [dict keys $row_segments]]
    # Occupied x ranges by row: fixed cells, then the clock cells
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set boxes [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        dict set boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$inst isFixed]} { dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst] }
    }
    set left {}
    set moved 0
    set longest 0
    foreach inst $insts {
        lassign [dict get $boxes $inst] x_min y_min x_max y_max
        set width [expr {$x_max - $x_min}]
        set height [expr {$y_max - $y_min}]
        set best ""
        set best_cost ""
        set low_index [lsearch -sorted -integer -bisect $row_ys [expr {$y_min - $reach - 1}]]
        foreach y [lrange $row_ys [expr {$low_index + 1}] end] {
            if {$y > $y_min + $reach} break
            set room [expr {$reach - abs($y - $y_min)}]
            set window_low [expr {$x_min - $room}]
            set window_high [expr {$x_min + $room}]
            # x ranges that the cell's origin must not enter (open intervals)
            set blocked {}
            foreach span $spans {
                lassign $span low high bottom top
                if {$top <= $y || $bottom >= $y + $height} continue
                if {$high + $margin < $window_low || $low - $margin - $width > $window_high} continue
                lappend blocked [list [expr {$low - $margin - $width}] [expr {$high + $margin}]]
            }
            if {[dict exists $occupied $y]} {
                foreach range [dict get $occupied $y] {
                    lassign $range low high other
                    if {$other eq $inst} continue
                    if {$high < $window_low || $low - $width > $window_high} continue
                    lappend blocked [list [expr {$low - $width}] $high]
                }
            }
            foreach segment [dict get $row_segments $y] {
                lassign $segment segment_low segment_high orientation
                set low [expr {max($segment_low, $window_low)}]
                set high [expr {min($segment_high - $width, $window_high)}]
                if {$low > $high} continue
                # The nearest free site lies at the cell's own x, at an end
                # of the segment or at an edge of a blocked range.
                set candidates [list $x_min $segment_low [expr {$segment_high - $width}]]
                foreach range $blocked {
                    lassign $range range_low range_high
                    lappend candidates [expr {$origin + int(floor(double($range_low - $origin) / $site)) * $site}]
                    lappend candidates [expr {$origin + int(ceil(double($range_high - $origin) / $site)) * $site}]
                }
                foreach x $candidates {
                    if {$x < $low || $x > $high} continue
                    if {$x < $segment_low || $x + $width > $segment_high} continue
                    set cost [expr {abs($x - $x_min) + abs($y - $y_min)}]
                    if {$best_cost ne "" && $cost >= $best_cost} continue
                    set free 1
                    foreach range $blocked {
                        if {$x > [lindex $range 0] && $x < [lindex $range 1]} { set free 0; break }
                    }
                    if {$free} {
                        set best [list $x $y $orientation]
                        set best_cost $cost
                    }
                }
            }
        }
        if {$best eq ""} {
            lappend left $inst
        } elseif {$best_cost > 0} {
            lassign $best x y orientation
            # Its entry in the occupied ranges moves with it
            set entries [dict get $occupied $y_min]
            set index [lsearch -exact -index 2 $entries $inst]
            if {$index >= 0} { dict set occupied $y_min [lreplace $entries $index $index] }
            if {$y != $y_min} { $inst setOrient $orientation }
            $inst setLocation $x $y
            set box [$inst getBBox]
            dict set boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
            incr moved
            set longest [expr {max($longest, $best_cost)}]
        }
    }
    return [list $left $moved $longest]
}
