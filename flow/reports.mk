# Layout reports for the run record

REPORTS_DIR ?= $(LAYOUT_DIR)/reports
SIGNOFF_RUN_DIR ?= $(BUILD)/signoff/$(TOP)
ACTIVITY_DIR ?= $(BUILD)/ownchecks/power
PATH_COUNT = 10
PATH_FOCUS = u_staging.beat*/D

# The timing repair names every buffer that it adds for hold this way.
HOLD_BUFFER_PATTERN = ^hold[0-9]+$$
# stages ahead of the repair on the routed layout whose databases are kept
# For the post-ECO block they are those of the signed-off layout that the ECO started from.
HOLD_STAGES = cts route
HOLD_STAGE_DIR ?= $(LAYOUT_DIR)

REPORTS_RUN = $(LAYOUT_ENV) LAYOUT_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(REPORTS_DIR) HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)'
REPORTS_PROGRESS = grep --line-buffered -E '^reports:|^Error|^ERROR'
REPORTS_LAYOUT = $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef
REPORTS_ACTIVITY = $(ACTIVITY_DIR)/busy_pins.saif $(ACTIVITY_DIR)/idle_pins.saif

# Sign-off's extraction of a corner (SS, FF) is read where sign-off ran on this very layout, else the flow's own.
signoff_spef = $(if $(and $(wildcard $(SIGNOFF_RUN_DIR)/parasitics/$(1).spef),$(shell cmp -s $(SIGNOFF_RUN_DIR)/layout/final.def $(LAYOUT_DIR)/final.def && echo same)),$(SIGNOFF_RUN_DIR)/parasitics/$(1).spef,$(LAYOUT_DIR)/final.spef)

# stop on a missing input
# $(call reports_need,FILES,HINT)
define reports_need
	@for file in $(1); do \
	  [ -s $$file ] || { echo "layout-reports: FAIL, $$file is missing; $(2)"; exit 1; }; \
	done
endef

.PHONY: layout-reports hold-buffer-reports path-reports scan-link-reports hold-margins placement-report congestion-map
layout-reports: hold-buffer-reports path-reports scan-link-reports

# hold buffers by stage and endpoint class, then their power in the workload's busy and idle windows
hold-buffer-reports:
	$(call reports_need,$(REPORTS_LAYOUT) $(foreach stage,$(HOLD_STAGES),$(HOLD_STAGE_DIR)/$(stage).odb),make gds builds the layout)
	$(call reports_need,$(REPORTS_ACTIVITY),the own check idle-power writes them on this layout)
	@mkdir -p $(REPORTS_DIR)
	@set -o pipefail; for stage in $(HOLD_STAGES); do \
	  STAGE_DB=$(HOLD_STAGE_DIR)/$$stage.odb OUT=$(REPORTS_DIR)/hold_buffers_$$stage.txt $(REPORTS_RUN) \
	    $(PNR) flow/list_hold_buffers.tcl 2>&1 | tee $(REPORTS_DIR)/list_$$stage.log | $(REPORTS_PROGRESS) || exit 1; \
	done
	@set -o pipefail; $(REPORTS_RUN) SDC=$(SDC_FLOW) SHIFT_SDC=$(SDC_SHIFT) HOLD_STAGES='$(HOLD_STAGES)' \
	  $(PNR) flow/report_hold_buffers.tcl 2>&1 | tee $(REPORTS_DIR)/hold_buffers.log | $(REPORTS_PROGRESS)
	@set -o pipefail; $(REPORTS_RUN) SDC=$(SDC_FUNC) SAIF_SCOPE=$(TOP) \
	  BUSY_SAIF=$(ACTIVITY_DIR)/busy_pins.saif IDLE_SAIF=$(ACTIVITY_DIR)/idle_pins.saif \
	  $(PNR) flow/report_hold_power.tcl 2>&1 | tee $(REPORTS_DIR)/hold_power.log | $(REPORTS_PROGRESS)

# worst setup paths by clock at the slow corner and worst hold paths at the fast corner, in each mode
path-reports:
	$(call reports_need,$(REPORTS_LAYOUT),make gds builds the layout)
	@mkdir -p $(REPORTS_DIR)
	@set -o pipefail; for run in func:slow:$(SDC_FUNC):$(call signoff_spef,SS) func:fast:$(SDC_FUNC):$(call signoff_spef,FF) \
	  shift:slow:$(SDC_SHIFT):$(call signoff_spef,SS) shift:fast:$(SDC_SHIFT):$(call signoff_spef,FF); do \
	  IFS=: read -r mode corner sdc spef <<< "$$run"; \
	  MODE=$$mode CORNER=$$corner SDC=$$sdc SPEF=$$spef PATH_COUNT=$(PATH_COUNT) PATH_FOCUS='$(PATH_FOCUS)' OUT=$(REPORTS_DIR)/paths_$${mode}_$$corner.rpt \
	    $(REPORTS_RUN) $(PNR) flow/report_paths.tcl 2>&1 | tee $(REPORTS_DIR)/paths_$${mode}_$$corner.log \
	    | $(REPORTS_PROGRESS) || exit 1; \
	done

# scan links between different clock gates and leaf nets, and the chains' length, after the tree and at the end
scan-link-reports:
	$(call reports_need,$(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/final.odb,make gds builds the layout)
	@mkdir -p $(REPORTS_DIR)
	@set -o pipefail; for stage in cts final; do \
	  STAGE=$$stage OUT=$(REPORTS_DIR)/scan_links_$$stage.txt $(REPORTS_RUN) $(PNR) flow/report_scan_links.tcl 2>&1 \
	    | tee $(REPORTS_DIR)/scan_links_$$stage.log | $(REPORTS_PROGRESS) || exit 1; \
	done

# hold margin of each repair stage, from its estimate's error against sign-off's extraction at FF
# Sign-off must have run on this very layout, because its extraction is the reference.
HOLD_MARGIN_WINDOW = 30
hold-margins:
	$(call reports_need,$(REPORTS_LAYOUT),make gds builds the layout)
	@[ "$(call signoff_spef,FF)" = "$(SIGNOFF_RUN_DIR)/parasitics/FF.spef" ] || \
	  { echo "hold-margins: FAIL, no sign-off extraction of $(LAYOUT_DIR)/final.def in $(SIGNOFF_RUN_DIR)"; exit 1; }
	@mkdir -p $(REPORTS_DIR)
	@set -o pipefail; $(REPORTS_RUN) SDC=$(SDC_FLOW) SHIFT_SDC=$(SDC_SHIFT) SIGNOFF_SPEF=$(call signoff_spef,FF) THREADS=$(THREADS) \
	  $(PNR) flow/hold_margins.tcl 2>&1 | tee $(REPORTS_DIR)/hold_margins.log | $(REPORTS_PROGRESS)
	@set -o pipefail; python3 flow/hold_margins.py $(REPORTS_DIR)/hold_estimates.tsv --window $(HOLD_MARGIN_WINDOW) \
	  | tee $(REPORTS_DIR)/hold_margins.txt

# flops and cell area by strip from south to north, and the worst setup path of each class, at placement
STRIP_HEIGHT = 10
placement-report:
	$(call reports_need,$(LAYOUT_DIR)/place.odb,make place builds it)
	@mkdir -p $(REPORTS_DIR)
	@set -o pipefail; $(REPORTS_RUN) SDC=$(LAYOUT_SDC) STRIP_HEIGHT=$(STRIP_HEIGHT) OUT=$(REPORTS_DIR)/placement.txt \
	  $(PNR) flow/report_placement.tcl 2>&1 | tee $(REPORTS_DIR)/placement.log | $(REPORTS_PROGRESS)

# the global router's congestion of every gcell at placement, drawn from blue (none) to red (full)
congestion-map:
	$(call reports_need,$(LAYOUT_DIR)/place.def,make place builds it)
	@mkdir -p $(REPORTS_DIR)
	@set -o pipefail; $(LAYOUT_ENV) DEF=$(LAYOUT_DIR)/place.def CSV=$(REPORTS_DIR)/congestion.csv \
	  $(VIEWER) flow/congestion_map.tcl 2>&1 | tee $(REPORTS_DIR)/congestion.log | $(REPORTS_PROGRESS)
	@grep -A12 '^Layer  *Resource' $(REPORTS_DIR)/congestion.log | tee $(REPORTS_DIR)/congestion_layers.txt
	@python3 flow/congestion_map.py --csv $(REPORTS_DIR)/congestion.csv --out $(REPORTS_DIR)/congestion.png
