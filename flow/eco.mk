# ECO for the late kit update

# The ECO starts from the signed-off layout and writes its own folder. The
# banned cells and the late RC files come from make kit-update.
ECO_START_DIR ?= $(LAYOUT_DIR)
ECO_LAYOUT_DIR ?= $(BUILD)/eco/layout
ECO_KIT_DIR ?= $(BUILD)/eco/kit
ECO_KIT_INPUTS = $(ECO_KIT_DIR)/ban_list.txt $(ECO_KIT_DIR)/setRC_late.tcl $(ECO_KIT_DIR)/rcx_late.rules
ECO_RUN = LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_START_DIR=$(ECO_START_DIR) SDC=$(SDC_FLOW) SHIFT_SDC=$(SDC_SHIFT) \
  ECO_BAN_LIST=$(ECO_KIT_DIR)/ban_list.txt ECO_RC=$(ECO_KIT_DIR)/setRC_late.tcl ECO_RULES=$(ECO_KIT_DIR)/rcx_late.rules
ECO_PROGRESS = grep --line-buffered -E '^(eco|picture|gds):|^Error|^ERROR'
ECO_SCRIPTS = flow/settings.tcl flow/timing.tcl flow/eco_common.tcl flow/spare_groups.tcl

.PHONY: eco eco-gds signoff-eco signoff-eco-inputs signoff-eco-run
eco: eco-gds $(ECO_LAYOUT_DIR)/final.png
eco-gds: $(ECO_LAYOUT_DIR)/final.gds

# stamps of each stage's inputs, the signed-off layout's last stamp among them
$(ECO_LAYOUT_DIR)/eco_replace.stamp: $(ECO_START_DIR)/route_repair.stamp $(ECO_KIT_DIR)/checked FORCE
	$(call content_stamp,$(ECO_SCRIPTS) flow/eco_replace.tcl $(SDC_FILES) $(ECO_KIT_INPUTS) $<,$(PNR) $(ECO_RUN))

$(ECO_LAYOUT_DIR)/eco_repair.stamp: $(ECO_LAYOUT_DIR)/eco_replace.stamp FORCE
	$(call content_stamp,$(ECO_SCRIPTS) flow/eco_repair.tcl $(SDC_FILES) $(ECO_KIT_INPUTS) $<,$(PNR) $(ECO_RUN))

$(ECO_LAYOUT_DIR)/eco_spares.stamp: $(ECO_LAYOUT_DIR)/eco_repair.stamp FORCE
	$(call content_stamp,$(ECO_SCRIPTS) flow/eco_spares.tcl $(SDC_FILES) $(ECO_KIT_INPUTS) $<,$(PNR) $(ECO_RUN))

$(ECO_LAYOUT_DIR)/eco_gds.stamp: $(ECO_LAYOUT_DIR)/eco_spares.stamp FORCE
	$(call content_stamp,flow/gds.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_TECH) $<,$(STREAM))

# stages
$(ECO_LAYOUT_DIR)/eco_replace.odb $(ECO_LAYOUT_DIR)/eco_replace.spef $(ECO_LAYOUT_DIR)/replaced.csv &: \
    $(ECO_LAYOUT_DIR)/eco_replace.stamp $(ECO_START_DIR)/final.odb $(ECO_KIT_DIR)/checked
	@echo "eco: replace the banned cells of $(ECO_START_DIR)/final.odb into $(ECO_LAYOUT_DIR)"
	@set -o pipefail; $(ECO_RUN) $(PNR) flow/eco_replace.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/eco_replace.log | $(ECO_PROGRESS)

$(ECO_LAYOUT_DIR)/eco_repair.odb $(ECO_LAYOUT_DIR)/eco_repair.def $(ECO_LAYOUT_DIR)/eco_repair.spef &: \
    $(ECO_LAYOUT_DIR)/eco_repair.stamp $(ECO_LAYOUT_DIR)/eco_replace.odb
	@set -o pipefail; $(ECO_RUN) $(PNR) flow/eco_repair.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/eco_repair.log | $(ECO_PROGRESS)

$(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final.spef &: \
    $(ECO_LAYOUT_DIR)/eco_spares.stamp $(ECO_LAYOUT_DIR)/eco_repair.odb
	@echo "eco: add the spare groups into $(ECO_LAYOUT_DIR)"
	@set -o pipefail; $(ECO_RUN) $(PNR) flow/eco_spares.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/eco_spares.log | $(ECO_PROGRESS)

$(ECO_LAYOUT_DIR)/final.png: $(ECO_LAYOUT_DIR)/final.def
	@set -o pipefail; DEF=$< IMAGE=$@ $(PICTURE) flow/picture.tcl 2>&1 \
	  | tee $(ECO_LAYOUT_DIR)/picture_final.log | $(ECO_PROGRESS)

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/eco_gds.stamp $(ECO_LAYOUT_DIR)/final.def
	@set -o pipefail; $(STREAM) flow/gds.py -rd def_file=$(ECO_LAYOUT_DIR)/final.def -rd tech_file=$(GDS_TECH) \
	  -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" -rd top_cell=$(TOP) -rd out_file=$@ 2>&1 \
	  | tee $(ECO_LAYOUT_DIR)/gds.log | $(ECO_PROGRESS)

# Sign-off of the ECO's layout, then the project's own checks and the three
# ECO checks on the same layout, then the kit update's and the ECO's bad
# inputs, which must fail. All always run; the target fails if any fails.
ECO_SIGNOFF = signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_CORES) \
  -D layout=$(ECO_LAYOUT_DIR) -D signed_off=$(ECO_START_DIR) -D kit_update=$(ECO_KIT_DIR)
ECO_OWN_CHECKS = NETLIST=$(ECO_LAYOUT_DIR)/final.v DEF=$(ECO_LAYOUT_DIR)/final.def OWNCHECKS_BUILD=$(BUILD)/eco/ownchecks

signoff-eco-inputs: $(ECO_LAYOUT_DIR)/final.gds $(ECO_START_DIR)/final.def views-post_eco

signoff-eco: signoff-eco-inputs
	@$(MAKE) --no-print-directory signoff-eco-run

signoff-eco-run:
	@python3 flow/check_power_sources.py --config signoff/$(TOP)_eco.toml \
	  $(ECO_START_DIR)/ir/VDD.sources.toml $(ECO_START_DIR)/ir/VSS.sources.toml
	@echo "signoff-eco: $(TOP) after the ECO, from $(ECO_LAYOUT_DIR)/final.def and final.gds"
	@status=0; \
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) $(if $(SIGNOFF_RECORD),--record) || status=1; \
	$(ECO_OWN_CHECKS) $(MAKE) --no-print-directory -f tests/checks.mk own-checks || status=1; \
	$(MAKE) --no-print-directory eco-checks PRE_DEF=$(ECO_START_DIR)/final.def POST_DEF=$(ECO_LAYOUT_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory kit-update-cases eco-cases spares-cases || status=1; \
	exit $$status

# The replacement stage must stop on a banned cell that it cannot replace,
# rather than leave it in the layout.
ECO_CASE_DIR = $(BUILD)/eco/cases

.PHONY: eco-cases
eco-cases: $(ECO_START_DIR)/final.odb $(ECO_KIT_DIR)/checked
	@mkdir -p $(ECO_CASE_DIR)/layout
	@tests/cases/eco/unreplaceable_ban.sh $(ECO_KIT_DIR)/ban_list.txt > $(ECO_CASE_DIR)/ban_list.txt
	@echo "eco-cases: replace with NAND2xp33 banned too, in $(ECO_CASE_DIR)"
	@if $(ECO_RUN) LAYOUT_DIR=$(ECO_CASE_DIR)/layout ECO_BAN_LIST=$(ECO_CASE_DIR)/ban_list.txt \
	    $(PNR) flow/eco_replace.tcl > $(ECO_CASE_DIR)/eco_replace.log 2>&1; then \
	  echo "eco-cases: FAIL, the replacement ended with a banned cell it has no replacement for"; exit 1; \
	elif grep -q "no replacement for NAND2xp33_ASAP7_75t_R" $(ECO_CASE_DIR)/eco_replace.log; then \
	  echo "eco-cases: pass, the replacement stopped on NAND2xp33_ASAP7_75t_R"; \
	else \
	  echo "eco-cases: FAIL, the replacement stopped for another reason, see $(ECO_CASE_DIR)/eco_replace.log"; exit 1; \
	fi

# The spare check must fail on a layout with a banned spare, on one with a
# group that lacks its tie cell and on one with a hole in the grid of groups.
.PHONY: spares-cases
spares-cases: $(ECO_LAYOUT_DIR)/final.def $(ECO_KIT_DIR)/checked
	@python3 tests/cases/spares/run_cases.py --def $(ECO_LAYOUT_DIR)/final.def \
	  --ban-list $(ECO_KIT_DIR)/ban_list.txt --out $(ECO_CASE_DIR)/spares
