# npe block build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

TOP = npe
BUILD = build

# RTL, package first
RTL_FILES ?= rtl/npe_pkg.sv $(filter-out rtl/npe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# constraints by mode
SDC_FUNC = constraints/npe_func.sdc
SDC_SHIFT = constraints/npe_shift.sdc
SDC_FLOW = constraints/npe_flow.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

# The block is built on the kit as updated: no banned cell, and the late wire values in every estimate.
SYNTH_KIT ?= $(ECO_KIT_DIR)/ban_list.txt $(ECO_KIT_DIR)/setRC_late.tcl
BLOCK_SETTINGS ?= flow/block_850.tcl

# synthesis and equivalence results
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR ?= $(BUILD)/equiv

.PHONY: synth equiv FORCE
synth: $(SYNTH_NETLIST)
equiv: $(EQUIV_DIR)/equivalent

include tools/tools.mk
-include flow/layout.mk
-include flow/views.mk
-include eco/kit_update.mk
-include tests/bench.mk
-include grade/grade.mk
-include grade/bench.mk
-include tall/tall.mk
-include flow/reports.mk
include tests/formal/formal.mk
include model/model.mk

# The equivalence check takes the last netlist of the flow, which flow/layout.mk names once it places.
EQUIV_NETLIST ?= $(if $(LAYOUT_LAST_NETLIST),$(LAYOUT_LAST_NETLIST),$(SYNTH_NETLIST))
include tools/equiv.mk

# Rewrite a stamp only when the hashes of its inputs or the command change, so that a stage is redone on content, not dates.
# $(call content_stamp,FILES,COMMAND)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

$(SYNTH_DIR)/inputs.stamp: $(ECO_KIT_DIR)/checked FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_KIT),$(SYNTH) $(SDC_FUNC) $(THREADS) $(SYNTH_KIT))

# Continuous integration: sign-off's function checks, the flow through placement, equivalence of the
# placed netlist, the early sign-off on the placed layout and the floorplan check.
SIGNOFF = signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES)
SIGNOFF_CORES ?= 8
# bench runs of the derivative and the grade, which share the machine with the block's layout
CI_SIGNOFF_CORES ?= 4
CI_DIR = $(BUILD)/ci

.PHONY: ci ci-function ci-layout ci-grade ci-tall ci-early sdc-matched
# The block's layout, the derivative's and the grade's synthesis run side by side, each with its own
# threads, its output in $(CI_DIR) and on the terminal behind its target's name. The updated kit, which
# the derivative and the grade read, is derived first.
ci: $(ECO_KIT_DIR)/checked ci-function
	@set -o pipefail; status=0; mkdir -p $(CI_DIR); \
	for target in ci-layout ci-tall ci-grade; do \
	  $(MAKE) --no-print-directory $$target 2>&1 | tee $(CI_DIR)/$$target.log | sed -u "s/^/$$target: /" & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

ci-function:
	@echo "ci: sign-off lock, design, bench, coverage and mutants"
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function
	@echo "ci: the bench's runs beyond sign-off's twelve"
	BENCH_BUILD=$(abspath $(CI_DIR)/bench) bash tests/run_bench.sh verilator "$(BENCH_EXTRA_RUNS)"

ci-layout: place layout-check sdc-matched equiv ci-early

# the 950 MHz grade's design description and bench, at its own period, then the early sign-off on its
# placed layout
# On the synthesized netlist the scan ports drive nothing yet, so the early run finds their
# exceptions matching no path. Sign-off reads the grade's corners, whose late rules the kit update
# derives.
ci-grade: grade-src $(ECO_KIT_DIR)/checked
	@echo "ci: the 950 MHz grade's bench at $(GRADE_PERIOD_NS) ns"
	signoff run signoff/$(TOP)_950.toml -j $(CI_SIGNOFF_CORES) --only design,bench --out $(GRADE_DIR)/ci/function
	CORE_PERIOD_NS=$(GRADE_PERIOD_NS) BENCH_BUILD=$(abspath $(GRADE_DIR)/ci/bench) \
	  bash $(GRADE_SRC)/tests/run_bench.sh verilator "$(BENCH_EXTRA_RUNS)"
	$(MAKE) --no-print-directory grade-place
	signoff run signoff/$(TOP)_950.toml -j $(CI_SIGNOFF_CORES) --early $(GRADE_DIR)/layout/place.def --out $(GRADE_DIR)/ci/early

# the derivative's design description and bench, then its flow through placement with the floorplan
# check and the check that every constraint names an object
ci-tall: tall-src $(ECO_KIT_DIR)/checked
	@echo "ci: the tall derivative's bench at $(TALL_PERIOD_NS) ns"
	signoff run signoff/$(TOP)_tall.toml -j $(CI_SIGNOFF_CORES) --only design,bench --out $(TALL_DIR)/ci/function
	@echo "ci: the tall derivative's flow through placement"
	$(MAKE) --no-print-directory tall-place tall-layout-check tall-sdc-matched tall-equiv
	signoff run signoff/$(TOP)_tall.toml -j $(CI_SIGNOFF_CORES) --early $(TALL_DIR)/layout/place.def --out $(TALL_DIR)/ci/early

# Every constraint must match something: the timer warns and the stage log keeps it.
sdc-matched: $(LAYOUT_DIR)/place.odb
	@if grep -hE '\[WARNING STA-' $(LAYOUT_DIR)/floorplan.log $(LAYOUT_DIR)/place.log; then \
	  echo "sdc-matched: FAIL, the constraints name objects that do not exist"; exit 1; \
	else echo "sdc-matched: pass"; fi

ci-early: $(LAYOUT_DIR)/place.def
	@echo "ci: early sign-off on the placed layout"
	$(SIGNOFF) --early $(LAYOUT_DIR)/place.def --out $(CI_DIR)/early

# Sign-off: every stage from the RTL to the GDS, then the whole run in both modes at every corner,
# then the project's own checks on the same layout, the bench in both simulators and on every seed,
# the checks of the updated kit (no banned cell, the spare groups), the floorplan check, the check
# that every constraint names an object, the views' boundary check with the abstract and pin map held
# to release 1.0's, then each own check on its bad inputs, which must fail. All always run; the
# target fails if any fails.
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv.
# SIGNOFF_FLAGS=--release holds the run to the release bars.
.PHONY: signoff signoff-inputs signoff-run power-sources kit-checks
SIGNOFF_RECORD ?=
SIGNOFF_FLAGS ?=
BLOCK_OWN_CHECKS = UTILIZATION_OUTLINE=270.81x172.80
signoff-inputs: $(LAYOUT_DIR)/final.gds power-sources views-850

signoff: signoff-inputs
	@$(MAKE) --no-print-directory signoff-run

signoff-run:
	@echo "signoff: $(TOP) from $(LAYOUT_DIR)/final.def and final.gds"
	@status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) $(if $(SIGNOFF_RECORD),--record) || status=1; \
	$(BLOCK_OWN_CHECKS) $(MAKE) --no-print-directory -f tests/checks.mk own-checks || status=1; \
	$(MAKE) --no-print-directory block-bench block-seeds || status=1; \
	$(MAKE) --no-print-directory kit-checks sdc-matched layout-check || status=1; \
	$(MAKE) --no-print-directory views-check-850 || status=1; \
	$(MAKE) --no-print-directory -f tests/checks.mk check-cases || status=1; \
	exit $$status

# no banned instance, and the spare groups as the flow placed them
kit-checks: $(ECO_KIT_DIR)/checked
	@status=0; \
	$(PYTHON3) eco/check_banned.py --ban-list $(ECO_KIT_DIR)/ban_list.txt $(LAYOUT_DIR)/final.def \
	  $(LAYOUT_DIR)/final.v || status=1; \
	$(PYTHON3) eco/check_spares.py --platform $(ECO_KIT_PLATFORM) --ban-list $(ECO_KIT_DIR)/ban_list.txt \
	  --def $(LAYOUT_DIR)/final.def || status=1; \
	exit $$status

# The feed points in the sign-off configuration must be those that the power grid stage wrote.
POWER_CONFIG ?= signoff/$(TOP).toml
power-sources: $(LAYOUT_DIR)/pdn.odb
	@python3 flow/check_power_sources.py --config $(POWER_CONFIG) $(LAYOUT_DIR)/ir/VDD.sources.toml $(LAYOUT_DIR)/ir/VSS.sources.toml

# Release: the 850 MHz block, the derivative in the tall outline and the 950 MHz grade, each held
# to the release bars and followed by its own checks, then the mutant proofs. Every layout and view
# is built first, one make at a time, since the stamps are not safe against two makes in one build
# folder. The block's and the derivative's sign-offs then run side by side, the most that fit in
# memory, each with its output in $(RELEASE_DIR) and on the terminal behind its name, and the grade
# last, alone with every core. All always run; the target fails if any fails. Each sign-off
# compares its figures with runs/signoff.csv, which the command writes only outside a release, so
# record the same layouts first with SIGNOFF_RECORD=1 and commit the file.
RELEASE_DIR = $(BUILD)/release
RELEASE_CORES ?= 7
RELEASE_ALONE_CORES ?= 14
release_pair = \
	$(MAKE) --no-print-directory $(1)-run SIGNOFF_FLAGS=--release SIGNOFF_CORES=$(RELEASE_CORES) 2>&1 \
	  | tee $(RELEASE_DIR)/$(1).log | sed -u 's/^/$(1): /' & first=$$!; \
	$(MAKE) --no-print-directory $(2)-run SIGNOFF_FLAGS=--release SIGNOFF_CORES=$(RELEASE_CORES) 2>&1 \
	  | tee $(RELEASE_DIR)/$(2).log | sed -u 's/^/$(2): /' & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1

.PHONY: release
release:
	@mkdir -p $(RELEASE_DIR)
	@set -o pipefail; status=0; \
	for target in signoff-inputs signoff-tall-inputs signoff-950-inputs; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(call release_pair,signoff-tall,signoff); \
	$(MAKE) --no-print-directory signoff-950-run SIGNOFF_FLAGS=--release SIGNOFF_CORES=$(RELEASE_ALONE_CORES) 2>&1 \
	  | tee $(RELEASE_DIR)/signoff-950.log | sed -u 's/^/signoff-950: /' || status=1; \
	$(MAKE) --no-print-directory formal formal-cases || status=1; \
	echo "release: $$([ $$status = 0 ] && echo pass || echo FAIL)"; \
	exit $$status
