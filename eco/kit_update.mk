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

.PHONY: kit-update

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
