# Derivative in the tall outline

# The derivative is the 850 MHz block's function, built on the updated kit in
# a slot turned a quarter. Its sources are a copy of the block's, with no
# patch.
TALL_DIR = $(BUILD)/tall
TALL_SRC = $(TALL_DIR)/src
TALL_PATCHES =
TALL_PERIOD_NS = 1.176
TALL_SETTINGS = flow/tall.tcl
TALL_LAYOUT_SCRIPTS = flow/kit_update.tcl flow/floorplan_tall.tcl
TALL_KIT = $(ECO_KIT_DIR)/ban_list.txt $(ECO_KIT_DIR)/setRC_late.tcl $(ECO_KIT_DIR)/rcx_late.rules

.PHONY: tall-src
tall-src: $(TALL_DIR)/src.stamp $(TALL_DIR)/design.json

# patched copy: RTL and bench
$(TALL_DIR)/src.inputs: FORCE
	$(call content_stamp,$(SOURCE_COPIED) $(TALL_PATCHES),$(SOURCE_PATCH))

$(TALL_DIR)/src.stamp: $(TALL_DIR)/src.inputs
	$(call source_copy,$(TALL_SRC),$(TALL_PATCHES))

# the copy's design description at the 850 MHz core period
$(TALL_DIR)/design.json: $(TALL_DIR)/src.stamp eco/metal_design.py
	@python3 eco/metal_design.py --copy $(TALL_SRC) --clock core_clk=$(TALL_PERIOD_NS) --out $@

# Every target of the base flow runs on the derivative as tall-TARGET, with
# its sources, settings and folders. The constraints are the 850 MHz block's.
TALL_VARS = RTL_FILES="$(patsubst rtl/%,$(TALL_SRC)/rtl/%,$(RTL_FILES))" SYNTH_DIR=$(TALL_DIR)/synth \
  SYNTH_KIT="$(ECO_KIT_DIR)/ban_list.txt $(ECO_KIT_DIR)/setRC_late.tcl" \
  LAYOUT_DIR=$(TALL_DIR)/layout \
  LAYOUT_SETTINGS="flow/settings.tcl $(TALL_SETTINGS) $(TALL_LAYOUT_SCRIPTS) $(TALL_KIT)" \
  LAYOUT_ENV="BLOCK_SETTINGS=$(TALL_SETTINGS) KIT_UPDATE_DIR=$(ECO_KIT_DIR)" \
  FLOORPLAN_SETTINGS="flow/settings.tcl $(TALL_SETTINGS)" \
  EQUIV_DIR=$(TALL_DIR)/equiv CI_DIR=$(TALL_DIR)/ci POWER_CONFIG=signoff/$(TOP)_tall.toml

tall-%: $(TALL_DIR)/src.stamp $(TALL_DIR)/design.json $(ECO_KIT_DIR)/checked FORCE
	@$(MAKE) --no-print-directory $* $(TALL_VARS)

# Sign-off of the derivative, then the project's own checks on its layout,
# whose RTL runs read the derivative's copy, then its bench in both
# simulators and on every seed, the checks of the updated kit, the floorplan
# check with the derivative's own outline and pin edges, the check that
# every constraint names an object, the views' boundary check, and each own
# check's bad inputs. All always run; the target fails if any fails.
TALL_LAYOUT_DIR = $(TALL_DIR)/layout
TALL_SIGNOFF = signoff run signoff/$(TOP)_tall.toml -j $(SIGNOFF_CORES)
TALL_OWN_CHECKS = NETLIST=$(TALL_LAYOUT_DIR)/final.v DEF=$(TALL_LAYOUT_DIR)/final.def \
  FLOORPLAN_DEF=$(TALL_LAYOUT_DIR)/floorplan.def OWNCHECKS_BUILD=$(abspath $(TALL_DIR))/ownchecks \
  RTL_DIR=$(abspath $(TALL_SRC))/rtl DESIGN_JSON=$(abspath $(TALL_DIR))/design.json \
  POWER_SDC=constraints/npe_func.sdc CORE_PERIOD_NS=$(TALL_PERIOD_NS) UTILIZATION_OUTLINE=172.80x270.81
TALL_CASE_ENV = RTL_DIR=$(abspath $(TALL_SRC))/rtl DESIGN_JSON=$(abspath $(TALL_DIR))/design.json \
  POWER_SDC=constraints/npe_func.sdc CORE_PERIOD_NS=$(TALL_PERIOD_NS) \
  FLOORPLAN_SETTINGS="flow/settings.tcl $(TALL_SETTINGS)" FLOORPLAN_OTHER_SETTINGS=flow/settings.tcl

.PHONY: signoff-tall signoff-tall-inputs signoff-tall-run tall-kit-checks
signoff-tall-inputs: tall-gds tall-synth tall-power-sources views-tall

signoff-tall: signoff-tall-inputs
	@$(MAKE) --no-print-directory signoff-tall-run

signoff-tall-run:
	@echo "signoff-tall: $(TOP) in the tall outline, from $(TALL_LAYOUT_DIR)/final.def and final.gds"
	@status=0; \
	$(TALL_SIGNOFF) $(SIGNOFF_FLAGS) $(if $(SIGNOFF_RECORD),--record) || status=1; \
	$(TALL_OWN_CHECKS) $(MAKE) --no-print-directory -f tests/checks.mk own-checks || status=1; \
	$(MAKE) --no-print-directory tall-bench tall-seeds || status=1; \
	$(MAKE) --no-print-directory tall-kit-checks tall-sdc-matched tall-layout-check || status=1; \
	$(MAKE) --no-print-directory views-check-tall || status=1; \
	$(TALL_CASE_ENV) CASES_LAYOUT=$(TALL_LAYOUT_DIR) CASES_BUILD=$(abspath $(TALL_DIR))/cases \
	  $(MAKE) --no-print-directory -f tests/checks.mk check-cases || status=1; \
	exit $$status

# no banned instance, and the spare groups as the flow placed them
tall-kit-checks: $(ECO_KIT_DIR)/checked
	@status=0; \
	$(PYTHON3) eco/check_banned.py --ban-list $(ECO_KIT_DIR)/ban_list.txt $(TALL_LAYOUT_DIR)/final.def \
	  $(TALL_LAYOUT_DIR)/final.v || status=1; \
	$(PYTHON3) eco/check_spares.py --platform $(ECO_KIT_PLATFORM) --ban-list $(ECO_KIT_DIR)/ban_list.txt \
	  --def $(TALL_LAYOUT_DIR)/final.def || status=1; \
	exit $$status

# bench of the derivative: every run in both simulators, and the workload on each seed
$(eval $(call derivative_bench,tall,$(TALL_DIR),$(TALL_SRC),$(TALL_PERIOD_NS),$(TALL_DIR)/src.stamp))
