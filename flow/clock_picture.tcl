# ==========================================================================
# clock_picture.tcl  Clock tree pictures at the slow corner
# ==========================================================================

source $::env(RPTR_ROOT)/flow/settings.tcl

set corner ss_100C_1v60
define_corners $corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(RPTR_VIEWS)/$macro_master.lib
read_db $::env(PICTURE_ODB)
read_sdc $::env(RPTR_ROOT)/constraints/rptr_func.sdc
if {$::env(PICTURE_SPEF) ne ""} {
    read_spef $::env(PICTURE_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_wire_rc -clock -layer met5
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The tree viewer draws only in a session with the GUI, which runs here
# without a display.
foreach clock {rx_clk tx_clk ring_clk} {
    save_clocktree_image $::env(PICTURE_DIR)/${clock}_tree.png -clock $clock -width 1200 -height 600 -scene $corner
}
exit
