# ==============================================================================
# rptr.toml : sign-off configuration of the rptr level
# ==============================================================================

include = ["signoff/rptr.limits.toml", "signoff/rptr.crossings.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/orfs/results/sky130hd/rptr/base/1_2_yosys.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# The layout is made with a run-time copy of the kit LEF that adds each input pin's gate area
# from the kit netlist (0.600 um2, clk0 and clk1 0.222 um2); sizes, pins and obstructions are the kit's.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rptr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rptr_shift.sdc"]

# ------------------------------------------------------------------------------
# Timing cases
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, which no cell meets; the SDC holds them to 1.5 ns"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop by its scan twin and stitches eight chains after global placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Faults of the floorplan check
# ------------------------------------------------------------------------------

[[fault]]
name    = "floorplan_orientation"
build   = "FAULT=orientation FAULT_SOURCE=build/flow/6_detail.odb FAULT_ODB=build/flow/6_detail.odb openroad -exit -no_init flow/inject_fault.tcl"
command = "make floorplan-check"
needs   = ["build/flow/2_floorplan.odb", "build/flow/6_detail.odb"]
says    = "FAIL  macros/orientation"

[[fault]]
name    = "floorplan_reserved_track"
build   = "FAULT=reserved_track FAULT_SOURCE=build/flow/6_detail.odb FAULT_ODB=build/flow/6_detail.odb openroad -exit -no_init flow/inject_fault.tcl"
command = "make floorplan-check"
needs   = ["build/flow/2_floorplan.odb", "build/flow/6_detail.odb"]
says    = "FAIL  tracks/reserved"

[[fault]]
name    = "floorplan_padding"
build   = "FAULT=padding FAULT_SOURCE=build/flow/6_detail.odb FAULT_ODB=build/flow/6_detail.odb openroad -exit -no_init flow/inject_fault.tcl"
command = "make floorplan-check"
needs   = ["build/flow/2_floorplan.odb", "build/flow/6_detail.odb"]
says    = "FAIL  padding/placed"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/rptr.lef"
built     = "build/flow/views_out/rptr.lef"

[[rebuilt]]
committed = "views/rptr_*.lib"
built     = "build/flow/views_out/rptr_*.lib"

# ------------------------------------------------------------------------------
# Faults of the timing-model check, the skew report and the scan chain description
# ------------------------------------------------------------------------------

[[fault]]
name    = "model_wrong_corner"
build   = "cp build/flow/views_out/rptr_ss_100C_1v60.lib build/flow/views_out/rptr_ff_n40C_1v95.lib"
command = "make model-check"
needs   = ["build/flow/6_final.odb", "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib", "build/flow/views_out/rptr_ss_100C_1v60.lib", "build/flow/views_out/rptr_ss_100C_1v60.spef", "build/flow/views_out/rptr_tt_025C_1v80.lib", "build/flow/views_out/rptr_tt_025C_1v80.spef", "build/flow/views_out/rptr_ff_n40C_1v95.lib", "build/flow/views_out/rptr_ff_n40C_1v95.spef"]
says    = "FAIL  ff_n40C_1v95"

[[fault]]
name    = "model_port_budget"
build   = "python3 scripts/model_check.py plant-budget --lib build/flow/views_out/rptr_ss_100C_1v60.lib --port 'rx_lane0_word[0]' --out build/flow/views_out/rptr_ss_100C_1v60.lib"
command = "make model-check"
needs   = ["build/flow/6_final.odb", "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib", "build/flow/views_out/rptr_ss_100C_1v60.lib", "build/flow/views_out/rptr_ss_100C_1v60.spef", "build/flow/views_out/rptr_tt_025C_1v80.lib", "build/flow/views_out/rptr_tt_025C_1v80.spef", "build/flow/views_out/rptr_ff_n40C_1v95.lib", "build/flow/views_out/rptr_ff_n40C_1v95.spef"]
says    = "FAIL  ss_100C_1v60  rx_lane0_word  rx_lane0_word[0] setup rise from rx_clk"

[[fault]]
name    = "skew_polarity"
build   = "FAULT=polarity FAULT_SOURCE=build/flow/6_final.odb FAULT_ODB=build/flow/6_final.odb openroad -exit -no_init flow/inject_fault.tcl"
command = "make skew-polarity"
needs   = ["build/flow/6_final.odb"]
says    = "FAIL  rx_clk   polarity"

[[fault]]
name    = "scan_chain_order"
build   = "make scan-chains SCAN_CHAINS_FAULT=swap"
command = "make scan-flush"
needs   = ["build/flow/6_final.odb", "build/flow/6_final.v", "build/flow/logs/global.log", "build/flow/views_out/rptr_scan_chains.txt"]
says    = "FAIL  description  chain 3"
