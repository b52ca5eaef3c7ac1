# 950 MHz core grade

# The grade is the changed block's function, built again as a new base on the
# updated kit. Its sources are a copy of the base with the window check and
# the grade's own patch, made as for the metal-only change (eco/metal_bench.mk).
GRADE_DIR = $(BUILD)/950
GRADE_SRC = $(GRADE_DIR)/src
GRADE_RTL_PATCH = grade/npe_950_rtl.patch
GRADE_PATCHES = $(METAL_RTL_PATCH) $(METAL_BENCH_PATCH) $(GRADE_RTL_PATCH)
GRADE_PERIOD_NS = 1.052
GRADE_SETTINGS = flow/grade_950.tcl
GRADE_KIT = $(ECO_KIT_DIR)/ban_list.txt $(ECO_KIT_DIR)/setRC_late.tcl $(ECO_KIT_DIR)/rcx_late.rules

.PHONY: grade-src
grade-src: $(GRADE_DIR)/src.stamp $(GRADE_DIR)/design.json

# patched copy: RTL and bench
$(GRADE_DIR)/src.inputs: FORCE
	$(call content_stamp,$(METAL_COPIED) $(GRADE_PATCHES),$(METAL_PATCH))

$(GRADE_DIR)/src.stamp: $(GRADE_DIR)/src.inputs
	$(call metal_copy,$(GRADE_SRC),$(GRADE_PATCHES))

# the copy's design description, with the grade's core period
$(GRADE_DIR)/design.json: $(GRADE_DIR)/src.stamp eco/metal_design.py
	@python3 eco/metal_design.py --copy $(GRADE_SRC) --clock core_clk=$(GRADE_PERIOD_NS) --out $@

# Every target of the base flow runs on the grade as grade-TARGET, with the
# grade's sources, constraints, settings and folders.
GRADE_VARS = RTL_FILES="$(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))" SYNTH_DIR=$(GRADE_DIR)/synth \
  SDC_FUNC=constraints/npe_950_func.sdc SDC_FLOW=constraints/npe_950_flow.sdc \
  SYNTH_KIT="$(ECO_KIT_DIR)/ban_list.txt $(ECO_KIT_DIR)/setRC_late.tcl" \
  LAYOUT_DIR=$(GRADE_DIR)/layout LAYOUT_SETTINGS="flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_KIT)" \
  LAYOUT_ENV="GRADE_SETTINGS=$(GRADE_SETTINGS) KIT_UPDATE_DIR=$(ECO_KIT_DIR)" \
  EQUIV_DIR=$(GRADE_DIR)/equiv CI_DIR=$(GRADE_DIR)/ci

grade-%: $(GRADE_DIR)/src.stamp $(GRADE_DIR)/design.json $(ECO_KIT_DIR)/checked FORCE
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)
