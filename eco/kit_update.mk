# Late kit update

SHELL := /bin/bash
BUILD ?= build
PYTHON3 ?= python3

ECO_KIT_DIR = $(BUILD)/eco/kit
ECO_KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_KIT_LIBERTY = $(wildcard $(ECO_KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_*.lib*)
ECO_KIT_RC = $(ECO_KIT_PLATFORM)/rcx_patterns.rules $(ECO_KIT_PLATFORM)/setRC.tcl \
  $(ECO_KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef
ECO_KIT_FILES = $(ECO_KIT_DIR)/ban_list.txt $(ECO_KIT_DIR)/ban_reasons.csv \
  $(ECO_KIT_DIR)/rcx_late.rules $(ECO_KIT_DIR)/setRC_late.tcl

.PHONY: kit-update kit-update-cases eco-checks

# derive the banned cells and the late RC files, then check them against the kit
kit-update: $(ECO_KIT_DIR)/checked

$(ECO_KIT_DIR)/ban_list.txt $(ECO_KIT_DIR)/ban_reasons.csv &: eco/ban_list.py eco/liberty.py \
    $(ECO_KIT_PLATFORM)/config.mk $(ECO_KIT_LIBERTY)
	$(PYTHON3) eco/ban_list.py --platform $(ECO_KIT_PLATFORM) --out $(ECO_KIT_DIR) --jobs 4

$(ECO_KIT_DIR)/rcx_late.rules $(ECO_KIT_DIR)/setRC_late.tcl &: eco/late_rc.py $(ECO_KIT_RC)
	$(PYTHON3) eco/late_rc.py --platform $(ECO_KIT_PLATFORM) --out $(ECO_KIT_DIR)

$(ECO_KIT_DIR)/checked: eco/check_update.py $(ECO_KIT_FILES)
	@rm -f $@
	$(PYTHON3) eco/check_update.py --platform $(ECO_KIT_PLATFORM) --kit $(ECO_KIT_DIR)
	@touch $@

# run the bad inputs, each of which a derivation or check must fail on
kit-update-cases: kit-update
	$(PYTHON3) tests/cases/kit_update/run_cases.py --platform $(ECO_KIT_PLATFORM) --kit $(ECO_KIT_DIR) \
	  --out $(ECO_KIT_DIR)/cases

# check the ECO's layout for banned cells, for changes beyond the replacements and for its spare groups
PRE_DEF ?= $(BUILD)/layout/final.def
POST_DEF ?= $(BUILD)/eco/layout/final.def
POST_NETLIST ?= $(wildcard $(dir $(POST_DEF))final.v)
ECO_REPLACED ?= $(dir $(POST_DEF))replaced.csv
ECO_CHANGE_LIMIT ?= 5

eco-checks: kit-update
	@status=0; \
	$(PYTHON3) eco/check_banned.py --ban-list $(ECO_KIT_DIR)/ban_list.txt $(POST_DEF) $(POST_NETLIST) || status=1; \
	$(PYTHON3) eco/check_changes.py --platform $(ECO_KIT_PLATFORM) --ban-list $(ECO_KIT_DIR)/ban_list.txt \
	  --pre $(PRE_DEF) --post $(POST_DEF) --replaced $(ECO_REPLACED) --limit $(ECO_CHANGE_LIMIT) || status=1; \
	$(PYTHON3) eco/check_spares.py --platform $(ECO_KIT_PLATFORM) --ban-list $(ECO_KIT_DIR)/ban_list.txt \
	  --def $(POST_DEF) || status=1; \
	exit $$status
