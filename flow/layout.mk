# Layout stages

LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC_FUNC)
# The block's own settings and the updated kit's, which the tools find through LAYOUT_ENV, follow the base.
LAYOUT_KIT = $(ECO_KIT_DIR)/ban_list.txt $(ECO_KIT_DIR)/setRC_late.tcl $(ECO_KIT_DIR)/rcx_late.rules
LAYOUT_SETTINGS ?= flow/settings.tcl $(BLOCK_SETTINGS) flow/kit_update.tcl $(LAYOUT_KIT) views/pre_eco/npe.lef
LAYOUT_ENV ?= BLOCK_SETTINGS=$(BLOCK_SETTINGS) KIT_UPDATE_DIR=$(ECO_KIT_DIR)
LAYOUT_RUN = $(LAYOUT_ENV) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC)
LAYOUT_PROGRESS = grep --line-buffered -E '^(floorplan|scan_swap|pdn|scan_stitch|place|picture|cts|clock|route|gds):|^Error|^ERROR'

# From the clock tree on, both modes are timed: the functional mode with scan_en free, and scan shift.
CLOCKED_RUN = $(LAYOUT_ENV) LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(SDC_FLOW) SHIFT_SDC=$(SDC_SHIFT)

# kit views for the GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

# last netlist of the flow, with the scan chains
LAYOUT_LAST_NETLIST = $(LAYOUT_DIR)/place.v

.PHONY: floorplan scan pdn place cts route route-repair gds layout-check
floorplan: $(LAYOUT_DIR)/floorplan.odb
scan: $(LAYOUT_DIR)/scan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
route-repair: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds

# stamps of each stage's inputs, the previous stage's stamp among them
# The netlist is built before its hash is taken, or a fresh build would take the old one and lay out twice.
$(LAYOUT_DIR)/floorplan.stamp: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) flow/floorplan.tcl $(LAYOUT_NETLIST),$(PNR))

$(LAYOUT_DIR)/scan.stamp: $(LAYOUT_DIR)/floorplan.stamp FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) flow/scan_swap.tcl $<,$(PNR))

$(LAYOUT_DIR)/pdn.stamp: $(LAYOUT_DIR)/scan.stamp FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) flow/pdn.tcl flow/ir.tcl $<,$(PNR))

$(LAYOUT_DIR)/place.stamp: $(LAYOUT_DIR)/pdn.stamp FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/place_spares.tcl flow/spare_groups.tcl flow/eco_common.tcl flow/ir.tcl flow/picture.tcl $(SDC_FILES) $<,$(PNR) $(PICTURE) $(LAYOUT_SDC))

$(LAYOUT_DIR)/cts.stamp: $(LAYOUT_DIR)/place.stamp FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) flow/timing.tcl flow/cts.tcl flow/port_clocks.tcl $(SDC_FILES) $<,$(PNR) $(CLOCKED_RUN))

$(LAYOUT_DIR)/route.stamp: $(LAYOUT_DIR)/cts.stamp FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) flow/timing.tcl flow/route.tcl $(SDC_FILES) $<,$(PNR) $(CLOCKED_RUN))

$(LAYOUT_DIR)/route_repair.stamp: $(LAYOUT_DIR)/route.stamp FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) flow/timing.tcl flow/route_repair.tcl flow/picture.tcl $(SDC_FILES) $<,$(PNR) $(PICTURE) $(CLOCKED_RUN))

$(LAYOUT_DIR)/gds.stamp: $(LAYOUT_DIR)/route_repair.stamp FORCE
	$(call content_stamp,flow/gds.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_TECH) $<,$(STREAM))

# stages
$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.def &: $(LAYOUT_DIR)/floorplan.stamp $(LAYOUT_NETLIST)
	@echo "floorplan: $(LAYOUT_NETLIST) into $(LAYOUT_DIR)"
	@set -o pipefail; $(LAYOUT_RUN) $(PNR) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/floorplan.log | $(LAYOUT_PROGRESS)

$(LAYOUT_DIR)/scan.odb $(LAYOUT_DIR)/scan.def &: $(LAYOUT_DIR)/scan.stamp $(LAYOUT_DIR)/floorplan.odb
	@set -o pipefail; $(LAYOUT_RUN) $(PNR) flow/scan_swap.tcl 2>&1 | tee $(LAYOUT_DIR)/scan_swap.log | $(LAYOUT_PROGRESS)

$(LAYOUT_DIR)/pdn.odb $(LAYOUT_DIR)/pdn.def &: $(LAYOUT_DIR)/pdn.stamp $(LAYOUT_DIR)/scan.odb
	@set -o pipefail; $(LAYOUT_RUN) $(PNR) flow/pdn.tcl 2>&1 | tee $(LAYOUT_DIR)/pdn.log | $(LAYOUT_PROGRESS)
	@cat $(LAYOUT_DIR)/ir_floorplan.rpt

$(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v &: $(LAYOUT_DIR)/place.stamp $(LAYOUT_DIR)/pdn.odb
	@set -o pipefail; $(LAYOUT_RUN) $(PNR) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/place.log | $(LAYOUT_PROGRESS)
	@set -o pipefail; DEF=$(LAYOUT_DIR)/place.def IMAGE=$(LAYOUT_DIR)/place.png $(PICTURE) flow/picture.tcl 2>&1 \
	  | tee $(LAYOUT_DIR)/picture.log | $(LAYOUT_PROGRESS)

$(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def &: $(LAYOUT_DIR)/cts.stamp $(LAYOUT_DIR)/place.odb
	@set -o pipefail; $(CLOCKED_RUN) $(PNR) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/cts.log | $(LAYOUT_PROGRESS)

$(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.spef &: $(LAYOUT_DIR)/route.stamp $(LAYOUT_DIR)/cts.odb
	@set -o pipefail; $(CLOCKED_RUN) $(PNR) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/route.log | $(LAYOUT_PROGRESS)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef &: $(LAYOUT_DIR)/route_repair.stamp $(LAYOUT_DIR)/route.odb
	@set -o pipefail; $(CLOCKED_RUN) $(PNR) flow/route_repair.tcl 2>&1 | tee $(LAYOUT_DIR)/route_repair.log | $(LAYOUT_PROGRESS)
	@set -o pipefail; DEF=$(LAYOUT_DIR)/final.def IMAGE=$(LAYOUT_DIR)/final.png $(PICTURE) flow/picture.tcl 2>&1 \
	  | tee $(LAYOUT_DIR)/picture_final.log | $(LAYOUT_PROGRESS)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.stamp $(LAYOUT_DIR)/final.def
	@set -o pipefail; $(STREAM) flow/gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd tech_file=$(GDS_TECH) \
	  -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" -rd top_cell=$(TOP) -rd out_file=$@ 2>&1 \
	  | tee $(LAYOUT_DIR)/gds.log | $(LAYOUT_PROGRESS)

# floorplan and scan targets of the placed block
# The check reads the outline and pin edges from the block's own settings,
# the base's first and a later file overriding them.
FLOORPLAN_SETTINGS ?= flow/settings.tcl $(BLOCK_SETTINGS)
layout-check: $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/floorplan.def
	@python3 flow/check_floorplan.py --floorplan $(LAYOUT_DIR)/floorplan.def --placed $(LAYOUT_DIR)/place.def \
	  --settings $(FLOORPLAN_SETTINGS)

# small copies of the pictures for a run record
$(LAYOUT_DIR)/%_small.png: $(LAYOUT_DIR)/%.png
	magick $< -resize 60% -colors 64 $@
