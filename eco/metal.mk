# Metal-only change on the post-ECO block: the window check of release 1.2

# The change starts from the post-ECO layout with its spare groups and
# writes its own folder. The patched copy of the sources comes from
# eco/metal_bench.mk (metal-src).
METAL_DIR ?= $(BUILD)/metal
METAL_START_DIR ?= $(ECO_LAYOUT_DIR)
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_CHANGE_DIR = $(METAL_DIR)/change
METAL_LAYOUT_DIR ?= $(METAL_DIR)/layout
METAL_PATCHES = eco/window_limit_rtl.patch eco/window_limit_bench.patch
METAL_RUN = LAYOUT_DIR=$(METAL_LAYOUT_DIR) METAL_START_DIR=$(METAL_START_DIR) SDC=$(SDC_FLOW) SHIFT_SDC=$(SDC_SHIFT) \
  ECO_RC=$(ECO_KIT_DIR)/setRC_late.tcl ECO_RULES=$(ECO_KIT_DIR)/rcx_late.rules
METAL_PROGRESS = grep --line-buffered -E '^(synth|metal|metal_points|metal_plan|metal_splice|spare_map|picture|gds|layers):|^Error|^ERROR'
METAL_SCRIPTS = flow/settings.tcl flow/timing.tcl flow/eco_common.tcl

.PHONY: metal metal-synth metal-gds signoff-metal signoff-metal-inputs signoff-metal-run
metal: metal-gds $(METAL_LAYOUT_DIR)/final.odb $(METAL_LAYOUT_DIR)/final.png $(METAL_LAYOUT_DIR)/layers.txt
metal-synth: $(METAL_SYNTH_DIR)/$(TOP).v
metal-gds: $(METAL_LAYOUT_DIR)/final.gds

# resynthesis of the patched RTL, which equiv compares the changed layout with
$(METAL_SYNTH_DIR)/inputs.stamp: $(METAL_DIR)/src.stamp FORCE
	$(call content_stamp,$(METAL_PATCHES) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH) $(SDC_FUNC) $(THREADS))

$(METAL_SYNTH_DIR)/$(TOP).v: $(METAL_SYNTH_DIR)/inputs.stamp
	@echo "metal: synthesis of the patched RTL into $(METAL_SYNTH_DIR)"
	@printf '%s\n' $(patsubst rtl/%,$(METAL_DIR)/src/rtl/%,$(RTL_FILES)) > $(METAL_SYNTH_DIR)/rtl.f
	@set -o pipefail; $(SYNTH) $(METAL_SYNTH_DIR) $(METAL_SYNTH_DIR)/rtl.f $(SDC_FUNC) $(THREADS) 2>&1 \
	  | tee $(METAL_SYNTH_DIR)/synth.log | $(METAL_PROGRESS)
	@cat $(METAL_SYNTH_DIR)/summary.txt

# stamps of each stage's inputs, the post-ECO layout's last stamp among them
$(METAL_CHANGE_DIR)/change.stamp: $(METAL_START_DIR)/eco_spares.stamp FORCE
	$(call content_stamp,eco/metal_points.py eco/metal_plan.py eco/logic.py tests/metrics/netlist.py eco/liberty.py \
	  eco/instances.py $(SPARE_MAP_SCRIPT) $<,$(SPARE_MAP) $(METAL_PERIOD))

$(METAL_LAYOUT_DIR)/metal_edit.stamp: $(METAL_CHANGE_DIR)/change.stamp FORCE
	$(call content_stamp,$(METAL_SCRIPTS) flow/metal_edit.tcl $<,$(PNR) $(METAL_RUN))

$(METAL_LAYOUT_DIR)/metal_route.stamp: $(METAL_LAYOUT_DIR)/metal_edit.stamp FORCE
	$(call content_stamp,flow/settings.tcl flow/metal_route.tcl eco/metal_splice.py $<,$(PNR) $(METAL_RUN))

$(METAL_LAYOUT_DIR)/metal_final.stamp: $(METAL_LAYOUT_DIR)/metal_route.stamp FORCE
	$(call content_stamp,$(METAL_SCRIPTS) flow/metal_final.tcl $(SDC_FILES) $<,$(PNR) $(METAL_RUN))

$(METAL_LAYOUT_DIR)/metal_gds.stamp: $(METAL_LAYOUT_DIR)/metal_final.stamp FORCE
	$(call content_stamp,flow/gds.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_TECH) $<,$(STREAM))

# The change on the head packet's nets: the nets it joins, the taps and
# flops it takes, its logic mapped onto the spare types, then the spares
# that take each gate.
METAL_PERIOD = 0.2
METAL_PLAN_ARGS = --points $(METAL_CHANGE_DIR)/points.json --def $(METAL_START_DIR)/final.def \
  --netlist $(METAL_START_DIR)/final.v --change $(METAL_CHANGE_DIR)/change.v --taps $(METAL_CHANGE_DIR)/taps.json

$(METAL_CHANGE_DIR)/plan.txt: $(METAL_CHANGE_DIR)/change.stamp $(METAL_START_DIR)/final.def
	@echo "metal: the window check as a change of $(METAL_START_DIR)/final.v"
	@python3 eco/metal_points.py --netlist $(METAL_START_DIR)/final.v --out $(METAL_CHANGE_DIR)/points.json \
	  | tee $(METAL_CHANGE_DIR)/points.log | $(METAL_PROGRESS)
	@python3 eco/metal_plan.py $(METAL_PLAN_ARGS) --types $(METAL_CHANGE_DIR)/types.txt
	@set -o pipefail; $(SPARE_MAP) $(METAL_CHANGE_DIR)/mapped $(METAL_CHANGE_DIR)/change.v metal_change \
	  $(METAL_CHANGE_DIR)/types.txt $(METAL_PERIOD) 2>&1 | tee $(METAL_CHANGE_DIR)/spare_map.log | $(METAL_PROGRESS)
	@python3 eco/metal_plan.py $(METAL_PLAN_ARGS) --mapped $(METAL_CHANGE_DIR)/mapped/metal_change.v \
	  --plan $@ --report $(METAL_CHANGE_DIR)/change.rpt

# stages
$(METAL_LAYOUT_DIR)/metal_edit.def $(METAL_LAYOUT_DIR)/metal_scratch.def $(METAL_LAYOUT_DIR)/changed_nets.txt &: \
    $(METAL_LAYOUT_DIR)/metal_edit.stamp $(METAL_CHANGE_DIR)/plan.txt $(METAL_START_DIR)/final.odb
	@echo "metal: connect the spares in $(METAL_LAYOUT_DIR)"
	@set -o pipefail; $(METAL_RUN) METAL_PLAN=$(METAL_CHANGE_DIR)/plan.txt $(PNR) flow/metal_edit.tcl 2>&1 \
	  | tee $(METAL_LAYOUT_DIR)/metal_edit.log | $(METAL_PROGRESS)

$(METAL_LAYOUT_DIR)/final.def: $(METAL_LAYOUT_DIR)/metal_route.stamp $(METAL_LAYOUT_DIR)/metal_scratch.def
	@set -o pipefail; $(METAL_RUN) $(PNR) flow/metal_route.tcl 2>&1 | tee $(METAL_LAYOUT_DIR)/metal_route.log | $(METAL_PROGRESS)
	@python3 eco/metal_splice.py --edited $(METAL_LAYOUT_DIR)/metal_edit.def \
	  --routed $(METAL_LAYOUT_DIR)/metal_routed_scratch.def --changed $(METAL_LAYOUT_DIR)/changed_nets.txt --out $@

$(METAL_LAYOUT_DIR)/final.odb $(METAL_LAYOUT_DIR)/final.v $(METAL_LAYOUT_DIR)/final.spef &: \
    $(METAL_LAYOUT_DIR)/metal_final.stamp $(METAL_LAYOUT_DIR)/final.def
	@set -o pipefail; $(METAL_RUN) $(PNR) flow/metal_final.tcl 2>&1 | tee $(METAL_LAYOUT_DIR)/metal_final.log | $(METAL_PROGRESS)

# build the whole final database ahead of the views, which read it
$(VIEW_metal)/inputs.stamp: $(METAL_LAYOUT_DIR)/final.odb $(METAL_LAYOUT_DIR)/final.gds

$(METAL_LAYOUT_DIR)/final.png: $(METAL_LAYOUT_DIR)/final.def
	@set -o pipefail; DEF=$< IMAGE=$@ $(PICTURE) flow/picture.tcl 2>&1 \
	  | tee $(METAL_LAYOUT_DIR)/picture_final.log | $(METAL_PROGRESS)

$(METAL_LAYOUT_DIR)/final.gds: $(METAL_LAYOUT_DIR)/metal_gds.stamp $(METAL_LAYOUT_DIR)/final.def
	@set -o pipefail; $(STREAM) flow/gds.py -rd def_file=$(METAL_LAYOUT_DIR)/final.def -rd tech_file=$(GDS_TECH) \
	  -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" -rd top_cell=$(TOP) -rd out_file=$@ 2>&1 \
	  | tee $(METAL_LAYOUT_DIR)/gds.log | $(METAL_PROGRESS)

# the layers that the change touched, by a compare of the two GDS files
$(METAL_LAYOUT_DIR)/layers.txt: $(METAL_LAYOUT_DIR)/final.gds $(METAL_START_DIR)/final.gds eco/compare_layers.py
	@$(STREAM) eco/compare_layers.py -rd before=$(METAL_START_DIR)/final.gds -rd after=$(METAL_LAYOUT_DIR)/final.gds \
	  -rd top_cell=$(TOP) -rd out_file=$@ 2>&1 | $(METAL_PROGRESS)

# the patched copy's design description, for its sign-off
$(METAL_DIR)/design.json: $(METAL_DIR)/src.stamp eco/metal_design.py
	@python3 eco/metal_design.py --copy $(METAL_DIR)/src --out $@

# Sign-off of the changed layout, then the project's own checks on it, whose
# RTL runs read the patched copy, the patched bench on the patched RTL and its
# bad input (the unpatched RTL). All always run; the target fails if any
# fails. The layer compare is a report: sign-off's frozen check holds the
# layers.
METAL_SIGNOFF = signoff run signoff/$(TOP)_metal.toml -j $(SIGNOFF_CORES) \
  -D layout=$(METAL_LAYOUT_DIR) -D start=$(METAL_START_DIR) -D kit_update=$(ECO_KIT_DIR)
METAL_OWN_CHECKS = NETLIST=$(METAL_LAYOUT_DIR)/final.v DEF=$(METAL_LAYOUT_DIR)/final.def OWNCHECKS_BUILD=$(METAL_DIR)/ownchecks \
  RTL_DIR=$(abspath $(METAL_SRC))/rtl

signoff-metal-inputs: $(METAL_LAYOUT_DIR)/final.gds $(METAL_LAYOUT_DIR)/final.odb $(METAL_LAYOUT_DIR)/layers.txt $(METAL_DIR)/design.json \
    metal-synth views-metal

signoff-metal: signoff-metal-inputs
	@$(MAKE) --no-print-directory signoff-metal-run

signoff-metal-run:
	@python3 flow/check_power_sources.py --config signoff/$(TOP)_metal.toml \
	  $(LAYOUT_DIR)/ir/VDD.sources.toml $(LAYOUT_DIR)/ir/VSS.sources.toml
	@echo "signoff-metal: $(TOP) after the metal-only change, from $(METAL_LAYOUT_DIR)/final.def and final.gds"
	@status=0; \
	$(METAL_SIGNOFF) $(SIGNOFF_FLAGS) $(if $(SIGNOFF_RECORD),--record) || status=1; \
	$(METAL_OWN_CHECKS) $(MAKE) --no-print-directory -f tests/checks.mk own-checks || status=1; \
	$(MAKE) --no-print-directory metal-bench metal-bench-cases || status=1; \
	sed 's/^/signoff-metal: /' $(METAL_LAYOUT_DIR)/layers.txt | grep -v unchanged; \
	exit $$status

