# ==========================================================================
# eco_common.tcl  Extraction, latency balancing and reports of repair rounds
# ==========================================================================

# Maximum RC for the slow corner and minimum RC for the fast one, from the
# kit's OpenRCX rules, with the kit's via resistances.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X

proc extract_corners {name} {
    foreach {corner rules} [list ss_100C_1v60 $::rcx_rules.max.calibre ff_n40C_1v95 $::rcx_rules.min.calibre] {
        extract_parasitics -ext_model_file $rules
        write_spef $::env(FLOW_BUILD)/reports/$name.$corner.spef
    }
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        read_spef -corner $corner $::env(FLOW_BUILD)/reports/$name.$corner.spef
    }
}

# Latency balancing at the slow corner
set slow_corner  ss_100C_1v60
set delay_cell   sky130_fd_sc_hd__clkbuf_2
set delay_step   0.20
set balance_tolerance 0.06
set delay_count  0
source $::env(RPTR_ROOT)/flow/clock_balance.tcl

proc report_state {file} {
    sta::redirect_file_begin $file
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
    foreach clock {rx_clk tx_clk} { puts "$clock latency at the slow corner: [latency_spread $clock]" }
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
}
