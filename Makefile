# ==============================================================================
# Makefile : build, test and sign-off of Butuan-RPTR
# ==============================================================================

SHELL    := /bin/bash
ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

include $(ROOT)/flow/flow.mk
include $(ROOT)/flow/views.mk

SIGNOFF     ?= signoff
SIGNOFF_OUT := $(ROOT)/build/signoff
CI_CHECKS   ?= lock,design,bench,mutants,coverage

.PHONY: test model unit unit-decoder unit-rxfront unit-tx unit-ring function early cases
.PHONY: patch-clearance reset-check reset-check-fault reset-check-netlist reset-check-netlist-fault rules-report rules-report-faults skew-report skew-polarity scan-flush scan-flush-fault signoff

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: model unit function reset-check reset-check-fault flow-ci window-filter-check window-filter-check-fault strap-clearance-check strap-clearance-check-fault reset-check-netlist reset-check-netlist-fault flow-check-fault early
	@echo "test: every stage passed"

# ------------------------------------------------------------------------------
# Reference model and generated cases
# ------------------------------------------------------------------------------

model:
	python3 $(ROOT)/model/test_model.py

cases:
	python3 $(ROOT)/tests/cases/generate.py

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

unit: unit-decoder unit-rxfront unit-tx unit-ring

unit-decoder:
	$(MAKE) --no-print-directory -C $(ROOT)/tests/unit/decoder test

unit-rxfront:
	$(MAKE) --no-print-directory -C $(ROOT)/tests/unit/rxfront all

unit-tx:
	$(MAKE) --no-print-directory -C $(ROOT)/tests/unit/tx test

unit-ring:
	bash $(ROOT)/tests/unit/ring/run.sh

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

function:
	$(SIGNOFF) run signoff/rptr.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/function

early: global
	$(SIGNOFF) run signoff/rptr.toml --early $(FLOW_BUILD)/5_global.odb --out $(SIGNOFF_OUT)/early

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

reset-check:
	bash $(ROOT)/scripts/reset_check.sh

reset-check-fault:
	bash $(ROOT)/scripts/reset_check.sh --fault

RESET_NETLIST ?= $(ORFS_RESULTS)/1_2_yosys.v

reset-check-netlist:
	bash $(ROOT)/scripts/reset_check.sh --netlist $(RESET_NETLIST)

reset-check-netlist-fault: $(SRAM_LEF) $(SRAM_LIB)
	bash $(ROOT)/scripts/reset_check.sh --netlist-fault

RULES_ODB ?= $(FLOW_BUILD)/6_final.odb

rules-report:
	bash $(ROOT)/scripts/rules_report.sh $(RULES_ODB)

rules-report-faults:
	bash $(ROOT)/scripts/rules_report.sh --faults $(FLOW_BUILD)/6_detail.odb

# Other nets on or beside the shapes of the frozen clock wires, their
# patches included (diagnostic; not part of the sign-off)
PATCH_ODB ?= $(FLOW_BUILD)/6_final.odb
patch-clearance:
	PATCH_ODB=$(PATCH_ODB) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -no_splash $(ROOT)/scripts/patch_clearance.tcl

SKEW_ODB  ?= $(FLOW_BUILD)/6_final.odb
SKEW_SPEF ?=

skew-report:
	bash $(ROOT)/scripts/skew_report.sh $(SKEW_ODB) $(SKEW_SPEF)

# The polarity part alone, for the sign-off's planted polarity fault
skew-polarity:
	SKEW_POLARITY_ONLY=1 bash $(ROOT)/scripts/skew_report.sh $(SKEW_ODB)

SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v

scan-flush:
	bash $(ROOT)/scripts/scan_flush.sh $(SCAN_NETLIST)

scan-flush-fault:
	bash $(ROOT)/scripts/scan_flush.sh --fault $(SCAN_NETLIST)

# ------------------------------------------------------------------------------
# Hand-off views and sign-off
# ------------------------------------------------------------------------------

VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The project's own reports run even when the sign-off fails, and the skew
# report reads the parasitics that the sign-off extracted.
SIGNOFF_SPEF = $(foreach corner,$(VIEW_CORNERS),$(corner)=$(SIGNOFF_OUT)/rptr/parasitics/$(corner).spef)

# The sign-off runs each [[fault]] in a copy of the project, where make must
# find the copy's own build folder, so the flow's exported paths are left out.
SIGNOFF_ENV = env -u FLOW_BUILD -u RPTR_ROOT -u RPTR_VIEWS -u RPTR_RTL_FILES -u VIEWS_ODB -u VIEWS_GDS -u VIEWS_OUT -u VIEWS_WORK

signoff: views
	status=0; \
	$(SIGNOFF_ENV) $(SIGNOFF) run signoff/rptr.toml --record --out $(SIGNOFF_OUT)/rptr -j $(FLOW_CORES) || status=1; \
	$(MAKE) --no-print-directory -k rules-report skew-report reset-check scan-flush model-check \
	  reset-check-netlist RESET_NETLIST=$(FLOW_BUILD)/6_final.v \
	  SKEW_SPEF="$(SIGNOFF_SPEF)" || status=1; \
	exit $$status
