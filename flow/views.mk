# Hand-off views

VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_SIDES = 850 950 tall
VIEW_PROGRESS = grep --line-buffered -E '^(views|pin_map|boundary|lef_check):|^Error|^ERROR'

# layouts and extraction settings of each side
# Every block is built on the updated kit and timed with its late rules.
VIEW_LAYOUT_850 ?= $(LAYOUT_DIR)
VIEW_LAYOUT_950 ?= $(BUILD)/950/layout
VIEW_LAYOUT_tall ?= $(BUILD)/tall/layout
VIEW_RULES_850 ?= $(BUILD)/eco/kit/rcx_late.rules
VIEW_RULES_950 ?= $(BUILD)/eco/kit/rcx_late.rules
VIEW_RULES_tall ?= $(BUILD)/eco/kit/rcx_late.rules
VIEW_RC_850 ?= $(BUILD)/eco/kit/setRC_late.tcl
VIEW_RC_950 ?= $(BUILD)/eco/kit/setRC_late.tcl
VIEW_RC_tall ?= $(BUILD)/eco/kit/setRC_late.tcl

# functional constraints of each side
# These name the file and not $(SDC_FUNC), which a grade's make run sets to its own constraints.
VIEW_SDC_FUNC_850 ?= constraints/npe_func.sdc
VIEW_SDC_FUNC_950 ?= constraints/npe_950_func.sdc
VIEW_SDC_FUNC_tall ?= constraints/npe_func.sdc
VIEW_SDC_SHIFT = constraints/npe_shift.sdc
# The views are extracted here as the flow extracts them, so that they are built ahead of the sign-off
# run whose rebuilt check compares them with views/. VIEW_SIGNOFF_SIDE=RUN_FOLDER takes the parasitics
# of a finished sign-off run of the same layout instead.
VIEW_SIGNOFF_850 ?=
VIEW_SIGNOFF_950 ?=
VIEW_SIGNOFF_tall ?=
# The block and the grade must keep release 1.0's LEF abstract and pin map.
VIEW_RELEASE_850 ?= views/pre_eco
VIEW_RELEASE_950 ?= views/pre_eco
VIEW_TITLE_850 = 850 MHz block
VIEW_TITLE_950 = 950 MHz core grade
VIEW_TITLE_tall = derivative in the tall outline

# the small views, which views/ keeps
VIEW_SMALL = npe.lef $(foreach corner,$(VIEW_CORNERS),npe_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),npe_$(mode).sdc) npe_clocks.csv npe_pins.csv npe_pins.rst

VIEW_SCRIPTS = flow/view_libraries.tcl flow/view_extract.tcl flow/view_parasitics.py flow/view_lef.tcl \
  flow/view_constraints.tcl flow/view_liberty.tcl flow/pin_map.py

.PHONY: views views-commit views-check views-cases
views: $(addprefix views-,$(VIEW_SIDES))
views-check: $(addprefix views-check-,$(VIEW_SIDES))

# $(call view_side,SIDE)
define view_side
VIEW_$(1) = $(VIEWS_DIR)/$(1)
VIEW_RUN_$(1) = LAYOUT_DIR=$$(VIEW_LAYOUT_$(1)) VIEW_DIR=$$(VIEW_$(1))
VIEW_SDC_func_$(1) = $$(VIEW_SDC_FUNC_$(1))
VIEW_SDC_shift_$(1) = $$(VIEW_SDC_SHIFT)

.PHONY: views-$(1) views-check-$(1)
views-$(1): $$(addprefix $$(VIEW_$(1))/,$(VIEW_SMALL) npe.v npe.gds $(foreach corner,$(VIEW_CORNERS),npe_$(corner).spef))

# Stop with a plain message where the layout or its rules are missing, rather than at a tool.
$$(VIEW_$(1))/inputs.stamp: FORCE
	@for file in $$(addprefix $$(VIEW_LAYOUT_$(1))/,final.odb final.def final.v final.gds) $$(VIEW_RULES_$(1)) $$(VIEW_RC_$(1)); do \
	  test -f $$$$file || { echo "views: FAIL, the $$(VIEW_TITLE_$(1)) has no $$$$file"; exit 1; }; done
	@mkdir -p $$(@D)/work
	$$(call content_stamp,$(VIEW_SCRIPTS) $(SDC_FILES) $$(VIEW_RULES_$(1)) $$(VIEW_RC_$(1)) \
	  $$(addprefix $$(VIEW_LAYOUT_$(1))/,final.odb final.def final.v final.gds),$(PNR) $$(VIEW_RUN_$(1)) $$(VIEW_SIGNOFF_$(1)) \
	  $$(VIEW_SDC_FUNC_$(1)))

ifeq ($$(VIEW_SIGNOFF_$(1)),)
$$(VIEW_$(1))/npe.spef: $$(VIEW_$(1))/inputs.stamp
	@set -o pipefail; $$(VIEW_RUN_$(1)) VIEW_RULES=$$(VIEW_RULES_$(1)) VIEW_RC=$$(VIEW_RC_$(1)) $(PNR) flow/view_extract.tcl 2>&1 \
	  | tee $$(VIEW_$(1))/work/extract.log | $(VIEW_PROGRESS)

# One extraction serves every corner, because the kit has one set of rules.
# The corners' files are hard links to it.
$$(VIEW_$(1))/npe_%.spef: $$(VIEW_$(1))/npe.spef
	ln -f $$< $$@
else
$$(VIEW_$(1))/npe_%.spef: $$(VIEW_$(1))/inputs.stamp
	@python3 flow/view_parasitics.py --run $$(VIEW_SIGNOFF_$(1)) --def $$(VIEW_LAYOUT_$(1))/final.def --corner $$* --out $$@
endif

$$(VIEW_$(1))/npe.lef: $$(VIEW_$(1))/inputs.stamp
	@set -o pipefail; $$(VIEW_RUN_$(1)) $(PNR) flow/view_lef.tcl 2>&1 | tee $$(VIEW_$(1))/work/lef.log | $(VIEW_PROGRESS)

$$(VIEW_$(1))/npe_%.lib: $$(VIEW_$(1))/npe_%.spef
	@set -o pipefail; $$(VIEW_RUN_$(1)) VIEW_CORNER=$$* VIEW_SDC=$$(VIEW_SDC_FUNC_$(1)) $(PNR) flow/view_liberty.tcl 2>&1 \
	  | tee $$(VIEW_$(1))/work/liberty_$$*.log | $(VIEW_PROGRESS)

# The SDC of each mode is the one written at the slow corner.
$$(VIEW_$(1))/npe_%.sdc: $$(VIEW_$(1))/work/clocks_%_SS.csv
	cp $$(VIEW_$(1))/work/npe_$$*_SS.sdc $$@

$$(VIEW_$(1))/npe_clocks.csv: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$$(VIEW_$(1))/work/clocks_$(mode)_$(corner).csv))
	{ echo mode,corner,clock,mean_ps,reference_pin,early_ps,late_ps; cat $$^; } > $$@

$$(VIEW_$(1))/npe_pins.csv $$(VIEW_$(1))/npe_pins.rst &: $$(addprefix $$(VIEW_$(1))/,npe.lef npe_func.sdc npe_shift.sdc npe_clocks.csv)
	python3 flow/pin_map.py --lef $$(VIEW_$(1))/npe.lef --sdc $$(VIEW_$(1))/npe_func.sdc \
	  --shift-sdc $$(VIEW_$(1))/npe_shift.sdc --clocks $$(VIEW_$(1))/npe_clocks.csv \
	  --def $$(VIEW_LAYOUT_$(1))/final.def --title "$$(VIEW_TITLE_$(1))" \
	  --csv $$(VIEW_$(1))/npe_pins.csv --rst $$(VIEW_$(1))/npe_pins.rst

# netlist and GDS as the layout wrote them
$$(VIEW_$(1))/npe.v: $$(VIEW_$(1))/inputs.stamp
	cp $$(VIEW_LAYOUT_$(1))/final.v $$@

$$(VIEW_$(1))/npe.gds: $$(VIEW_$(1))/inputs.stamp
	cp $$(VIEW_LAYOUT_$(1))/final.gds $$@
endef

# constraints and clock reference of each mode and corner
# $(call view_constraints,SIDE,MODE,CORNER)
define view_constraints
$$(VIEW_$(1))/work/clocks_$(2)_$(3).csv: $$(VIEW_$(1))/npe_$(3).spef
	@set -o pipefail; $$(VIEW_RUN_$(1)) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_SDC=$$(VIEW_SDC_$(2)_$(1)) \
	  $(PNR) flow/view_constraints.tcl 2>&1 | tee $$(VIEW_$(1))/work/constraints_$(2)_$(3).log | $(VIEW_PROGRESS)
endef

$(foreach side,$(VIEW_SIDES),$(eval $(call view_side,$(side))))
$(foreach side,$(VIEW_SIDES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_constraints,$(side),$(mode),$(corner))))))

# Copy the small views of every side that is built into views/, for a commit.
views-commit:
	@for side in $(VIEW_SIDES); do \
	  if [ -f $(VIEWS_DIR)/$$side/npe_pins.rst ]; then \
	    mkdir -p views/$$side; \
	    for file in $(VIEW_SMALL); do cp $(VIEWS_DIR)/$$side/$$file views/$$side/; done; \
	    echo "views: copied the small views of $$side into views/$$side"; \
	  else echo "views: $$side is not built"; fi; \
	done

# Boundary check: each Liberty view against the flat block at its corner, and each SDC view
# against the constraints at the slow corner.
BOUNDARY_RUN = $(PNR) tests/views/check_boundary.tcl

# $(call boundary_session,SIDE,KIND,MODE,CORNER)
define boundary_session
	@set -o pipefail; VIEW_DIR=$(VIEW_$(1)) BOUNDARY_OUT=$(VIEW_$(1))/check BOUNDARY_SIDE=$(2) BOUNDARY_MODE=$(3) \
	  BOUNDARY_CORNER=$(4) BOUNDARY_SDC=$(VIEW_SDC_$(3)_$(1)) $(BOUNDARY_RUN) 2>&1 | tee $(VIEW_$(1))/check/$(2)_$(3)_$(4).log | $(VIEW_PROGRESS)
endef

# $(call boundary_side,SIDE)
define boundary_side
views-check-$(1): views-$(1)
	@mkdir -p $$(VIEW_$(1))/check
	@python3 tests/views/check_lef.py --lef $$(VIEW_$(1))/npe.lef --def $$(VIEW_LAYOUT_$(1))/final.def
	$(foreach corner,$(VIEW_CORNERS),$(call boundary_session,$(1),flat,func,$(corner))
	$(call boundary_session,$(1),view,func,$(corner))
	)$(call boundary_session,$(1),flat,shift,SS)
	$(foreach mode,$(VIEW_MODES),$(call boundary_session,$(1),sdc,$(mode),SS)
	)$(if $(VIEW_RELEASE_$(1)),@python3 tests/views/check_release.py --lef $$(VIEW_$(1))/npe.lef \
	  --pins $$(VIEW_$(1))/npe_pins.csv --reference $(VIEW_RELEASE_$(1)))
	@echo "views: the boundary and SDC checks of the $$(VIEW_TITLE_$(1)) pass"
endef

$(foreach side,$(VIEW_SIDES),$(eval $(call boundary_side,$(side))))

# Each check must fail on its bad input from tests/cases/views.
VIEW_CASES = other-corner sdc-budget lef-open-layer release-moved-pin
.PHONY: $(addprefix views-case-,$(VIEW_CASES))
views-cases: $(addprefix views-case-,$(VIEW_CASES))

$(addprefix views-case-,$(VIEW_CASES)): views-case-%: views-850
	@VIEW_DIR=$(VIEW_850) VIEW_LAYOUT=$(VIEW_LAYOUT_850) CASES_BUILD=$(VIEWS_DIR)/cases \
	  BOUNDARY_RUN="$(BOUNDARY_RUN)" tests/cases/views/run.sh $*
