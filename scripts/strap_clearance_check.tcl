# ==========================================================================
# strap_clearance_check.tcl  Planted cases for the moves off the met4 straps
# ==========================================================================

# The tree and clock-route stages move each clock cell off the met4 straps
# (clear_of_straps in clock_tree.tcl), to the nearest free site within a
# reach of 20 um, and leave it where it is when there is none. This check
# plants clock cells in the power-grid database and judges the moves:
#   open       a cell under a strap in a band row with free sites beside it:
#              it moves clear of the strap, within the reach;
#   channel    a cell under a strap in a row segment between two SRAMs whose
#              other sites are all taken: it moves to a free site in a row
#              above or below, within the reach, not across an SRAM;
#   boxed      a cell under a strap with every site within the reach taken:
#              it stays and is returned as left under a strap.
# Every moved cell must stand in a row segment, in the row's orientation,
# clear of the straps and of every fixed or planted cell.

source $::env(RPTR_ROOT)/flow/clock_tree.tcl

# The fault: the reach is 2000 um instead of 20, and the check must then
# fail on the boxed case alone
if {[info exists ::env(STRAP_FAULT)] && $::env(STRAP_FAULT) eq "far"} {
    rename clear_of_straps clear_of_straps_bounded
    proc clear_of_straps {insts margin} { clear_of_straps_bounded $insts $margin 2000.0 }
}

read_db $::env(CHECK_PDN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set reach [ord::microns_to_dbu 20.0]
set margin [ord::microns_to_dbu 0.5]

set passed 0
set failed 0
proc judge {ok item detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-24s %s" $item $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-24s %s" $item $detail]
    }
}
proc um {value} { return [format %.2f [ord::dbu_to_microns $value]] }

# --------------------------------------------------------------------------
# The floorplan: straps, rows and macros
# --------------------------------------------------------------------------

set spans [strap_spans]
if {[llength $spans] == 0} {
    puts "FAIL  strap/grid               no met4 straps in $::env(CHECK_PDN_ODB)"
    exit 1
}
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient]]
}
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
if {[llength $macro_boxes] == 0} {
    puts "FAIL  strap/macros             no macro in $::env(CHECK_PDN_ODB)"
    exit 1
}
set macro_low [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box yMin}]]
set macro_high [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box yMax}]]

# The first strap that crosses the segment with room for the cell on it
proc strap_in {segment width} {
    lassign $segment x1 x2 y1 y2
    foreach span [lsort -integer -index 0 $::spans] {
        lassign $span low high bottom top
        if {$bottom >= $y2 || $top <= $y1} continue
        if {$low - $width / 2 >= $x1 && $high + $width / 2 <= $x2} { return $span }
    }
    return ""
}

set master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set filler [$db findMaster sky130_fd_sc_hd__clkbuf_1]
set width [$master getWidth]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
proc on_site {x} { return [expr {$::origin + ($x - $::origin) / $::site * $::site}] }

# A planted clock cell centred on the strap
set planted_count 0
proc plant_on {segment span} {
    lassign $segment x1 x2 y1 y2 orientation
    lassign $span low high
    set inst [odb::dbInst_create $::block $::master planted_clock_[incr ::planted_count]]
    $inst setOrient $orientation
    $inst setLocation [on_site [expr {($low + $high) / 2 - $::width / 2}]] $y1
    $inst setPlacementStatus PLACED
    return $inst
}

# Fixed cells fill every site of the segment between x1 and x2 except the
# range keep_x1 to keep_x2
set filler_count 0
proc fill {segment x1 x2 {keep_x1 0} {keep_x2 0}} {
    lassign $segment low high y1 y2 orientation
    set step [$::filler getWidth]
    for {set x [on_site [expr {max($low, $x1)}]]} {$x + $step <= min($high, $x2)} {incr x $step} {
        if {$x < $keep_x2 && $x + $step > $keep_x1} continue
        set inst [odb::dbInst_create $::block $::filler planted_fill_[incr ::filler_count]]
        $inst setOrient $orientation
        $inst setLocation $x $y1
        $inst setPlacementStatus FIRM
    }
}

# Cases: a band row below the macros; two row segments between SRAMs,
# in different channels, each with rows above and below within the reach
set open_segment ""
set channel_segments {}
foreach segment $segments {
    lassign $segment x1 x2 y1 y2
    set span [strap_in $segment $width]
    if {$span eq ""} continue
    if {$y2 <= $macro_low - 2 * $reach && $open_segment eq "" && $x2 - $x1 > 4 * $reach} {
        set open_segment [list $segment $span]
    }
    if {$y1 > $macro_low + 2 * $reach && $y2 < $macro_high - 2 * $reach &&
        $x1 > [$core xMin] + $reach && $x2 < [$core xMax] - $reach && $x2 - $x1 < 8 * $reach} {
        set middle [expr {($macro_low + $macro_high) / 2}]
        if {abs($y1 - $middle) < [ord::microns_to_dbu 3.0]} {
            if {[llength $channel_segments] == 0 || [lindex $channel_segments 0 0 0] != $x1} {
                lappend channel_segments [list $segment $span]
            }
        }
    }
}
if {$open_segment eq "" || [llength $channel_segments] < 2} {
    puts "FAIL  strap/floorplan          no band row or no two channel rows with a strap in $::env(CHECK_PDN_ODB)"
    exit 1
}

# open
lassign $open_segment segment span
set open_cell [plant_on $segment $span]

# channel: the cell's own segment is full
lassign [lindex $channel_segments 0] segment span
set channel_cell [plant_on $segment $span]
set box [$channel_cell getBBox]
fill $segment [lindex $segment 0] [lindex $segment 1] [$box xMin] [$box xMax]

# boxed: every segment within the reach is full
lassign [lindex $channel_segments 1] segment span
set boxed_cell [plant_on $segment $span]
set box [$boxed_cell getBBox]
foreach other $segments {
    lassign $other x1 x2 y1 y2
    if {abs($y1 - [$box yMin]) > $reach || $x2 < [$box xMin] - $reach - $width || $x1 > [$box xMax] + $reach} continue
    if {$y1 == [$box yMin]} {
        fill $other [expr {[$box xMin] - $reach - $width}] [expr {[$box xMax] + $reach + $width}] [$box xMin] [$box xMax]
    } else {
        fill $other [expr {[$box xMin] - $reach - $width}] [expr {[$box xMax] + $reach + $width}]
    }
}

set cells [list open $open_cell channel $channel_cell boxed $boxed_cell]
set before [dict create]
foreach {name inst} $cells {
    set box [$inst getBBox]
    dict set before $name [list [$box xMin] [$box yMin]]
}
lassign [clear_of_straps [dict values $cells] $margin] left moved longest
puts "clear_of_straps: $moved moved, by up to [um $longest] um, [llength $left] left under a strap"

# --------------------------------------------------------------------------
# Judgement
# --------------------------------------------------------------------------

# Whether the cell stands in a row segment, in its orientation, clear of
# the straps and of every other fixed or planted cell
proc placement_faults {inst} {
    set box [$inst getBBox]
    set faults {}
    set in_row 0
    foreach segment $::segments {
        lassign $segment x1 x2 y1 y2 orientation
        if {[$box yMin] == $y1 && [$box xMin] >= $x1 && [$box xMax] <= $x2} {
            set in_row 1
            if {[$inst getOrient] ne $orientation} { lappend faults "orientation [$inst getOrient] in a row of $orientation" }
        }
    }
    if {!$in_row} { lappend faults "in no row segment" }
    foreach span $::spans {
        lassign $span low high bottom top
        if {$bottom >= [$box yMax] || $top <= [$box yMin]} continue
        if {$low - $::margin < [$box xMax] && $high + $::margin > [$box xMin]} { lappend faults "under a strap at x [um $low]" }
    }
    foreach other [$::block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock]} continue
        if {![$other isFixed] && ![string match planted_clock_* [$other getName]]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            lappend faults "on [$other getName]"
        }
    }
    return $faults
}

foreach {name inst} $cells {
    lassign [dict get $before $name] x0 y0
    set box [$inst getBBox]
    set dx [expr {abs([$box xMin] - $x0)}]
    set dy [expr {abs([$box yMin] - $y0)}]
    set distance [expr {$dx + $dy}]
    set is_left [expr {[lsearch -exact $left $inst] >= 0}]
    set where "moved [um $dx] um in x and [um $dy] um in y"
    if {$name eq "boxed"} {
        judge [expr {$is_left && $distance == 0}] strap/boxed \
            "$where, [expr {$is_left ? {} : {not }}]returned as left under a strap (must stay and be returned)"
        continue
    }
    set faults [placement_faults $inst]
    set ok [expr {!$is_left && $distance > 0 && $distance <= $reach && [llength $faults] == 0}]
    if {$name eq "channel" && $dy == 0} {
        set ok 0
        lappend faults "still in its own row, whose other sites are all taken"
    }
    judge $ok strap/$name "$where (at most [um $reach] um)[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
