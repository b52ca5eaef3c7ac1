# Testbench of the metal-only change

SHELL := /bin/bash
BUILD ?= build

METAL_DIR ?= $(BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_BASE_RTL = $(METAL_DIR)/src_base_rtl
METAL_RTL_PATCH = eco/window_limit_rtl.patch
METAL_BENCH_PATCH = eco/window_limit_bench.patch

# The copies hold what the bench script reads: the RTL, the bench, the scripts and the design description.
METAL_COPIED = $(shell find rtl tb tests tools -type f ! -path '*/__pycache__/*' | sort) design.json
METAL_PATCH = patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet

# Copy the sources into $(1), then apply each patch of $(2) in order.
define metal_copy
	@echo "metal-src: $(1) from the sources with $(or $(2),no patch)"
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp --parents $(METAL_COPIED) $(1)/
	@for patch_file in $(2); do \
	  echo "metal-src: apply $$patch_file"; \
	  $(METAL_PATCH) -d $(1) < $$patch_file || { echo "metal-src: FAIL, $$patch_file does not apply"; exit 1; }; \
	done
	@cp $< $@
endef

.PHONY: metal-src metal-bench metal-bench-cases

# patched copy: RTL and bench
metal-src: $(METAL_DIR)/src.stamp

$(METAL_DIR)/src.inputs: FORCE
	$(call content_stamp,$(METAL_COPIED) $(METAL_RTL_PATCH) $(METAL_BENCH_PATCH),$(METAL_PATCH))

$(METAL_DIR)/src.stamp: $(METAL_DIR)/src.inputs
	$(call metal_copy,$(METAL_SRC),$(METAL_RTL_PATCH) $(METAL_BENCH_PATCH))

# copy with the bench patch alone
$(METAL_DIR)/src_base_rtl.inputs: FORCE
	$(call content_stamp,$(METAL_COPIED) $(METAL_BENCH_PATCH),$(METAL_PATCH))

$(METAL_DIR)/src_base_rtl.stamp: $(METAL_DIR)/src_base_rtl.inputs
	$(call metal_copy,$(METAL_BASE_RTL),$(METAL_BENCH_PATCH))

# every run of the patched bench in both simulators on the patched RTL
metal-bench: $(METAL_DIR)/src.stamp
	@echo "metal-bench: every run in both simulators on $(METAL_SRC)"
	BENCH_BUILD=$(abspath $(METAL_DIR)/bench) bash $(METAL_SRC)/tests/run_bench.sh all

# The window check is part of the config run. On the unpatched RTL that run must end with BENCH FAIL,
# and its first failure must be a configuration past 512 KB answered with CONFIG, after the rest of
# the run has passed up to that point.
METAL_CASE_BUILD = $(abspath $(METAL_DIR)/bench_base_rtl)

metal-bench-cases: $(METAL_DIR)/src_base_rtl.stamp
	@echo "metal-bench-cases: the config run of the patched bench on the unpatched RTL, which must fail"
	@rm -rf $(METAL_CASE_BUILD)/logs
	@BENCH_BUILD=$(METAL_CASE_BUILD) bash $(METAL_BASE_RTL)/tests/run_bench.sh all config | sed 's/^/metal-bench-cases: /'; true
	@status=0; \
	for name in verilator four_state; do \
	  log=$(METAL_CASE_BUILD)/logs/$${name}_test=config.log; \
	  first=$$(grep -m 1 '^BENCH FAIL at' $$log 2>/dev/null); \
	  last=$$(grep -v '^- ' $$log 2>/dev/null | grep -v '^\s*$$' | tail -n 1); \
	  if [ ! -s $$log ]; then \
	    echo "case window-limit, $${name/_/-}: FAIL, no log"; status=1; \
	  elif ! grep -q 'configuration changes in traffic done, 0 errors so far' $$log; then \
	    echo "case window-limit, $${name/_/-}: FAIL, the run failed before the window check: $${first:-$$last}"; status=1; \
	  elif [[ "$$last" != "BENCH FAIL: "* ]]; then \
	    echo "case window-limit, $${name/_/-}: FAIL, the run did not end with BENCH FAIL: $$last"; status=1; \
	  elif [[ "$$first" != *"completed as "*", expected MALFORMED"* ]]; then \
	    echo "case window-limit, $${name/_/-}: FAIL, the first failure is not the window check: $$first"; status=1; \
	  else \
	    echo "case window-limit, $${name/_/-}: pass, the bench failed on the unpatched RTL: $${first#BENCH FAIL at }"; \
	  fi; \
	done; \
	exit $$status
