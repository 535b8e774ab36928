# ==========================================================================
# inject_fault.tcl  Faulty copies of the placed database for the check
# ==========================================================================

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

switch $::env(FAULT) {
    orientation {
        set inst [$block findInst u_decoder0/u_delay_sram/u_macro]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
    reserved_track {
        set layer [$tech findLayer met3]
        foreach obstruction [$block getObstructions] {
            if {[[$obstruction getBBox] getTechLayer] eq $layer} {
                odb::dbObstruction_destroy $obstruction
                break
            }
        }
    }
    padding {
        # Moves one padded scan flop against its left neighbour.
        foreach inst [$block getInsts] {
            if {![string match *sdfrtp* [[$inst getMaster] getName]]} continue
            set box [$inst getBBox]
            set row_y [$box yMin]
            set left ""
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {[$other_box yMin] != $row_y || [$other_box xMax] > [$box xMin]} continue
                if {$left eq "" || [$other_box xMax] > [[$left getBBox] xMax]} { set left $other }
            }
            if {$left eq ""} continue
            $inst setLocation [[$left getBBox] xMax] $row_y
            break
        }
    }
    pin_side {
        set bterm [$block findBTerm {bcd_data[0]}]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer 0 [expr {$y - 150}] 2000 [expr {$y + 150}]
        $bpin setPlacementStatus FIRM
    }
    chain {
        foreach inst [$block getInsts] {
            set scan_data [$inst findITerm SCD]
            if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
                break
            }
        }
    }
    polarity {
        # An inverter in front of the clock pin of one rx_clk register
        foreach inst [$block getInsts] {
            if {![string match *sdfxtp* [[$inst getMaster] getName]]} continue
            set clock_pin [$inst findITerm CLK]
            set net [$clock_pin getNet]
            if {$net eq "NULL" || ![string match rx_clk_leaf_*_net [$net getName]]} continue
            $net setDoNotTouch 0
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_1] planted_inverter]
            set planted [odb::dbNet_create $block planted_inverter_net]
            $planted setSigType CLOCK
            $clock_pin disconnect
            $clock_pin connect $planted
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $planted
            $inverter setLocation {*}[$inst getLocation]
            $inverter setPlacementStatus PLACED
            break
        }
    }
    default {
        error "Unknown fault $::env(FAULT)"
    }
}

write_db $::env(FAULT_ODB)
