# 950 MHz core grade

# The grade is the 850 MHz block's function at a faster core clock, built on
# the updated kit in the same outline with the same pins. Its sources are a
# copy of the block's with the grade's sizing patch.
GRADE_DIR = $(BUILD)/950
GRADE_SRC = $(GRADE_DIR)/src
GRADE_RTL_PATCH = grade/npe_950_rtl.patch
GRADE_PATCHES = $(GRADE_RTL_PATCH)
GRADE_PERIOD_NS = 1.052
GRADE_SETTINGS = flow/grade_950.tcl
GRADE_LAYOUT_SCRIPTS = flow/block_850.tcl flow/kit_update.tcl
GRADE_KIT = $(ECO_KIT_DIR)/ban_list.txt $(ECO_KIT_DIR)/setRC_late.tcl $(ECO_KIT_DIR)/rcx_late.rules

.PHONY: grade-src
grade-src: $(GRADE_DIR)/src.stamp $(GRADE_DIR)/design.json

# patched copy: RTL and bench
$(GRADE_DIR)/src.inputs: FORCE
	$(call content_stamp,$(SOURCE_COPIED) $(GRADE_PATCHES),$(SOURCE_PATCH))

$(GRADE_DIR)/src.stamp: $(GRADE_DIR)/src.inputs
	$(call source_copy,$(GRADE_SRC),$(GRADE_PATCHES))

# the copy's design description, with the grade's core period
$(GRADE_DIR)/design.json: $(GRADE_DIR)/src.stamp eco/metal_design.py
	@python3 eco/metal_design.py --copy $(GRADE_SRC) --clock core_clk=$(GRADE_PERIOD_NS) --out $@

# Every target of the base flow runs on the grade as grade-TARGET, with the
# grade's sources, constraints, settings and folders.
GRADE_VARS = RTL_FILES="$(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))" SYNTH_DIR=$(GRADE_DIR)/synth \
  SDC_FUNC=constraints/npe_950_func.sdc SDC_FLOW=constraints/npe_950_flow.sdc \
  SYNTH_KIT="$(ECO_KIT_DIR)/ban_list.txt $(ECO_KIT_DIR)/setRC_late.tcl" \
  LAYOUT_DIR=$(GRADE_DIR)/layout LAYOUT_SETTINGS="flow/settings.tcl $(GRADE_LAYOUT_SCRIPTS) $(GRADE_SETTINGS) $(GRADE_KIT) views/pre_eco/npe.lef" \
  LAYOUT_ENV="BLOCK_SETTINGS=$(GRADE_SETTINGS) KIT_UPDATE_DIR=$(ECO_KIT_DIR)" \
  FLOORPLAN_SETTINGS="flow/settings.tcl flow/block_850.tcl $(GRADE_SETTINGS)" \
  EQUIV_DIR=$(GRADE_DIR)/equiv CI_DIR=$(GRADE_DIR)/ci POWER_CONFIG=signoff/$(TOP)_950.toml

grade-%: $(GRADE_DIR)/src.stamp $(GRADE_DIR)/design.json $(ECO_KIT_DIR)/checked FORCE
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)

# Sign-off of the grade, then the project's own checks on its layout, whose
# RTL runs read the grade's copy at the grade's period, then the grade's bench
# in both simulators, the checks of the updated kit (no banned cell, the spare
# groups), the floorplan check and the check that every constraint names an
# object, the views' boundary check against the layout with the abstract and
# pin map held to release 1.0's, and each own check's bad inputs. All always
# run; the target fails if any fails.
GRADE_LAYOUT_DIR = $(GRADE_DIR)/layout
GRADE_SIGNOFF = signoff run signoff/$(TOP)_950.toml -j $(SIGNOFF_CORES)
GRADE_OWN_CHECKS = NETLIST=$(GRADE_LAYOUT_DIR)/final.v DEF=$(GRADE_LAYOUT_DIR)/final.def \
  FLOORPLAN_DEF=$(GRADE_LAYOUT_DIR)/floorplan.def OWNCHECKS_BUILD=$(abspath $(GRADE_DIR))/ownchecks \
  RTL_DIR=$(abspath $(GRADE_SRC))/rtl DESIGN_JSON=$(abspath $(GRADE_DIR))/design.json \
  POWER_SDC=constraints/npe_950_func.sdc CORE_PERIOD_NS=$(GRADE_PERIOD_NS) UTILIZATION_OUTLINE=270.81x172.80
# The bad inputs are built from the grade's layout and run with its bench and
# period; the outline is left unset, since one case breaks the 52% rule.
GRADE_CASE_ENV = RTL_DIR=$(abspath $(GRADE_SRC))/rtl DESIGN_JSON=$(abspath $(GRADE_DIR))/design.json \
  POWER_SDC=constraints/npe_950_func.sdc CORE_PERIOD_NS=$(GRADE_PERIOD_NS) FLOORPLAN_SETTINGS="flow/settings.tcl flow/block_850.tcl $(GRADE_SETTINGS)"

.PHONY: signoff-950 signoff-950-inputs signoff-950-run grade-kit-checks
signoff-950-inputs: grade-gds grade-synth grade-power-sources views-950

signoff-950: signoff-950-inputs
	@$(MAKE) --no-print-directory signoff-950-run

signoff-950-run:
	@echo "signoff-950: $(TOP) at the 950 MHz core grade, from $(GRADE_LAYOUT_DIR)/final.def and final.gds"
	@status=0; \
	$(GRADE_SIGNOFF) $(SIGNOFF_FLAGS) $(if $(SIGNOFF_RECORD),--record) || status=1; \
	$(GRADE_OWN_CHECKS) $(MAKE) --no-print-directory -f tests/checks.mk own-checks || status=1; \
	$(MAKE) --no-print-directory grade-bench grade-seeds grade-occupancy || status=1; \
	$(MAKE) --no-print-directory grade-kit-checks grade-sdc-matched grade-layout-check || status=1; \
	$(MAKE) --no-print-directory views-check-950 || status=1; \
	$(GRADE_CASE_ENV) CASES_LAYOUT=$(GRADE_LAYOUT_DIR) CASES_BUILD=$(abspath $(GRADE_DIR))/cases \
	  $(MAKE) --no-print-directory -f tests/checks.mk check-cases || status=1; \
	exit $$status

# no banned instance, and the spare groups as the flow placed them
grade-kit-checks: $(ECO_KIT_DIR)/checked
	@status=0; \
	$(PYTHON3) eco/check_banned.py --ban-list $(ECO_KIT_DIR)/ban_list.txt $(GRADE_LAYOUT_DIR)/final.def \
	  $(GRADE_LAYOUT_DIR)/final.v || status=1; \
	$(PYTHON3) eco/check_spares.py --platform $(ECO_KIT_PLATFORM) --ban-list $(ECO_KIT_DIR)/ban_list.txt \
	  --def $(GRADE_LAYOUT_DIR)/final.def || status=1; \
	exit $$status
