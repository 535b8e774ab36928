# ==========================================================================
# flow.mk  Synthesis, placement and routing targets for rptr
# ==========================================================================

RPTR_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR   := $(RPTR_ROOT)/flow
FLOW_BUILD ?= $(RPTR_ROOT)/build/flow
FLOW_CORES ?= 8

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
OPENROAD  ?= openroad

RPTR_INTERLEAVE_DEPTH ?= 4
RPTR_RTL_FILES ?= $(addprefix $(RPTR_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RPTR_ROOT)/design.json"))["files"]))' 2>/dev/null))
RPTR_VIEWS     := $(FLOW_BUILD)/views

SRAM      := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF  := $(RPTR_VIEWS)/$(SRAM).lef
SRAM_LIB  := $(RPTR_VIEWS)/$(SRAM).lib

ORFS_HOME    := $(FLOW_BUILD)/orfs
ORFS_RESULTS  = $(ORFS_HOME)/results/sky130hd/rptr/$(ORFS_VARIANT)
ORFS_VARIANT ?= base

export RPTR_ROOT RPTR_VIEWS RPTR_INTERLEAVE_DEPTH RPTR_RTL_FILES FLOW_BUILD FLOW_CORES PDK_ROOT

.PHONY: synth floorplan pdn scan global detail place cts clock-route global-route route eco eco-fix eco-hold eco-slew eco-slew2 final gds flow-ci flow-check floorplan-check flow-check-fault window-filter-check window-filter-check-fault strap-clearance-check strap-clearance-check-fault synth-trials flow-picture flow-congestion clock-pictures clock-levels

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage runs when the hash of its inputs and settings differs from the one
# stored by its last good run, or when its output is missing.
# $(1) stage, $(2) input files, $(3) settings, $(4) output, $(5) command
define run_stage
	@mkdir -p $(FLOW_BUILD)/stamps $(FLOW_BUILD)/logs
	@key=$$( { sha256sum $(2) | cut -c1-64; echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$(cat $(FLOW_BUILD)/stamps/$(1) 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_BUILD)/stamps/$(1); \
	  echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
	  ( $(5) ) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	  if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(FLOW_BUILD)/logs/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; \
	  fi; \
	  echo "$$key" > $(FLOW_BUILD)/stamps/$(1); \
	fi
endef

OPENROAD_STAGE = $(OPENROAD) -exit -no_init -no_splash -threads $(FLOW_CORES)

# --------------------------------------------------------------------------
# SRAM run-time views
# --------------------------------------------------------------------------

# OpenRAM's LEF has no antenna data, so the router would not protect the
# macro inputs. Every input pin gets the gate area that the kit's netlist
# of the macro puts behind it.
$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/spice/$(SRAM).spice $(RPTR_ROOT)/scripts/sram_gate_area.py
	@mkdir -p $(@D)
	python3 $(RPTR_ROOT)/scripts/sram_gate_area.py --kit $(PDK_ROOT)/sky130A --cell $(SRAM) \
	  $(SRAM_KIT)/spice/$(SRAM).spice $< > $(@D)/$(SRAM).gate_area
	awk 'NR == FNR { if ($$1 == "pin") area[$$2] = $$3; next } \
	  $$1 == "PIN" { pin = $$2 } { print } \
	  /DIRECTION INPUT ;/ && !(pin in area) { print "no gate area for " pin > "/dev/stderr"; exit 1 } \
	  /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA " area[pin] " ;" }' \
	  $(@D)/$(SRAM).gate_area $< > $@.tmp
	mv $@.tmp $@

# The 0.04 ns slew limit on address and mask pins is met by no cell.
$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_INPUTS = $(RPTR_RTL_FILES) $(FLOW_DIR)/config.mk $(RPTR_ROOT)/constraints/rptr_func.sdc $(SRAM_LEF) $(SRAM_LIB)

ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_HOME) FLOW_VARIANT=$(ORFS_VARIANT) \
	NUM_CORES=$(FLOW_CORES) clean_synth synth

synth: $(SRAM_LEF) $(SRAM_LIB)
	@test -n "$(strip $(RPTR_RTL_FILES))" || { echo "synth: design.json lists no RTL files"; exit 1; }
	$(call run_stage,synth,$(SYNTH_INPUTS),depth=$(RPTR_INTERLEAVE_DEPTH),$(ORFS_RESULTS)/1_synth.odb,$(ORFS_SYNTH))

# Trial synthesis at each interleave depth, for the cell-count record
synth-trials: $(SRAM_LEF) $(SRAM_LIB)
	@mkdir -p $(FLOW_BUILD)/notes; rm -f $(FLOW_BUILD)/notes/trials.txt
	@for depth in 2 4 8; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth \
	    RPTR_INTERLEAVE_DEPTH=$$depth ORFS_VARIANT=depth$$depth FLOW_BUILD=$(FLOW_BUILD)/trial$$depth || exit 1; \
	  COUNT_ODB=$(FLOW_BUILD)/trial$$depth/orfs/results/sky130hd/rptr/depth$$depth/1_synth.odb COUNT_DEPTH=$$depth \
	    COUNT_REPORT=$(FLOW_BUILD)/notes/trials.txt $(OPENROAD) -exit -no_init -no_splash $(FLOW_DIR)/cell_count.tcl || exit 1; \
	done; \
	cat $(FLOW_BUILD)/notes/trials.txt

# --------------------------------------------------------------------------
# Own stages
# --------------------------------------------------------------------------

STAGE_ENV = FLOW_HOME=$(FLOW_HOME) SYNTH_ODB=$(ORFS_RESULTS)/1_synth.odb
STAGE_COMMON = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/settings.tcl $(RPTR_ROOT)/constraints/rptr_func.sdc $(SRAM_LIB)

floorplan: synth
	$(call run_stage,floorplan,$(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/floorplan.tcl $(STAGE_COMMON),,$(FLOW_BUILD)/2_floorplan.odb,$(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,$(FLOW_BUILD)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl $(STAGE_COMMON),,$(FLOW_BUILD)/3_pdn.odb,$(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/pdn.tcl)

scan: pdn
	$(call run_stage,scan,$(FLOW_BUILD)/3_pdn.odb $(FLOW_DIR)/scan.tcl $(STAGE_COMMON),,$(FLOW_BUILD)/4_scan.odb,$(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/scan.tcl)

global: scan
	$(call run_stage,global,$(FLOW_BUILD)/4_scan.odb $(FLOW_DIR)/global.tcl $(STAGE_COMMON),,$(FLOW_BUILD)/5_global.odb,$(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/global.tcl)

detail: global
	$(call run_stage,detail,$(FLOW_BUILD)/5_global.odb $(FLOW_DIR)/detail.tcl $(STAGE_COMMON),,$(FLOW_BUILD)/6_detail.odb,$(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/detail.tcl)

place: detail

cts: detail
	$(call run_stage,cts,$(FLOW_BUILD)/6_detail.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_tree.tcl $(STAGE_COMMON),,$(FLOW_BUILD)/7_cts.odb,$(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/cts.tcl)

# The clock nets above the leaves are routed in detail alone, sized on
# their extracted wires and frozen for every later stage.
CLOCK_INPUTS = $(FLOW_DIR)/clock_route.sh $(FLOW_DIR)/clock_route.tcl $(FLOW_DIR)/clock_size.tcl $(FLOW_DIR)/clock_freeze.tcl \
	$(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/guides.tcl $(STAGE_COMMON)
clock-route: cts
	$(call run_stage,clock-route,$(FLOW_BUILD)/7_cts.odb $(CLOCK_INPUTS),,$(FLOW_BUILD)/7_2_clock.odb,$(STAGE_ENV) OPENROAD=$(OPENROAD) bash $(FLOW_DIR)/clock_route.sh)
global-route: clock-route
	$(call run_stage,global-route,$(FLOW_BUILD)/7_2_clock.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/clock_freeze.tcl $(STAGE_COMMON),,$(FLOW_BUILD)/8_1_global_route.odb,$(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/route.tcl)

route: global-route
	$(call run_stage,route,$(FLOW_BUILD)/8_1_global_route.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/clock_freeze.tcl $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/guides.tcl $(STAGE_COMMON),,$(FLOW_BUILD)/8_2_route.odb,$(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/detail_route.tcl)

final: eco-slew2
	$(call run_stage,final,$(FLOW_BUILD)/8_7_eco_slew2.odb $(FLOW_DIR)/final.tcl $(FLOW_DIR)/clock_freeze.tcl $(STAGE_COMMON),,$(FLOW_BUILD)/6_final.odb,$(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/final.tcl)

# Repair round on the routed database with its own extracted parasitics:
# slew, capacitance, hold and antennas. The clock tree is left as built.
eco: route
	$(call run_stage,eco,$(FLOW_BUILD)/8_2_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/clock_freeze.tcl $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/guides.tcl $(STAGE_COMMON),,$(FLOW_BUILD)/8_3_eco.odb,$(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/eco.tcl)

# Further rounds on the previous one's routing: slew, capacitance and hold.
# The first routes only the changed nets again, the last every net.
FIX_INPUTS = $(FLOW_DIR)/eco_fix.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/clock_freeze.tcl $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/guides.tcl $(STAGE_COMMON)
FIX_ROUND  = FIX_ROUND=$(1) FIX_INPUT=$(2) FIX_PARASITICS=$(3) FIX_OUTPUT=$(4) FIX_HOLD_MARGIN=$(5) FIX_FULL=$(6)
ECO_FIX    = $(call FIX_ROUND,eco_fix,8_3_eco.odb,eco_after,8_4_eco_fix.odb,0.05,0)
ECO_HOLD   = $(call FIX_ROUND,eco_hold,8_4_eco_fix.odb,eco_fix_after,8_5_eco_hold.odb,0.10,1)

eco-fix: eco
	$(call run_stage,eco-fix,$(FLOW_BUILD)/8_3_eco.odb $(FIX_INPUTS),$(ECO_FIX),$(FLOW_BUILD)/8_4_eco_fix.odb,$(ECO_FIX) $(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/eco_fix.tcl)

eco-hold: eco-fix
	$(call run_stage,eco-hold,$(FLOW_BUILD)/8_4_eco_fix.odb $(FIX_INPUTS),$(ECO_HOLD),$(FLOW_BUILD)/8_5_eco_hold.odb,$(ECO_HOLD) $(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/eco_fix.tcl)

# Nets still over the slew or capacitance limit on the extracted wires, or
# over the antenna ratio, lose their diodes and are buffered, alone. The
# second round takes what the first left.
SLEW_INPUTS = $(FLOW_DIR)/eco_slew.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/clock_freeze.tcl $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/guides.tcl $(STAGE_COMMON)
SLEW_ROUND  = SLEW_ROUND=$(1) SLEW_INPUT=$(2) SLEW_PARASITICS=$(3) SLEW_OUTPUT=$(4)
ECO_SLEW    = $(call SLEW_ROUND,eco_slew,8_5_eco_hold.odb,eco_hold_after,8_6_eco_slew.odb)
ECO_SLEW2   = $(call SLEW_ROUND,eco_slew2,8_6_eco_slew.odb,eco_slew_after,8_7_eco_slew2.odb)

eco-slew: eco-hold
	$(call run_stage,eco-slew,$(FLOW_BUILD)/8_5_eco_hold.odb $(SLEW_INPUTS),$(ECO_SLEW),$(FLOW_BUILD)/8_6_eco_slew.odb,$(ECO_SLEW) $(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/eco_slew.tcl)

eco-slew2: eco-slew
	$(call run_stage,eco-slew2,$(FLOW_BUILD)/8_6_eco_slew.odb $(SLEW_INPUTS),$(ECO_SLEW2),$(FLOW_BUILD)/8_7_eco_slew2.odb,$(ECO_SLEW2) $(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/eco_slew.tcl)

# --------------------------------------------------------------------------
# GDS stream
# --------------------------------------------------------------------------

# KLayout reads the LEF paths of the technology file from the DEF's own
# folder, and a DEF streamed with wrong paths loses its vias with only a
# warning. The file is therefore made against the folder of 6_final.def.
PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
STREAM_LYT     = $(FLOW_BUILD)/stream/rptr.lyt
STREAM_LEFS    = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
STREAM_GDS     = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM).gds
KLAYOUT       ?= klayout

STREAM = mkdir -p $(FLOW_BUILD)/stream && \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	  --output $(STREAM_LYT) --lef-files $(STREAM_LEFS) --reference-dir $(FLOW_BUILD) && \
	$(KLAYOUT) -zz -rd design_name=rptr -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_BUILD)/6_final.gds -rd tech_file=$(STREAM_LYT) \
	  -r $(FLOW_HOME)/util/def2stream.py

gds: final
	$(call run_stage,gds,$(FLOW_BUILD)/6_final.def $(STREAM_LEFS) $(STREAM_GDS),,$(FLOW_BUILD)/6_final.gds,$(STREAM))

# --------------------------------------------------------------------------
# Floorplan and scan check
# --------------------------------------------------------------------------

CHECK_ODB ?= $(FLOW_BUILD)/6_detail.odb
CHECK_RUN  = RPTR_ROOT=$(RPTR_ROOT) CHECK_FLOORPLAN_ODB=$(FLOW_BUILD)/2_floorplan.odb \
	$(OPENROAD) -exit -no_init -no_splash $(RPTR_ROOT)/scripts/floorplan_check.tcl

flow-check: detail
	CHECK_ODB=$(CHECK_ODB) $(CHECK_RUN)

# The same check on the databases as they stand, without the flow's stamps
floorplan-check:
	CHECK_ODB=$(CHECK_ODB) $(CHECK_RUN)

# Each fault is planted in a copy of the placed database, and the check must
# fail on exactly the item that the fault breaks.
FAULTS = orientation:macros/orientation reserved_track:tracks/reserved padding:padding/placed \
	pin_side:pins/sides chain:scan/stitched

flow-check-fault: detail
	@mkdir -p $(FLOW_BUILD)/fault
	@caught=0; missed=0; \
	for case in $(FAULTS); do \
	  fault=$${case%%:*}; item=$${case#*:}; \
	  FAULT=$$fault FAULT_SOURCE=$(CHECK_ODB) FAULT_ODB=$(FLOW_BUILD)/fault/$$fault.odb \
	    $(OPENROAD) -exit -no_init -no_splash $(FLOW_DIR)/inject_fault.tcl > $(FLOW_BUILD)/fault/$$fault.inject.log 2>&1 \
	    || { echo "fault $$fault: injection failed"; missed=$$((missed + 1)); continue; }; \
	  if CHECK_ODB=$(FLOW_BUILD)/fault/$$fault.odb $(CHECK_RUN) > $(FLOW_BUILD)/fault/$$fault.check.log 2>&1; then \
	    echo "fault $$fault: check passed a bad database"; missed=$$((missed + 1)); \
	  elif grep -q "^FAIL  $$item " $(FLOW_BUILD)/fault/$$fault.check.log; then \
	    echo "fault $$fault: caught by $$item"; caught=$$((caught + 1)); \
	  else \
	    echo "fault $$fault: check failed, but not on $$item"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$caught passed, $$missed failed"; \
	[ $$missed -eq 0 ]

# --------------------------------------------------------------------------
# Violation filter of the clock route
# --------------------------------------------------------------------------

# Planted violations beside a reserved track of the floorplan; the fault
# sets the reach of lasting obstructions to 0, and the check must then fail
# on the case beside the track and on the counts, and on nothing else.
FILTER_RUN = RPTR_ROOT=$(RPTR_ROOT) CHECK_FLOORPLAN_ODB=$(FLOW_BUILD)/2_floorplan.odb \
	$(OPENROAD) -exit -no_init -no_splash $(RPTR_ROOT)/scripts/window_filter_check.tcl

window-filter-check: floorplan
	FILTER_WORK=$(FLOW_BUILD)/window_filter $(FILTER_RUN)

window-filter-check-fault: floorplan
	@mkdir -p $(FLOW_BUILD)/window_filter_fault
	@status=0; log=$(FLOW_BUILD)/window_filter_fault/check.log; \
	FILTER_FAULT=near FILTER_WORK=$(FLOW_BUILD)/window_filter_fault $(FILTER_RUN) > $$log 2>&1 || status=$$?; \
	grep '^FAIL' $$log; \
	misses=$$(grep -c '^FAIL' $$log || true); \
	if [ $$status -ne 0 ] && [ "$$misses" -eq 2 ] && grep -q '^FAIL  filter/near_track ' $$log && grep -q '^FAIL  filter/counts ' $$log; then \
	  echo "fault near: caught on the case beside the track and the counts alone"; \
	else \
	  echo "fault near: not caught as expected (exit $$status, $$misses FAIL lines)"; exit 1; \
	fi

# --------------------------------------------------------------------------
# Moves of the clock cells off the met4 straps
# --------------------------------------------------------------------------

# Planted clock cells on the straps of the power-grid database; the fault
# lifts the reach of the moves to 2000 um, and the check must then fail on
# the case with no free site within the reach, and on nothing else.
STRAP_RUN = RPTR_ROOT=$(RPTR_ROOT) CHECK_PDN_ODB=$(FLOW_BUILD)/3_pdn.odb \
	$(OPENROAD) -exit -no_init -no_splash $(RPTR_ROOT)/scripts/strap_clearance_check.tcl

strap-clearance-check: pdn
	$(STRAP_RUN)

strap-clearance-check-fault: pdn
	@mkdir -p $(FLOW_BUILD)/strap_clearance_fault
	@status=0; log=$(FLOW_BUILD)/strap_clearance_fault/check.log; \
	STRAP_FAULT=far $(STRAP_RUN) > $$log 2>&1 || status=$$?; \
	grep '^FAIL' $$log; \
	misses=$$(grep -c '^FAIL' $$log || true); \
	if [ $$status -ne 0 ] && [ "$$misses" -eq 1 ] && grep -q '^FAIL  strap/boxed ' $$log; then \
	  echo "fault far: caught on the boxed case alone"; \
	else \
	  echo "fault far: not caught as expected (exit $$status, $$misses FAIL lines)"; exit 1; \
	fi

# --------------------------------------------------------------------------
# CI: synthesis through global placement
# --------------------------------------------------------------------------

flow-ci: global
	CHECK_ODB=$(FLOW_BUILD)/5_global.odb $(CHECK_RUN)

# --------------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------------

PICTURE_ODB ?= $(FLOW_BUILD)/6_detail.odb
flow-picture:
	@mkdir -p $(FLOW_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PICTURE_ODB) PICTURE_WIDTH=2400 \
	  PICTURE_PNG=$(FLOW_BUILD)/pictures/$(basename $(notdir $(PICTURE_ODB))).png \
	  $(OPENROAD) -exit -no_init -no_splash $(FLOW_DIR)/picture.tcl

# --------------------------------------------------------------------------
# Congestion probe of the placed database
# --------------------------------------------------------------------------

flow-congestion:
	@mkdir -p $(FLOW_BUILD)/logs
	$(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/congestion.tcl > $(FLOW_BUILD)/logs/congestion.log 2>&1
	@sed -n '/GRT-0096/,/GRT-0018/p; /^worst slack\|^tns/p' $(FLOW_BUILD)/logs/congestion.log

# --------------------------------------------------------------------------
# Clock tree pictures
# --------------------------------------------------------------------------

# Latency of every clock tree at ss, on the sign-off's parasitics when
# PICTURE_SPEF names them and on placement estimates otherwise
PICTURE_SPEF ?=

clock-pictures:
	@mkdir -p $(FLOW_BUILD)/pictures
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_SPEF=$(PICTURE_SPEF) PICTURE_DIR=$(FLOW_BUILD)/pictures \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui $(FLOW_DIR)/clock_picture.tcl

# --------------------------------------------------------------------------
# Clock latency by tree level
# --------------------------------------------------------------------------

# On the parasitics in LEVELS_SPEF (slow corner) when given, on the global
# route with LEVELS_GLOBAL=1, and on placement estimates otherwise
LEVELS_ODB    ?= $(FLOW_BUILD)/6_final.odb
LEVELS_SPEF   ?=
LEVELS_GLOBAL ?= 0

clock-levels:
	LEVELS_ODB=$(LEVELS_ODB) LEVELS_SPEF=$(LEVELS_SPEF) LEVELS_GLOBAL=$(LEVELS_GLOBAL) \
	  $(STAGE_ENV) $(OPENROAD_STAGE) $(FLOW_DIR)/clock_levels.tcl
