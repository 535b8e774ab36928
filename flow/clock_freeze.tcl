# ==========================================================================
# clock_freeze.tcl  Fixed clock wires between routing passes
# ==========================================================================

# The clock nets above the leaves are routed first and alone, and no later
# router pass may touch them. The detailed router rips up and reroutes any
# regular net near a violation, and rewrites the wire of every net it reads,
# so a frozen net is made special for each pass: its wire is detached from
# it and kept in the block, and copies of its shapes as special wires stand
# in as fixed shapes. The next session reattaches the wire.

package require md5

# Clock nets above the leaf level and leaf nets, from the ports down. A net
# into a buffer of split_slow_leaves is a leaf, like the net that it drives.
proc clock_net_classes {} {
    set block [ord::get_db_block]
    set upper {}
    set leaves {}
    set queue [lmap port {rx_clk tx_clk ring_clk} {[$block findBTerm $port] getNet}]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
                set leaf 1
                continue
            }
            if {[string match leaf_split_* [$inst getName]]} { set leaf 1 }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
        $net setSigType CLOCK
        if {$leaf} { lappend leaves $net } else { lappend upper $net }
    }
    return [list $upper $leaves]
}

proc net_ids {nets} {
    return [dict create {*}[concat {*}[lmap net $nets {list [$net getId] 1}]]]
}

# --------------------------------------------------------------------------
# Freeze and restore
# --------------------------------------------------------------------------

# Point and layer in force at entry idx of a wire's code, found by walking
# back as odb's own decoder does (getPrevPoint): the last x, the last y and
# the layer of the last path start or via, following junctions to the entry
# that they name. Opcodes are the low five bits of odb's wire code: path 0,
# short 1, junction 2, x 4, y 5, via 7, tech via 8, rect 14, virtual wire
# 13; bit 7 of a via marks an exit through its top layer.
proc wire_point_before {wire idx} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set x ""
    set y ""
    set layer ""
    while {$x eq "" || $y eq "" || $layer eq ""} {
        if {$idx < 0} {
            utl::error FLW 673 "No point before a patch in the wire of [[$wire getNet] getName]."
        }
        set op [$wire getOpcode $idx]
        set data [$wire getData $idx]
        switch [expr {$op & 0x1f}] {
            0 {
                if {$layer eq ""} { set layer [odb::dbTechLayer_getTechLayer $tech $data] }
            }
            1 - 13 {
                utl::error FLW 674 "Opcode [expr {$op & 0x1f}] in the wire of [[$wire getNet] getName] is not read here."
            }
            2 {
                set idx $data
                continue
            }
            4 { if {$x eq ""} { set x $data } }
            5 { if {$y eq ""} { set y $data } }
            7 - 8 {
                if {$layer eq ""} {
                    set via [expr {($op & 0x1f) == 7 ? [odb::dbVia_getVia $block $data] : [odb::dbTechVia_getTechVia $tech $data]}]
                    set layer [expr {$op & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
                }
            }
        }
        incr idx -1
    }
    return [list $x $y $layer]
}

# The router's patches of a wire (RECT entries, which the path walk leaves
# out) as {layer x1 y1 x2 y2}. Each is stored as four offsets from the point
# before it, on that point's layer.
proc wire_patches {wire} {
    set patches {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) != 14} continue
        lassign [wire_point_before $wire [expr {$i - 1}]] x y layer
        lassign [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}] dx1 dy1 dx2 dy2
        lappend patches [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
            [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    }
    return $patches
}

# The special wire holds every shape of the wire, the router's patches
# too, since a router pass keeps other nets clear only of the shapes that
# it reads. The patches fill the landings of the via stacks, on met3 to met5.
proc freeze_nets {nets} {
    set block [ord::get_db_block]
    set shapes 0
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        foreach patch [wire_patches $wire] {
            odb::dbSBox_create $swire {*}$patch NONE
            incr shapes
        }
        $net clearGuides
        odb::dbIntProperty_create $net clock_frozen [$wire getId]
        $wire detach
        $net setSpecial
    }
    return $shapes
}

# Nets left out of one pass
proc hold_nets {nets} {
    foreach net $nets {
        $net setSpecial
        odb::dbIntProperty_create $net clock_held 1
    }
}

# The router fails on stored access points of pins on special nets
# (a crash in its database update), so they are cleared before each pass.
proc clear_special_access {} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
            incr cleared
        }
    }
    return $cleared
}

proc keep_out {layer x1 y1 x2 y2} {
    set obstruction [odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2]
    odb::dbIntProperty_create $obstruction clock_window 1
    return $obstruction
}

# Everything that a pass left in the database is undone: frozen nets, held
# nets and pin windows. Returns the three counts.
proc restore_database {} {
    set block [ord::get_db_block]
    set frozen 0
    set held 0
    set windows 0
    foreach obstruction [$block getObstructions] {
        if {[odb::dbIntProperty_find $obstruction clock_window] ne "NULL"} {
            odb::dbObstruction_destroy $obstruction
            incr windows
        }
    }
    foreach net [$block getNets] {
        set property [odb::dbIntProperty_find $net clock_held]
        if {$property ne "NULL"} {
            odb::dbProperty_destroy $property
            $net clearSpecial
            incr held
        }
        set property [odb::dbIntProperty_find $net clock_frozen]
        if {$property ne "NULL"} {
            set wire [odb::dbWire_getWire $block [$property getValue]]
            odb::dbProperty_destroy $property
            foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
            $net clearSpecial
            $wire attach $net
            incr frozen
        }
    }
    return [list $frozen $held $windows]
}

# --------------------------------------------------------------------------
# Clock cells
# --------------------------------------------------------------------------

# Place, orientation and master of one cell, and of every cell, to find
# what a repair changed
proc cell_state {inst} {
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

# A repair may not change a cell on a clock net above the leaves, since
# its wires are fixed. A clock gate is the one such cell that repair can
# reach: repair moved 21 of them and left them PLACED in r19, where the
# next legalization moved them off their frozen wires. Any change to one is
# undone, and every cell on those nets is FIRM again.
proc restore_clock_cells {before upper} {
    set restored 0
    set seen [dict create]
    foreach net $upper {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[dict exists $before $name] && [dict get $before $name] ne [cell_state $inst]} {
                lassign [dict get $before $name] location orient master
                $inst swapMaster [[ord::get_db] findMaster $master]
                $inst setOrient $orient
                $inst setLocation {*}$location
                incr restored
            }
            $inst setPlacementStatus FIRM
        }
    }
    return $restored
}

# Shape count and digest of each net's wire, a digest of the place,
# orientation and master of each cell on it, and the count of the wire's
# entries. The shapes that the path walk returns leave out the router's
# patches, which an extraction drops from every attached wire (r27: 874
# met3 areas under the minimum on the clock nets, with the same shapes);
# the entry count shows them.
proc wire_signatures {nets} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    set lines {}
    foreach net $nets {
        set wire [$net getWire]
        set shapes {}
        if {$wire ne "NULL"} {
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $step]} {
                    set shape [$step cget -shape]
                    set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
                    lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                }
            }
        }
        set cells [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[cell_state [$iterm getInst]]}]]
        set entries [expr {$wire eq "NULL" ? 0 : [$wire count]}]
        lappend lines [format "%-60s %6d %s %s %6d" [$net getName] [llength $shapes] [::md5::md5 -hex [join [lsort $shapes] ";"]] [::md5::md5 -hex [join $cells ";"]] $entries]
    }
    return [lsort $lines]
}

# --------------------------------------------------------------------------
# Pin access of the clock nets
# --------------------------------------------------------------------------

# Nets of the list with a shape below met4 outside the pin reach of every
# cell and port of the net, or with no wire at all
proc off_layer_nets {nets reach_um} {
    set reach [ord::microns_to_dbu $reach_um]
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    set found {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend found $net
            continue
        }
        set areas {}
        foreach iterm [$net getITerms] { lappend areas [[$iterm getInst] getBBox] }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { lappend areas [$bpin getBBox] }
        }
        set bad 0
        $paths begin $wire
        while {!$bad && [$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia] || [[$shape getTechLayer] getName] in {met4 met5}} continue
                set inside 0
                foreach box $areas {
                    if {[$shape xMin] >= [$box xMin] - $reach && [$shape yMin] >= [$box yMin] - $reach &&
                        [$shape xMax] <= [$box xMax] + $reach && [$shape yMax] <= [$box yMax] + $reach} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    set bad 1
                    break
                }
            }
        }
        if {$bad} { lappend found $net }
    }
    return $found
}

# Rectangles of the die outside every pin of the nets grown by reach, in
# horizontal bands between window edges
proc window_complement {nets reach {wide {}} {wide_reach 0}} {
    set die [[ord::get_db_block] getDieArea]
    set windows {}
    set wide_ids [net_ids $wide]
    foreach net $nets {
        set grow [expr {[dict exists $wide_ids [$net getId]] ? $wide_reach : $reach}]
        set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { lappend boxes [$bpin getBBox] }
        }
        foreach box $boxes {
            lappend windows [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
    set ys [list [$die yMin] [$die yMax]]
    foreach window $windows { lappend ys [lindex $window 1] [lindex $window 3] }
    set ys [lsort -integer -unique [lmap y $ys {expr {min(max($y, [$die yMin]), [$die yMax])}}]]

    set rects {}
    for {set i 0} {$i < [llength $ys] - 1} {incr i} {
        set bottom [lindex $ys $i]
        set top [lindex $ys [expr {$i + 1}]]
        set spans {}
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {$y1 <= $bottom && $y2 >= $top} { lappend spans [list $x1 $x2] }
        }
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$x1 > $x} { lappend rects [list $x $bottom $x1 $top] }
            set x [expr {max($x, $x2)}]
        }
        if {$x < [$die xMax]} { lappend rects [list $x $bottom [$die xMax] $top] }
    }
    return $rects
}

# The nets may use met1 to met3 only near their own pins, and leave met1
# free over the pins of other nets beside them and met4 free beside the
# macro pins, which would otherwise find no access once the clock wires
# are fixed. The nets of the list open keep no such keep-outs, for a pin of
# their own that sits against another pin, and take windows of twice the
# reach: in r23 a gate output net kept the same spacing violation to a
# reserved met3 track through nine passes with windows of 1.2 um.
proc pin_windows {nets reach_um open} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set count 0
    foreach name {met1 met2 met3} {
        set layer [$tech findLayer $name]
        foreach rect [window_complement $nets [ord::microns_to_dbu $reach_um] $open [ord::microns_to_dbu [expr {2 * $reach_um}]]] {
            keep_out $layer {*}$rect
            incr count
        }
    }

    set bucket [ord::microns_to_dbu 10]
    set grid [dict create]
    set open_ids [net_ids $open]
    foreach net $nets {
        if {[dict exists $open_ids [$net getId]]} continue
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            dict set grid "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" 1
        }
    }
    set own [net_ids $nets]
    set met1 [$tech findLayer met1]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set near 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $grid "[expr {[$box xMin] / $bucket + $dx}] [expr {[$box yMin] / $bucket + $dy}]"]} { set near 1 }
            }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $own [$net getId]]} continue
            set pin [$iterm getBBox]
            keep_out $met1 [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
            incr count
        }
    }

    # The SRAM pins lie on met4 in a row along one edge. Clock wires and
    # vias on met4 beside them took the access of data pins in r19 (shorts
    # up to 2.2 um outside the pin row), so met4 stays free within 3 um of
    # every macro pin on met4.
    set met4 [$tech findLayer met4]
    set margin [ord::microns_to_dbu 3.0]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $own [$net getId]]} continue
            set on_met4 0
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] eq $met4} { set on_met4 1 }
                }
            }
            if {!$on_met4} continue
            set pin [$iterm getBBox]
            keep_out $met4 [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $margin}] \
                [expr {[$pin xMax] + $margin}] [expr {[$pin yMax] + $margin}]
            incr count
        }
    }
    return $count
}

# The blockages outside the pin windows exist for one pass only, so a
# violation between a single net and such blockages alone is no rule
# violation of the layout: it is dropped from the list that the next pass
# and the end of the stage read, unless a lasting obstruction (a reserved
# track) lies within 0.5 um of it. Every other violation is kept as the
# router wrote it. Returns the counts kept and dropped.
proc window_violations {report output} {
    set block [ord::get_db_block]
    set near [ord::microns_to_dbu 0.5]
    set lasting {}
    foreach obstruction [$block getObstructions] {
        if {[odb::dbIntProperty_find $obstruction clock_window] ne "NULL"} continue
        set box [$obstruction getBBox]
        lappend lasting [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set out [open $output w]
    set kept 0
    set dropped 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {![string match "violation type:*" [lindex $lines $i]]} continue
        set entry [lrange $lines $i [expr {$i + 2}]]
        lassign $entry type srcs where
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $where -> x1 y1 x2 y2 layer]} {
            utl::error FLW 668 "Unparsed violation in $report: $where"
        }
        set nets [llength [regexp -all -inline {net:\S+} $srcs]]
        set others [regsub -all {net:\S+|obstruction:|srcs:|\s} $srcs ""]
        set artefact [expr {$nets == 1 && $others eq "" && [string match "*obstruction:*" $srcs]}]
        if {$artefact} {
            lassign [lmap v [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $v}] bx1 by1 bx2 by2
            foreach box $lasting {
                lassign $box name ox1 oy1 ox2 oy2
                if {$name eq $layer && $bx1 < $ox2 + $near && $bx2 > $ox1 - $near && $by1 < $oy2 + $near && $by2 > $oy1 - $near} {
                    set artefact 0
                    break
                }
            }
        }
        if {$artefact} {
            incr dropped
        } else {
            puts $out [join $entry "\n"]
            incr kept
        }
    }
    close $out
    return [list $kept $dropped]
}

# --------------------------------------------------------------------------
# Legalization beside the frozen clock wires
# --------------------------------------------------------------------------

# Rectangles of the met1 shapes, and of the vias with a met1 layer, in the
# special wires of the frozen nets
proc frozen_met1_rects {} {
    set met1 [[ord::get_db_tech] findLayer met1]
    set rects {}
    foreach net [[ord::get_db_block] getNets] {
        if {[odb::dbIntProperty_find $net clock_frozen] eq "NULL"} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    if {[$via getBottomLayer] ne $met1 && [$via getTopLayer] ne $met1} continue
                } elseif {[$box getTechLayer] ne $met1} {
                    continue
                }
                lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $rects
}

# Legalization does not see the met1 of a special wire over a cell, so it
# may put a cell with its pins under the met1 pin jog of a frozen clock
# wire, where the pins have no access left. In copies of r25's first repair
# round, the three violations left were pins of two cells that the round's
# legalization had moved one row, unchanged, under the met1 jogs of two
# taps. Each legalization after the clock route therefore locks every
# placed cell whose place, orientation and master are those of the dict
# before, and the cells that may move keep off hard placement blockages
# over the frozen met1 shapes, widened by half a micron on the left and
# right, which stand for that legalization alone. Returns the counts of
# locked cells and of blockages.
proc legalize_beside_clock {before} {
    set block [ord::get_db_block]
    set grow [ord::microns_to_dbu 0.5]
    set blockages {}
    foreach rect [frozen_met1_rects] {
        lassign $rect x1 y1 x2 y2
        lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $grow}] $y1 [expr {$x2 + $grow}] $y2]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    global_connect
    apply_padding
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    utl::info FLW 705 "Legalization beside the clock wires: [llength $locked] cells locked, [llength $blockages] met1 blockages."
    return [list [llength $locked] [llength $blockages]]
}

# Antenna diodes at the global route, as the global-route stage and the
# first repair round place them: diodes only, leaf nets out of dont_touch
# for this step alone. The antenna repair legalizes at each of its
# iterations and moved fixed clock gates off their frozen wires (r26), so
# any change to a cell on a clock net above the leaves is undone against the
# dict before, and the cells that moved are legalized beside the clock
# wires. Returns the count of clock cells restored.
proc antenna_diodes_beside_clock {before upper iterations} {
    set leaf_nets [lmap net [[ord::get_db_block] getNets] {expr {[$net getSigType] eq "CLOCK" && ![$net isSpecial] ? $net : [continue]}}]
    foreach net $leaf_nets { $net setDoNotTouch 0 }
    set before_antennas [cell_states]
    repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterations $iterations -ratio_margin 30
    foreach net $leaf_nets { $net setDoNotTouch 1 }
    set restored [restore_clock_cells $before $upper]
    legalize_beside_clock $before_antennas
    return $restored
}

# --------------------------------------------------------------------------
# Placement check
# --------------------------------------------------------------------------

# The placement check counts a cell under a special wire on its own layers
# as blocked (DPL-0010), and every clock cell stands under its own frozen
# wire. The frozen nets are regular nets for the check alone. Legalization
# keeps seeing them, so that no new cell lands under a clock wire.
proc check_placement_frozen {args} {
    set frozen {}
    foreach net [[ord::get_db_block] getNets] {
        if {[odb::dbIntProperty_find $net clock_frozen] ne "NULL"} { lappend frozen $net }
    }
    foreach net $frozen { $net clearSpecial }
    catch {check_placement {*}$args} message options
    foreach net $frozen { $net setSpecial }
    return -options $options $message
}
