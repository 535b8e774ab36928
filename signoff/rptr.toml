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

# The layout is made with a run-time copy of the kit LEF that adds
# ANTENNAGATEAREA 0.06 to every input pin; sizes, pins and obstructions are the kit's.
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
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "rptr_reset_sync"
text   = ["assign rst_n = test_mode ? async_rst_n : second;"]
reason = "test_mode is 1 only in scan shift; the functional bench holds it at 0, and shift is not simulated by the bench"
