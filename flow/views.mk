# ==========================================================================
# views.mk  Hand-off views, timing-model check and scan chains of rptr
# ==========================================================================

VIEWS_ODB  ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS  ?= $(FLOW_BUILD)/6_final.gds
VIEWS_OUT  ?= $(FLOW_BUILD)/views_out
VIEWS_WORK ?= $(FLOW_BUILD)/views_work
VIEWS_REPO := $(RPTR_ROOT)/views

VIEW_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   := func shift
VIEW_FILES    = rptr.lef $(foreach corner,$(VIEW_CORNERS),rptr_$(corner).lib)

SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v

export VIEWS_ODB VIEWS_GDS VIEWS_OUT VIEWS_WORK

.PHONY: views views-only views-update scan-chains scan-chains-fault model-check model-check-fault

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# One openroad run a corner, because with several corners loaded the fast
# model takes the slow clock-to-output. The mode SDCs follow, since they
# read the slow and fast parasitics of the corner runs.
VIEWS_RUN = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -no_splash -threads $(FLOW_CORES) $(FLOW_DIR)/views.tcl

define views_run
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)/logs
	@for view in $(addprefix VIEW_CORNER=,$(VIEW_CORNERS)) $(addprefix VIEW_MODE=,$(VIEW_MODES)); do \
	  log=$(VIEWS_WORK)/logs/views_$${view#*=}.log; \
	  echo "views: $${view#*=}, log in $$log"; \
	  env $$view $(VIEWS_RUN) > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $$log; then \
	    echo "views: a constraint matches nothing in $$log"; exit 1; \
	  fi; \
	done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-chains
	@ls -l $(VIEWS_OUT)
endef

views: gds
	$(views_run)

# The same views from the databases as they stand, without the flow's stamps
views-only:
	$(views_run)

# Copies the abstract and the timing models into views/ for committing
views-update:
	@mkdir -p $(VIEWS_REPO)
	@for file in $(VIEW_FILES); do \
	  test -f $(VIEWS_OUT)/$$file || { echo "views-update: $(VIEWS_OUT)/$$file is missing"; exit 1; }; \
	  cp $(VIEWS_OUT)/$$file $(VIEWS_REPO)/$$file; \
	done
	@ls -l $(VIEWS_REPO)

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

SCAN_CHAINS_FAULT ?=
SCAN_CHAINS_FILE  ?= $(VIEWS_OUT)/rptr_scan_chains.txt
SCAN_CHAINS_RUN    = RPTR_ROOT=$(RPTR_ROOT) SCAN_CHAINS_ODB=$(VIEWS_ODB) \
	$(OPENROAD) -exit -no_init -no_splash $(RPTR_ROOT)/scripts/scan_chains.tcl

scan-chains:
	@mkdir -p $(dir $(SCAN_CHAINS_FILE))
	SCAN_CHAINS_OUT=$(SCAN_CHAINS_FILE) SCAN_CHAINS_FAULT=$(SCAN_CHAINS_FAULT) $(SCAN_CHAINS_RUN)

# Two neighbours of chain 3 are swapped in a copy of the description, and
# the scan flush must fail on that chain's order and on nothing else.
SCAN_FAULT_WORK = $(VIEWS_WORK)/scan_chains_fault

scan-chains-fault:
	@mkdir -p $(SCAN_FAULT_WORK)
	SCAN_CHAINS_OUT=$(SCAN_FAULT_WORK)/rptr_scan_chains.txt SCAN_CHAINS_FAULT=swap $(SCAN_CHAINS_RUN) \
	  > $(SCAN_FAULT_WORK)/scan_chains.log 2>&1
	@status=0; \
	SCAN_FLUSH_WORK=$(SCAN_FAULT_WORK)/flush bash $(RPTR_ROOT)/scripts/scan_flush.sh \
	  --chains $(SCAN_FAULT_WORK)/rptr_scan_chains.txt $(SCAN_NETLIST) > $(SCAN_FAULT_WORK)/flush.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|SCAN FLUSH)' $(SCAN_FAULT_WORK)/flush.log; \
	misses=$$(grep -c '^FAIL' $(SCAN_FAULT_WORK)/flush.log || true); \
	if [ $$status -ne 0 ] && [ "$$misses" -eq 1 ] && grep -q '^FAIL  description  chain 3 ' $(SCAN_FAULT_WORK)/flush.log; then \
	  echo "fault swapped flops: caught on the order of chain 3 alone"; \
	else \
	  echo "fault swapped flops: not caught on chain 3 alone (exit $$status, $$misses FAIL lines)"; exit 1; \
	fi

# --------------------------------------------------------------------------
# Timing-model check
# --------------------------------------------------------------------------

MODEL_CHECK_WORK ?= $(VIEWS_WORK)/model_check
MODEL_CHECK = MODEL_CHECK_WORK=$(MODEL_CHECK_WORK) FLOW_CORES=$(FLOW_CORES) OPENROAD=$(OPENROAD) bash $(RPTR_ROOT)/scripts/model_check.sh

model-check:
	$(MODEL_CHECK)

# A model of the slow corner read as the fast one, and one input's setup
# moved by 1 ns: each must fail the check on exactly what it breaks.
model-check-fault:
	@status=0; \
	for fault in corner budget; do \
	  $(MODEL_CHECK) --fault $$fault || status=1; \
	done; \
	exit $$status
