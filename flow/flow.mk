SHELL := /bin/bash
REV ?= base
# the final drop's record buffers stand in a band north of the field (flow/record_band.tcl)
ifeq ($(REV),final)
MERGE_WAYS ?= 3
RECORD_BAND ?= 1
else
MERGE_WAYS ?= 2
RECORD_BAND ?= 0
endif
WINDOW_DEPTH ?= 32
NUM_CORES ?= 8
BUILD_DIR ?= build/$(REV)

QFM_ROOT := $(CURDIR)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv 2>/dev/null)

# the platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

WORK := $(QFM_ROOT)/$(BUILD_DIR)
RESULTS := $(WORK)/results/asap7/qfm/$(REV)
REPORTS := $(WORK)/reports
STAMPS := $(WORK)/stamps

# plain make, not $(MAKE): a dry run of these targets must not run the flow or write stamps
ORFS = make --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(QFM_ROOT)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(REV) \
	QFM_ROOT=$(QFM_ROOT) QFM_RTL_FILES="$(RTL_FILES)" MERGE_WAYS=$(MERGE_WAYS) WINDOW_DEPTH=$(WINDOW_DEPTH) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
OPENROAD = cd $(QFM_ROOT) && TMPDIR=/tmp openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# synthesis reads only the file list of design.json, which enters the hash through RTL_FILES
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/synth.mk
FLOORPLAN_INPUTS = $(wildcard flow/constraints/*.sdc) flow/floorplan.mk flow/outline.mk flow/field.tcl flow/pins.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/tapcell.tcl flow/record_band.tcl flow/pdn.tcl
PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl flow/place_connect.tcl

SYNTH_RESULTS = clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc
FLOORPLAN_RESULTS = 1_synth.odb 1_synth.sdc 2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
	2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc
PLACE_RESULTS = 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb \
	3_5_place_dp.odb 3_place.odb 3_place.sdc

# content stamps
# A stage reruns when the hash of its inputs, parameters and the previous stage's stamp changes. Otherwise its
# results are touched forward in order, so that the flow's own date rules see them as current in a fresh checkout.
# A stage's settings that make's command line or the environment can change (its name followed by _SETTINGS) enter
# its hash too, when given.
place_SETTINGS = $(call overrides,PLACE_DENSITY)
cts_SETTINGS = $(call overrides,CTS_BUF_LIST CTS_BUF_DISTANCE SETUP_SLACK_MARGIN) $(call switches,QFM_GATE_TREE QFM_GATE_CLONE)
# variables of the stage files given on make's command line, which win over the files' own values
overrides = $(foreach name,$(1),$(if $(filter command line,$(origin $(name))),$(name)=$($(name))))
# trial switches, which the Tcl scripts read from the environment
switches = $(foreach name,$(1),$(if $(filter-out undefined,$(origin $(name))),$(name)=$($(name))))
define stage
	@mkdir -p $(STAMPS) $(REPORTS)
	@hash=$$( { cat $(2); echo "$(MERGE_WAYS) $(WINDOW_DEPTH) $(RECORD_BAND) $(DONT_USE) $(RTL_FILES)"; \
	  $(if $(strip $($(1)_SETTINGS)),echo "$(strip $($(1)_SETTINGS))";) cat $(STAMPS)/$(4).hash 2>/dev/null; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1).hash 2>/dev/null)" ] && ( cd $(RESULTS) && ls $(3) >/dev/null 2>&1 ); then \
	  echo "$(1): inputs unchanged, results kept"; \
	  for file in $(3); do touch $(RESULTS)/$$file; sleep 0.01; done; \
	else \
	  rm -f $(STAMPS)/$(1).hash; \
	  start=$$(date +%s); \
	  $(7) \
	  $(ORFS) $(5) && \
	  $(6) \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/run_times.txt && \
	  echo "$$hash" > $(STAMPS)/$(1).hash; \
	fi
endef

.PHONY: synth floorplan place
synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_RESULTS),none,do-yosys-canonicalize do-yosys do-1_synth,\
	  $(OPENROAD) flow/synth_report.tcl -log $(REPORTS)/synth_report.log &&)

# the constraints enter at the synthesized database, so that a change to them does not rerun Yosys
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_RESULTS),synth,do-1_synth do-floorplan,,\
	  cp flow/constraints/qfm_flow.sdc $(RESULTS)/1_2_yosys.sdc &&)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(PLACE_RESULTS),floorplan,do-place,make --no-print-directory REV=$(REV) BUILD_DIR=$(BUILD_DIR) MERGE_WAYS=$(MERGE_WAYS) WINDOW_DEPTH=$(WINDOW_DEPTH) place-report &&)

.PHONY: place-report
place-report:
	$(ORFS) run RUN_SCRIPT=$(QFM_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report > /dev/null
	$(OPENROAD) flow/place_image.tcl > /dev/null
	klayout -zz -r flow/layout_image.py -rd def_file=$(RESULTS)/3_place.def -rd png_file=$(REPORTS)/place.png
	cat $(REPORTS)/place_summary.txt

export QFM_RESULTS = $(RESULTS)
export QFM_REPORTS = $(REPORTS)
export QFM_REV = $(REV)
export QFM_RECORD_BAND = $(RECORD_BAND)
export MERGE_WAYS WINDOW_DEPTH

.PHONY: check-floorplan
check-floorplan:
	@mkdir -p $(REPORTS)
	export QFM_ODB=$(RESULTS)/3_place.odb; \
	export QFM_MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p'); \
	$(OPENROAD) scripts/check_floorplan.tcl | tee $(REPORTS)/check_floorplan.txt; exit $${PIPESTATUS[0]}

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK)

CTS_INPUTS = flow/cts.mk flow/clock.tcl flow/clock_place.tcl flow/clock_balance.tcl flow/sram_clock.tcl flow/post_cts.tcl flow/timing_summary.tcl $(wildcard flow/constraints/*.sdc) \
	$(if $(call switches,QFM_GATE_TREE),scripts/clock_gate_tree.tcl) $(if $(call switches,QFM_GATE_CLONE),scripts/clock_gate_clone.tcl)
CTS_RESULTS = 4_1_cts_tree.odb 4_1_cts.odb 4_cts.odb 4_cts.sdc

.PHONY: cts
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(CTS_RESULTS),place,do-cts,)

GRT_INPUTS = flow/route.mk flow/pre_global_route.tcl flow/global_route.tcl flow/clock_balance.tcl flow/sram_hold.tcl flow/timing_summary.tcl
GRT_RESULTS = 5_1_grt.odb 5_1_grt.sdc

.PHONY: grt
grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(GRT_RESULTS),cts,do-grt,\
	  grep -h 'overflow\|GRT-0096\|GRT-0097' $(WORK)/logs/asap7/qfm/$(REV)/5_1_grt.log > $(REPORTS)/grt_overflow.txt; cat $(REPORTS)/grt_overflow.txt;)

ROUTE_INPUTS = flow/route.mk
ROUTE_RESULTS = 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
FINAL_INPUTS = flow/final.mk flow/pre_final_report.tcl
FINAL_RESULTS = 6_1_fill.odb 6_final.odb 6_final.sdc 6_final.v 6_final.gds

.PHONY: route final
route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(ROUTE_RESULTS),grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,)

include flow/eco.mk

# The final stage starts from the ECO's database in place of 5_route.odb. The platform has no metal fill
# (USE_FILL 0), so 6_1_fill is that database as it stands, which is what the stock fill step would copy.
final: eco2
	$(call stage,final,$(FINAL_INPUTS),$(FINAL_RESULTS),eco2,do-6_report elapsed do-gds,,\
	  cp $(RESULTS)/5_5_eco.odb $(RESULTS)/6_1_fill.odb && cp $(RESULTS)/5_5_eco.sdc $(RESULTS)/6_1_fill.sdc && \
	  cp $(RESULTS)/5_5_eco.sdc $(RESULTS)/6_final.sdc &&)

# clock tree and cell mix checks
CLOCK_STAGE ?= 4_cts
CLOCK_DETAIL ?=
CLOCK_LIMITS ?= clk 350 axi_clk 420
SKEW_LIMIT ?= 80
SLVT_LIMIT ?= 32
HOLD_AREA_LIMIT ?= 10

.PHONY: clock-report cell-mix
# one session a corner: with both loaded, axi_clk gets the slow latency up to its divider at the fast corner too
clock-report:
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/clock_report_$(CLOCK_STAGE).txt
	set -o pipefail; for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(QFM_ROOT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(CLOCK_STAGE)_$$corner CORNERS=$$corner \
	    QFM_CLOCK_STAGE=$(CLOCK_STAGE) QFM_CLOCK_LIMITS="$(CLOCK_LIMITS)" QFM_SKEW_LIMIT=$(SKEW_LIMIT) QFM_CLOCK_DETAIL=$(CLOCK_DETAIL) \
	    | grep -v '^\[\|^read_\|^source\|^Took\|^(' | tee -a $(REPORTS)/clock_report_$(CLOCK_STAGE).txt || status=1; \
	done; exit $${status:-0}

# the tree on global-route parasitics, without the global-route stage's repairs
# Placement parasitics put the tree of 4ab24b5 at 375.0 ps, global routes at 467.8 ps and the routed database at
# 489.4 ps, so trees are judged here.
.PHONY: clock-estimate
clock-estimate:
	cp $(RESULTS)/4_cts.odb $(RESULTS)/4_grt.odb && cp $(RESULTS)/4_cts.sdc $(RESULTS)/4_grt.sdc
	set -o pipefail; $(ORFS) run RUN_SCRIPT=$(QFM_ROOT)/scripts/clock_estimate.tcl RUN_LOG_NAME_STEM=clock_estimate CORNERS=slow \
	  | grep '^clock_estimate:'
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=4_grt CLOCK_DETAIL=1

cell-mix:
	@mkdir -p $(REPORTS)
	set -o pipefail; export QFM_CELL_MIX_DB=$(RESULTS)/$(CLOCK_STAGE).odb QFM_SLVT_LIMIT=$(SLVT_LIMIT) QFM_HOLD_AREA_LIMIT=$(HOLD_AREA_LIMIT); \
	  $(OPENROAD) scripts/cell_mix.tcl | grep -v '^\[' | tee $(REPORTS)/cell_mix_$(CLOCK_STAGE).txt

# hand-off views
# timing models and the abstract from the final database, with the netlist, parasitics, GDS and constraints by mode
VIEWS := $(WORK)/views
VIEW_FILES := qfm.gds qfm.lef qfm.v qfm_slow.spef qfm_fast.spef qfm_slow.lib qfm_fast.lib qfm_func.sdc qfm_shift.sdc
.PHONY: views check-views
views: final
	@mkdir -p $(VIEWS)
	rm -f $(addprefix $(VIEWS)/,$(VIEW_FILES))
	set -e; for session in "slow func" "fast func" "slow shift"; do \
	  set -- $$session; \
	  $(ORFS) run RUN_SCRIPT=$(QFM_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$1_$$2 CORNERS=$$1 QFM_VIEW_MODE=$$2 QFM_VIEWS=$(VIEWS) > /dev/null; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/qfm.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/qfm.v
	# the kit has one set of extraction rules, so the parasitics of both corners are the same extraction
	cp $(RESULTS)/6_final.spef $(VIEWS)/qfm_slow.spef
	cp $(RESULTS)/6_final.spef $(VIEWS)/qfm_fast.spef
	$(MAKE) --no-print-directory check-views

# every view present and not empty, and no source latency on a generated clock
check-views:
	@status=0; for view in $(VIEW_FILES); do \
	  if [ -s $(VIEWS)/$$view ]; then echo "views: $$view $$(stat -c %s $(VIEWS)/$$view) bytes"; \
	  else echo "views: $$view missing or empty"; status=1; fi; \
	done; \
	scripts/check_view_sdc.sh $(VIEWS)/qfm_func.sdc $(VIEWS)/qfm_shift.sdc || status=1; \
	exit $$status

# routed layout picture
.PHONY: final-image
final-image:
	@mkdir -p $(REPORTS)
	klayout -zz -r flow/layout_image.py -rd def_file=$(RESULTS)/6_final.def -rd png_file=$(REPORTS)/final.png \
	  -rd layers="OUTLINE M4 M5 M6 M7"

# worst paths of a stage below a slack bound (ps), grouped by start and end register array, one corner a session
PATH_STAGE ?= 3_place
PATH_CORNER ?= slow
PATH_SLACK_MAX ?= 0
PATH_REPORT = $(REPORTS)/worst_paths_$(PATH_STAGE)_$(PATH_CORNER).txt
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(REPORTS)
	@rm -f $(PATH_REPORT)
	$(ORFS) run RUN_SCRIPT=$(QFM_ROOT)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_$(PATH_STAGE)_$(PATH_CORNER) \
	  CORNERS=$(PATH_CORNER) QFM_PATH_STAGE=$(PATH_STAGE) QFM_PATH_SLACK_MAX=$(PATH_SLACK_MAX) | grep '^worst_paths\|Error' || true
	test -s $(PATH_REPORT)
	head -25 $(PATH_REPORT)

# clock tree trials on the placed database, slow corner, placement parasitics; nothing is written back
TRIAL ?= stock
TRIAL_CTS ?=
TRUNK_STEP ?= 60
SPLIT_SPAN ?= 60
.PHONY: clock-trial
clock-trial:
	@mkdir -p $(REPORTS)
	set -o pipefail; $(ORFS) run RUN_SCRIPT=$(QFM_ROOT)/scripts/clock_trial.tcl RUN_LOG_NAME_STEM=clock_trial_$(TRIAL) CORNERS=slow \
	  QFM_TRIAL=$(TRIAL) QFM_TRIAL_CTS="$(TRIAL_CTS)" QFM_TRUNK_STEP=$(TRUNK_STEP) QFM_SPLIT_SPAN=$(SPLIT_SPAN) \
	  | grep '^clock_trial:' | tee $(REPORTS)/clock_trial_$(TRIAL).txt
