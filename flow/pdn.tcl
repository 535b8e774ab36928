# ==========================================================================
# pdn.tcl  Power grid of rptr
# ==========================================================================

source $::env(RPTR_ROOT)/flow/setup.tcl

load_stage $::env(FLOW_BUILD)/2_floorplan.odb
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The met5 straps run the length of the strip and end in pins on the west
# and east edges, which are the only feed points.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset [expr {$strap4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 4}] \
    -extend_to_boundary

# The rows in the macro channels fall between the wide met4 pitch, so each
# channel gets its own pair of met4 straps near its middle, moved aside
# where a strap of the regular pitch already runs there.
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set regular {}
for {set x [expr {$core_lx + $strap4_pitch / 4}]} {$x < [ord::dbu_to_microns [[$block getCoreArea] xMax]]} \
        {set x [expr {$x + $strap4_pitch / 2}]} {
    lappend regular $x
}
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend sram_boxes [$inst getBBox] }
}
set sram_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $sram_boxes]
foreach left [lrange $sram_boxes 0 end-1] right [lrange $sram_boxes 1 end] {
    set middle [ord::dbu_to_microns [expr {([$left xMax] + [$right xMin]) / 2}]]
    foreach shift {0 -6 6 -12 12} {
        set first [expr {$middle - $strap4_width + $shift}]
        set clear 1
        foreach x $regular {
            if {$x > $first - 3 * $strap4_width && $x < $first + 4 * $strap4_width} { set clear 0 }
        }
        if {$clear} break
    }
    add_pdn_stripe -grid core -layer met4 -width $strap4_width -spacing $strap4_width \
        -number_of_straps 1 -pitch $strap4_pitch -offset [expr {$first - $core_lx}]
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# The met5 straps cross each SRAM and drop onto the vertical met4 sides of
# its supply ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# --------------------------------------------------------------------------
# Connection checks
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            utl::error FLW 201 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected."
        }
    }
}
# The grid generator also makes every met5 strap a pin along its whole
# length, which would let the chip and the drop analysis feed the straps
# anywhere. Only the strap ends on the west and east edges stay pins.
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set ends {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[ord::dbu_to_microns [$box getDX]] <= 10.0} {
                lappend ends [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach end $ends { odb::dbBox_create $bpin {*}$end }
    $bpin setPlacementStatus FIRM
    utl::info FLW 203 "$net_name: [llength $ends] pin shapes at the strap ends."
}

check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Drop along the met5 straps
# --------------------------------------------------------------------------

# Each net's met5 straps run the die length and are fed at both ends, so a
# uniform load drops I R / 8 at the middle, with R the end-to-end
# resistance of all straps in parallel.
set met5 [[ord::get_db_tech] findLayer met5]
set sheet [$met5 getResistance]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set sram_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $macro_master]]
set power_mw [expr {$logic_power_mw + $sram_count * $sram_power_mw}]
set current [expr {$power_mw / 1000.0 / $supply_volts}]

file mkdir $::env(FLOW_BUILD)/notes
set notes [open $::env(FLOW_BUILD)/notes/power_grid.txt w]
puts $notes [format "%-34s %10.1f mW" "power for the grid" $power_mw]
puts $notes [format "%-34s %10.1f mA" "current per net" [expr {$current * 1000}]]
puts $notes [format "%-34s %10.4f ohm/sq" "met5 sheet resistance" $sheet]
foreach net_name {VDD VSS} {
    set width 0.0
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
            if {[ord::dbu_to_microns [$box getDX]] < 0.9 * $die_width} continue
            set width [expr {$width + [ord::dbu_to_microns [$box getDY]]}]
            incr straps
        }
    }
    set resistance [expr {$sheet * $die_width / $width}]
    set drop [expr {$current * $resistance / 8}]
    set budget [expr {$met5_drop_share * $drop_limit * $supply_volts}]
    puts $notes [format "%-34s %10d x %.2f um" "$net_name met5 straps" $straps [expr {$width / $straps}]]
    puts $notes [format "%-34s %10.3f ohm" "$net_name end-to-end resistance" $resistance]
    puts $notes [format "%-34s %10.1f mV of %.1f mV" "$net_name drop at the middle" [expr {$drop * 1000}] [expr {$budget * 1000}]]
    if {$drop > $budget} {
        utl::error FLW 202 [format "%s met5 drop %.1f mV exceeds its share of %.1f mV." $net_name [expr {$drop * 1000}] [expr {$budget * 1000}]]
    }
}
close $notes

mark_stage pdn
write_db $::env(FLOW_BUILD)/3_pdn.odb
