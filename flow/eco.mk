# ECO round on the routed database
# The cells that an ECO may add or resize, over which the stage stops instead of editing
export ECO_MAX_CELLS ?= 200
# With ECO_WORST set, only that many of the worst misses are fixed and the rest are listed as left
export ECO_WORST ?= 0
# misses whose pin lies in this box (x1 y1 x2 y2, um) are listed as left, for example at a router hot spot
export ECO_AVOID ?=
export ECO_KINDS ?= hold slew setup clock
# Ending at pass 3, the router took the round on the routed base revision of 33c16b0 from 598 markers after pass 0 to 58,
# 3 of them on nets that the round routed again. Passes after the first cost a few minutes each.
export ECO_ROUTE_ITERATIONS ?= 8
# the flow's hold margin, which the delay cells aim for
export HOLD_SLACK_MARGIN ?= $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/place.mk)
export SETUP_SLACK_MARGIN ?= $(shell sed -n 's/^export SETUP_SLACK_MARGIN = //p' flow/cts.mk)
export QFM_ECO_DIR = $(WORK)/eco

ECO_INPUTS = flow/eco.mk flow/eco.tcl flow/eco_cells.tcl flow/eco_timing.tcl flow/eco_record.tcl flow/constraints/qfm_func.sdc flow/constraints/qfm_shift.sdc \
	$(STAMPS)/eco_settings.txt
ECO_RESULTS = 5_4_eco.odb 5_4_eco.sdc

# settings of the round, rewritten only when they change, so that they enter the stage's hash
ECO_SETTINGS = $(ECO_MAX_CELLS) $(ECO_WORST) $(ECO_AVOID) $(ECO_KINDS) $(ECO_ROUTE_ITERATIONS) $(HOLD_SLACK_MARGIN) $(SETUP_SLACK_MARGIN)
.PHONY: eco-settings
eco-settings:
	@mkdir -p $(STAMPS)
	@echo "$(ECO_SETTINGS)" | cmp -s - $(STAMPS)/eco_settings.txt || echo "$(ECO_SETTINGS)" > $(STAMPS)/eco_settings.txt

# hold, setup and slew misses of a database, one mode and corner a session, fast first
ECO_DB ?= 5_route
.PHONY: eco-timing
eco-timing:
	@mkdir -p $(QFM_ECO_DIR)
	set -o pipefail; for session in "func fast" "shift fast" "func slow" "shift slow"; do \
	  set -- $$session; \
	  $(ORFS) run RUN_SCRIPT=$(QFM_ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$(ECO_DB)_$$1_$$2 \
	    CORNERS=$$2 QFM_ECO_MODE=$$1 QFM_ECO_DB=$(ECO_DB) | grep '^eco_timing\|Error' || exit 1; \
	done

# timing before, the round, timing after, and the router's verdict last, so that a failed round is still measured
# The second round reads the first's database and the timing that the first wrote after it, and takes what the
# first left or made.
ECO_MAKE = make --no-print-directory REV=$(REV) BUILD_DIR=$(BUILD_DIR) MERGE_WAYS=$(MERGE_WAYS) WINDOW_DEPTH=$(WINDOW_DEPTH) NUM_CORES=$(NUM_CORES)
eco_round = QFM_ECO_FROM=$(1) QFM_ECO_TO=$(2) QFM_ECO_RECORD=$(REPORTS)/$(3)
# A round whose route stopped with DRT-1231 leaves the flag $(QFM_ECO_TO)_retry and starts again here in a new
# session, attempts 2 to 4, each with the pins that the earlier attempts named (flow/eco.tcl).
.PHONY: eco-retry
eco-retry:
	@for attempt in 2 3 4; do \
	  test -f $(RESULTS)/$(QFM_ECO_TO)_retry || exit 1; \
	  echo "eco-retry: $(QFM_ECO_TO), attempt $$attempt"; \
	  $(ORFS) run RUN_SCRIPT=$(QFM_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_$$attempt QFM_ECO_ATTEMPT=$$attempt \
	    $(call eco_round,$(QFM_ECO_FROM),$(QFM_ECO_TO),$(notdir $(QFM_ECO_RECORD))) && exit 0; \
	done; exit 1
eco_run = run RUN_SCRIPT=$(QFM_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(4) QFM_ECO_ATTEMPT=1 $(call eco_round,$(1),$(2),$(3)) || \
	$(ECO_MAKE) eco-retry ECO_STEM=$(4) $(call eco_round,$(1),$(2),$(3))

.PHONY: eco eco2
eco: route eco-settings
	$(call stage,eco,$(ECO_INPUTS),$(ECO_RESULTS),route,$(call eco_run,5_route,5_4_eco,eco_changes.txt,eco),\
	  $(ECO_MAKE) eco-timing ECO_DB=5_4_eco && $(ORFS) run RUN_SCRIPT=$(QFM_ROOT)/flow/eco_record.tcl RUN_LOG_NAME_STEM=eco_record \
	  $(call eco_round,5_route,5_4_eco,eco_changes.txt) &&,\
	  rm -f $(QFM_ECO_DIR)/*.txt $(RESULTS)/5_4_eco_retry && $(ECO_MAKE) eco-timing ECO_DB=5_route &&)
eco2: eco
	$(call stage,eco2,$(ECO_INPUTS),5_5_eco.odb 5_5_eco.sdc,eco,$(call eco_run,5_4_eco,5_5_eco,eco_changes_2.txt,eco2),\
	  $(ECO_MAKE) eco-timing ECO_DB=5_5_eco && $(ORFS) run RUN_SCRIPT=$(QFM_ROOT)/flow/eco_record.tcl RUN_LOG_NAME_STEM=eco2_record \
	  $(call eco_round,5_4_eco,5_5_eco,eco_changes_2.txt) &&,\
	  rm -f $(RESULTS)/5_5_eco_retry &&)
export PRE_FINAL_REPORT_TCL = $(QFM_ROOT)/flow/pre_final_report.tcl
